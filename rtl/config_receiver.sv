// Configuration and status receiver

module config_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_request,
  input  logic [15:0] config_data,
  output logic        config_acknowledge,
  output logic        config_wanted,
  input  logic        frame_running,
  input  logic        status_hold,
  output logic        two_layers,
  output logic [3:0]  shift0,
  output logic [3:0]  shift1,
  output logic        config_valid,
  input  logic [15:0] status_value,
  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [15:0] status_data
);

  logic       config_request_sync;
  logic       status_request_sync;
  logic       config_arrival;
  logic       config_pending;
  logic [8:0] received_config;
  logic       status_arrival;

  // Synchronize the ring's requests
  sync_2ff #(.HAS_RESET(1'b0)) u_config_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_request),
    .q(config_request_sync)
  );

  sync_2ff #(.HAS_RESET(1'b0)) u_status_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_request),
    .q(status_request_sync)
  );

  // Acknowledge by following the request
  assign config_arrival = config_request_sync & ~config_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
    end
  end

  // Ask for the held configuration until one arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_wanted <= 1'b1;
    end else if (config_arrival) begin
      config_wanted <= 1'b0;
    end
  end

  // Capture the ring's word while its request is high
  always_ff @(posedge clk) begin
    if (config_arrival) begin
      received_config <= config_data[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
    end else if (config_arrival) begin
      config_pending <= 1'b1;
    end else if (!frame_running) begin
      config_pending <= 1'b0;
    end
  end

  // Apply only between frames. frame_running must be low in the cycle that
  // takes frame_start, so a configuration applied there is the one the frame
  // runs with.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_layers <= 1'b1;
      shift0 <= 4'd6;
      shift1 <= 4'd6;
      config_valid <= 1'b0;
    end else if (config_pending & ~frame_running) begin
      two_layers <= received_config[0];
      shift0 <= received_config[4:1];
      shift1 <= received_config[8:5];
      config_valid <= 1'b1;
    end
  end

  // Answer each status request with a fresh sample. After a reset the ring may
  // still be copying the word from before it, up to two ring_clk cycles after
  // seeing the old acknowledge, so no answer is given while status_hold is high.
  assign status_arrival = status_request_sync & ~status_acknowledge & ~status_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_arrival) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  // Keep status_data out of reset, so a core reset can never move it while the
  // ring copies it
  always_ff @(posedge clk) begin
    if (status_arrival) begin
      status_data <= status_value;
    end
  end

  // Check the ring's word held over the two cycles before its capture
  assert property (@(posedge clk) disable iff (!rst_n) config_arrival |-> config_data == $past(config_data) && config_data == $past(config_data, 2));

  // Check the configuration holds during a frame
  assert property (@(posedge clk) disable iff (!rst_n) frame_running |=> $stable({two_layers, shift0, shift1}));

endmodule
