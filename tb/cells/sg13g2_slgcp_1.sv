// Clock gate model for Verilator

// The kit's model is a UDP that Verilator cannot read. The latch is open while the clock is low,
// as in the cell's Liberty function.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
