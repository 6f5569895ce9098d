// Hidden-vector save and reload

module hidden_transfer #(
  parameter int VLEN = 128
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        reload_start,
  input  logic        reload_layer,
  output logic        reload_last,
  output logic        reload_write,
  output logic [3:0]  reload_word,
  output logic [63:0] reload_data,
  input  logic        hidden_valid,
  input  logic [7:0]  hidden_address,
  input  logic [7:0]  hidden_value,
  output logic        save_pending,
  input  logic        clear_write,
  input  logic [5:0]  clear_address,
  input  logic        load_write,
  input  logic [5:0]  load_address,
  input  logic [63:0] load_data,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [5:0]  memory_address,
  output logic [63:0] memory_data,
  input  logic [63:0] memory_read_data
);

  localparam int WORDS = VLEN / 8;

  logic unit_clk;

  // Clock the transfer for a frame or for its own hidden-word writes
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  logic       reload_active;
  logic [3:0] reload_count;
  logic       reload_upper;

  // Count the reload reads
  assign reload_last = reload_active & (reload_count == 4'(WORDS - 1));

  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      reload_active <= 1'b0;
      reload_count <= '0;
      reload_upper <= 1'b0;
    end else if (reload_start) begin
      reload_active <= 1'b1;
      reload_count <= '0;
      reload_upper <= reload_layer;
    end else if (reload_active) begin
      reload_active <= ~reload_last;
      reload_count <= reload_count + 4'd1;
    end
  end

  logic       save_complete;
  logic       save_ready;
  logic [4:0] save_target;
  logic [4:0] pending_target;

  // A finished word of eight hidden values waits while a reload owns the port
  assign save_complete = hidden_valid & (hidden_address[2:0] == 3'd7);
  assign save_ready = save_pending | save_complete;

  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      save_pending <= 1'b0;
    end else begin
      save_pending <= save_ready & reload_active;
    end
  end

  always_ff @(posedge unit_clk)
    if (save_complete)
      pending_target <= hidden_address[7:3];

  assign save_target = save_pending ? pending_target : hidden_address[7:3];

  // Drive the macro from the loader, the reload or a save, in that order. The write
  // data collects the eight hidden values of a save word as they arrive.
  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      memory_data <= '0;
    end else begin
      memory_enable <= load_write | clear_write | reload_active | save_ready;
      memory_write <= load_write | clear_write | (save_ready & ~reload_active);
      memory_address <= load_write ? load_address : (clear_write ? clear_address : (reload_active ? {1'b0, reload_upper, reload_count} : {1'b0, save_target}));
      memory_data <= load_write ? load_data : (clear_write ? 64'd0 : (hidden_valid ? {hidden_value, memory_data[63:8]} : memory_data));
    end
  end

  logic [2:0]  read_stage;
  logic [3:0]  word_stage [3];
  logic [63:0] capture;

  // Capture reload data at the pins and carry it to the vector file
  assign reload_write = read_stage[2];
  assign reload_word = word_stage[2];

  always_ff @(posedge unit_clk) begin
    if (!rst_sync_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], memory_enable & ~memory_write};
    end
  end

  always_ff @(posedge unit_clk) begin
    word_stage[0] <= memory_address[3:0];
    word_stage[1] <= word_stage[0];
    word_stage[2] <= word_stage[1];
    capture <= memory_read_data;
    reload_data <= capture;
  end

  // Check that the port takes one request a cycle, that a reload ends before the
  // next starts, and that a held save word is written before the next hidden value
  // would shift into it
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(load_write && (reload_active || save_ready)));
      assert (!(clear_write && (load_write || reload_active || save_ready)));
      assert (!(reload_start && reload_active));
      assert (!(save_pending && hidden_valid));
    end
  end

endmodule
