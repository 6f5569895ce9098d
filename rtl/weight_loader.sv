// Weight-load record decoder

module weight_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        weight_valid,
  input  logic [31:0] weight_data,
  input  logic        weight_first,
  output logic        weight_ready,
  input  logic        frame_running,
  output logic        write_valid,
  output logic [3:0]  write_target,
  output logic [9:0]  write_address,
  output logic [63:0] write_data,
  output logic        record_open,
  output logic        write_window,
  output logic [7:0]  dropped_count
);

  localparam logic [7:0] HEADER_CODE = 8'hA5;
  localparam logic [3:0] TARGET_LIMIT = 4'd6;

  logic        between_frames;
  logic        beat;
  logic        header_beat;
  logic        dropped_beat;
  logic        data_beat;
  logic        word_beat;
  logic        last_beat;
  logic        in_record;
  logic        high_half;
  logic [3:0]  target;
  logic [9:0]  address;
  logic [9:0]  words_left;
  logic [31:0] low_half;
  logic [1:0]  closing;
  logic        loader_enable;
  logic        loader_clk;

  // Wrap each target's address at its memory size
  function automatic logic [9:0] address_mask(input logic [3:0] memory);
    case (memory)
      4'd4: address_mask = 10'h0FF;
      4'd5: address_mask = 10'h03F;
      default: address_mask = 10'h3FF;
    endcase
  endfunction

  // Accept beats only between frames. Because weight_ready is registered,
  // frame_running must give the frame state of the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between_frames <= 1'b0;
    end else begin
      between_frames <= ~frame_running;
    end
  end

  assign weight_ready = between_frames;

  // Classify the beat. Only a beat marked first can open a record, so weight
  // data that carries the code can never pass as a header.
  assign beat = weight_valid & weight_ready;
  assign header_beat = beat & weight_first & (weight_data[31:24] == HEADER_CODE);
  assign dropped_beat = beat & (weight_first ? (weight_data[31:24] != HEADER_CODE) : ~in_record);
  assign data_beat = beat & ~weight_first & in_record;
  assign word_beat = data_beat & high_half;
  assign last_beat = word_beat & (words_left == 10'd0);

  // Track the open record
  always_ff @(posedge loader_clk) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      high_half <= 1'b0;
      target <= 4'd0;
      address <= 10'd0;
      words_left <= 10'd0;
    end else if (beat & weight_first) begin
      in_record <= header_beat;
      high_half <= 1'b0;
      target <= weight_data[23:20];
      address <= weight_data[19:10] & address_mask(weight_data[23:20]);
      words_left <= weight_data[9:0];
    end else if (data_beat) begin
      high_half <= ~high_half;
      if (word_beat) begin
        address <= (address + 10'd1) & address_mask(target);
        words_left <= words_left - 10'd1;
        in_record <= ~last_beat;
      end
    end
  end

  // Keep the low half until its word completes
  always_ff @(posedge loader_clk) begin
    if (data_beat & ~high_half) begin
      low_half <= weight_data;
    end
  end

  // Register each word toward the memories
  always_ff @(posedge loader_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_beat & (target < TARGET_LIMIT);
    end
  end

  always_ff @(posedge loader_clk) begin
    if (word_beat) begin
      write_target <= target;
      write_address <= address;
      write_data <= {weight_data, low_half};
    end
  end

  // Hold the record open through each write and one cycle after, so the
  // consumer's register has reached the macro before frame_done can rise, also
  // where a record is abandoned. The header's own cycle counts too, because
  // frame_done is registered.
  always_ff @(posedge loader_clk) begin
    if (!rst_n) begin
      closing <= 2'b00;
    end else begin
      closing <= {closing[0], word_beat};
    end
  end

  assign record_open = header_beat | in_record | closing[0] | closing[1];

  // Open the consumer's port for the cycle of each write and the one after, which takes its enable low
  assign write_window = closing[0] | closing[1];

  // Clock the decoder only for an offered beat and the two cycles that close a word
  // Nothing else changes its registers, so an open record with no beat offered needs no edge.
  assign loader_enable = ~rst_n | beat | closing[0] | closing[1];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (loader_enable),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  // Count headerless beats, saturating
  always_ff @(posedge loader_clk) begin
    if (!rst_n) begin
      dropped_count <= 8'd0;
    end else if (dropped_beat && dropped_count != 8'hFF) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // Check that no data beat or write falls inside a frame
  assert property (@(posedge clk) disable iff (!rst_n) data_beat |-> !frame_running);
  assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> !frame_running);

endmodule
