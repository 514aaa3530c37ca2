// Burst framing into the output FIFO

// Both resets are also sampled as data. Each is asserted and released in clk_core,
// and rst_fifo_n is read only through u_sync_link_reset.
/* verilator lint_off SYNCASYNCNET */
module dec_out (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_fifo_n,
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         scan_en,
  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [9:0]   burst_channel,
  input  logic [15:0]  burst_shot,
  input  logic [255:0] burst_data,
  output logic         loss_set,
  output logic [15:0]  m_axis_tdata,
  output logic [9:0]   m_axis_tdest,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);
/* verilator lint_on SYNCASYNCNET */

  localparam logic [4:0] LAST_INDEX = 5'd16;

  logic [4:0]  word_index;
  logic [15:0] burst_words [17];
  logic        last_word;
  logic        space;
  logic        holding;
  logic        restart_token;
  logic        ack_token_core;
  logic        core_running;
  logic        fifo_live;
  logic        fifo_live_last;
  logic        write;
  logic        drop;
  logic [3:0]  holding_history;

  // Order the words of a burst
  assign burst_words[0] = burst_shot;

  for (genvar i = 0; i < 16; i++) begin : g_sample
    assign burst_words[i + 1] = burst_data[16 * i +: 16];
  end

  // Follow the core copy of the link reset
  dec_sync #(.WIDTH(1)) u_sync_link_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_fifo_n),
    .q     (fifo_live)
  );

  // Invert the restart token in the first cycle of a core reset
  // A restart that is still unacknowledged is left pending instead, because
  // nothing has been written since it began; a second inversion would cancel it.
  always_ff @(posedge clk_core or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      core_running <= 1'b0;
      restart_token <= 1'b0;
    end else begin
      core_running <= rst_core_n;
      if (core_running && !rst_core_n && restart_token == ack_token_core) begin
        restart_token <= ~restart_token;
      end
    end
  end

  // Write one word a cycle, or drop the rest of a burst cut by the link reset
  assign last_word = word_index == LAST_INDEX;
  assign write = burst_valid & fifo_live & (restart_token == ack_token_core) & space;
  assign drop = burst_valid & ~fifo_live & (word_index != 5'd0);
  assign burst_ready = (write & last_word) | drop;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_index <= '0;
    end else if (drop || (write && last_word)) begin
      word_index <= '0;
    end else if (write) begin
      word_index <= word_index + 5'd1;
    end
  end

  // Flag words lost to the link reset
  // The fill is judged from the oldest history entry, taken in the cycle before the copy's first stage
  // took the reset. Later entries may see the link side's cleared read pointer before the copy clears the
  // write side. Words written after that entry belong to a burst that the drop below discards.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      holding_history <= '0;
      fifo_live_last <= 1'b0;
      loss_set <= 1'b0;
    end else begin
      holding_history <= {holding_history[2:0], holding | (word_index != 5'd0)};
      fifo_live_last <= fifo_live;
      loss_set <= (fifo_live_last & ~fifo_live & holding_history[3]) | drop;
    end
  end

  dec_afifo u_afifo (
    .clk_core       (clk_core),
    .rst_fifo_n     (rst_fifo_n),
    .scan_en        (scan_en),
    .write          (write),
    .write_index    (word_index),
    .write_data     (burst_words[word_index]),
    .write_channel  (burst_channel),
    .space          (space),
    .holding        (holding),
    .restart_token  (restart_token),
    .ack_token_core (ack_token_core),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
