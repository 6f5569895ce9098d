// Core reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic reset_sync_stage1;
  logic reset_sync_stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sync_stage1 <= 1'b0;
      reset_sync_stage2 <= 1'b0;
    end else begin
      reset_sync_stage1 <= 1'b1;
      reset_sync_stage2 <= reset_sync_stage1;
    end
  end

  // Bypass in test mode so the tester drives the reset directly
  assign rst_sync_n = test_mode ? rst_n : reset_sync_stage2;

endmodule
