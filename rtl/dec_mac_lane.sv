// Multiply-accumulate lane

module dec_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_last,
  input  logic [15:0] in_sample,
  input  logic [15:0] in_coeff,
  input  logic [30:0] round,
  output logic        result_valid,
  output logic [39:0] result
);

  logic               partial_valid;
  logic               partial_start;
  logic               partial_last;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic               product_valid;
  logic               product_start;
  logic               product_last;
  logic signed [31:0] product;
  logic signed [39:0] accumulator;
  logic signed [23:0] partial_low_next;
  logic signed [23:0] partial_high_next;
  logic signed [31:0] product_next;
  logic signed [39:0] addend;
  logic               partial_clk;
  logic               product_clk;
  logic               accumulator_clk;

  // Split the coefficient into bytes so that each stage holds one 16 x 8 product
  assign partial_low_next  = 24'($signed(in_sample) * $signed({1'b0, in_coeff[7:0]}));
  assign partial_high_next = 24'($signed(in_sample) * $signed(in_coeff[15:8]));

  // Markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_start <= 1'b0;
      partial_last  <= 1'b0;
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_last  <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      partial_start <= in_start;
      partial_last  <= in_last;
      product_valid <= partial_valid;
      product_start <= partial_start;
      product_last  <= partial_last;
      result_valid  <= product_valid & product_last;
    end
  end

  // Multiplier stage 1
  dec_icg u_icg_partial (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low  <= partial_low_next;
    partial_high <= partial_high_next;
  end

  // Multiplier stage 2
  assign product_next = {partial_high, 8'd0} + {{8{partial_low[23]}}, partial_low};

  dec_icg u_icg_product (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // Accumulate, starting from the rounding constant
  assign addend = product_start ? {9'd0, round} : accumulator;

  dec_icg u_icg_accumulator (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= addend + {{8{product[31]}}, product};
  end

  assign result = accumulator;

endmodule
