// Feature stream input

module feature_input #(
  parameter int VLEN = 128
) (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       frame_taken,
  input  logic       feature_valid,
  output logic       feature_ready,
  output logic       feature_write,
  output logic [4:0] feature_word
);

  localparam int WORDS = VLEN / 4;

  assign feature_write = feature_valid & feature_ready;

  // Take exactly one vector of words per frame
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      feature_ready <= 1'b0;
      feature_word <= '0;
    end else if (frame_taken) begin
      feature_ready <= 1'b1;
      feature_word <= '0;
    end else if (feature_write) begin
      feature_ready <= feature_word != 5'(WORDS - 1);
      feature_word <= feature_word + 5'd1;
    end
  end

endmodule
