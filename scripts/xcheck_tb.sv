// Reset check from unknown state
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CLK_HALF = 4.25;
  localparam real RING_HALF = 25.0;
  localparam int CHECK_CYCLES = 200;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        feature_ready;
  logic        weight_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic        frame_done;
  logic        ring_out;
  logic [7:0]  scan_out;

  illiniza dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .feature_valid (1'b0),
    .feature_ready (feature_ready),
    .feature_data  (32'd0),
    .weight_valid  (1'b0),
    .weight_ready  (weight_ready),
    .weight_data   (32'd0),
    .weight_first  (1'b0),
    .result_valid  (result_valid),
    .result_ready  (1'b0),
    .result_data   (result_data),
    .frame_start   (1'b0),
    .frame_done    (frame_done),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_in       (1'b0),
    .ring_out      (ring_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  wire [12:0] controls = {feature_ready, weight_ready, result_valid, frame_done, ring_out, scan_out};
  localparam string NAMES [13] = '{"feature_ready", "weight_ready", "result_valid", "frame_done", "ring_out",
                                   "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]",
                                   "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit checking = 0;
  int unknown_before = 0;
  int unknown_after [13];
  int samples = 0;

  // Sample the control outputs on both clocks
  task automatic sample();
    if (!checking) begin
      if ($isunknown(controls)) unknown_before++;
    end else begin
      samples++;
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        if ($isunknown(controls[12 - bit_index])) begin
          if (unknown_after[bit_index] == 0) begin
            $display("xcheck: %s is %b at %0t", NAMES[bit_index], controls[12 - bit_index], $realtime);
          end
          unknown_after[bit_index]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge ring_clk) sample();

  initial begin
    int failed;
    $timeformat(-9, 2, " ns", 0);

    // Run from the unknown start without reset
    // The design's own assertions are off until reset has acted, because they read unknown state.
    $assertoff(0);
    repeat (4) @(posedge ring_clk);
    $display("xcheck: %0d samples with an unknown control output before reset", unknown_before);

    // Assert both resets, and let ring_rst_n act on two ring_clk edges
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    checking = 1;
    $asserton(0);
    $display("xcheck: both resets have acted, checking from %0t", $realtime);
    repeat (2) @(posedge ring_clk);

    // Release them apart, rst_n between clk edges
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: resets released");
    repeat (CHECK_CYCLES) @(posedge clk);

    failed = 0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (unknown_after[bit_index] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d samples after reset", NAMES[bit_index], unknown_after[bit_index],
                 samples);
        failed++;
      end
    end
    if (unknown_before == 0) begin
      $display("FAIL xcheck: no control output was unknown before reset, so the start was not unknown");
      $fatal(1);
    end else if (failed > 0) begin
      $display("FAIL xcheck: %0d control outputs unknown after reset", failed);
      $fatal(1);
    end
    $display("PASS xcheck: %0d samples after reset, no control output unknown", samples);
    $finish;
  end

endmodule
