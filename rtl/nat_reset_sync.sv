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
  logic sync_ready_q;

  // Ready has its own flop in parallel with stage 2. It rises on the same edge as
  // the reset release but keeps core_ready off the loaded reset buffer tree.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
      sync_ready_q  <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
      sync_ready_q  <= sync_stage1_q;
    end
  end

  // Bypass in scan mode
  assign rst_sync_n = scan_mode ? rst_async_n : sync_stage2_q;
  assign ready      = scan_mode ? rst_async_n : sync_ready_q;

endmodule
