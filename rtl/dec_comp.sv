// Droop compensator control

module dec_comp #(
  parameter int N_LANES = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              hist_write,
  input  logic [9:0]        hist_channel,
  input  logic [3:0]        hist_slot,
  input  logic [15:0]       hist_sample,
  input  logic              hist_trigger,
  input  logic              hist_parity,

  input  logic [1:0][10:0]  context_channels,
  input  logic [1:0][3:0]   context_fill,
  input  logic [1:0][15:0]  context_shot,
  input  logic [1:0]        context_new_sequence,

  input  logic              comp_load,
  input  logic [11:0][15:0] shadow_comp_taps,
  input  logic [4:0]        shadow_comp_shift,

  output logic              job_valid,
  output logic [1:0]        job_lane,
  output logic [11:0][15:0] job_history,
  output logic [3:0]        pass_fill,
  output logic [3:0]        pass_slot,
  output logic [11:0][15:0] comp_taps,
  output logic [4:0]        comp_shift,

  input  logic              result_valid,
  input  logic [39:0]       result,

  output logic              pass_busy,
  output logic              pass_reading,
  output logic [9:0]        pass_next_read,
  output logic [10:0]       pass_channels,

  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [15:0]       wr_data,
  output logic [9:0]        wr_channel,
  output logic              wr_new_seq,
  output logic [10:0]       wr_channels,
  output logic [15:0]       wr_shot
);

  localparam int N_COMP = N_LANES - 8;
  localparam int QUEUE  = 2 * N_COMP;
  localparam int QUEUE_BITS = $clog2(QUEUE);

  // Active taps and shift, loaded from the shadow between passes
  logic taps_clk;

  dec_icg u_icg_taps (
    .clk         (clk),
    .enable      (comp_load),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    comp_taps  <= shadow_comp_taps;
    comp_shift <= shadow_comp_shift;
  end

  // Pass state, taken from the trigger shot's first history write
  logic        pass_start;
  logic [10:0] next_job;
  logic [10:0] written;
  logic        out_index;
  logic [1:0][10:0] out_channels;
  logic [1:0][15:0] out_shot;
  logic [1:0]       out_new_sequence;
  logic        pass_clk;

  assign pass_start = hist_write & hist_trigger & (hist_channel == 10'd0);

  dec_icg u_icg_pass (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_channels    <= 11'd0;
      pass_fill        <= 4'd0;
      pass_slot        <= 4'd0;
      out_channels     <= '0;
      out_shot         <= '0;
      out_new_sequence <= '0;
    end else begin
      pass_channels               <= context_channels[hist_parity];
      pass_fill                   <= context_fill[hist_parity];
      pass_slot                   <= hist_slot;
      out_channels[out_index]     <= context_channels[hist_parity];
      out_shot[out_index]         <= context_shot[hist_parity];
      out_new_sequence[out_index] <= context_new_sequence[hist_parity];
    end
  end

  // Job issue: in channel order, behind the trigger shot's writes, to a free lane with room for its result
  logic [N_COMP-1:0][3:0] countdown;
  logic [N_COMP-1:0]      lane_free;
  logic [1:0]             issue_lane;
  logic                   issue;
  logic [3:0]             reserved;
  logic [3:0]             in_flight;
  logic                   pop;
  logic                   push;

  for (genvar lane = 0; lane < N_COMP; lane++) begin : g_lane_free
    assign lane_free[lane] = countdown[lane] == 4'd0;
  end

  always_comb begin
    issue_lane = 2'd0;
    for (int lane = N_COMP - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        issue_lane = 2'(lane);
      end
    end
  end

  assign pass_reading   = next_job != pass_channels;
  assign pass_next_read = next_job[9:0];
  assign pass_busy      = pass_reading | (in_flight != 4'd0);

  // A history write owns the macros in its cycle, so no job reads then
  assign issue = pass_reading & (next_job < written) & (reserved < 4'(QUEUE)) & (|lane_free) & ~hist_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_job  <= 11'd0;
      written   <= 11'd0;
      out_index <= 1'b0;
      countdown <= '0;
      reserved  <= 4'd0;
      in_flight <= 4'd0;
    end else begin
      if (pass_start) begin
        next_job  <= 11'd0;
        written   <= 11'd1;
        out_index <= ~out_index;
      end else begin
        if (issue) begin
          next_job <= next_job + 11'd1;
        end
        if (hist_write && written != pass_channels) begin
          written <= written + 11'd1;
        end
      end
      for (int lane = 0; lane < N_COMP; lane++) begin
        if (issue && issue_lane == 2'(lane)) begin
          countdown[lane] <= 4'd11;
        end else if (countdown[lane] != 4'd0) begin
          countdown[lane] <= countdown[lane] - 4'd1;
        end
      end
      reserved  <= reserved + 4'(issue) - 4'(pop);
      in_flight <= in_flight + 4'(issue) - 4'(push);
    end
  end

  // History macros: one masked write per comb shot, or one read of all three per job
  logic [2:0]        ram_read;
  logic [2:0]        ram_write;
  logic [2:0][9:0]   ram_address;
  logic [2:0][15:0]  ram_data;
  logic [2:0][3:0]   ram_mask;
  logic [2:0][63:0]  read_data;
  logic [2:0][63:0]  capture;
  logic              read_done;
  logic [1:0]        lane_issued;
  logic [1:0]        lane_read;
  logic              capture_clk;

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    logic        bank_write;
    logic        bank_read_q;
    logic        bank_write_q;
    logic [9:0]  bank_address;
    logic [15:0] bank_data;
    logic [3:0]  bank_mask;
    logic        address_clk;
    logic        data_clk;

    assign bank_write = hist_write & (hist_slot[3:2] == 2'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read_q  <= 1'b0;
        bank_write_q <= 1'b0;
      end else begin
        bank_read_q  <= issue;
        bank_write_q <= bank_write;
      end
    end

    dec_icg u_icg_address (
      .clk         (clk),
      .enable      (issue | bank_write),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_address <= bank_write ? hist_channel : next_job[9:0];
    end

    dec_icg u_icg_data (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_data <= hist_sample;
      bank_mask <= 4'd1 << hist_slot[1:0];
    end

    assign ram_read[bank]    = bank_read_q;
    assign ram_write[bank]   = bank_write_q;
    assign ram_address[bank] = bank_address;
    assign ram_data[bank]    = bank_data;
    assign ram_mask[bank]    = bank_mask;
  end

  dec_sram u_cmp_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (ram_read[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data ({4{ram_data[0]}}),
    .write_mask ({{16{ram_mask[0][3]}}, {16{ram_mask[0][2]}}, {16{ram_mask[0][1]}}, {16{ram_mask[0][0]}}}),
    .read_data  (read_data[0])
  );

  dec_sram u_cmp_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (ram_read[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data ({4{ram_data[1]}}),
    .write_mask ({{16{ram_mask[1][3]}}, {16{ram_mask[1][2]}}, {16{ram_mask[1][1]}}, {16{ram_mask[1][0]}}}),
    .read_data  (read_data[1])
  );

  dec_sram u_cmp_ram2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (ram_read[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data ({4{ram_data[2]}}),
    .write_mask ({{16{ram_mask[2][3]}}, {16{ram_mask[2][2]}}, {16{ram_mask[2][1]}}, {16{ram_mask[2][0]}}}),
    .read_data  (read_data[2])
  );

  // Capture the history at the macro pins and hand it to the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      read_done <= ram_read[0];
      job_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    lane_issued <= issue_lane;
    lane_read   <= lane_issued;
    job_lane    <= lane_read;
  end

  dec_icg u_icg_capture (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  assign job_history = capture;

  // Output scaling; the lanes have already added the rounding constant
  logic signed [39:0] result_shifted;
  logic [15:0]        scaled;

  assign result_shifted = $signed(result) >>> comp_shift;

  always_comb begin
    if (result_shifted > 40'sd32767) begin
      scaled = 16'h7fff;
    end else if (result_shifted < -40'sd32768) begin
      scaled = 16'h8000;
    end else begin
      scaled = result_shifted[15:0];
    end
  end

  // Result queue in channel order towards the corner-turn
  logic [QUEUE-1:0][15:0] queue_data;
  logic [QUEUE-1:0][9:0]  queue_channel;
  logic [QUEUE-1:0]       queue_index;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [3:0]             queue_count;
  logic [9:0]             result_channel;
  logic                   result_index;
  logic                   result_last;

  assign push        = result_valid;
  assign pop         = wr_valid & wr_ready;
  assign result_last = {1'b0, result_channel} + 11'd1 == out_channels[result_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write    <= '0;
      queue_read     <= '0;
      queue_count    <= 4'd0;
      result_channel <= 10'd0;
      result_index   <= 1'b0;
    end else begin
      if (push) begin
        queue_write    <= (queue_write == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_write + 1'b1;
        result_channel <= result_last ? 10'd0 : result_channel + 10'd1;
        result_index   <= result_last ? ~result_index : result_index;
      end
      if (pop) begin
        queue_read <= (queue_read == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic        entry_clk;
    logic [15:0] entry_data;
    logic [9:0]  entry_channel;
    logic        entry_index;

    dec_icg u_icg_entry (
      .clk         (clk),
      .enable      (push & (queue_write == QUEUE_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data    <= scaled;
      entry_channel <= result_channel;
      entry_index   <= result_index;
    end

    assign queue_data[entry]    = entry_data;
    assign queue_channel[entry] = entry_channel;
    assign queue_index[entry]   = entry_index;
  end

  assign wr_valid    = queue_count != 4'd0;
  assign wr_data     = queue_data[queue_read];
  assign wr_channel  = queue_channel[queue_read];
  assign wr_channels = out_channels[queue_index[queue_read]];
  assign wr_shot     = out_shot[queue_index[queue_read]];
  assign wr_new_seq  = out_new_sequence[queue_index[queue_read]] & (wr_channel == 10'd0);

endmodule
