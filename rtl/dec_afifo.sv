// Output FIFO between the core and link clocks

module dec_afifo (
  input  logic        clk_core,
  input  logic        rst_fifo_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [15:0] write_data,
  input  logic [9:0]  write_channel,
  output logic        space,
  output logic        holding,
  input  logic        restart_token,
  output logic        ack_token_core,
  input  logic        clk_link,
  input  logic        rst_link_n,
  output logic [15:0] m_axis_tdata,
  output logic [9:0]  m_axis_tdest,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int WORDS = 32;
  localparam int ENTRIES = 4;
  localparam logic [4:0] LAST_INDEX = 5'd16;
  localparam logic [5:0] BURST_WORDS = 6'd17;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Core side

  logic [5:0]         publish_count;
  logic [5:0]         publish_gray;
  logic [5:0]         publish_pointer;
  logic [5:0]         read_gray;
  logic [5:0]         read_gray_core;
  logic [5:0]         read_pointer_core;
  logic [5:0]         write_pointer;
  logic [5:0]         words_used;
  logic               publish;
  logic [WORDS-1:0]   word_select;
  logic [ENTRIES-1:0] entry_select;
  logic               ack_token;

  dec_sync #(.WIDTH(6)) u_sync_read_pointer (
    .clk   (clk_core),
    .rst_n (rst_fifo_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  dec_sync #(.WIDTH(1)) u_sync_ack_token (
    .clk   (clk_core),
    .rst_n (rst_fifo_n),
    .d     (ack_token),
    .q     (ack_token_core)
  );

  // Locate the word being written
  assign read_pointer_core = from_gray(read_gray_core);
  assign write_pointer = publish_pointer + {1'b0, write_index};
  assign words_used = write_pointer - read_pointer_core;
  assign space = words_used < 6'd32;
  assign holding = publish_pointer != read_pointer_core;
  assign publish = write & (write_index == LAST_INDEX);

  // Publish a burst with its last word
  always_ff @(posedge clk_core or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      publish_count <= '0;
      publish_gray <= '0;
      publish_pointer <= '0;
    end else if (publish) begin
      publish_count <= publish_count + 6'd1;
      publish_gray <= to_gray(publish_count + 6'd1);
      publish_pointer <= publish_pointer + BURST_WORDS;
    end
  end

  // Check that the count crosses one bit at a time
  assert property (@(posedge clk_core) disable iff (!rst_fifo_n) $countones(publish_gray ^ $past(publish_gray)) <= 1);

  // Store words and burst channels
  assign word_select = write ? (WORDS'(1) << write_pointer[4:0]) : '0;
  assign entry_select = (write && write_index == 5'd0) ? (ENTRIES'(1) << publish_count[1:0]) : '0;

  logic [15:0] words [WORDS];
  logic [9:0]  channels [ENTRIES];

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic        word_clk;
    logic [15:0] word;

    dec_icg u_icg_word (
      .clk         (clk_core),
      .enable      (word_select[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[i] = word;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       entry_clk;
    logic [9:0] entry;

    dec_icg u_icg_entry (
      .clk         (clk_core),
      .enable      (entry_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_channel;
    end

    assign channels[i] = entry;
  end

  // Link side

  logic [5:0]  publish_gray_link;
  logic        restart_token_link;
  logic [5:0]  read_pointer;
  logic [5:0]  done_pointer;
  logic [5:0]  read_count;
  logic [4:0]  beat;
  logic        discarding;
  logic        bursts_waiting;
  logic        at_boundary;
  logic        last_beat;
  logic        restart;
  logic        output_free;
  logic        start_send;
  logic        start_discard;
  logic        send;
  logic        take;
  logic        transfer;
  logic        discard;
  logic        beat_clk;
  logic        dest_clk;

  dec_sync #(.WIDTH(6)) u_sync_publish_count (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (publish_gray),
    .q     (publish_gray_link)
  );

  dec_sync #(.WIDTH(1)) u_sync_restart_token (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (restart_token),
    .q     (restart_token_link)
  );

  // Decide what to do with the next word
  assign bursts_waiting = from_gray(publish_gray_link) != read_count;
  assign at_boundary = beat == 5'd0;
  assign last_beat = beat == LAST_INDEX;
  assign restart = restart_token_link != ack_token;
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign start_send = at_boundary & bursts_waiting & ~restart & output_free;
  assign start_discard = at_boundary & bursts_waiting & restart & ~m_axis_tvalid;
  assign send = start_send | (~at_boundary & ~discarding & output_free);
  assign discard = start_discard | (~at_boundary & discarding);
  assign take = send | discard;
  assign transfer = m_axis_tvalid & m_axis_tready;

  // Step through bursts word by word
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_pointer <= '0;
      read_count <= '0;
      beat <= '0;
      discarding <= 1'b0;
    end else if (take) begin
      read_pointer <= read_pointer + 6'd1;
      if (last_beat) begin
        read_count <= read_count + 6'd1;
        beat <= '0;
        discarding <= 1'b0;
      end else begin
        beat <= beat + 5'd1;
        discarding <= discarding | start_discard;
      end
    end
  end

  // Free a word for the core side once its beat is transferred or discarded
  // A beat waiting in the output register still counts as held, so a link reset that loses it sets the
  // output-loss flag. A discard starts only with the output register empty, so the count steps by one.
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      done_pointer <= '0;
      read_gray <= '0;
    end else if (transfer || discard) begin
      done_pointer <= done_pointer + 6'd1;
      read_gray <= to_gray(done_pointer + 6'd1);
    end
  end

  assert property (@(posedge clk_link) disable iff (!rst_link_n) $countones(read_gray ^ $past(read_gray)) <= 1);
  assert property (@(posedge clk_link) disable iff (!rst_link_n) !(transfer && discard));

  // Acknowledge once every burst published before the restart is gone
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      ack_token <= 1'b0;
    end else if (restart && at_boundary && !bursts_waiting) begin
      ack_token <= restart_token_link;
    end
  end

  // Drive the beat flags
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (send) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= at_boundary;
      m_axis_tlast <= last_beat;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Load the beat data
  dec_icg u_icg_beat (
    .clk         (clk_link),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    m_axis_tdata <= words[read_pointer[4:0]];
  end

  dec_icg u_icg_dest (
    .clk         (clk_link),
    .enable      (start_send),
    .test_enable (scan_en),
    .gated_clk   (dest_clk)
  );

  always_ff @(posedge dest_clk) begin
    m_axis_tdest <= channels[read_count[1:0]];
  end

endmodule
