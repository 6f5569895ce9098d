// Port handshakes at reset entry
`timescale 1ns/10ps

module reset_entry_tb;

  localparam real CLK_HALF = 4.25;
  localparam real RING_HALF = 25.0;
  localparam real DRIVE_DELAY = 1.7;
  localparam int VLEN = 128;
  localparam int CLEAR_EDGES = 256;
  localparam int DONE_TIMEOUT = 600;
  localparam int IDLE_WATCH = 64;
  localparam int RESET_EDGES = 4;
  localparam int MAX_REPORTS = 20;

  // One layer, both shifts 6
  localparam logic [15:0] CONFIG = {7'd0, 4'd6, 4'd6, 1'b0};

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        feature_valid = 1'b0;
  logic        feature_ready;
  logic [31:0] feature_data = '0;
  logic        weight_valid = 1'b0;
  logic        weight_ready;
  logic [31:0] weight_data = '0;
  logic        weight_first = 1'b0;
  logic        result_valid;
  logic [31:0] result_data;
  logic        frame_start = 1'b0;
  logic        frame_done;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic [7:0]  scan_out;

  illiniza #(.VLEN(VLEN)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .feature_valid (feature_valid),
    .feature_ready (feature_ready),
    .feature_data  (feature_data),
    .weight_valid  (weight_valid),
    .weight_ready  (weight_ready),
    .weight_data   (weight_data),
    .weight_first  (weight_first),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
    .result_data   (result_data),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  int errors = 0;
  int level_checks = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("reset_entry: error: %s (%0t)", message, $realtime);
  endtask

  // Number the clk edges around the latest rst_n
  int  edge_count = 0;
  int  edge_a = 0;
  int  edge_b = 0;
  bit  in_reset = 1'b0;
  bit  watching = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      edge_a = edge_count;
      edge_b = 0;
      if (watching) $display("reset_entry: rst_n low, edge a at %0t", $realtime);
    end else if (rst_n && in_reset) begin
      in_reset = 1'b0;
      edge_b = edge_count;
    end
  end

  function automatic string edge_name(input int number);
    if (edge_b > 0 && number >= edge_b) return $sformatf("b + %0d", number - edge_b);
    return $sformatf("a + %0d", number - edge_a);
  endfunction

  // Check the ports in the middle of every cycle
  // Outputs change only at rising edges, so a level seen here is the value after the last edge and a
  // handshake seen here is a transfer at the next edge.
  function automatic bit in_window(input int first_offset, input int last_offset, input int number);
    return number >= edge_a + first_offset && (in_reset || number <= edge_b + last_offset);
  endfunction

  task automatic expect_low(input string name, input logic value);
    level_checks++;
    if (value !== 1'b0) error($sformatf("%s is %b after edge %s", name, value, edge_name(edge_count)));
  endtask

  task automatic expect_no_transfer(input string name, input logic valid, input logic ready);
    if (valid === 1'b1 && ready !== 1'b0)
      error($sformatf("%s taken at edge %s (ready %b)", name, edge_name(edge_count + 1), ready));
  endtask

  always @(negedge clk) begin
    if (watching && edge_a > 0) begin
      if (in_window(1, CLEAR_EDGES, edge_count)) begin
        expect_low("feature_ready", feature_ready);
        expect_low("weight_ready", weight_ready);
        expect_low("frame_done", frame_done);
      end
      if (in_window(2, CLEAR_EDGES, edge_count)) expect_low("result_valid", result_valid);
      if (in_window(2, CLEAR_EDGES + 1, edge_count + 1)) begin
        expect_no_transfer("frame_start", frame_start, frame_done);
        expect_no_transfer("feature word", feature_valid, feature_ready);
        expect_no_transfer("weight beat", weight_valid, weight_ready);
      end
    end
  end

  // Stop a hung run
  initial begin
    #(60us);
    $display("reset_entry: error: time-out at %0t", $realtime);
    $display("FAIL reset_entry: %0d errors", errors + 1);
    $fatal(1);
  end

  // Drive the ring on falling edges of ring_clk
  task automatic ring_write(input logic [31:0] word);
    for (int index = 0; index < 32; index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = word[index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Shift the word back in while reading it, so that the shift register keeps it
  task automatic ring_read(output logic [31:0] word);
    for (int index = 0; index < 32; index++) begin
      @(negedge ring_clk);
      word[index] = ring_out;
      ring_shift = 1'b1;
      ring_in = ring_out;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // Drive rst_n between clk edges
  task automatic enter_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic leave_reset();
    while (edge_count < edge_a + RESET_EDGES - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Wait for the engine to leave reset
  task automatic wait_done();
    int waited = 0;
    @(negedge clk);
    while (frame_done !== 1'b1) begin
      if (waited++ == DONE_TIMEOUT) begin
        error($sformatf("frame_done not high %0d cycles after release", DONE_TIMEOUT));
        $display("FAIL reset_entry: %0d errors", errors);
        $fatal(1);
      end
      @(negedge clk);
    end
    $display("reset_entry: frame_done high after edge %s, weight_ready %b", edge_name(edge_count),
             weight_ready);
    if (edge_count < edge_b + CLEAR_EDGES + 1) error($sformatf("frame_done rose at edge %s", edge_name(edge_count)));
    if (weight_ready !== 1'b1) error($sformatf("weight_ready is %b with frame_done high", weight_ready));
  endtask

  // Drive clk inputs a fifth of a period after the edge
  task automatic after_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  function automatic logic [31:0] header(input int target, input int address, input int words);
    return {8'hA5, 4'(target), 10'(address), 10'(words - 1)};
  endfunction

  function automatic logic [31:0] feature_word(input int number);
    return {8'(4 * number + 3), 8'(4 * number + 2), 8'(4 * number + 1), 8'(4 * number)};
  endfunction

  initial begin
    logic [31:0] readback;
    int taken;
    int before_reset;
    $timeformat(-9, 2, " ns", 0);

    // Power on and write the configuration while rst_n is low
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_write({16'd0, CONFIG});
    ring_read(readback);
    $display("reset_entry: ring reads configuration %h, status %h", readback[15:0], readback[31:16]);
    if (readback[15:0] !== CONFIG) error($sformatf("ring read %h back for configuration %h", readback[15:0], CONFIG));
    @(negedge clk);
    rst_n = 1'b1;
    wait_done();
    watching = 1'b1;

    // Enter reset while idle, offering frame_start and a header from edge a + 1 on
    $display("reset_entry: case 1, idle entry");
    if (weight_ready !== 1'b1) error("weight_ready low before the idle entry");
    enter_reset();
    after_edge();
    frame_start = 1'b1;
    weight_valid = 1'b1;
    weight_first = 1'b1;
    weight_data = header(6, 0, 1);
    leave_reset();
    after_edge();
    frame_start = 1'b0;
    weight_valid = 1'b0;
    weight_first = 1'b0;
    wait_done();

    // Look for a frame taken during the entry
    repeat (IDLE_WATCH) begin
      @(negedge clk);
      if (frame_done !== 1'b1 || feature_ready !== 1'b0 || result_valid !== 1'b0) begin
        error($sformatf("engine not idle after release: frame_done %b, feature_ready %b, result_valid %b",
                        frame_done, feature_ready, result_valid));
        break;
      end
    end

    // Start a frame and send features at full rate
    $display("reset_entry: case 2, entry during the feature phase");
    after_edge();
    frame_start = 1'b1;
    @(negedge clk);
    while (frame_done !== 1'b1) @(negedge clk);
    after_edge();
    frame_start = 1'b0;
    feature_valid = 1'b1;
    feature_data = feature_word(0);

    // Drop rst_n after six words, with feature_valid held high through the reset
    taken = 0;
    before_reset = 0;
    forever begin
      @(negedge clk);
      if (in_reset && edge_count >= edge_a + RESET_EDGES - 1) break;
      if (taken == 6 && rst_n) begin
        rst_n = 1'b0;
        before_reset = taken;
      end
      if (feature_ready === 1'b1) taken++;
      after_edge();
      feature_data = feature_word(taken);
    end
    $display("reset_entry: %0d words taken, %0d of them after rst_n fell", taken, taken - before_reset);
    if (taken >= VLEN / 4) error("the frame took every word, so feature_ready fell for another reason");
    rst_n = 1'b1;
    repeat (8) after_edge();
    feature_valid = 1'b0;
    wait_done();

    // Send a weight record at full rate and drop rst_n after ten beats
    $display("reset_entry: case 3, entry during a weight record");
    after_edge();
    weight_valid = 1'b1;
    weight_first = 1'b1;
    weight_data = header(5, 0, 64);
    taken = 0;
    before_reset = 0;
    forever begin
      @(negedge clk);
      if (in_reset && edge_count >= edge_a + RESET_EDGES - 1) break;
      if (taken == 10 && rst_n) begin
        rst_n = 1'b0;
        before_reset = taken;
      end
      if (weight_ready === 1'b1) taken++;
      after_edge();
      if (taken > 0) begin
        weight_first = 1'b0;
        weight_data = 32'(taken);
      end
    end
    $display("reset_entry: %0d beats taken, %0d of them after rst_n fell", taken, taken - before_reset);
    rst_n = 1'b1;
    repeat (8) after_edge();
    weight_valid = 1'b0;
    wait_done();

    watching = 1'b0;
    if (errors > 0) begin
      $display("FAIL reset_entry: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS reset_entry: 3 entries, %0d port levels low from edge a + 1, no transfer from edge a + 2, %0d %s",
             level_checks, edge_count, "clk cycles");
    $finish;
  end

endmodule
