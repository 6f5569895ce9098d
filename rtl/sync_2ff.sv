// Two-stage synchronizer

module sync_2ff #(
  parameter bit HAS_RESET = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // Resolve the foreign level over two stages. Without a reset the stages follow
  // the foreign level through the local reset, so no reset gates the first stage.
  if (HAS_RESET) begin : with_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage1 <= RESET_VALUE;
        sync_stage2 <= RESET_VALUE;
      end else begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
      end
    end
  end else begin : without_reset
    always_ff @(posedge clk) begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
