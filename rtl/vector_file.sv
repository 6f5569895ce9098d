// Vector file

module vector_file #(
  parameter int VLEN = 128
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    clock_enable,
  input  logic                    feature_write,
  input  logic [4:0]              feature_word,
  input  logic [31:0]             feature_data,
  input  logic                    copy_shadow,
  input  logic                    reload_write,
  input  logic [3:0]              reload_word,
  input  logic [63:0]             reload_data,
  input  logic                    shadow_write,
  input  logic [6:0]              shadow_unit,
  input  logic [7:0]              shadow_value,
  output logic [VLEN * 8 - 1 : 0] input_entries,
  output logic [VLEN * 8 - 1 : 0] hidden_entries,
  output logic [VLEN * 8 - 1 : 0] shadow_entries
);

  logic file_clk;

  // Stop every bank's gates while the engine idles
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  // Gate the input bank by feature word
  for (genvar group = 0; group < VLEN / 4; group++) begin : input_group
    logic        enable;
    logic        gated_clk;
    logic [31:0] entries;

    assign enable = copy_shadow | (feature_write & (feature_word == 5'(group)));

    clock_gate u_clock_gate (
      .clk         (file_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Take a feature word, or the whole shadow bank at a layer boundary
    always_ff @(posedge gated_clk)
      entries <= copy_shadow ? shadow_entries[group * 32 +: 32] : feature_data;

    assign input_entries[group * 32 +: 32] = entries;
  end

  // Gate the hidden bank by reload word
  for (genvar group = 0; group < VLEN / 8; group++) begin : hidden_group
    logic        enable;
    logic        gated_clk;
    logic [63:0] entries;

    assign enable = reload_write & (reload_word == 4'(group));

    clock_gate u_clock_gate (
      .clk         (file_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      entries <= reload_data;

    assign hidden_entries[group * 64 +: 64] = entries;
  end

  // Gate the shadow bank by entry
  for (genvar unit = 0; unit < VLEN; unit++) begin : shadow_group
    logic       enable;
    logic       gated_clk;
    logic [7:0] entry;

    assign enable = shadow_write & (shadow_unit == 7'(unit));

    clock_gate u_clock_gate (
      .clk         (file_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      entry <= shadow_value;

    assign shadow_entries[unit * 8 +: 8] = entry;
  end

endmodule
