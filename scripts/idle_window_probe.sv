// Idle and frame windows of the workload run

`timescale 1ns / 1ps

module idle_window_probe;

  localparam int MEMORIES = 10;
  localparam int MAX_FRAMES = 8;
  localparam int MIN_IDLE = 100;
  localparam int MARGIN = 4;

  // Phases of the run, in the order they come
  localparam int CLEAR = 0;
  localparam int BOOT = 1;
  localparam int IDLE = 2;
  localparam int FRAME = 3;
  localparam int PHASES = FRAME + MAX_FRAMES;

  string names [MEMORIES] = '{"u_lane0.u_weights_layer0", "u_lane0.u_weights_layer1", "u_lane1.u_weights_layer0",
                              "u_lane1.u_weights_layer1", "u_lane2.u_weights_layer0", "u_lane2.u_weights_layer1",
                              "u_lane3.u_weights_layer0", "u_lane3.u_weights_layer1",
                              "u_state_unit.u_unit_memory", "u_hidden_memory"};
  logic [MEMORIES-1:0] enables;
  logic [MEMORIES-1:0] writes;
  longint reads_seen [PHASES][MEMORIES];
  longint writes_seen [PHASES][MEMORIES];

  real period_ns = 8.5;
  longint edge_number = 0;
  int phase = CLEAR;
  int frames_started = 0;
  bit released = 1'b0;
  bit cleared = 1'b0;
  longint release_edge = -1;
  longint clear_end_edge = -1;
  longint done_edge = -1;
  longint first_beat_edge = -1;
  longint last_boot_beat_edge = -1;
  longint boot_done_edge = -1;
  longint first_start_edge = -1;
  longint last_result_edge = -1;
  longint ring_update_edge = -1;
  longint config_taken_edge = -1;
  longint last_access_edge = -1;
  longint idle_from = -1;
  longint idle_to = -1;
  longint stretch_from = -1;
  bit config_before = 1'b0;

  assign enables = {illiniza_tb.dut.u_hidden_memory.enable, illiniza_tb.dut.u_state_unit.u_unit_memory.enable,
                    illiniza_tb.dut.u_lane3.u_weights_layer1.enable, illiniza_tb.dut.u_lane3.u_weights_layer0.enable,
                    illiniza_tb.dut.u_lane2.u_weights_layer1.enable, illiniza_tb.dut.u_lane2.u_weights_layer0.enable,
                    illiniza_tb.dut.u_lane1.u_weights_layer1.enable, illiniza_tb.dut.u_lane1.u_weights_layer0.enable,
                    illiniza_tb.dut.u_lane0.u_weights_layer1.enable, illiniza_tb.dut.u_lane0.u_weights_layer0.enable};
  assign writes = {illiniza_tb.dut.u_hidden_memory.write, illiniza_tb.dut.u_state_unit.u_unit_memory.write,
                   illiniza_tb.dut.u_lane3.u_weights_layer1.write, illiniza_tb.dut.u_lane3.u_weights_layer0.write,
                   illiniza_tb.dut.u_lane2.u_weights_layer1.write, illiniza_tb.dut.u_lane2.u_weights_layer0.write,
                   illiniza_tb.dut.u_lane1.u_weights_layer1.write, illiniza_tb.dut.u_lane1.u_weights_layer0.write,
                   illiniza_tb.dut.u_lane0.u_weights_layer1.write, illiniza_tb.dut.u_lane0.u_weights_layer0.write};

  // Time of a clk edge, and of the bench's sample point before it
  function automatic real edge_ns(longint number);
    return (number - 0.5) * period_ns;
  endfunction

  function automatic real before_ns(longint number);
    return edge_ns(number) - 0.1 * period_ns;
  endfunction

  // The core is idle when it is out of reset and its clear, waits for a frame with no record open, and is
  // offered nothing on any port.
  function automatic bit core_idle();
    return released && cleared && illiniza_tb.dut.frame_done === 1'b1 && illiniza_tb.dut.frame_running === 1'b0
           && illiniza_tb.dut.busy_next === 1'b0 && illiniza_tb.dut.record_open === 1'b0
           && illiniza_tb.weight_valid === 1'b0 && illiniza_tb.frame_start === 1'b0
           && illiniza_tb.feature_valid === 1'b0 && illiniza_tb.result_valid === 1'b0
           && illiniza_tb.dut.write_valid === 1'b0 && enables === '0;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.5;
    foreach (reads_seen[index, memory]) begin
      reads_seen[index][memory] = 0;
      writes_seen[index][memory] = 0;
    end
  end

  // Sample the levels that each rising edge of clk takes
  always @(posedge illiniza_tb.clk) begin
    edge_number++;

    // Follow reset, clear and boot load
    if (!released && illiniza_tb.dut.rst_sync_n === 1'b1 && illiniza_tb.dut.clearing === 1'b1) begin
      released = 1'b1;
      release_edge = edge_number;
    end
    if (released && !cleared && illiniza_tb.dut.clearing === 1'b0) begin
      cleared = 1'b1;
      clear_end_edge = edge_number;
      phase = BOOT;
    end
    if (done_edge < 0 && illiniza_tb.dut.frame_done === 1'b1)
      done_edge = edge_number;
    if (illiniza_tb.weight_valid && illiniza_tb.weight_ready === 1'b1 && frames_started == 0) begin
      if (first_beat_edge < 0)
        first_beat_edge = edge_number;
      last_boot_beat_edge = edge_number;
    end
    if (phase == BOOT && last_boot_beat_edge > 0 && illiniza_tb.weight_valid === 1'b0 && core_idle()) begin
      boot_done_edge = edge_number;
      phase = IDLE;
    end

    // Ring write and its capture in the core
    if (ring_update_edge < 0 && phase == IDLE && illiniza_tb.ring_update === 1'b1)
      ring_update_edge = edge_number;
    if (config_taken_edge < 0 && phase == IDLE && illiniza_tb.dut.config_acknowledge === 1'b1 && !config_before)
      config_taken_edge = edge_number;
    config_before = illiniza_tb.dut.config_acknowledge === 1'b1;

    // Frames, counted from the edge that takes frame_start
    if (illiniza_tb.frame_start && illiniza_tb.dut.frame_done === 1'b1) begin
      if (first_start_edge < 0)
        first_start_edge = edge_number;
      if (frames_started < MAX_FRAMES)
        phase = FRAME + frames_started;
      frames_started++;
    end
    if (illiniza_tb.result_valid === 1'b1 && illiniza_tb.result_ready)
      last_result_edge = edge_number;

    // Idle stretch between the boot load and the first frame
    if (core_idle() && frames_started == 0 && phase == IDLE) begin
      if (stretch_from < 0)
        stretch_from = edge_number;
      idle_from = stretch_from;
      idle_to = edge_number;
    end else begin
      stretch_from = -1;
    end

    // Count memory reads and writes
    for (int memory = 0; memory < MEMORIES; memory++)
      if (enables[memory] === 1'b1) begin
        last_access_edge = edge_number;
        if (writes[memory] === 1'b1)
          writes_seen[phase][memory]++;
        else
          reads_seen[phase][memory]++;
      end
  end

  final begin
    $display("idle-window: period %.3f ns, %0d clk edges, last at %.3f ns, run ends at %.3f ns", period_ns, edge_number,
             edge_ns(edge_number), $realtime);
    $display("idle-window: reset released at edge %0d, state clear over at edge %0d, frame_done first high at edge %0d",
             release_edge, clear_end_edge, done_edge);
    $display("idle-window: boot load beats at edges %0d to %0d, core idle from edge %0d", first_beat_edge,
             last_boot_beat_edge, boot_done_edge);
    $display("idle-window: ring_update seen at edge %0d, configuration acknowledged at edge %0d", ring_update_edge,
             config_taken_edge);
    $display("idle-window: first frame_start taken at edge %0d (%.3f ns), last result word taken at edge %0d (%.3f ns)",
             first_start_edge, edge_ns(first_start_edge), last_result_edge, edge_ns(last_result_edge));
    if (idle_to - idle_from + 1 < MIN_IDLE) begin
      $display("FAIL idle-window: the idle stretch before the first frame is %0d edges, fewer than %0d",
               idle_to - idle_from + 1, MIN_IDLE);
    end else begin
      $display("idle-window: idle stretch at edges %0d to %0d (%0d edges)", idle_from, idle_to, idle_to - idle_from + 1);
      $display("idle-window: window over the whole stretch from_ns = %.3f, to_ns = %.3f (edges %0d to %0d)", before_ns(idle_from + MARGIN),
               before_ns(idle_to - MARGIN + 1), idle_from + MARGIN, idle_to - MARGIN);
      $display("idle-window: idle window before the ring update from_ns = %.3f, to_ns = %.3f (edges %0d to %0d)",
               before_ns(idle_from + MARGIN), before_ns(ring_update_edge - MARGIN + 1), idle_from + MARGIN,
               ring_update_edge - MARGIN);
    end
    $display("idle-window: frame window from_ns = %.3f, to_ns = %.3f (edges %0d to %0d)", before_ns(first_start_edge),
             before_ns(last_result_edge + 1), first_start_edge, last_result_edge);
    $display("idle-window: last memory access at edge %0d", last_access_edge);
    for (int index = 0; index < FRAME + frames_started && index < PHASES; index++)
      for (int memory = 0; memory < MEMORIES; memory++)
        $display("idle-window: accesses %s %s reads %0d writes %0d",
                 index == CLEAR ? "clear" : index == BOOT ? "boot" : index == IDLE ? "idle" : $sformatf("frame%0d", index - FRAME),
                 names[memory], reads_seen[index][memory], writes_seen[index][memory]);
  end

endmodule

bind illiniza_tb idle_window_probe probe();
