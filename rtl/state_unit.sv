// State unit

module state_unit (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        unit_request,
  input  logic [7:0]  unit_address,
  input  logic [23:0] accumulator_input,
  input  logic [23:0] accumulator_forget,
  input  logic [23:0] accumulator_candidate,
  input  logic [23:0] accumulator_output,
  input  logic [3:0]  shift0,
  input  logic [3:0]  shift1,
  input  logic        clear_write,
  input  logic [7:0]  clear_address,
  input  logic        load_write,
  input  logic [7:0]  load_address,
  input  logic [63:0] load_data,
  output logic        hidden_valid,
  output logic [7:0]  hidden_address,
  output logic [7:0]  hidden_value
);

  logic unit_clk;

  // Clock the unit for a frame or for its own bias writes
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Pipeline registers are indexed by the cycle in which they hold their value,
  // counted from the unit's last weight read
  logic [11:3] stage_valid;
  logic [7:0]  stage_address [3:11];

  // Track the unit in flight
  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:3], unit_request};
    end
  end

  always_ff @(posedge unit_clk) begin
    stage_address[3] <= unit_address;
    for (int stage = 4; stage <= 11; stage++) begin
      stage_address[stage] <= stage_address[stage - 1];
    end
  end

  logic        writeback;
  logic        memory_enable;
  logic        memory_write;
  logic        write_biases;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] read_data;
  logic [15:0] cell_next;

  // Read the unit's word at cycle 3 and write its cell back at 10. The cell field
  // of the write data also serves as the c_new register.
  assign writeback = stage_valid[9];

  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      write_biases <= 1'b0;
      memory_address <= '0;
      memory_data <= '0;
    end else begin
      memory_enable <= load_write | clear_write | unit_request | writeback;
      memory_write <= load_write | clear_write | writeback;
      write_biases <= load_write;
      memory_address <= load_write ? load_address : (clear_write ? clear_address : (writeback ? stage_address[9] : unit_address));
      memory_data[47:0] <= load_data[47:0];
      memory_data[63:48] <= load_write ? load_data[63:48] : (clear_write ? 16'd0 : cell_next);
    end
  end

  sram_256x64 u_unit_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .bit_mask   ({16'hffff, {48{write_biases}}}),
    .read_data  (read_data)
  );

  logic [63:0] state_word;

  // Capture at the pins
  always_ff @(posedge unit_clk)
    state_word <= read_data;

  logic [23:0] accumulator [4];
  logic [3:0]  shift;
  logic [11:0] preactivation [4];

  assign accumulator[0] = accumulator_input;
  assign accumulator[1] = accumulator_forget;
  assign accumulator[2] = accumulator_candidate;
  assign accumulator[3] = accumulator_output;
  assign shift = stage_address[6][7] ? shift1 : shift0;

  // Add the bias, shift and saturate (cycle 6)
  for (genvar gate = 0; gate < 4; gate++) begin : rescale
    logic signed [24:0] biased;
    logic signed [24:0] shifted;
    logic               overflow;

    assign biased = 25'($signed(accumulator[gate])) + (25'($signed(state_word[gate * 12 +: 12])) <<< 4);
    assign shifted = biased >>> shift;
    assign overflow = shifted[24:11] != {14{shifted[24]}};

    always_ff @(posedge unit_clk)
      preactivation[gate] <= overflow ? {shifted[24], {11{~shifted[24]}}} : shifted[11:0];
  end

  logic [7:0] input_next;
  logic [7:0] forget_next;
  logic [7:0] candidate_next;
  logic [7:0] output_next;

  // Evaluate the gates (cycle 7)
  pwl_evaluator #(.TANH(1'b0)) u_sigmoid_input (
    .value  (preactivation[0]),
    .result (input_next)
  );

  pwl_evaluator #(.TANH(1'b0)) u_sigmoid_forget (
    .value  (preactivation[1]),
    .result (forget_next)
  );

  pwl_evaluator #(.TANH(1'b1)) u_tanh_candidate (
    .value  (preactivation[2]),
    .result (candidate_next)
  );

  pwl_evaluator #(.TANH(1'b0)) u_sigmoid_output (
    .value  (preactivation[3]),
    .result (output_next)
  );

  logic        [7:0]  input_gate;
  logic        [7:0]  forget_gate;
  logic signed [7:0]  candidate;
  logic signed [15:0] cell_state;
  logic        [7:0]  output_gate [8:11];

  always_ff @(posedge unit_clk) begin
    input_gate <= input_next;
    forget_gate <= forget_next;
    candidate <= candidate_next;
    output_gate[8] <= output_next;
    cell_state <= state_word[63:48];
  end

  logic signed [24:0] forget_product;
  logic signed [16:0] input_product;

  // Multiply f x c and i x g (cycle 8)
  always_ff @(posedge unit_clk) begin
    forget_product <= $signed({1'b0, forget_gate}) * cell_state;
    input_product <= $signed({1'b0, input_gate}) * candidate;
    output_gate[9] <= output_gate[8];
  end

  logic signed [17:0] cell_sum;

  // Update the cell and saturate it (cycle 9)
  assign cell_sum = 18'(forget_product >>> 8) + 18'(input_product >>> 3);
  assign cell_next = (cell_sum[17:15] == {3{cell_sum[17]}}) ? cell_sum[15:0] : {cell_sum[17], {15{~cell_sum[17]}}};

  always_ff @(posedge unit_clk)
    output_gate[10] <= output_gate[9];

  logic [7:0] cell_tanh_next;
  logic [7:0] cell_tanh;

  // Take tanh of the new cell from the write-back data (cycle 10)
  pwl_evaluator #(.TANH(1'b1)) u_tanh_cell (
    .value  (memory_data[63:52]),
    .result (cell_tanh_next)
  );

  always_ff @(posedge unit_clk) begin
    cell_tanh <= cell_tanh_next;
    output_gate[11] <= output_gate[10];
  end

  logic signed [16:0] hidden_product;

  // Scale by the output gate (cycle 11)
  assign hidden_product = $signed({1'b0, output_gate[11]}) * $signed(cell_tanh);

  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      hidden_valid <= 1'b0;
    end else begin
      hidden_valid <= stage_valid[11];
    end
  end

  always_ff @(posedge unit_clk) begin
    hidden_address <= stage_address[11];
    hidden_value <= 8'(hidden_product >>> 8);
  end

  // Check that the read, the write-back and the loader never meet on the port
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(unit_request && writeback));
      assert (!(load_write && (unit_request || writeback)));
      assert (!(clear_write && (load_write || unit_request || writeback)));
    end
  end

endmodule
