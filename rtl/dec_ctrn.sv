// Corner-turn memory

module dec_ctrn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [15:0]  wr_data,
  input  logic [9:0]   wr_channel,
  input  logic         wr_new_seq,
  input  logic [10:0]  wr_channels,
  input  logic [15:0]  wr_shot,
  output logic         burst_valid,
  input  logic         burst_ready,
  output logic [9:0]   burst_channel,
  output logic [15:0]  burst_shot,
  output logic [255:0] burst_data
);

  localparam int BANKS = 4;
  localparam logic [3:0] LAST_ROW = 4'd15;
  localparam logic [1:0] LAST_STEP = 2'd3;

  function automatic logic [1:0] digit_parity(input logic [9:0] channel);
    return channel[9:8] ^ channel[7:6] ^ channel[5:4] ^ channel[3:2] ^ channel[1:0];
  endfunction

  // Rotate right by whole 2-bit digits, 0 to 6 of the 7
  function automatic logic [13:0] rotate_digits(input logic [13:0] value, input logic [2:0] amount);
    logic [13:0] result;
    result = value;
    if (amount[0]) begin
      result = {result[1:0], result[13:2]};
    end
    if (amount[1]) begin
      result = {result[3:0], result[13:4]};
    end
    if (amount[2]) begin
      result = {result[7:0], result[13:8]};
    end
    return result;
  endfunction

  // Advance the rotation by 4 bits a frame
  function automatic logic [2:0] next_rotation(input logic [2:0] rotation);
    return (rotation >= 3'd5) ? rotation - 3'd5 : rotation + 3'd2;
  endfunction

  function automatic logic [63:0] lane_bits(input logic [3:0] lanes);
    return {{16{lanes[3]}}, {16{lanes[2]}}, {16{lanes[1]}}, {16{lanes[0]}}};
  endfunction

  logic        word_held;
  logic [15:0] word_data;
  logic [9:0]  word_channel;
  logic        word_new_seq;
  logic [10:0] word_channels;
  logic [15:0] word_shot;
  logic        accept;
  logic        input_clk;

  logic [3:0]  write_row;
  logic [9:0]  write_progress;
  logic [2:0]  write_rotation;
  logic        write_parity;
  logic [1:0]  frames_ahead;
  logic [9:0]  last_channel;
  logic [3:0]  row;
  logic [2:0]  rotation;
  logic        parity;
  logic [9:0]  freeing_channel;
  logic        slot_free;
  logic        release_write;
  logic        row_end;
  logic        frame_end;
  logic [13:0] write_slot;
  logic [1:0]  write_bank;

  logic [9:0]  read_channel;
  logic [2:0]  read_rotation;
  logic        read_parity;
  logic        burst_written;
  logic        read_busy;
  logic        read_start;
  logic        read_frame_end;
  logic        read_active;
  logic [1:0]  read_step;
  logic [2:0]  burst_rotation;
  logic [1:0]  burst_parity;
  logic        tag_clk;

  logic [1:0]  port_step;
  logic        landing;
  logic [1:0]  landing_step;
  logic        capture_full;
  logic [1:0]  capture_step;

  logic [15:0] frame_shot [2];

  logic        bank_read [BANKS];
  logic        bank_write [BANKS];
  logic [9:0]  bank_address [BANKS];
  logic [3:0]  bank_lanes [BANKS];
  logic [15:0] bank_data [BANKS];
  logic [63:0] read_data [BANKS];
  logic [15:0] bank_sample [BANKS];

  // Hold one word until its slot is free
  assign accept = wr_valid & wr_ready;
  assign wr_ready = ~word_held | release_write;

  dec_icg u_icg_input (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    word_data <= wr_data;
    word_channel <= wr_channel;
    word_new_seq <= wr_new_seq;
    word_channels <= wr_channels;
    word_shot <= wr_shot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= 1'b0;
    end else if (accept) begin
      word_held <= 1'b1;
    end else if (release_write) begin
      word_held <= 1'b0;
    end
  end

  // Start a new sequence from frame 0
  assign row = word_new_seq ? 4'd0 : write_row;
  assign rotation = word_new_seq ? 3'd0 : write_rotation;
  assign parity = word_new_seq ? 1'b0 : write_parity;

  // Check the write release rule
  // The slot's occupant in frame g-1 belongs to channel a div 16. A new sequence
  // waits until every complete frame of the old one has been read. No write is
  // released in a cycle that starts a read, so the frame lead moves one way at a time.
  assign freeing_channel = {row, word_channel[9:4]};
  assign slot_free = (frames_ahead == 2'd0)
                   | ((frames_ahead == 2'd1) & ~word_new_seq
                      & ((freeing_channel > last_channel) | (read_channel > freeing_channel)));
  assign release_write = word_held & slot_free & ~read_start & ~read_active;

  // Place the sample
  assign write_slot = rotate_digits({row, word_channel}, rotation);
  assign write_bank = row[3:2] ^ row[1:0] ^ digit_parity(word_channel);

  // Count rows and frames of the writer
  assign row_end = word_channel == last_channel;
  assign frame_end = row_end & (row == LAST_ROW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_progress <= '0;
      write_rotation <= '0;
      write_parity <= 1'b0;
      last_channel <= 10'd1023;
    end else if (release_write) begin
      write_progress <= row_end ? 10'd0 : word_channel + 10'd1;
      write_row <= row + {3'd0, row_end};
      write_rotation <= frame_end ? next_rotation(rotation) : rotation;
      write_parity <= parity ^ frame_end;
      if (word_new_seq) begin
        last_channel <= 10'(word_channels - 11'd1);
      end
    end
  end

  // Keep row 0's shot count and the first-frame marker for the headers of each frame
  // Bit 15 of the header marks the first frame of a sequence, whose samples hold the filters'
  // start-up response, so the shot count keeps its low 15 bits.
  for (genvar p = 0; p < 2; p++) begin : g_shot
    logic        shot_clk;
    logic [15:0] shot;

    dec_icg u_icg_shot (
      .clk         (clk),
      .enable      (release_write & (row == 4'd0) & (word_channel == 10'd0) & (parity == 1'(p))),
      .test_enable (scan_en),
      .gated_clk   (shot_clk)
    );

    always_ff @(posedge shot_clk) begin
      shot <= {word_new_seq, word_shot[14:0]};
    end

    assign frame_shot[p] = shot;
  end

  // Find the next burst
  assign burst_written = (frames_ahead != 2'd0) | ((write_row == LAST_ROW) & (write_progress > read_channel));
  assign read_busy = read_active | bank_read[0] | landing | capture_full;
  assign read_start = burst_written & ~read_busy & ~burst_valid;
  assign read_frame_end = read_channel == last_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_channel <= '0;
      read_rotation <= '0;
      read_parity <= 1'b0;
    end else if (release_write && word_new_seq) begin
      read_channel <= '0;
      read_rotation <= '0;
      read_parity <= 1'b0;
    end else if (read_start) begin
      read_channel <= read_frame_end ? 10'd0 : read_channel + 10'd1;
      if (read_frame_end) begin
        read_rotation <= next_rotation(read_rotation);
        read_parity <= ~read_parity;
      end
    end
  end

  // Track how many frames the writer leads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_ahead <= '0;
    end else if (release_write && word_new_seq) begin
      frames_ahead <= '0;
    end else if (release_write && frame_end) begin
      frames_ahead <= frames_ahead + 2'd1;
    end else if (read_start && read_frame_end) begin
      frames_ahead <= frames_ahead - 2'd1;
    end
  end

  // Latch the burst's channel, header and rotation
  dec_icg u_icg_tag (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    burst_channel <= read_channel;
    burst_shot <= frame_shot[read_parity];
    burst_rotation <= read_rotation;
  end

  assign burst_parity = digit_parity(burst_channel);

  // Issue four reads, rows 4k to 4k+3 in step k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_step <= '0;
    end else if (read_active) begin
      read_active <= read_step != LAST_STEP;
      read_step <= read_step + 2'd1;
    end
  end

  // Follow the reads to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing <= 1'b0;
      capture_full <= 1'b0;
    end else begin
      landing <= bank_read[0];
      capture_full <= landing;
    end
  end

  always_ff @(posedge clk) begin
    port_step <= read_step;
    landing_step <= port_step;
    capture_step <= landing_step;
  end

  // Drive each bank from registers and capture its data at the pins
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [13:0] read_slot;
    logic        port_write;
    // The lowest digit of a slot only selects the bank
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] port_slot;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        port_clk;
    logic        capture_clk;
    logic        read_pending;
    logic        write_pending;
    logic [9:0]  address;
    logic [3:0]  lanes;
    logic [15:0] data;
    logic [1:0]  landing_lane;
    logic [1:0]  capture_lane;
    logic [63:0] capture;

    assign read_slot = rotate_digits({read_step, 2'(b) ^ read_step ^ burst_parity, burst_channel}, burst_rotation);
    assign port_write = release_write & (write_bank == 2'(b));
    assign port_slot = read_active ? read_slot : write_slot;

    dec_icg u_icg_port (
      .clk         (clk),
      .enable      (read_active | port_write),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      address <= port_slot[13:4];
      lanes <= 4'd1 << port_slot[3:2];
      data <= word_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
        write_pending <= 1'b0;
      end else begin
        read_pending <= read_active;
        write_pending <= port_write;
      end
    end

    assign bank_read[b] = read_pending;
    assign bank_write[b] = write_pending;
    assign bank_address[b] = address;
    assign bank_lanes[b] = lanes;
    assign bank_data[b] = data;

    always_ff @(posedge clk) begin
      landing_lane <= {lanes[3] | lanes[2], lanes[3] | lanes[1]};
      capture_lane <= landing_lane;
    end

    dec_icg u_icg_capture (
      .clk         (clk),
      .enable      (landing),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data[b];
    end

    assign bank_sample[b] = capture[16 * capture_lane +: 16];
  end

  dec_sram u_ct_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({4{bank_data[0]}}),
    .write_mask (lane_bits(bank_lanes[0])),
    .read_data  (read_data[0])
  );

  dec_sram u_ct_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({4{bank_data[1]}}),
    .write_mask (lane_bits(bank_lanes[1])),
    .read_data  (read_data[1])
  );

  dec_sram u_ct_ram2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (bank_read[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data ({4{bank_data[2]}}),
    .write_mask (lane_bits(bank_lanes[2])),
    .read_data  (read_data[2])
  );

  dec_sram u_ct_ram3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (bank_read[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data ({4{bank_data[3]}}),
    .write_mask (lane_bits(bank_lanes[3])),
    .read_data  (read_data[3])
  );

  // Put each group of four rows in time order
  for (genvar k = 0; k < 4; k++) begin : g_group
    logic        group_clk;
    logic [63:0] group;

    dec_icg u_icg_burst (
      .clk         (clk),
      .enable      (capture_full & (capture_step == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < 4; j++) begin
        group[16 * j +: 16] <= bank_sample[2'(j) ^ 2'(k) ^ burst_parity];
      end
    end

    assign burst_data[64 * k +: 64] = group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else if (capture_full && capture_step == LAST_STEP) begin
      burst_valid <= 1'b1;
    end else if (burst_ready) begin
      burst_valid <= 1'b0;
    end
  end

endmodule
