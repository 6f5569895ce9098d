// Frame and layer sequencer

module sequencer #(
  parameter int VLEN = 128
) (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       scan_en,
  output logic       engine_enable,
  input  logic       frame_start,
  output logic       frame_done,
  output logic       frame_taken,
  output logic       frame_running,
  output logic       busy_next,
  output logic       clearing,
  output logic [7:0] clear_address,
  input  logic       config_valid,
  input  logic       two_layers,
  input  logic       record_open,
  input  logic       header_arriving,
  input  logic       features_pending,
  output logic       reload_start,
  output logic       reload_layer,
  input  logic       reload_last,
  input  logic       hidden_valid,
  input  logic [7:0] hidden_address,
  output logic       copy_shadow,
  input  logic       results_done,
  output logic       read_request,
  output logic       read_layer,
  output logic [8:0] read_address,
  output logic       unit_request,
  output logic [7:0] unit_address,
  output logic       first_word,
  output logic [7:0] frame_count
);

  localparam int K = VLEN / 32;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    LOAD,
    PASS,
    BOUNDARY,
    DRAIN
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic       layer;
  logic [6:0] unit;
  logic [1:0] word;
  logic       last_word;
  logic       last_request;
  logic       reload_finished;
  logic       reload_complete;
  logic       copy_done;
  logic       datapath_clk;

  assign frame_taken = frame_start & frame_done;
  assign frame_running = (phase != IDLE) & (phase != CLEAR);
  assign busy_next = phase_next != IDLE;
  assign clearing = phase == CLEAR;
  assign read_request = phase == PASS;
  assign read_layer = layer;
  assign read_address = 9'(unit * K) + 9'(word);
  assign last_word = word == 2'(K - 1);
  assign last_request = read_request & last_word & (unit == 7'(VLEN - 1));
  assign reload_complete = reload_last | reload_finished;

  // Stop the engine's clocks while idle
  // The enable also covers the reset, the state clear and the cycle in which a frame is taken, because
  // every register behind the gates must take its reset and the clear, and some respond to frame_taken.
  assign engine_enable = ~rst_sync_n | (phase != IDLE) | frame_taken;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Reload layer 0's old hidden vector at frame start and layer 1's at the end of
  // the layer-0 pass
  assign reload_start = frame_taken | (last_request & two_layers & ~layer);
  assign reload_layer = read_request;

  // Step the frame phase
  always_comb begin
    phase_next = phase;
    unique case (phase)
      CLEAR: begin
        if (clear_address == 8'hFF) begin
          phase_next = IDLE;
        end
      end
      IDLE: begin
        if (frame_taken) begin
          phase_next = LOAD;
        end
      end
      LOAD: begin
        if (!features_pending) begin
          phase_next = PASS;
        end
      end
      PASS: begin
        if (last_request) begin
          phase_next = (two_layers && !layer) ? BOUNDARY : DRAIN;
        end
      end
      BOUNDARY: begin
        if (reload_complete && copy_done) begin
          phase_next = PASS;
        end
      end
      DRAIN: begin
        if (results_done) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase <= CLEAR;
    end else begin
      phase <= phase_next;
    end
  end

  // Step through every unit-state word after a reset, and the hidden words with it
  always_ff @(posedge datapath_clk) begin
    if (!rst_sync_n) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // Raise frame_done while idle, configured and with no weight record open or opening
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= config_valid & ~record_open & ~header_arriving & (phase_next == IDLE);
    end
  end

  // Count finished frames for the status
  always_ff @(posedge datapath_clk) begin
    if (!rst_sync_n) begin
      frame_count <= '0;
    end else if (phase == DRAIN && results_done) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  // Count words and units, wrapping to zero at the end of every pass
  always_ff @(posedge datapath_clk) begin
    if (!rst_sync_n) begin
      word <= '0;
      unit <= '0;
    end else if (read_request) begin
      word <= last_word ? 2'd0 : word + 2'd1;
      if (last_word) begin
        unit <= (unit == 7'(VLEN - 1)) ? 7'd0 : unit + 7'd1;
      end
    end
  end

  // Track the layer of the pass
  always_ff @(posedge datapath_clk) begin
    if (!rst_sync_n) begin
      layer <= 1'b0;
    end else if (frame_taken) begin
      layer <= 1'b0;
    end else if (phase == BOUNDARY) begin
      layer <= 1'b1;
    end
  end

  // Copy the shadow bank to the input bank once it holds every new hidden value of
  // layer 0
  always_ff @(posedge datapath_clk) begin
    if (!rst_sync_n) begin
      copy_shadow <= 1'b0;
      copy_done <= 1'b0;
      reload_finished <= 1'b0;
    end else begin
      copy_shadow <= two_layers & hidden_valid & (hidden_address == {1'b0, 7'(VLEN - 1)});
      copy_done <= (copy_done | copy_shadow) & ~read_request;
      reload_finished <= (reload_finished | reload_last) & ~reload_start;
    end
  end

  logic [2:0] unit_end;
  logic [7:0] address_stage [3];
  logic [4:0] first_stage;

  // Delay the unit and word flags, indexed by the cycle counted from the weight read
  assign unit_request = unit_end[2];
  assign unit_address = address_stage[2];
  assign first_word = first_stage[4];

  always_ff @(posedge datapath_clk) begin
    if (!rst_sync_n) begin
      unit_end <= '0;
    end else begin
      unit_end <= {unit_end[1:0], read_request & last_word};
    end
  end

  always_ff @(posedge datapath_clk) begin
    address_stage[0] <= {layer, unit};
    address_stage[1] <= address_stage[0];
    address_stage[2] <= address_stage[1];
    first_stage <= {first_stage[3:0], word == 2'd0};
  end

  logic [4:0] boundary_cycles;

  // Check the recurrent loop. The next pass's first weight read must come at most
  // 24 cycles after this pass's last, one more than the cycles spent at the boundary.
  always_ff @(posedge datapath_clk) begin
    if (!rst_sync_n) begin
      boundary_cycles <= '0;
    end else begin
      boundary_cycles <= (phase == BOUNDARY) ? boundary_cycles + 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n && phase == BOUNDARY) begin
      assert (boundary_cycles < 5'd23);
    end
  end

  // Check that layer 0's reload has finished when the features are in. The VLEN/4
  // feature words take longer than the VLEN/8 reload reads, so the first pass
  // does not wait for the reload.
  always_ff @(posedge clk) begin
    if (rst_sync_n && phase == LOAD && !features_pending) begin
      assert (reload_finished);
    end
  end

endmodule
