// Weight lane

module lane (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        engine_enable,
  input  logic        load_enable,
  input  logic        read_request,
  input  logic        read_layer,
  input  logic [8:0]  read_address,
  input  logic        load_write,
  input  logic [9:0]  load_address,
  input  logic [63:0] load_data,
  output logic [23:0] offsets,
  input  logic [31:0] operands,
  input  logic        first_word,
  output logic [23:0] accumulator
);

  logic [8:0]  memory_address;
  logic        memory_enable_layer0;
  logic        memory_enable_layer1;
  logic        memory_write;
  logic [63:0] memory_data;
  logic [63:0] read_data_layer0;
  logic [63:0] read_data_layer1;
  logic        port_clk;
  logic        datapath_clk;

  // Clock the memory port for a frame or for this lane's weight writes, and the datapath for a frame only
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (engine_enable | load_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Drive the macros from the engine or the loader
  always_ff @(posedge port_clk) begin
    if (!rst_sync_n) begin
      memory_address <= '0;
      memory_enable_layer0 <= 1'b0;
      memory_enable_layer1 <= 1'b0;
      memory_write <= 1'b0;
      memory_data <= '0;
    end else begin
      memory_address <= load_write ? load_address[8:0] : read_address;
      memory_enable_layer0 <= load_write ? ~load_address[9] : read_request & ~read_layer;
      memory_enable_layer1 <= load_write ? load_address[9] : read_request & read_layer;
      memory_write <= load_write;
      memory_data <= load_data;
    end
  end

  sram_512x64 u_weights_layer0 (
    .clk        (clk),
    .enable     (memory_enable_layer0),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .bit_mask   ({64{1'b1}}),
    .read_data  (read_data_layer0)
  );

  sram_512x64 u_weights_layer1 (
    .clk        (clk),
    .enable     (memory_enable_layer1),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .bit_mask   ({64{1'b1}}),
    .read_data  (read_data_layer1)
  );

  logic [55:0] capture_layer0;
  logic [55:0] capture_layer1;
  logic        capture_select;
  logic        transport_select;
  logic [55:0] transport;

  // Capture at the pins, then carry to the multipliers
  always_ff @(posedge datapath_clk) begin
    capture_layer0 <= read_data_layer0[55:0];
    capture_layer1 <= read_data_layer1[55:0];
    capture_select <= memory_enable_layer1;
    transport_select <= capture_select;
    transport <= transport_select ? capture_layer1 : capture_layer0;
  end

  logic signed [7:0]  weight [4];
  logic signed [15:0] product [4];

  // Multiply each bank's weight by its operand
  for (genvar bank = 0; bank < 4; bank++) begin : multiplier
    assign offsets[bank * 6 +: 6] = transport[bank * 14 +: 6];

    // Hold the weight beside its gathered operand
    always_ff @(posedge datapath_clk)
      weight[bank] <= transport[bank * 14 + 6 +: 8];

    always_ff @(posedge datapath_clk)
      product[bank] <= weight[bank] * $signed(operands[bank * 8 +: 8]);
  end

  logic               restart;
  logic signed [23:0] product_sum;
  logic signed [23:0] accumulator_base;

  // Accumulate, restarting on the first word of a unit. The restart flag is
  // registered here so that its wire from the sequencer is a full cycle.
  always_ff @(posedge datapath_clk)
    restart <= first_word;

  assign product_sum = 24'(product[0]) + 24'(product[1]) + 24'(product[2]) + 24'(product[3]);
  assign accumulator_base = restart ? 24'sd0 : accumulator;

  always_ff @(posedge datapath_clk)
    accumulator <= accumulator_base + product_sum;

  // Check that the loader never meets an engine read
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(load_write && read_request));
    end
  end

endmodule
