// Result stream output, result_valid without reset

module result_output #(
  parameter int VLEN = 128
) (
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,
  input  logic                    clock_enable,
  input  logic                    frame_taken,
  input  logic                    two_layers,
  input  logic                    hidden_valid,
  input  logic [7:0]              hidden_address,
  input  logic [VLEN * 8 - 1 : 0] shadow_entries,
  output logic                    result_valid,
  input  logic                    result_ready,
  output logic [31:0]             result_data,
  output logic                    results_done
);

  localparam int WORDS = VLEN / 4;

  logic unit_clk;

  // Clock the output for a frame only
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  logic       word_complete;
  logic       load;
  logic [5:0] words_complete;
  logic [5:0] words_loaded;

  // A word is complete once the last layer's fourth value of it is in the shadow bank
  assign word_complete = hidden_valid & (hidden_address[7] == two_layers) & (hidden_address[1:0] == 2'd3);
  assign load = (words_loaded != words_complete) & (~result_valid | result_ready);
  assign results_done = result_valid & result_ready & (words_loaded == 6'(WORDS));

  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      words_complete <= '0;
      words_loaded <= '0;
    end else begin
      if (frame_taken) begin
        words_complete <= '0;
        words_loaded <= '0;
      end else begin
        words_complete <= words_complete + 6'(word_complete);
        words_loaded <= words_loaded + 6'(load);
      end
    end
  end

  always_ff @(posedge unit_clk)
    result_valid <= load | (result_valid & ~result_ready);

  // Hold the word until it is taken
  always_ff @(posedge unit_clk)
    if (load)
      result_data <= shadow_entries[words_loaded[4:0] * 32 +: 32];

endmodule
