// Core reset synchronizer

module nat_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic ready
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // Bypass in scan mode
  // Ready is the second stage itself, because a flop of its own beside stage 2
  // would make stage 1 feed two flops and break the synchronizer's structure.
  assign rst_sync_n = scan_mode ? rst_async_n : sync_stage2_q;
  assign ready      = scan_mode ? rst_async_n : sync_stage2_q;

endmodule
