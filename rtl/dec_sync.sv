// Two-flop synchronizer

module dec_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] u_sync_stage1;
  logic [WIDTH-1:0] u_sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_sync_stage1 <= '0;
      u_sync_stage2 <= '0;
    end else begin
      u_sync_stage1 <= d;
      u_sync_stage2 <= u_sync_stage1;
    end
  end

  assign q = u_sync_stage2;

endmodule
