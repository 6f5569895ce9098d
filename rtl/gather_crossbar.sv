// Gather crossbar

module gather_crossbar #(
  parameter int VLEN = 128
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    clock_enable,
  input  logic [VLEN * 8 - 1 : 0] input_entries,
  input  logic [VLEN * 8 - 1 : 0] hidden_entries,
  input  logic [16 * 6 - 1 : 0]   offsets,
  output logic [16 * 8 - 1 : 0]   operands
);

  localparam int HALF = VLEN / 2;

  logic unit_clk;

  // Clock the read ports for a frame only
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Read one entry for each lane and bank (port 4 x lane + bank)
  for (genvar port = 0; port < 16; port++) begin : read_port
    localparam int BANK = port % 4;

    logic [HALF * 8 - 1 : 0] bank_entries;
    logic [5:0]              offset;
    logic [7:0]              operand;

    assign offset = offsets[port * 6 +: 6];

    if (BANK < 2) begin : input_half
      assign bank_entries = input_entries[(BANK % 2) * HALF * 8 +: HALF * 8];
    end else begin : hidden_half
      assign bank_entries = hidden_entries[(BANK % 2) * HALF * 8 +: HALF * 8];
    end

    // Read zero for an offset beyond a short bank
    if (HALF < 64) begin : short_bank
      always_ff @(posedge unit_clk)
        operand <= (offset < 6'(HALF)) ? bank_entries[offset * 8 +: 8] : 8'd0;
    end else begin : full_bank
      always_ff @(posedge unit_clk)
        operand <= bank_entries[offset * 8 +: 8];
    end

    assign operands[port * 8 +: 8] = operand;
  end

endmodule
