// Memory enables held by a stopped clock

`timescale 1ns / 1ps

module enable_hold_watch #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic port_clk,
  input logic reset_n,
  input logic enable,
  input logic write
);

  longint edge_number = 0;
  longint loaded_for = -1;
  longint held_reads = 0;
  longint held_writes = 0;
  longint fresh = 0;
  longint first_held = -1;

  // Note the edge at which the port registers' last load reaches the pins
  always @(posedge port_clk)
    loaded_for = edge_number + 1;

  // Count the accesses whose enable was loaded at the edge before
  always @(posedge clk) begin
    edge_number++;
    if (reset_n === 1'b1 && enable === 1'b1) begin
      if (loaded_for == edge_number) begin
        fresh++;
      end else begin
        if (first_held < 0) begin
          first_held = edge_number;
        end
        if (write === 1'b1) begin
          held_writes++;
        end else begin
          held_reads++;
        end
      end
    end
  end

  // Report this memory
  final begin
    $display("enable-hold: %s: %0d accesses, %0d reads and %0d writes with the port clock stopped%s", NAME,
             fresh + held_reads + held_writes, held_reads, held_writes,
             first_held < 0 ? "" : $sformatf(", the first at clk edge %0d", first_held));
    if (held_reads + held_writes > 0) begin
      $display("FAIL enable-hold: %s", NAME);
    end
  end

endmodule

module enable_hold_probe;

  // Lane memories behind each lane's port gate
`define LANE_WATCH(LANE, LAYER) \
  enable_hold_watch #(.NAME(`"LANE.LAYER`")) LANE``_``LAYER ( \
    .clk      (illiniza_tb.clk), \
    .port_clk (illiniza_tb.dut.LANE.port_clk), \
    .reset_n  (illiniza_tb.dut.rst_sync_n), \
    .enable   (illiniza_tb.dut.LANE.LAYER.u_macro.A_MEN), \
    .write    (illiniza_tb.dut.LANE.LAYER.u_macro.A_WEN) \
  );

  `LANE_WATCH(u_lane0, u_weights_layer0)
  `LANE_WATCH(u_lane0, u_weights_layer1)
  `LANE_WATCH(u_lane1, u_weights_layer0)
  `LANE_WATCH(u_lane1, u_weights_layer1)
  `LANE_WATCH(u_lane2, u_weights_layer0)
  `LANE_WATCH(u_lane2, u_weights_layer1)
  `LANE_WATCH(u_lane3, u_weights_layer0)
  `LANE_WATCH(u_lane3, u_weights_layer1)

  // Unit-state memory behind the state unit's gate
  enable_hold_watch #(.NAME("u_state_unit.u_unit_memory")) unit_memory (
    .clk      (illiniza_tb.clk),
    .port_clk (illiniza_tb.dut.u_state_unit.unit_clk),
    .reset_n  (illiniza_tb.dut.rst_sync_n),
    .enable   (illiniza_tb.dut.u_state_unit.u_unit_memory.u_macro.A_MEN),
    .write    (illiniza_tb.dut.u_state_unit.u_unit_memory.u_macro.A_WEN)
  );

  // Hidden memory behind the hidden transfer's gate
  enable_hold_watch #(.NAME("u_hidden_memory")) hidden_memory (
    .clk      (illiniza_tb.clk),
    .port_clk (illiniza_tb.dut.u_hidden_transfer.unit_clk),
    .reset_n  (illiniza_tb.dut.rst_sync_n),
    .enable   (illiniza_tb.dut.u_hidden_memory.u_macro.A_MEN),
    .write    (illiniza_tb.dut.u_hidden_memory.u_macro.A_WEN)
  );

endmodule

bind illiniza_tb enable_hold_probe enable_hold();
