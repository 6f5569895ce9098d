// Illiniza-RNN top-level testbench

`timescale 1ns / 1ps

module illiniza_tb;

  localparam int VLEN = 128;
  localparam int WORDS = VLEN / 4;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_LOAD_BEATS = 16384;
  localparam int MAX_RESTORE_BEATS = 8192;
  localparam int STEP_LIMIT = 1080;
  localparam int RESET_ENTRY_EDGES = 2;
  localparam int RESET_QUIET_EDGES = 256;
  localparam int HANDSHAKE_RING_CYCLES = 8;
  localparam int STATUS_AGE_RING_CYCLES = 16;
  localparam int STATUS_RESET_RING_CYCLES = 64;
  localparam int WATCHDOG_EDGES = 150000;
  localparam int MAX_ERRORS = 12;
  localparam int CLEARED = MAX_FRAMES;
  localparam int MEMORY_UNKNOWN = -1;
  localparam int MEMORY_CLEARED = -2;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [7:0] HEADER_CODE = 8'hA5;
  localparam logic [15:0] RING_RESET_CONFIG = 16'h00CD;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_DRIVE_NS = 5.0;
  localparam real RING_LEAD_NS = 2.0;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HELD} ready_mode_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic feature_valid = 1'b0;
  wire feature_ready;
  logic [31:0] feature_data = '0;
  logic weight_valid = 1'b0;
  wire weight_ready;
  logic [31:0] weight_data = '0;
  logic weight_first = 1'b0;
  wire result_valid;
  logic result_ready = 1'b0;
  wire [31:0] result_data;
  logic frame_start = 1'b0;
  wire frame_done;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_in = 1'b0;
  wire ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  illiniza dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .feature_valid(feature_valid),
    .feature_ready(feature_ready),
    .feature_data (feature_data),
    .weight_valid (weight_valid),
    .weight_ready (weight_ready),
    .weight_data  (weight_data),
    .weight_first (weight_first),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .frame_start  (frame_start),
    .frame_done   (frame_done),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 8.5;
  real drive_ns = 1.7;
  real lead_ns = 0.85;
  int errors = 0;

  // case vectors
  logic [31:0] meta [0:7];
  logic [31:0] configs [0:MAX_FRAMES-1];
  logic [32:0] load_beats [0:MAX_LOAD_BEATS-1];
  logic [31:0] features [0:MAX_FRAMES*WORDS-1];
  logic [31:0] results [0:MAX_FRAMES*WORDS-1];
  logic [31:0] cleared [0:MAX_FRAMES*WORDS-1];
  logic [32:0] restore_beats [0:MAX_RESTORE_BEATS-1];
  int load_count = 0;
  int frame_count = 0;
  int block_beats = 0;

  // sources and sink
  logic [31:0] feature_queue [$];
  logic [32:0] weight_queue [$];
  int start_queue [$];
  int feature_percent = 100;
  int weight_percent = 100;
  int result_percent = 100;
  ready_mode_t result_mode = READY_ALWAYS;
  bit feature_taken = 1'b0;
  bit weight_taken = 1'b0;
  bit weight_pause = 1'b0;
  int start_pulse = 0;
  int reset_request = 1 << 30;
  bit release_offer = 1'b0;
  int release_start_pulse = 0;

  // monitor state
  int sample_tick = 0;
  longint edge_count = 0;
  longint ring_edge_count = 0;
  realtime clk_rise_ns = 0.0;
  realtime ring_rise_ns = 0.0;
  realtime reset_phase_ns = 0.0;
  logic clk_sample = 1'b0;
  logic ring_sample = 1'b0;
  bit done_now = 1'b0;
  bit done_before = 1'b0;
  bit done_may_fall = 1'b0;
  bit in_reset = 1'b0;
  int reset_events = 0;
  longint reset_edge = -1;
  longint release_edge = -1;
  longint quiet_from = 0;
  longint quiet_to = -2;
  longint lost_to = -1;
  longint release_ring_edge = -1000;
  longint first_weight_after_release = -1;
  int weights_at_release = 0;
  int lost_beats = 0;
  bit frame_active = 1'b0;
  int frame_index = -1;
  int feature_count = 0;
  int result_count = 0;
  bit ready_was_low = 1'b0;
  longint last_feature_edge = 0;
  bit step_pending = 1'b0;
  bit step_counts = 1'b0;
  int worst_step = 0;
  int last_step = 0;
  bit hold_previous = 1'b0;
  logic [31:0] held_data = '0;
  bit record_open = 1'b0;
  int record_beats_left = 0;
  int dropped_count = 0;
  int abandoned_total = 0;
  int frames_finished = 0;
  int frames_idle = 0;
  int frames_total = 0;
  int features_total = 0;
  int weights_total = 0;
  int results_total = 0;
  int starts_total = 0;
  int headers_total = 0;
  longint last_start_edge = -1;
  longint last_header_edge = -1;

  // ring state
  logic [31:0] ring_model = '0;
  logic [31:0] ring_known = '0;
  logic [15:0] ring_held = RING_RESET_CONFIG;
  logic [15:0] core_config = RING_RESET_CONFIG;
  bit readback_due = 1'b0;
  logic [15:0] readback_config = '0;
  int status_frames_low = 0;
  int status_frames_high = 0;
  int status_dropped_low = 0;
  int status_dropped_high = 0;
  bit status_checkable = 1'b0;
  int early_reset_events = 0;
  bit early_in_reset = 1'b0;
  int early_frames = 0;
  int early_dropped = 0;

  // Memory contents, as the index of the next frame they are ready for, or one of the MEMORY_ states.
  int memory_state = MEMORY_UNKNOWN;

  // random numbers
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // failures
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL [%s] cycle %0d, %0.1f ns: %s", test_name, edge_count, $realtime, message);
  endfunction

  task automatic finish_run();
    $display("[%s] %0d cycles, %0d frames, %0d feature words, %0d weight beats, %0d result words",
             test_name, edge_count, frames_total, features_total, weights_total, results_total);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  // clocks
  initial begin : clk_generator
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.5;
    drive_ns = period_ns * 0.2;
    lead_ns = period_ns * 0.1;
    forever begin
      #(period_ns / 2.0 - lead_ns) clk_sample = 1'b1;
      #(lead_ns);
      clk_sample = 1'b0;
      clk_rise_ns = $realtime;
      clk = 1'b1;
      edge_count++;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The ring clock starts out of phase with clk because the two are asynchronous.
  initial begin : ring_clk_generator
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0 - RING_LEAD_NS) ring_sample = 1'b1;
      #(RING_LEAD_NS);
      ring_sample = 1'b0;
      ring_rise_ns = $realtime;
      ring_clk = 1'b1;
      ring_edge_count++;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // power-on reset from before the first clk edge
  initial #0.5 rst_n = 1'b0;

  initial begin : watchdog
    repeat (WATCHDOG_EDGES) @(posedge clk);
    abort($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_EDGES));
  end

  // Drive every clk input a fifth of a period after the edge.
  always @(posedge clk) begin
    #(drive_ns);
    drive_ports();
  end

  // Sample every clk output a tenth of a period before the edge.
  always @(posedge clk_sample) begin
    sample_ports();
    sample_tick++;
  end

  // Every clk output is registered and the simulation has zero delay, so outputs move only in a clk rise's time step.
  always @(feature_ready, weight_ready, result_valid, result_data, frame_done)
    if ($realtime != clk_rise_ns && $realtime > 0.0)
      fail($sformatf("output changed %0.3f ns after the last rising edge of clk: feature_ready %b weight_ready %b result_valid %b frame_done %b result_data %h",
                     $realtime - clk_rise_ns, feature_ready, weight_ready, result_valid, frame_done, result_data));

  // Model the ring shift register; status bits and the state after ring_rst_n count as unknown.
  always @(posedge ring_sample) begin
    if (ring_edge_count >= 1 && ring_rst_n === 1'b0 && ring_out !== 1'b0)
      fail("ring_out not low while ring_rst_n is low");
    if (ring_rst_n === 1'b1 && ring_known[0] && ring_out !== ring_model[0])
      fail($sformatf("ring_out %b, expected bit 0 of the ring register %b", ring_out, ring_model[0]));

    if (ring_rst_n !== 1'b1) begin
      ring_known = '0;
    end else if (ring_shift) begin
      ring_model = {ring_in, ring_model[31:1]};
      ring_known = {1'b1, ring_known[31:1]};
    end else if (ring_update) begin
      ring_known[31:16] = '0;
    end
  end

  task automatic drive_ports();
    // core reset
    if (reset_request > 0) begin
      if (rst_n === 1'b1)
        reset_phase_ns = $realtime - ring_rise_ns;
      rst_n = 1'b0;
      reset_request--;
    end else if (rst_n !== 1'b1) begin
      rst_n = 1'b1;
      if (release_offer) begin
        weight_pause = 1'b0;
        start_pulse = release_start_pulse;
        release_offer = 1'b0;
      end
    end

    // feature source
    if (feature_taken) begin
      void'(feature_queue.pop_front());
      feature_valid = 1'b0;
      feature_taken = 1'b0;
    end
    if (!feature_valid && feature_queue.size() != 0 && chance(feature_percent)) begin
      feature_valid = 1'b1;
      feature_data = feature_queue[0];
    end

    // weight source, which never withdraws a beat once offered
    if (weight_taken) begin
      void'(weight_queue.pop_front());
      weight_valid = 1'b0;
      weight_taken = 1'b0;
    end
    if (!weight_valid && !weight_pause && weight_queue.size() != 0 && chance(weight_percent)) begin
      weight_valid = 1'b1;
      {weight_first, weight_data} = weight_queue[0];
    end

    // result sink
    case (result_mode)
      READY_ALWAYS: result_ready = 1'b1;
      READY_RANDOM: result_ready = chance(result_percent);
      default:      result_ready = 1'b0;
    endcase

    // frame start
    frame_start = start_queue.size() != 0 || start_pulse > 0;
    if (start_pulse > 0)
      start_pulse--;
  endtask

  function automatic void clear_model();
    frame_active = 1'b0;
    feature_count = 0;
    result_count = 0;
    step_pending = 1'b0;
    record_open = 1'b0;
    record_beats_left = 0;
    dropped_count = 0;
    frames_finished = 0;
    frames_idle = 0;
    hold_previous = 1'b0;
    done_before = 1'b0;
  endfunction

  task automatic sample_ports();
    logic done;
    logic feature_open;
    logic weight_open;
    logic result_offered;
    bit resetting;
    bit feature_transfer;
    bit weight_transfer;
    bit result_transfer;
    bit start_taken;
    int expected_index;
    logic [31:0] expected_word;

    done = frame_done;
    feature_open = feature_ready;
    weight_open = weight_ready;
    result_offered = result_valid;
    done_now = done === 1'b1;

    // port levels around rst_n
    if (edge_count >= quiet_from && edge_count <= quiet_to && {feature_open, weight_open, result_offered, done} !== 4'b0000)
      fail($sformatf("not idle after edge %s: feature_ready %b weight_ready %b result_valid %b frame_done %b",
                     in_reset ? $sformatf("a + %0d", edge_count - reset_edge) : $sformatf("b + %0d", edge_count - release_edge),
                     feature_open, weight_open, result_offered, done));
    // no stream or frame_start taken while the logic behind it is in reset
    if (reset_edge >= 0 && edge_count == reset_edge + 1 && {feature_open, weight_open, done} !== 3'b000)
      fail($sformatf("after edge a + 1, with the logic in reset: feature_ready %b weight_ready %b frame_done %b, expected all low",
                     feature_open, weight_open, done));
    if (edge_count == quiet_to + 1 && {feature_open, weight_open, result_offered} !== 3'b010)
      fail($sformatf("after edge b + %0d: feature_ready %b weight_ready %b result_valid %b, expected weight_ready alone high",
                     RESET_QUIET_EDGES + 1, feature_open, weight_open, result_offered));

    // reset entry and release, as edges a and b
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_events++;
        reset_edge = edge_count + 1;
        lost_to = reset_edge + RESET_ENTRY_EDGES - 1;
        if (edge_count > quiet_to)
          quiet_from = reset_edge + RESET_ENTRY_EDGES;
      end
      quiet_to = NEVER;
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count + 1;
      quiet_to = release_edge + RESET_QUIET_EDGES;
      release_ring_edge = ring_edge_count;
      first_weight_after_release = -1;
      weights_at_release = weights_total;
    end

    // Transfers at edges a to a + 2 meet logic that then resets: the sources move on, the model forgets them.
    resetting = in_reset || edge_count <= lost_to;
    if (resetting) begin
      if (weight_valid && weight_open === 1'b1) begin
        weights_total++;
        lost_beats++;
        weight_taken = 1'b1;
      end
      if (feature_valid && feature_open === 1'b1) begin
        features_total++;
        feature_taken = 1'b1;
      end
      if (frame_start && done === 1'b1 && start_queue.size() != 0)
        void'(start_queue.pop_front());
      if (!in_reset)
        weights_at_release = weights_total;
      clear_model();
      return;
    end
    if ($isunknown({feature_open, weight_open, result_offered, done}))
      fail($sformatf("unknown handshake output: feature_ready %b weight_ready %b result_valid %b frame_done %b",
                     feature_open, weight_open, result_offered, done));

    feature_transfer = feature_valid && feature_open === 1'b1;
    weight_transfer = weight_valid && weight_open === 1'b1;
    result_transfer = result_offered === 1'b1 && result_ready;
    start_taken = frame_start && done === 1'b1;

    // held result word
    if (hold_previous) begin
      if (result_offered !== 1'b1)
        fail("result_valid withdrawn before the word was taken");
      else if (result_data !== held_data)
        fail($sformatf("result_data changed from %h to %h while result_ready was low", held_data, result_data));
    end
    hold_previous = result_offered === 1'b1 && !result_ready;
    held_data = result_data;

    // idle engine
    if (done_before && done !== 1'b1 && !done_may_fall)
      fail("frame_done fell with no frame_start or header beat taken");
    done_before = done === 1'b1;
    done_may_fall = start_taken || (weight_transfer && weight_first && weight_data[31:24] == HEADER_CODE);
    if (done === 1'b1) begin
      if (frame_active)
        fail($sformatf("frame_done high with %0d of %0d result words of the frame still due", WORDS - result_count, WORDS));
      if (record_open)
        fail($sformatf("frame_done high while a weight record is open (%0d beats left)", record_beats_left));
      if (weight_open !== 1'b1)
        fail("weight_ready low while frame_done is high");
    end

    // feature words
    if (feature_open === 1'b1 && !(frame_active && feature_count < WORDS))
      fail($sformatf("feature_ready high with no feature word due (frame running %b, %0d words taken)", frame_active, feature_count));
    if (feature_transfer) begin
      features_total++;
      feature_count++;
      if (feature_count == WORDS)
        last_feature_edge = edge_count;
    end

    // weight beats, through a model of the loader's record parser
    if (weight_open === 1'b1 && frame_active)
      fail("weight_ready high while a frame runs");
    if (weight_transfer) begin
      weights_total++;
      weight_taken = 1'b1;
      if (first_weight_after_release < 0)
        first_weight_after_release = edge_count;
      if (weight_first) begin
        if (record_open)
          abandoned_total++;
        record_open = 1'b0;
        if (weight_data[31:24] == HEADER_CODE) begin
          record_open = 1'b1;
          record_beats_left = 2 * (int'(weight_data[9:0]) + 1);
          headers_total++;
          last_header_edge = edge_count;
        end else begin
          dropped_count++;
        end
      end else if (record_open) begin
        record_beats_left--;
        if (record_beats_left == 0)
          record_open = 1'b0;
      end else begin
        dropped_count++;
      end
    end
    if (feature_transfer)
      feature_taken = 1'b1;

    // result words
    if (frame_active && !result_ready)
      ready_was_low = 1'b1;
    if (result_offered === 1'b1 && !(frame_active && result_count < WORDS)) begin
      fail($sformatf("result_valid high with no result word due (frame running %b, %0d words taken)", frame_active, result_count));
    end else if (result_transfer) begin
      if (frame_index >= CLEARED)
        expected_word = cleared[(frame_index - CLEARED) * WORDS + result_count];
      else if (frame_index >= 0)
        expected_word = results[frame_index * WORDS + result_count];
      if (feature_count != WORDS)
        fail($sformatf("result word %0d before the frame's last feature word", result_count));
      if (frame_index >= 0 && result_data !== expected_word)
        fail($sformatf("frame %0d%s result word %0d is %h, expected %h", frame_index % CLEARED,
                       frame_index >= CLEARED ? " from the cleared state" : "", result_count, result_data, expected_word));
      results_total++;
      result_count++;
      if (result_count == WORDS) begin
        frame_active = 1'b0;
        frames_finished++;
        frames_total++;
        step_pending = 1'b1;
        step_counts = !ready_was_low;
      end
    end

    // step, up to the first edge with frame_done high
    if (step_pending && done === 1'b1) begin
      step_pending = 1'b0;
      frames_idle++;
      last_step = int'(edge_count - last_feature_edge);
      if (step_counts && last_step > worst_step)
        worst_step = last_step;
    end

    // frame start
    if (start_taken) begin
      starts_total++;
      last_start_edge = edge_count;
      if (start_queue.size() == 0) begin
        fail("frame_start taken where the bench expected it to be ignored");
        frame_index = -1;
      end else begin
        frame_index = start_queue.pop_front();
      end
      frame_active = 1'b1;
      feature_count = 0;
      result_count = 0;
      ready_was_low = 1'b0;
    end
  endtask

  // waits
  task automatic tick(int count = 1);
    repeat (count) @(sample_tick);
  endtask

  task automatic ring_tick(int count = 1);
    repeat (count) @(posedge ring_sample);
  endtask

  task automatic wait_idle(string what, int limit = 20000);
    for (int waited = 0; !(done_now && weight_queue.size() == 0 && start_queue.size() == 0); waited++) begin
      if (waited >= limit)
        abort($sformatf("frame_done still low %0d cycles after %s", limit, what));
      tick();
    end
  endtask

  task automatic wait_starts(int target, string what, int limit = 20000);
    for (int waited = 0; starts_total < target; waited++) begin
      if (waited >= limit)
        abort($sformatf("frame_start not taken within %0d cycles (%s)", limit, what));
      tick();
    end
  endtask

  task automatic wait_last_feature(string what, int limit = 20000);
    for (int waited = 0; !(frame_active && feature_count == WORDS); waited++) begin
      if (waited >= limit)
        abort($sformatf("feature words not all taken within %0d cycles (%s)", limit, what));
      tick();
    end
  endtask

  task automatic wait_results(int count, string what, int limit = 20000);
    for (int waited = 0; !(frame_active && result_count >= count); waited++) begin
      if (waited >= limit)
        abort($sformatf("%0d result words not taken within %0d cycles (%s)", count, limit, what));
      tick();
    end
  endtask

  task automatic wait_frames(int target, string what, int limit = 40000);
    for (int waited = 0; !(frames_total >= target && done_now); waited++) begin
      if (waited >= limit)
        abort($sformatf("frame %s not done within %0d cycles", what, limit));
      tick();
    end
  endtask

  task automatic wait_weights(string what, int limit = 40000);
    for (int waited = 0; weight_queue.size() != 0; waited++) begin
      if (waited >= limit)
        abort($sformatf("weight beats of %s not taken within %0d cycles", what, limit));
      tick();
    end
  endtask

  // case vectors
  task automatic read_hex(string file, output bit found);
    int handle;
    handle = $fopen(file, "r");
    found = handle != 0;
    if (found)
      $fclose(handle);
    else
      fail($sformatf("missing vector file %s", file));
  endtask

  task automatic load_case(string name);
    string folder;
    bit found;
    int restore_count;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (meta[index]) meta[index] = 'x;
    foreach (configs[index]) configs[index] = 'x;
    foreach (results[index]) results[index] = 'x;
    foreach (cleared[index]) cleared[index] = 'x;

    read_hex({folder, "meta.hex"}, found);
    if (!found) finish_run();
    $readmemh({folder, "meta.hex"}, meta);
    load_count = int'(meta[0]);
    frame_count = int'(meta[1]);
    block_beats = int'(meta[4]);
    restore_count = (frame_count + 1) * block_beats;
    if ($isunknown(meta[4]))
      abort($sformatf("%smeta.hex has fewer than five lines", folder));
    if (meta[2] != VLEN)
      abort($sformatf("case %s is for VLEN %0d, the design's default is %0d", name, meta[2], VLEN));
    if (frame_count < 1 || frame_count > MAX_FRAMES || load_count > MAX_LOAD_BEATS || restore_count > MAX_RESTORE_BEATS)
      abort($sformatf("case %s is larger than the bench's arrays", name));

    read_hex({folder, "configs.hex"}, found);
    if (found) $readmemh({folder, "configs.hex"}, configs);
    read_hex({folder, "load.hex"}, found);
    if (found) $readmemh({folder, "load.hex"}, load_beats);
    read_hex({folder, "features.hex"}, found);
    if (found) $readmemh({folder, "features.hex"}, features);
    read_hex({folder, "results.hex"}, found);
    if (found) $readmemh({folder, "results.hex"}, results);
    read_hex({folder, "cleared.hex"}, found);
    if (found) $readmemh({folder, "cleared.hex"}, cleared);
    read_hex({folder, "restore.hex"}, found);
    if (found) $readmemh({folder, "restore.hex"}, restore_beats);
    if (errors != 0)
      finish_run();

    if ($isunknown(configs[frame_count - 1]) || $isunknown(results[frame_count * WORDS - 1])
        || $isunknown(cleared[frame_count * WORDS - 1]))
      abort($sformatf("case %s: configs.hex, results.hex or cleared.hex is shorter than meta.hex says", name));
    if (configs[0][15:0] !== meta[3][15:0])
      abort($sformatf("case %s: first configuration %h differs from meta.hex %h", name, configs[0], meta[3]));
    if (load_beats[0][32:24] != {1'b1, HEADER_CODE} || restore_beats[0][32:24] != {1'b1, HEADER_CODE})
      abort($sformatf("case %s: load.hex or restore.hex does not begin with a header beat", name));
    $display("[%s] case %s: %0d load beats, %0d frames, %0d beats per restore block", test_name, name, load_count,
             frame_count, block_beats);
  endtask

  function automatic logic [15:0] frame_config(int frame);
    return configs[frame][15:0];
  endfunction

  // A decoy configuration flips the layer count and both shifts, so a frame run with it gives other results.
  function automatic logic [15:0] decoy_of(logic [15:0] config_word);
    return {7'b0, config_word[8:5] ^ 4'b0101, config_word[4:1] ^ 4'b0011, ~config_word[0]};
  endfunction

  // core reset
  task automatic power_on();
    $display("[%s] power-on reset", test_name);
    repeat (4)
      ring_step_quiet(1'b0, 1'b0, 1'b0, 1'b0);
    ring_step_quiet(1'b0, 1'b0, 1'b0, 1'b1);
    tick();
    reset_request = 4;
    tick(5);
    ring_held = RING_RESET_CONFIG;
    core_config = RING_RESET_CONFIG;
    readback_due = 1'b0;
    memory_state = MEMORY_CLEARED;
    wait_idle("power-on reset", 2000);
    $display("[%s] frame_done high at cycle %0d", test_name, edge_count);
  endtask

  // Pulse rst_n low for the given number of cycles; the core then clears its state and fetches the held configuration.
  task automatic core_reset(int cycles);
    reset_request = cycles;
    tick(cycles + 1);
    core_config = ring_held;
    memory_state = MEMORY_CLEARED;
  endtask

  // weight loads
  task automatic push_load(int first, int count);
    for (int index = first; index < first + count; index++)
      weight_queue.push_back(load_beats[index]);
  endtask

  task automatic push_block(int block);
    for (int index = 0; index < block_beats; index++)
      weight_queue.push_back(restore_beats[block * block_beats + index]);
  endtask

  task automatic push_beats(int first, int count);
    for (int index = first; index < first + count; index++)
      weight_queue.push_back(restore_beats[index]);
  endtask

  // Push a complete record header and its words as data beats, weight_first low throughout.
  task automatic push_fake_record(logic [3:0] target, logic [9:0] address, int words, logic [63:0] value);
    weight_queue.push_back({1'b0, HEADER_CODE, target, address, 10'(words - 1)});
    for (int word = 0; word < words; word++) begin
      weight_queue.push_back({1'b0, value[31:0] ^ 32'(word)});
      weight_queue.push_back({1'b0, value[63:32]});
    end
  endtask

  task automatic boot_load();
    longint start_edge = edge_count;
    push_load(0, load_count);
    wait_weights("the boot load");
    wait_idle("the boot load", 200);
    memory_state = 0;
    $display("[%s] boot load of %0d beats done in %0d cycles", test_name, load_count, edge_count - start_edge);
  endtask

  task automatic restore(int block);
    push_block(block);
    wait_weights($sformatf("restore block %0d", block));
    wait_idle($sformatf("restore block %0d", block), 200);
    memory_state = block;
    $display("[%s] restore block %0d loaded at cycle %0d", test_name, block, edge_count);
  endtask

  // configuration ring
  task automatic ring_step_quiet(logic shift, logic data, logic update, logic reset_n);
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_shift = shift;
    ring_in = data;
    ring_update = update;
    ring_rst_n = reset_n;
    @(posedge ring_sample);
  endtask

  task automatic take_snapshot(output int reset_count, output bit resetting, output int frames, output int dropped);
    reset_count = reset_events;
    resetting = in_reset;
    frames = frames_finished;
    dropped = dropped_count;
  endtask

  // Shift 32 bits in, bit 0 first, reading ring_out before each shift, then pulse ring_update if asked.
  task automatic ring_transfer(logic [31:0] word, bit update, output logic [31:0] seen, input bit update_in_shift = 1'b0);
    bit check = readback_due;
    int late_reset_events;
    bit late_in_reset;
    int late_frames;
    int late_dropped;
    int idle_at_early;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      ring_step_quiet(1'b1, word[bit_index], update_in_shift, 1'b1);
      seen[bit_index] = ring_out;
      if (bit_index == 32 - STATUS_AGE_RING_CYCLES - 4) begin
        take_snapshot(early_reset_events, early_in_reset, early_frames, early_dropped);
        idle_at_early = frames_idle;
      end
    end
    readback_due = 1'b0;
    if (check)
      check_readback(seen);
    if (update) begin
      ring_step_quiet(1'b0, 1'b0, 1'b1, 1'b1);
      take_snapshot(late_reset_events, late_in_reset, late_frames, late_dropped);
      ring_step_quiet(1'b0, 1'b0, 1'b0, 1'b1);
      ring_held = word[15:0];
      readback_due = 1'b1;
      readback_config = word[15:0];
      status_checkable = early_reset_events == late_reset_events && !early_in_reset && !late_in_reset
                         && ring_edge_count - release_ring_edge > STATUS_RESET_RING_CYCLES + 2;
      status_frames_low = idle_at_early;
      status_frames_high = late_frames;
      status_dropped_low = early_dropped > 255 ? 255 : early_dropped;
      status_dropped_high = late_dropped > 255 ? 255 : late_dropped;
    end else begin
      ring_step_quiet(1'b0, 1'b0, 1'b0, 1'b1);
    end
  endtask

  task automatic check_readback(logic [31:0] seen);
    if (seen[15:0] !== readback_config)
      fail($sformatf("ring readback configuration %h, written %h", seen[15:0], readback_config));
    if (status_checkable) begin
      if (seen[23:16] < status_frames_low[7:0] || seen[23:16] > status_frames_high[7:0])
        fail($sformatf("ring status frames %0d, expected %0d to %0d", seen[23:16], status_frames_low, status_frames_high));
      if (seen[31:24] < status_dropped_low[7:0] || seen[31:24] > status_dropped_high[7:0])
        fail($sformatf("ring status dropped %0d, expected %0d to %0d", seen[31:24], status_dropped_low,
                       status_dropped_high));
    end
  endtask

  // Write a configuration and wait until the handshake must have delivered it.
  task automatic ring_write(logic [15:0] config_word, bit wait_applied = 1'b1);
    logic [31:0] seen;
    ring_transfer({16'h0000, config_word}, 1'b1, seen);
    if (wait_applied) begin
      ring_tick(HANDSHAKE_RING_CYCLES);
      tick(3);
      if (!frame_active)
        core_config = config_word;
    end
  endtask

  // Update with the target shifted up one bit, shift once and update again while the first transfer is under way.
  // Bit 15 of the second write is bit 0 of the frames count, so this needs an even count and bit 8 of the target clear.
  task automatic ring_quick_rewrite(logic [15:0] config_word);
    logic [31:0] seen;
    if (config_word[8] || frames_finished % 2 != 0) begin
      $display("[%s] configuration %h or frame count %0d does not allow a quick rewrite; writing it once", test_name,
               config_word, frames_finished);
      ring_write(config_word);
      return;
    end
    $display("[%s] ring updates %h then %h one shift later", test_name, {config_word[14:0], 1'b0}, config_word);
    ring_transfer({16'h0000, config_word[14:0], 1'b0}, 1'b1, seen);
    ring_step_quiet(1'b1, 1'b0, 1'b0, 1'b1);
    ring_step_quiet(1'b0, 1'b0, 1'b1, 1'b1);
    ring_step_quiet(1'b0, 1'b0, 1'b0, 1'b1);
    ring_held = config_word;
    readback_config = config_word;
    ring_tick(2 * HANDSHAKE_RING_CYCLES);
    tick(3);
    core_config = config_word;
  endtask

  // The status copy can be stale for 64 ring cycles after rst_n rises, so the update waits until that has passed.
  task automatic read_status(logic [15:0] config_word, output int frames, output int dropped);
    logic [31:0] seen;
    while (in_reset || ring_edge_count + 33 <= release_ring_edge + STATUS_RESET_RING_CYCLES + 2)
      ring_tick();
    ring_transfer({16'h0000, config_word}, 1'b1, seen);
    ring_transfer({16'h0000, config_word}, 1'b0, seen);
    frames = int'(seen[23:16]);
    dropped = int'(seen[31:24]);
    $display("[%s] ring status: frames %0d, dropped %0d, configuration %h", test_name, frames, dropped, seen[15:0]);
  endtask

  task automatic check_status(logic [15:0] config_word, int frames, int dropped);
    int seen_frames;
    int seen_dropped;
    read_status(config_word, seen_frames, seen_dropped);
    if (seen_frames != frames || seen_dropped != dropped)
      fail($sformatf("ring status frames %0d dropped %0d, expected frames %0d dropped %0d", seen_frames, seen_dropped,
                     frames, dropped));
  endtask

  // Read the status copy with an update during rst_n or the state clear, then read the cleared counts.
  // The update comes straight after the reset with no shifts before it, because a full write takes 32 ring cycles and
  // would miss the clear. It copies bits 15:0 of the ring register, so these must hold the held configuration first.
  task automatic status_through_reset(int cycles, bit while_low, int delay, int phase_cycles);
    logic [31:0] seen;
    int frames;
    int dropped;
    bit in_window;
    string window;
    if (!(&ring_known[15:0]) || ring_model[15:0] !== ring_held)
      ring_transfer({16'h0000, ring_held}, 1'b0, seen);
    frames = frames_finished % 256;
    dropped = dropped_count > 255 ? 255 : dropped_count;
    if (frames == 0 || dropped == 0)
      fail($sformatf("frames %0d and dropped %0d before rst_n, both must be nonzero; the test lost its purpose",
                     frames, dropped));
    ring_tick(STATUS_AGE_RING_CYCLES + 4);
    tick(phase_cycles);
    window = "the state clear";
    if (while_low)
      window = "rst_n";
    $display("[%s] rst_n for %0d cycles with frames %0d and dropped %0d, ring_update from edge %s + %0d", test_name,
             cycles, frames, dropped, while_low ? "a" : "b", delay);

    fork
      core_reset(cycles);
      begin
        while (!in_reset)
          tick();
        if (while_low) begin
          while (edge_count < reset_edge + delay)
            tick();
        end else begin
          while (in_reset || edge_count < release_edge + delay)
            tick();
        end

        // update with ring_shift low, then shift out from the next ring cycle
        readback_due = 1'b0;
        ring_step_quiet(1'b0, 1'b0, 1'b1, 1'b1);
        if (while_low)
          in_window = in_reset && rst_n === 1'b0 && edge_count >= reset_edge + RESET_ENTRY_EDGES;
        else
          in_window = !in_reset && edge_count >= release_edge + 2 && edge_count < release_edge + RESET_QUIET_EDGES;
        $display("[%s] ring_update taken after edge %s, rst_n fell %0.1f ns after a ring_clk edge", test_name,
                 in_reset ? $sformatf("a + %0d", edge_count - reset_edge) : $sformatf("b + %0d", edge_count - release_edge),
                 reset_phase_ns);
        if (!in_window)
          fail($sformatf("ring_update fell outside %s; the test lost its purpose", window));
        ring_transfer({16'h0000, ring_held}, 1'b0, seen);
      end
    join

    $display("[%s] status copy during %s: frames %0d, dropped %0d, configuration %h", test_name, window, seen[23:16],
             seen[31:24], seen[15:0]);
    if (seen[15:0] !== ring_held)
      fail($sformatf("ring readback configuration %h after an update during %s, held %h", seen[15:0], window, ring_held));
    if (seen[23:16] !== 8'(frames) || seen[31:24] !== 8'(dropped))
      fail($sformatf("status copy during %s shows frames %0d dropped %0d, expected the counts before rst_n, frames %0d dropped %0d",
                     window, seen[23:16], seen[31:24], frames, dropped));

    wait_idle("rst_n", 1000);
    check_status(ring_held, 0, 0);
  endtask

  // Assert ring_rst_n for two ring cycles with ring_shift held high, then start a write in the first cycle after.
  task automatic ring_reset(int shifts_before = 0, logic [15:0] next_write = '0, bit write_after = 1'b0);
    for (int bit_index = 0; bit_index < shifts_before; bit_index++)
      ring_step_quiet(1'b1, 1'(next_random()), 1'b0, 1'b1);
    ring_step_quiet(1'b1, 1'b1, 1'b0, 1'b0);
    ring_step_quiet(1'b1, 1'b0, 1'b0, 1'b0);
    readback_due = 1'b0;
    ring_held = RING_RESET_CONFIG;
    if (write_after)
      ring_write(next_write);
    else
      ring_step_quiet(1'b0, 1'b0, 1'b0, 1'b1);
  endtask

  // frames
  task automatic queue_features(int frame);
    for (int word = 0; word < WORDS; word++)
      feature_queue.push_back(features[frame * WORDS + word]);
  endtask

  task automatic prepare(int frame);
    if (memory_state != frame)
      restore(frame);
    if (core_config !== frame_config(frame))
      ring_write(frame_config(frame));
  endtask

  task automatic run_frame(int frame);
    int target = frames_total + 1;
    prepare(frame);
    queue_features(frame);
    start_queue.push_back(frame);
    wait_frames(target, $sformatf("%0d", frame));
    memory_state = frame + 1;
    $display("[%s] frame %0d checked at cycle %0d, step %0d cycles, configuration %h", test_name, frame, edge_count,
             last_step, core_config);
  endtask

  // Run a frame on the state that rst_n leaves after the boot load, checked against cleared.hex.
  task automatic run_cleared_frame(int frame);
    int target = frames_total + 1;
    if (memory_state != MEMORY_CLEARED)
      abort($sformatf("frame %0d from the cleared state asked for, but the memories hold state %0d", frame, memory_state));
    if (core_config !== frame_config(frame))
      ring_write(frame_config(frame));
    queue_features(frame);
    start_queue.push_back(CLEARED + frame);
    wait_frames(target, $sformatf("%0d from the cleared state", frame));
    memory_state = MEMORY_UNKNOWN;
    $display("[%s] frame %0d from the cleared state checked at cycle %0d, configuration %h", test_name, frame,
             edge_count, core_config);
  endtask

  // Start a frame and return once the given number of its result words (or its last feature word) have been taken.
  task automatic start_frame_until(int frame, int result_words, string what);
    prepare(frame);
    queue_features(frame);
    start_queue.push_back(frame);
    wait_starts(starts_total + 1, what);
    if (result_words > 0)
      wait_results(result_words, what);
    else
      wait_last_feature(what);
  endtask

  // runs
  task automatic run_workload();
    load_case("two_layer");
    power_on();
    boot_load();
    ring_write(frame_config(0));
    $display("[%s] %0d back-to-back frames", test_name, frame_count);
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_config(frame) !== frame_config(0))
        abort("the workload case changes its configuration between frames");
      queue_features(frame);
      start_queue.push_back(frame);
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      wait_frames(frame + 1, $sformatf("%0d", frame));
      $display("[%s] frame %0d checked, step %0d cycles", test_name, frame, last_step);
    end
    if (worst_step > STEP_LIMIT)
      fail($sformatf("step of %0d cycles exceeds %0d", worst_step, STEP_LIMIT));
    $display("FIGURE step_cycles %0d", worst_step);
  endtask

  task automatic run_one_layer();
    load_case("one_layer");
    power_on();
    boot_load();
    ring_write(frame_config(0));
    for (int frame = 0; frame < frame_count; frame++) begin
      queue_features(frame);
      start_queue.push_back(frame);
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      wait_frames(frame + 1, $sformatf("%0d", frame));
      $display("[%s] frame %0d checked, step %0d cycles", test_name, frame, last_step);
    end
    memory_state = frame_count;

    // first frame again from the start state
    restore(0);
    run_frame(0);
    $display("[%s] worst one-layer step %0d cycles", test_name, worst_step);
  endtask

  // Write the next frame's configuration while the given frame runs, twice over a decoy if asked.
  task automatic update_during(int started, logic [15:0] config_word, bit with_decoy);
    wait_starts(started, "configuration update during a frame");
    if (with_decoy) begin
      $display("[%s] ring updates %h then %h during a frame", test_name, decoy_of(config_word), config_word);
      ring_write(decoy_of(config_word), 1'b0);
    end else begin
      $display("[%s] ring update %h during a frame", test_name, config_word);
    end
    ring_write(config_word, 1'b0);
    ring_tick(HANDSHAKE_RING_CYCLES);
    if (!frame_active)
      fail("frame over before the ring update was delivered; the test lost its purpose");
  endtask

  task automatic run_config_change();
    bit decoy_first;
    int target;
    logic [31:0] seen;
    load_case("config_change");
    if (frame_count < 5)
      abort("config_change needs five frames");
    power_on();
    boot_load();

    // two updates between frames, the second while the first transfer is under way
    ring_quick_rewrite(frame_config(0));

    // Frames 0 to 2 back to back, each configuration written while the frame before runs.
    decoy_first = frame_config(0)[0];
    target = frames_total + 3;
    for (int frame = 0; frame < 3; frame++) begin
      queue_features(frame);
      start_queue.push_back(frame);
    end
    update_during(starts_total + 1, frame_config(1), decoy_first);
    update_during(starts_total + 1, frame_config(2), !decoy_first);
    wait_frames(target, "0 to 2");
    core_config = frame_config(2);

    // update between frames, then a decoy during the last frame
    ring_write(frame_config(3));
    queue_features(3);
    start_queue.push_back(3);
    fork
      wait_frames(frames_total + 1, "3");
      begin
        wait_starts(starts_total + 1, "frame 3");
        ring_write(decoy_of(frame_config(0)), 1'b0);
      end
    join
    core_config = decoy_of(frame_config(0));
    memory_state = 4;
    $display("[%s] frames 0 to 3 checked, configurations %h %h %h %h", test_name, frame_config(0), frame_config(1),
             frame_config(2), frame_config(3));

    // replace the decoy between frames, then shift a decoy with ring_update held high
    restore(0);
    ring_write(frame_config(0));
    $display("[%s] ring_update held high while shifting a decoy", test_name);
    ring_transfer({16'h0000, decoy_of(frame_config(0))}, 1'b0, seen, 1'b1);
    ring_tick(HANDSHAKE_RING_CYCLES);
    run_frame(0);

    // two-layer frame with shift1 above 7
    $display("[%s] frame 4 from restore block 4 with configuration %h", test_name, frame_config(4));
    run_frame(4);
  endtask

  task automatic run_backpressure();
    int first_frame;
    load_case("two_layer");
    weight_percent = 60 + int'(next_random() % 35);
    feature_percent = 25 + int'(next_random() % 70);
    result_percent = 20 + int'(next_random() % 70);
    result_mode = READY_RANDOM;
    $display("[%s] seed %0d: weight_valid %0d%%, feature_valid %0d%%, result_ready %0d%%", test_name, seed,
             weight_percent, feature_percent, result_percent);
    power_on();
    boot_load();
    ring_write(frame_config(0));
    for (int frame = 0; frame < frame_count; frame++) begin
      queue_features(frame);
      start_queue.push_back(frame);
    end
    wait_frames(frame_count, "0 to last");
    memory_state = frame_count;

    // a restore block and a frame with other densities
    weight_percent = 30 + int'(next_random() % 40);
    feature_percent = 10 + int'(next_random() % 40);
    result_percent = 5 + int'(next_random() % 30);
    first_frame = int'(next_random() % frame_count);
    $display("[%s] frame %0d again with weight_valid %0d%%, feature_valid %0d%%, result_ready %0d%%", test_name,
             first_frame, weight_percent, feature_percent, result_percent);
    run_frame(first_frame);
  endtask

  task automatic run_conflicts();
    int started;
    int header_count;
    load_case("two_layer");
    power_on();
    boot_load();
    ring_write(frame_config(0));

    // frame_start and a weight record during a frame, features beyond the frame's words
    $display("[%s] frame_start pulses and a weight record during frame 0, frame 1's words waiting", test_name);
    queue_features(0);
    queue_features(1);
    start_queue.push_back(0);
    started = starts_total + 1;
    fork
      wait_frames(frames_total + 1, "0");
      begin
        wait_starts(started, "frame 0");
        tick(3);
        push_block(1);
        for (int pulse = 0; pulse < 6; pulse++) begin
          tick(20 + int'(next_random() % 120));
          if (frame_active && result_count < WORDS / 2)
            start_pulse = 1 + int'(next_random() % 3);
        end
      end
    join
    if (!(feature_valid && feature_count == WORDS && feature_queue.size() == WORDS))
      fail("frame 1's first feature word is not waiting after frame 0");
    wait_weights("restore block 1 after frame 0");
    wait_idle("restore block 1", 200);
    memory_state = 1;

    // features waiting before frame_start
    tick(20);
    if (features_total != WORDS || !feature_valid)
      fail("a feature word was taken before frame_start");
    start_queue.push_back(1);
    wait_frames(frames_total + 1, "1");
    memory_state = 2;
    $display("[%s] frames 0 and 1 checked", test_name);

    // frame_start while a weight record is open
    $display("[%s] frame_start while a weight record is open", test_name);
    header_count = headers_total;
    for (int index = 0; index < 21; index++)
      weight_queue.push_back(restore_beats[2 * block_beats + index]);
    wait_weights("the first beats of a record");
    if (!record_open || headers_total != header_count + 1)
      fail("the record's header was not taken");
    start_pulse = 4;
    tick(12);
    for (int index = 21; index < block_beats; index++)
      weight_queue.push_back(restore_beats[2 * block_beats + index]);
    wait_weights("the rest of restore block 2");
    wait_idle("restore block 2", 200);

    // frame_start and a header in the same idle cycle
    $display("[%s] frame_start and a header beat in the same cycle", test_name);
    queue_features(2);
    tick();
    push_block(3);
    start_queue.push_back(2);
    wait_starts(starts_total + 1, "frame 2");
    if (last_header_edge != last_start_edge)
      fail($sformatf("header taken at cycle %0d, frame_start at cycle %0d; both should be taken together",
                     last_header_edge, last_start_edge));
    wait_frames(frames_total + 1, "2");
    wait_weights("restore block 3 after frame 2");
    wait_idle("restore block 3", 200);
    memory_state = 3;
    run_frame(3);

    // junk, a discarded record whose data carries the header code, then frame 0 from the start state
    $display("[%s] dropped beats and a record to an empty target", test_name);
    weight_queue.push_back({1'b0, 32'h1234_5678});
    weight_queue.push_back({1'b0, 32'h00A5_0000});
    weight_queue.push_back({1'b1, HEADER_CODE, 4'd9, 10'd1000, 10'd3});
    for (int word = 0; word < 4; word++) begin
      weight_queue.push_back({1'b0, HEADER_CODE, 24'(word)});
      weight_queue.push_back({1'b0, HEADER_CODE, 4'd4, 20'(word)});
    end
    wait_weights("junk beats");
    wait_idle("junk beats", 200);
    check_status(frame_config(0), frames_idle, 2);
    run_frame(0);
  endtask

  task automatic run_resets();
    int record_end;
    int cut;
    int base;
    int header_count;
    load_case("config_change");
    if (frame_count < 4)
      abort("the resets run needs four frames");
    power_on();
    boot_load();
    run_frame(0);

    // held results, rst_n, then a frame from the cleared state
    $display("[%s] frame 1 with result_ready low, rst_n, frame 2 from the cleared state", test_name);
    prepare(1);
    result_mode = READY_HELD;
    queue_features(1);
    start_queue.push_back(1);
    wait_starts(starts_total + 1, "frame 1");
    ring_write(frame_config(2), 1'b0);
    wait_last_feature("frame 1");
    tick(STEP_LIMIT + 200);
    if (result_valid !== 1'b1 || result_data !== results[WORDS])
      fail($sformatf("held result word %h valid %b, expected %h", result_data, result_valid, results[WORDS]));
    core_reset(3);
    result_mode = READY_ALWAYS;
    wait_idle("rst_n after held results", 1000);
    run_cleared_frame(2);

    // rst_n in layer 0 of a one-layer frame, after part of it was written back
    $display("[%s] rst_n after 12 result words of one-layer frame 1, then frame 3 from the cleared state", test_name);
    start_frame_until(1, 12, "frame 1");
    core_reset(5);
    wait_idle("rst_n in layer 0", 1000);
    run_cleared_frame(3);

    // rst_n in layer 1 of a two-layer frame
    $display("[%s] rst_n after 9 result words of two-layer frame 2, then frame 0 from the cleared state", test_name);
    start_frame_until(2, 9, "frame 2");
    core_reset(2);
    wait_idle("rst_n in layer 1", 1000);
    run_cleared_frame(0);

    // rst_n in mid-frame, a weight beat and frame_start in the first cycle after it
    $display("[%s] rst_n during frame 3, a header and frame_start in the first cycle after", test_name);
    start_frame_until(3, 0, "frame 3");
    tick(300);
    weight_pause = 1'b1;
    push_block(3);
    release_offer = 1'b1;
    release_start_pulse = 1;
    core_reset(3);
    for (int waited = 0; first_weight_after_release < 0; waited++) begin
      if (waited > 1000)
        abort("no weight beat taken within 1000 cycles of rst_n rising");
      tick();
    end
    if (first_weight_after_release + 1 != release_edge + RESET_QUIET_EDGES + 2)
      fail($sformatf("weight beat offered in the first cycle after rst_n taken at edge b + %0d, expected b + %0d",
                     first_weight_after_release + 1 - release_edge, RESET_QUIET_EDGES + 2));
    else
      $display("[%s] first weight beat after rst_n taken at edge b + %0d", test_name, RESET_QUIET_EDGES + 2);
    wait_weights("restore block 3 after rst_n");
    wait_idle("restore block 3 after rst_n", 1000);
    memory_state = 3;
    run_frame(3);

    // rst_n in mid-record, the DMA carrying on with complete header words among its data beats
    record_end = 1 + 2 * (int'(restore_beats[0][9:0]) + 1);
    cut = record_end - 150;
    base = weights_total;
    header_count = headers_total;
    push_beats(0, cut + 40);
    push_fake_record(4'd5, 10'd0, 16, 64'h807F_807F_807F_807F);
    push_beats(cut + 40, 50);
    push_fake_record(4'd4, 10'd0, 10, 64'h7FFF_07FF_F800_07FF);
    push_beats(cut + 90, record_end - cut - 90);
    push_fake_record(4'd0, 10'd0, 2, 64'h7F7F_7F7F_8181_8181);
    $display("[%s] rst_n after beat %0d of restore block 0, then %0d more beats with three header words among them",
             test_name, cut, weight_queue.size() - cut);
    for (int waited = 0; weights_total - base < cut; waited++) begin
      if (waited > 4000)
        abort("restore block 0 stalled before the cut");
      tick();
    end
    core_reset(2);
    wait_weights("the rest of restore block 0 after rst_n");
    wait_idle("the rest of restore block 0 after rst_n", 1000);
    $display("[%s] %0d beats taken after rst_n rose, %0d lost at edges a to a + 2", test_name,
             weights_total - weights_at_release, weights_at_release - base - cut);
    if (headers_total != header_count + 1 || dropped_count != weights_total - weights_at_release)
      fail("the loader model took a header after rst_n; the bench's stream is wrong");
    check_status(ring_held, 0, dropped_count);
    run_cleared_frame(1);
    restore(0);
    run_frame(0);

    // rst_n after an odd number of ring updates
    $display("[%s] rst_n after one ring update", test_name);
    ring_write(frame_config(1));
    core_reset(2);
    wait_idle("rst_n after one update", 1000);
    run_cleared_frame(1);

    // rst_n after an even number of ring updates
    $display("[%s] rst_n after two ring updates", test_name);
    ring_write(decoy_of(frame_config(2)));
    ring_write(frame_config(2));
    core_reset(2);
    wait_idle("rst_n after two updates", 1000);
    run_cleared_frame(2);
    check_status(frame_config(2), 1, 0);
  endtask

  task automatic run_ring_resets();
    load_case("config_change");
    if (frame_count < 4)
      abort("the ring_resets run needs four frames");
    power_on();
    boot_load();
    run_frame(0);

    // ring_rst_n in mid-shift, the core keeps its configuration
    $display("[%s] ring_rst_n in mid-shift", test_name);
    prepare(1);
    ring_reset(13);
    run_frame(1);

    // a shift in the first ring cycle after ring_rst_n
    $display("[%s] ring_rst_n, then a write from the first ring cycle", test_name);
    ring_reset(0, frame_config(2), 1'b1);
    run_frame(2);

    // ring_rst_n after an odd number of updates
    $display("[%s] ring_rst_n after one ring update", test_name);
    ring_write(frame_config(3));
    ring_reset();
    run_frame(3);

    // ring_rst_n after an even number of updates
    $display("[%s] ring_rst_n after two ring updates", test_name);
    ring_write(decoy_of(frame_config(0)));
    ring_write(frame_config(0));
    ring_reset();
    run_frame(0);

    // a configuration received during a frame survives ring_rst_n
    $display("[%s] ring_rst_n after a configuration arrived during a frame", test_name);
    prepare(1);
    queue_features(1);
    start_queue.push_back(1);
    fork
      wait_frames(frames_total + 1, "1");
      begin
        wait_starts(starts_total + 1, "frame 1");
        ring_write(frame_config(2), 1'b0);
        ring_tick(HANDSHAKE_RING_CYCLES);
        ring_reset();
        if (!frame_active)
          fail("frame 1 over before ring_rst_n; the test lost its purpose");
      end
    join
    memory_state = 2;
    core_config = frame_config(2);
    run_frame(2);

    // rst_n now fetches the ring's reset configuration
    $display("[%s] rst_n after ring_rst_n fetches the reset configuration", test_name);
    core_reset(2);
    wait_idle("rst_n", 1000);
    ring_write(frame_config(3));
    run_cleared_frame(3);
  endtask

  task automatic run_status();
    logic [31:0] junk;
    load_case("one_layer");
    power_on();

    // counters after power-on, then dropped beats up to the limit
    ring_write(frame_config(0));
    check_status(frame_config(0), 0, 0);
    $display("[%s] 300 beats with no record open, a third of them with weight_first high and no header code", test_name);
    for (int beat = 0; beat < 300; beat++) begin
      junk = next_random();
      case (beat % 3)
        0:       weight_queue.push_back({1'b1, junk & 32'h5AFF_FFFF});
        1:       weight_queue.push_back({1'b0, HEADER_CODE, junk[23:0]});
        default: weight_queue.push_back({1'b0, junk});
      endcase
    end
    boot_load();
    check_status(frame_config(0), 0, 255);

    // frame counter
    for (int frame = 0; frame < frame_count; frame++)
      run_frame(frame);
    check_status(frame_config(0), frame_count, 255);

    // rst_n clears both, the copy keeping the old counts through the state clear
    status_through_reset(2, 1'b0, 60, 0);
    weight_queue.push_back({1'b0, 32'h0000_0001});
    weight_queue.push_back({1'b1, HEADER_CODE, 4'd12, 10'd0, 10'd0});
    weight_queue.push_back({1'b0, 32'hA5A5_A5A5});
    weight_queue.push_back({1'b0, 32'hA5A5_A5A5});
    weight_queue.push_back({1'b0, 32'hFFFF_FFFF});
    wait_weights("junk beats");
    wait_idle("junk beats", 200);
    check_status(frame_config(0), 0, 2);
    restore(0);
    run_frame(0);
    check_status(frame_config(0), 1, 2);

    // copy read late in the clear, at another phase
    status_through_reset(7, 1'b0, 200, 3);

    // copy read while a long rst_n is still low
    run_cleared_frame(1);
    for (int beat = 0; beat < 3; beat++)
      weight_queue.push_back({1'b0, next_random()});
    wait_weights("junk beats");
    wait_idle("junk beats", 200);
    check_status(frame_config(0), 1, 3);
    status_through_reset(40, 1'b1, 4, 1);
  endtask

  task automatic run_weight_first();
    int hidden_header;
    int dropped;
    load_case("two_layer");
    power_on();
    boot_load();
    ring_write(frame_config(0));

    // data beats with no record open, 33 of them a complete record for the hidden words of layer 0
    $display("[%s] 40 beats with weight_first low and no record open, 33 of them a record for hidden words 0 to 15",
             test_name);
    weight_queue.push_back({1'b0, 32'h0000_0000});
    weight_queue.push_back({1'b0, HEADER_CODE, 4'd4, 20'h0_0000});
    push_fake_record(4'd5, 10'd0, 16, 64'h807F_807F_807F_807F);
    for (int beat = 0; beat < 5; beat++)
      weight_queue.push_back({1'b0, next_random()});
    wait_weights("beats with no record open");
    wait_idle("beats with no record open", 200);
    dropped = 40;
    check_status(frame_config(0), 0, dropped);
    run_frame(0);

    // a header beat in an open record abandons it, keeping its complete words and dropping a waiting low half
    $display("[%s] restore block 0 with a header beat after 100.5 words of its unit-state record and 20.5 of its hidden record",
             test_name);
    hidden_header = 1 + 2 * (int'(restore_beats[0][9:0]) + 1);
    push_beats(0, 1 + 201);
    weight_queue.push_back({1'b1, HEADER_CODE, 4'd4, 10'd100, 10'd155});
    push_beats(1 + 200, 312);
    push_beats(hidden_header, 1 + 41);
    weight_queue.push_back({1'b1, HEADER_CODE, 4'd5, 10'd20, 10'd43});
    push_beats(hidden_header + 1 + 40, 88);
    wait_weights("restore block 0 with abandoned records");
    wait_idle("restore block 0 with abandoned records", 200);
    memory_state = 0;
    run_frame(0);

    // weight_first high without the code drops the beat and abandons the open record
    $display("[%s] a beat with weight_first high and code 5a after 10 words of a hidden record, then a record as data",
             test_name);
    hidden_header = block_beats + 1 + 2 * (int'(restore_beats[block_beats][9:0]) + 1);
    push_beats(hidden_header, 1 + 20);
    weight_queue.push_back({1'b1, 8'h5A, 4'd5, 10'd10, 10'd53});
    push_fake_record(4'd5, 10'd10, 21, 64'h7F7F_8080_7F7F_8080);
    wait_weights("an abandoned hidden record");
    wait_idle("an abandoned hidden record", 200);
    dropped += 1 + 43;
    check_status(frame_config(0), 2, dropped);
    run_frame(1);
    run_frame(2);
    check_status(frame_config(0), 4, dropped);
  endtask

  task automatic run_crossings();
    int length;
    int frame;
    int next;
    int offsets [6] = '{150, 180, 193, 200, 210, 235};
    int delays [6] = '{0, 1, 2, 3, 5, 7};
    load_case("config_change");
    if (frame_count < 4)
      abort("the crossings run needs four frames");
    power_on();
    boot_load();
    run_frame(0);

    // core resets of 2 to 20 cycles at walking phases against ring_clk, the status crossing running throughout
    for (int round = 0; round < 18; round++) begin
      length = 2 + (round * 7) % 19;
      if (round % 6 == 3) begin
        run_cleared_frame(round / 6);
      end else begin
        for (int beat = 0; beat <= round % 3; beat++)
          weight_queue.push_back({1'b0, next_random()});
        wait_weights("beats before a core reset");
        wait_idle("beats before a core reset", 200);
      end
      tick(1 + (round * 5) % 11);
      core_reset(length);
      $display("[%s] core reset %0d: %0d cycles, from %0.1f ns after a ring_clk edge", test_name, round + 1, length,
               reset_phase_ns);
      if (round % 4 == 1) begin
        tick(5 + (round * 13) % 60);
        core_reset(2 + round % 3);
        $display("[%s] core reset %0d again during the state clear, from %0.1f ns after a ring_clk edge", test_name,
                 round + 1, reset_phase_ns);
      end
      wait_idle("a core reset", 2000);
      check_status(ring_held, 0, 0);
    end

    // configuration updates that meet a core reset
    for (int round = 0; round < 6; round++) begin
      frame = (round + 1) % frame_count;
      fork
        ring_write(frame_config(frame), 1'b0);
        begin
          tick(offsets[round]);
          core_reset(2 + 3 * round);
        end
      join
      $display("[%s] ring update %h met a core reset of %0d cycles %0d cycles into its shift", test_name,
               frame_config(frame), 2 + 3 * round, offsets[round]);
      wait_idle("a core reset during a ring update", 2000);
      ring_tick(HANDSHAKE_RING_CYCLES);
      tick(3);
      core_config = frame_config(frame);
      run_cleared_frame(frame);
    end

    // ring_rst_n at several points of a configuration transfer during a frame, then the intended update
    frame = 0;
    for (int round = 0; round < 6; round++) begin
      next = (frame + 1) % frame_count;
      prepare(frame);
      queue_features(frame);
      start_queue.push_back(frame);
      fork
        wait_frames(frames_total + 1, $sformatf("%0d", frame));
        begin
          wait_starts(starts_total + 1, $sformatf("frame %0d", frame));
          ring_write(decoy_of(frame_config(next)), 1'b0);
          repeat (delays[round])
            ring_step_quiet(1'b0, 1'b0, 1'b0, 1'b1);
          ring_reset();
          if (!frame_active)
            fail($sformatf("frame %0d over before ring_rst_n; the test lost its purpose", frame));
          ring_write(frame_config(next), 1'b0);
        end
      join
      ring_tick(HANDSHAKE_RING_CYCLES);
      tick(3);
      memory_state = frame + 1;
      core_config = frame_config(next);
      $display("[%s] frame %0d checked, ring_rst_n %0d ring cycles after the update of a decoy", test_name, frame,
               delays[round] + 1);
      frame = next;
    end
    run_frame(frame);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    tick();
    $display("[%s] clk period %0.3f ns, ring_clk period %0.1f ns, seed %0d", test_name, period_ns, RING_PERIOD_NS, seed);

    case (test_name)
      "workload":      run_workload();
      "one_layer":     run_one_layer();
      "config_change": run_config_change();
      "backpressure":  run_backpressure();
      "conflicts":     run_conflicts();
      "resets":        run_resets();
      "ring_resets":   run_ring_resets();
      "status":        run_status();
      "weight_first":  run_weight_first();
      "crossings":     run_crossings();
      default:         abort($sformatf("unknown test %s", test_name));
    endcase

    tick(10);
    finish_run();
  end

endmodule
