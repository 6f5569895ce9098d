// Piecewise-linear sigmoid and tanh

module pwl_evaluator #(
  parameter bit TANH = 1'b0
) (
  input  logic [11:0] value,
  output logic [7:0]  result
);

  // Segment tables, segment 0 in the low field
  localparam logic [127:0] SIGMOID_BASE = {
    8'd255, 8'd255, 8'd254, 8'd251, 8'd244, 8'd225, 8'd187, 8'd128,
    8'd69,  8'd31,  8'd12,  8'd5,   8'd2,   8'd1,   8'd0,   8'd0
  };
  localparam logic [127:0] TANH_BASE = {
    8'd127,    8'd127,    8'd126,    8'd123,    8'd116,    8'd97,     8'd59,     8'd0,
    8'(-59),   8'(-97),   8'(-116),  8'(-123),  8'(-126),  8'(-127),  8'(-128),  8'(-128)
  };
  localparam logic [95:0] SLOPE = {
    6'd0,  6'd0,  6'd1,  6'd3,  6'd7,  6'd19, 6'd38, 6'd59,
    6'd59, 6'd38, 6'd19, 6'd7,  6'd3,  6'd1,  6'd1,  6'd0
  };
  localparam logic [127:0] BASE = TANH ? TANH_BASE : SIGMOID_BASE;

  logic [3:0] segment;
  logic [7:0] fraction;

  if (TANH) begin : tanh_segment
    logic [10:0] clamped;

    // Clamp to -1024 .. 1023, where tanh segments are half as wide
    assign clamped = (value[11] == value[10]) ? value[10:0] : {value[11], {10{value[10]}}};
    assign segment = {~clamped[10], clamped[9:7]};
    assign fraction = {clamped[6:0], 1'b0};
  end else begin : sigmoid_segment
    assign segment = {~value[11], value[10:8]};
    assign fraction = value[7:0];
  end

  logic [13:0] step;

  // Add the slope times the fraction to the segment base
  assign step = 14'(SLOPE[segment * 6 +: 6]) * 14'(fraction);
  assign result = BASE[segment * 8 +: 8] + 8'(step >> 8);

endmodule
