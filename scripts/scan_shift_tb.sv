// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        feature_ready;
  logic        weight_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic        frame_done;
  logic        ring_out;

  illiniza dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .ring_rst_n    (1'b1),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_in       (1'b0),
    .ring_out      (ring_out),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks shift at 40 ns
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  int length [CHAINS];
  int longest;
  int cycles;
  int errors [CHAINS];
  int unknown [CHAINS];
  int ones [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic pattern [CHAINS][$];

  // Step one chain's pattern generator
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan-sim: no +length%0d given", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      unknown[chain] = 0;
      ones[chain] = 0;
    end

    // Shift the longest chain's length twice, plus a margin
    cycles = 2 * longest + 64;
    $display("scan-sim: shifting %0d cycles, longest chain %0d", cycles, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Compare scan_out before the rising edge with the bit shifted in a chain length ago
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan-sim: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            end
            errors[chain]++;
          end
          if (expected) ones[chain]++;
        end
      end

      // Drive the next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        pattern[chain].push_back(lfsr[chain][0]);
      end
      if (cycle % 500 == 0) $display("scan-sim: cycle %0d of %0d", cycle, cycles);
    end

    // Report every chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int checked;
        checked = cycles - length[chain];
        if (errors[chain] == 0 && unknown[chain] == 0 && ones[chain] > 0 && ones[chain] < checked) begin
          $display("scan-sim: chain %0d: %0d flip-flops, %0d bits out as shifted in", chain, length[chain], checked);
        end else begin
          $display("scan-sim: chain %0d: %0d flip-flops, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
                   errors[chain], checked, unknown[chain]);
          failed++;
        end
      end
      if (failed == 0) begin
        $display("PASS scan-sim: all %0d chains shift", CHAINS);
      end else begin
        $display("FAIL scan-sim: %0d of %0d chains broken", failed, CHAINS);
        $fatal(1);
      end
    end
    $finish;
  end

endmodule
