// Core reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic reset_sync_stage1;
  logic reset_sync_stage2;

  // Synchronize both edges, so the clk domain enters and leaves reset on an edge
  always_ff @(posedge clk) begin
    reset_sync_stage1 <= rst_n;
    reset_sync_stage2 <= reset_sync_stage1;
  end

  // Bypass in test mode so the tester drives the reset directly
  assign rst_sync_n = test_mode ? rst_n : reset_sync_stage2;

endmodule
