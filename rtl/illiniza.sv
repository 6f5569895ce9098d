// Illiniza-RNN top

module illiniza #(
  parameter int VLEN = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        feature_valid,
  output logic        feature_ready,
  input  logic [31:0] feature_data,
  input  logic        weight_valid,
  output logic        weight_ready,
  input  logic [31:0] weight_data,
  input  logic        weight_first,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  input  logic        frame_start,
  output logic        frame_done,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Tie off scan_out until the layout stitches the chains
  assign scan_out = 8'd0;

  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Configuration ring and its crossings
  logic        config_request;
  logic [15:0] config_data;
  logic        config_acknowledge;
  logic        config_wanted;
  logic        status_request;
  logic        status_acknowledge;
  logic [15:0] status_data;
  logic        frame_running;
  logic        busy_next;
  logic        clearing;
  logic [7:0]  clear_address;
  logic        two_layers;
  logic [3:0]  shift0;
  logic [3:0]  shift1;
  logic        config_valid;
  logic [7:0]  frame_count;
  logic [7:0]  dropped_count;

  config_ring u_config_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .config_wanted      (config_wanted),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data)
  );

  config_receiver u_config_receiver (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .config_wanted      (config_wanted),
    .frame_running      (frame_running),
    .status_hold        (clearing),
    .two_layers         (two_layers),
    .shift0             (shift0),
    .shift1             (shift1),
    .config_valid       (config_valid),
    .status_value       ({dropped_count, frame_count}),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data)
  );

  // Weight loader
  logic        write_valid;
  logic [3:0]  write_target;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic        record_open;
  logic        write_window;
  logic        header_arriving;

  // The loader's ready register follows the next cycle's phase, so weight_ready
  // falls and rises in the same cycles as frame_done and stays low through the
  // state clear after a reset
  weight_loader u_weight_loader (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .weight_valid  (weight_valid),
    .weight_data   (weight_data),
    .weight_first  (weight_first),
    .weight_ready  (weight_ready),
    .frame_running (busy_next),
    .write_valid   (write_valid),
    .write_target  (write_target),
    .write_address (write_address),
    .write_data    (write_data),
    .record_open   (record_open),
    .write_window  (write_window),
    .dropped_count (dropped_count)
  );

  // A header taken in this cycle opens a record only from the next, and must
  // already hold frame_done low
  assign header_arriving = weight_valid & weight_ready & weight_first & (weight_data[31:24] == 8'ha5);

  // Frame and layer control
  logic       engine_enable;
  logic       frame_taken;
  logic       features_pending;
  logic       reload_start;
  logic       reload_layer;
  logic       reload_last;
  logic       hidden_valid;
  logic [7:0] hidden_address;
  logic [7:0] hidden_value;
  logic       copy_shadow;
  logic       results_done;
  logic       read_request;
  logic       read_layer;
  logic [8:0] read_address;
  logic       unit_request;
  logic [7:0] unit_address;
  logic       first_word;

  sequencer #(.VLEN(VLEN)) u_sequencer (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .scan_en            (scan_en),
    .engine_enable      (engine_enable),
    .frame_start        (frame_start),
    .frame_done         (frame_done),
    .frame_taken        (frame_taken),
    .frame_running      (frame_running),
    .busy_next          (busy_next),
    .clearing           (clearing),
    .clear_address      (clear_address),
    .config_valid       (config_valid),
    .two_layers         (two_layers),
    .record_open        (record_open),
    .header_arriving    (header_arriving),
    .features_pending   (features_pending),
    .reload_start       (reload_start),
    .reload_layer       (reload_layer),
    .reload_last        (reload_last),
    .hidden_valid       (hidden_valid),
    .hidden_address     (hidden_address),
    .copy_shadow        (copy_shadow),
    .results_done       (results_done),
    .read_request       (read_request),
    .read_layer         (read_layer),
    .read_address       (read_address),
    .unit_request       (unit_request),
    .unit_address       (unit_address),
    .first_word         (first_word),
    .frame_count        (frame_count)
  );

  // Feature input
  logic       feature_write;
  logic [4:0] feature_word;

  feature_input #(.VLEN(VLEN)) u_feature_input (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .frame_taken   (frame_taken),
    .feature_valid (feature_valid),
    .feature_ready (feature_ready),
    .feature_write (feature_write),
    .feature_word  (feature_word)
  );

  assign features_pending = feature_ready;

  // Vector file and gather
  logic                    reload_write;
  logic [3:0]              reload_word;
  logic [63:0]             reload_data;
  logic [VLEN * 8 - 1 : 0] input_entries;
  logic [VLEN * 8 - 1 : 0] hidden_entries;
  logic [VLEN * 8 - 1 : 0] shadow_entries;
  logic [16 * 6 - 1 : 0]   offsets;
  logic [16 * 8 - 1 : 0]   operands;

  vector_file #(.VLEN(VLEN)) u_vector_file (
    .clk            (clk),
    .scan_en        (scan_en),
    .clock_enable   (engine_enable),
    .feature_write  (feature_write),
    .feature_word   (feature_word),
    .feature_data   (feature_data),
    .copy_shadow    (copy_shadow),
    .reload_write   (reload_write),
    .reload_word    (reload_word),
    .reload_data    (reload_data),
    .shadow_write   (hidden_valid),
    .shadow_unit    (hidden_address[6:0]),
    .shadow_value   (hidden_value),
    .input_entries  (input_entries),
    .hidden_entries (hidden_entries),
    .shadow_entries (shadow_entries)
  );

  gather_crossbar #(.VLEN(VLEN)) u_gather_crossbar (
    .clk            (clk),
    .scan_en        (scan_en),
    .clock_enable   (engine_enable),
    .input_entries  (input_entries),
    .hidden_entries (hidden_entries),
    .offsets        (offsets),
    .operands       (operands)
  );

  // Lanes, one per gate: i, f, g, o
  logic [3:0]  load_lane;
  logic [3:0]  lane_load_enable;
  logic [23:0] accumulator [4];

  assign load_lane[0] = write_valid & (write_target == 4'd0);
  assign load_lane[1] = write_valid & (write_target == 4'd1);
  assign load_lane[2] = write_valid & (write_target == 4'd2);
  assign load_lane[3] = write_valid & (write_target == 4'd3);

  // Open a lane's memory port around its own weight writes
  assign lane_load_enable[0] = write_window & (write_target == 4'd0);
  assign lane_load_enable[1] = write_window & (write_target == 4'd1);
  assign lane_load_enable[2] = write_window & (write_target == 4'd2);
  assign lane_load_enable[3] = write_window & (write_target == 4'd3);

  lane u_lane0 (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .engine_enable    (engine_enable),
    .load_enable      (lane_load_enable[0]),
    .read_request     (read_request),
    .read_layer       (read_layer),
    .read_address     (read_address),
    .load_write       (load_lane[0]),
    .load_address     (write_address),
    .load_data        (write_data),
    .offsets          (offsets[0 +: 24]),
    .operands         (operands[0 +: 32]),
    .first_word       (first_word),
    .accumulator      (accumulator[0])
  );

  lane u_lane1 (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .engine_enable    (engine_enable),
    .load_enable      (lane_load_enable[1]),
    .read_request     (read_request),
    .read_layer       (read_layer),
    .read_address     (read_address),
    .load_write       (load_lane[1]),
    .load_address     (write_address),
    .load_data        (write_data),
    .offsets          (offsets[24 +: 24]),
    .operands         (operands[32 +: 32]),
    .first_word       (first_word),
    .accumulator      (accumulator[1])
  );

  lane u_lane2 (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .engine_enable    (engine_enable),
    .load_enable      (lane_load_enable[2]),
    .read_request     (read_request),
    .read_layer       (read_layer),
    .read_address     (read_address),
    .load_write       (load_lane[2]),
    .load_address     (write_address),
    .load_data        (write_data),
    .offsets          (offsets[48 +: 24]),
    .operands         (operands[64 +: 32]),
    .first_word       (first_word),
    .accumulator      (accumulator[2])
  );

  lane u_lane3 (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .engine_enable    (engine_enable),
    .load_enable      (lane_load_enable[3]),
    .read_request     (read_request),
    .read_layer       (read_layer),
    .read_address     (read_address),
    .load_write       (load_lane[3]),
    .load_address     (write_address),
    .load_data        (write_data),
    .offsets          (offsets[72 +: 24]),
    .operands         (operands[96 +: 32]),
    .first_word       (first_word),
    .accumulator      (accumulator[3])
  );

  // State unit
  state_unit u_state_unit (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (scan_en),
    .clock_enable          (engine_enable | (write_window & (write_target == 4'd4))),
    .unit_request          (unit_request),
    .unit_address          (unit_address),
    .accumulator_input     (accumulator[0]),
    .accumulator_forget    (accumulator[1]),
    .accumulator_candidate (accumulator[2]),
    .accumulator_output    (accumulator[3]),
    .shift0                (shift0),
    .shift1                (shift1),
    .clear_write           (clearing),
    .clear_address         (clear_address),
    .load_write            (write_valid & (write_target == 4'd4)),
    .load_address          (write_address[7:0]),
    .load_data             (write_data),
    .hidden_valid          (hidden_valid),
    .hidden_address        (hidden_address),
    .hidden_value          (hidden_value)
  );

  // Hidden memory with its save and reload paths
  logic        hidden_enable;
  logic        hidden_write;
  logic [5:0]  hidden_memory_address;
  logic [63:0] hidden_write_data;
  logic [63:0] hidden_read_data;
  logic        save_pending;

  hidden_transfer #(.VLEN(VLEN)) u_hidden_transfer (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .clock_enable     (engine_enable | (write_window & (write_target == 4'd5))),
    .reload_start     (reload_start),
    .reload_layer     (reload_layer),
    .reload_last      (reload_last),
    .reload_write     (reload_write),
    .reload_word      (reload_word),
    .reload_data      (reload_data),
    .hidden_valid     (hidden_valid),
    .hidden_address   (hidden_address),
    .hidden_value     (hidden_value),
    .save_pending     (save_pending),
    .clear_write      (clearing & (clear_address[7:6] == 2'd0)),
    .clear_address    (clear_address[5:0]),
    .load_write       (write_valid & (write_target == 4'd5)),
    .load_address     (write_address[5:0]),
    .load_data        (write_data),
    .memory_enable    (hidden_enable),
    .memory_write     (hidden_write),
    .memory_address   (hidden_memory_address),
    .memory_data      (hidden_write_data),
    .memory_read_data (hidden_read_data)
  );

  sram_64x64 u_hidden_memory (
    .clk        (clk),
    .enable     (hidden_enable),
    .write      (hidden_write),
    .address    (hidden_memory_address),
    .write_data (hidden_write_data),
    .bit_mask   ({64{1'b1}}),
    .read_data  (hidden_read_data)
  );

  // Result output
  result_output #(.VLEN(VLEN)) u_result_output (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .clock_enable   (engine_enable),
    .frame_taken    (frame_taken),
    .two_layers     (two_layers),
    .hidden_valid   (hidden_valid),
    .hidden_address (hidden_address),
    .shadow_entries (shadow_entries),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .results_done   (results_done)
  );

  // Check that the loader writes only between frames and a frame ends with no save waiting
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(write_valid && frame_running));
      assert (!(results_done && save_pending));
    end
  end

endmodule
