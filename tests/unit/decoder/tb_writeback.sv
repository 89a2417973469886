// Write-back testbench

module tb_writeback;

  logic clk;
  logic rst_n;
  logic start;
  logic [8:0] codeword;
  logic uncorrectable;
  logic [5:0] correction_count;
  logic [255:0] correction_symbol;
  logic [255:0] correction_value;
  logic [30:0] word_corrected;
  logic [4:0] bank_en;
  logic [4:0] bank_we;
  logic [54:0] bank_addr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  logic small_en;
  logic [7:0] small_addr;
  logic [63:0] small_wdata;
  logic [63:0] small_wmask;
  logic [63:0] small_rdata;

  logic [559:0] vectors [304];
  logic [63:0] expect_bank [5][2048];
  logic [63:0] expect_small [256];
  int errors = 0;
  int writes = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  writeback u_writeback (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_rst         (1'b0),
    .start            (start),
    .codeword         (codeword),
    .uncorrectable    (uncorrectable),
    .correction_count (correction_count),
    .correction_symbol(correction_symbol),
    .correction_value (correction_value),
    .word_corrected   (word_corrected),
    .bank_en          (bank_en),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .wdata            (wdata),
    .rdata            (rdata),
    .small_en         (small_en),
    .small_addr       (small_addr),
    .small_wdata      (small_wdata),
    .small_wmask      (small_wmask)
  );

  buffer_model u_buffer (
    .clk        (clk),
    .enable     (1'b1),
    .bank_en    (bank_en),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .wdata      (wdata),
    .small_en   (small_en),
    .small_we   (1'b1),
    .small_addr (small_addr),
    .small_wdata(small_wdata),
    .small_wmask(small_wmask),
    .rdata      (rdata),
    .small_rdata(small_rdata)
  );

  always @(posedge clk) begin
    writes <= writes + $countones(bank_we);
  end

  initial begin
    string prefix;
    logic [559:0] line;
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "mixed";
    end
    for (int b = 0; b < 5; b++) begin
      $readmemh($sformatf("%s_bank%0d.hex", prefix, b), u_buffer.bank[b]);
      $readmemh($sformatf("%s_expect_bank%0d.hex", prefix, b), expect_bank[b]);
    end
    $readmemh($sformatf("%s_small.hex", prefix), u_buffer.small_word);
    $readmemh($sformatf("%s_expect_small.hex", prefix), expect_small);
    $readmemh($sformatf("%s_writeback.hex", prefix), vectors);
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // One codeword a slot, with its Chien results held through the start cycle
    for (int c = 0; c < 304; c++) begin
      line = vectors[c];
      @(negedge clk);
      codeword = 9'(c);
      uncorrectable = line[0];
      correction_count = line[13:8];
      correction_symbol = line[271:16];
      correction_value = line[527:272];
      word_corrected = line[558:528];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      correction_symbol = '0;
      correction_value = '0;
      repeat (64) @(negedge clk);
      if (c % 50 == 49) begin
        $display("writeback: %0d codewords done", c + 1);
      end
    end
    repeat (10) @(negedge clk);

    for (int b = 0; b < 5; b++) begin
      for (int a = 0; a < 2048; a++) begin
        if (u_buffer.bank[b][a] !== expect_bank[b][a]) begin
          if (errors < 10) begin
            $display("error: bank %0d address %0d holds %h, expected %h", b, a, u_buffer.bank[b][a], expect_bank[b][a]);
          end
          errors++;
        end
      end
    end
    for (int a = 248; a < 253; a++) begin
      if (u_buffer.small_word[a] !== expect_small[a]) begin
        $display("error: verdict word %0d holds %h, expected %h", a, u_buffer.small_word[a], expect_small[a]);
        errors++;
      end
    end
    $display("writeback: %0d word writes", writes);
    $display("writeback: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "writeback: %0d words differ", errors);
    end
    $finish;
  end

endmodule
