// MAC array

module dec_mac_array #(
  parameter int N_LANES = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bcast_valid,
  input  logic             bcast_first,
  input  logic             bcast_complete,
  input  logic             bcast_shot_end,
  input  logic             bcast_parity,
  input  logic [4:0]       bcast_phase,
  input  logic [9:0]       bcast_channel,
  input  logic [15:0]      bcast_sample,
  input  logic [7:0][15:0] ring_taps,
  input  logic [1:0][4:0]  context_fir_shift,

  input  logic             job_valid,
  input  logic [1:0]       job_lane,
  input  logic [11:0][15:0] job_history,
  input  logic [3:0]       pass_fill,
  input  logic [3:0]       pass_slot,
  input  logic [11:0][15:0] comp_taps,
  input  logic [4:0]       comp_shift,

  output logic             fir_valid,
  output logic [15:0]      fir_sample,
  output logic [9:0]       fir_channel,
  output logic             fir_shot_end,
  output logic             fir_parity,

  output logic             comp_valid,
  output logic [39:0]      comp_result
);

  localparam int N_COMP = N_LANES - 8;

  // Rounding constant of a right shift, half a unit of the kept LSB
  function automatic logic [30:0] round_of(input logic [4:0] shift);
    return 31'((32'd1 << shift) >> 1);
  endfunction

  // Arithmetic right shift with saturation to 16 bits
  function automatic logic [15:0] scale_of(input logic [39:0] value, input logic [4:0] shift);
    logic signed [39:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 40'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic [7:0]       fir_lane_valid;
  logic [7:0][39:0] fir_lane_result;
  logic [30:0]      fir_round;
  logic [30:0]      comp_round;

  // Sample tags, aligned with the lanes' pipeline stages
  logic       tag1_complete;
  logic       tag1_shot_end;
  logic       tag1_parity;
  logic [9:0] tag1_channel;
  logic       tag2_complete;
  logic       tag2_shot_end;
  logic       tag2_parity;
  logic [9:0] tag2_channel;
  logic       tag3_complete;
  logic       tag3_shot_end;
  logic       tag3_parity;
  logic [9:0] tag3_channel;
  logic       tag1_clk;
  logic       tag2_clk;
  logic       tag3_clk;

  // The parity travels on every sample, because a lane's rounding at its start depends on it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_complete <= 1'b0;
      tag1_parity   <= 1'b0;
      tag2_complete <= 1'b0;
      tag2_parity   <= 1'b0;
      tag3_complete <= 1'b0;
    end else begin
      tag1_complete <= bcast_valid & bcast_complete;
      tag1_parity   <= bcast_parity;
      tag2_complete <= tag1_complete;
      tag2_parity   <= tag1_parity;
      tag3_complete <= tag2_complete;
    end
  end

  dec_icg u_icg_tag1 (
    .clk         (clk),
    .enable      (bcast_valid & bcast_complete),
    .test_enable (scan_en),
    .gated_clk   (tag1_clk)
  );

  always_ff @(posedge tag1_clk) begin
    tag1_shot_end <= bcast_shot_end;
    tag1_channel  <= bcast_channel;
  end

  dec_icg u_icg_tag2 (
    .clk         (clk),
    .enable      (tag1_complete),
    .test_enable (scan_en),
    .gated_clk   (tag2_clk)
  );

  always_ff @(posedge tag2_clk) begin
    tag2_shot_end <= tag1_shot_end;
    tag2_channel  <= tag1_channel;
  end

  dec_icg u_icg_tag3 (
    .clk         (clk),
    .enable      (tag2_complete),
    .test_enable (scan_en),
    .gated_clk   (tag3_clk)
  );

  always_ff @(posedge tag3_clk) begin
    tag3_shot_end <= tag2_shot_end;
    tag3_parity   <= tag2_parity;
    tag3_channel  <= tag2_channel;
  end

  // Spatial FIR lanes
  assign fir_round = round_of(context_fir_shift[tag2_parity]);

  for (genvar lane = 0; lane < 8; lane++) begin : g_fir
    logic start;
    logic last;

    assign start = bcast_first | (bcast_phase == 5'(4 * lane + 4));
    assign last  = bcast_phase == 5'(4 * lane + 3);

    dec_mac_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (bcast_valid),
      .in_start     (start),
      .in_last      (last),
      .in_sample    (bcast_sample),
      .in_coeff     (ring_taps[lane]),
      .round        (fir_round),
      .result_valid (fir_lane_valid[lane]),
      .result       (fir_lane_result[lane])
    );
  end

  // FIR scaling towards the CIC
  logic        fir_clk;
  logic [39:0] fir_sum;

  always_comb begin
    fir_sum = 40'd0;
    for (int lane = 0; lane < 8; lane++) begin
      fir_sum = fir_sum | (fir_lane_result[lane] & {40{fir_lane_valid[lane]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
    end else begin
      fir_valid <= tag3_complete;
    end
  end

  dec_icg u_icg_fir (
    .clk         (clk),
    .enable      (tag3_complete),
    .test_enable (scan_en),
    .gated_clk   (fir_clk)
  );

  always_ff @(posedge fir_clk) begin
    fir_sample   <= scale_of(fir_sum, context_fir_shift[tag3_parity]);
    fir_channel  <= tag3_channel;
    fir_shot_end <= tag3_shot_end;
    fir_parity   <= tag3_parity;
  end

  // Compensator lanes
  logic [N_COMP-1:0]       comp_lane_valid;
  logic [N_COMP-1:0][39:0] comp_lane_result;

  assign comp_round = round_of(comp_shift);

  for (genvar lane = 0; lane < N_COMP; lane++) begin : g_comp
    logic             load;
    logic             active;
    logic [3:0]       tap;
    logic [3:0]       slot;
    logic [11:0][15:0] history;
    logic [15:0]      sample;
    logic             history_clk;

    assign load = job_valid & (job_lane == 2'(lane));

    // Step through the 12 taps, newest history slot first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        tap    <= 4'd0;
        slot   <= 4'd0;
      end else if (load) begin
        active <= 1'b1;
        tap    <= 4'd0;
        slot   <= pass_slot;
      end else if (active) begin
        active <= tap != 4'd11;
        tap    <= tap + 4'd1;
        slot   <= (slot == 4'd0) ? 4'd11 : slot - 4'd1;
      end
    end

    dec_icg u_icg_history (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      history <= job_history;
    end

    // Slots that the sequence has not written read as zero
    assign sample = (tap < pass_fill) ? history[slot] : 16'd0;

    dec_mac_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .in_valid     (active),
      .in_start     (tap == 4'd0),
      .in_last      (tap == 4'd11),
      .in_sample    (sample),
      .in_coeff     (comp_taps[tap]),
      .round        (comp_round),
      .result_valid (comp_lane_valid[lane]),
      .result       (comp_lane_result[lane])
    );
  end

  // Compensator results leave one at a time, in the order the jobs were issued
  always_comb begin
    comp_valid  = 1'b0;
    comp_result = 40'd0;
    for (int lane = 0; lane < N_COMP; lane++) begin
      comp_valid  = comp_valid | comp_lane_valid[lane];
      comp_result = comp_result | (comp_lane_result[lane] & {40{comp_lane_valid[lane]}});
    end
  end

endmodule
