// Two-flop synchronizer

module nat_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_q;
  logic [WIDTH-1:0] sync_stage2_q;

  // The flops have no reset, so a reset on the receiving side never shows a
  // value that the source did not drive.
  always_ff @(posedge clk) begin
    sync_stage1_q <= d;
    sync_stage2_q <= sync_stage1_q;
  end

  assign q = sync_stage2_q;

endmodule
