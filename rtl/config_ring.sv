// Configuration ring

module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        config_request,
  output logic [15:0] config_data,
  input  logic        config_acknowledge,
  input  logic        config_wanted,
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [15:0] status_data
);

  localparam logic [15:0] CONFIG_RESET = 16'h00CD;

  logic [31:0] shift_register;
  logic [15:0] held_config;
  logic [15:0] status_copy;
  logic        update;
  logic        config_acknowledge_sync;
  logic        config_wanted_sync;
  logic        status_acknowledge_sync;
  logic        transfer_pending;
  logic        transfer_start;

  // Synchronize the core's levels
  sync_2ff u_config_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  sync_2ff u_config_wanted_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_wanted),
    .q(config_wanted_sync)
  );

  sync_2ff u_status_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_acknowledge),
    .q(status_acknowledge_sync)
  );

  assign update = ring_update & ~ring_shift;

  // Shift toward ring_out, or load the status on update
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_register <= '0;
    end else if (ring_shift) begin
      shift_register <= {ring_in, shift_register[31:1]};
    end else if (update) begin
      shift_register[31:16] <= status_copy;
    end
  end

  assign ring_out = shift_register[0];

  // Hold the configuration
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held_config <= CONFIG_RESET;
    end else if (update) begin
      held_config <= shift_register[15:0];
    end
  end

  // Start a transfer once idle if an update or the core asks for one
  assign transfer_start = ~config_request & ~config_acknowledge_sync & (update | transfer_pending | config_wanted_sync);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      transfer_pending <= 1'b0;
    end else if (transfer_start) begin
      transfer_pending <= 1'b0;
    end else if (update) begin
      transfer_pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else if (transfer_start) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end
  end

  // Load the transfer word only as a transfer starts. It has no reset, so a ring
  // reset can never move it while the core is sampling it.
  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      config_data <= update ? shift_register[15:0] : held_config;
    end
  end

  // Request the status continuously and copy it on each acknowledge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~status_acknowledge_sync;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else if (status_request & status_acknowledge_sync) begin
      status_copy <= status_data;
    end
  end

  // Check the status word held since the previous edge when copied
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) (status_request & status_acknowledge_sync) |-> status_data == $past(status_data));

  // Check the transfer word holds while requested
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n) config_request |=> !config_request || $stable(config_data));

endmodule
