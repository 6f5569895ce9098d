// Test vector read probe

module readmem_probe;

  localparam int Depth = 16384;

  logic [33:0] words [Depth];
  string path;
  int count;
  logic [31:0] checksum;

  initial begin
    if (!$value$plusargs("file=%s", path)) begin
      $display("PROBE_ERROR no +file given");
      $fatal(1);
    end

    // Mark every slot as unread
    for (int index = 0; index < Depth; index++) begin
      words[index] = {1'b1, 33'h0};
    end
    $readmemh(path, words);

    // Count the words read and sum them by position
    count = 0;
    checksum = 0;
    while (count < Depth && !words[count][33]) begin
      checksum = checksum + 32'(words[count][32:0] * (count + 1));
      count++;
    end
    for (int index = count; index < Depth; index++) begin
      if (!words[index][33]) begin
        $display("PROBE_ERROR gap before word %0d", index);
        $fatal(1);
      end
    end
    $display("PROBE %0d %08h", count, checksum);
    $finish;
  end

endmodule
