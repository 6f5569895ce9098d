// Macro driver fed from an asynchronous clear one stage back

module macro_reset_bad_deep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [5:0]  address,
  input  logic [63:0] data,
  output logic [63:0] read_data
);

  logic       pending;
  logic       enable;
  logic       write;
  logic [5:0] address_register;

  // Clear the request stage asynchronously, which the check must refuse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request;
    end
  end

  // Reset the enables synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= pending;
      write <= pending;
    end
  end

  always_ff @(posedge clk) begin
    address_register <= address;
  end

  sram_64x64 u_memory (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address_register),
    .write_data(data),
    .bit_mask('1),
    .read_data(read_data)
  );

endmodule
