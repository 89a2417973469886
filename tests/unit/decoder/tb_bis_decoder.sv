// BIS flags and map testbench

module tb_bis_decoder;

  logic clk;
  logic rst_n;
  logic start;
  logic [4:0] codeword;
  logic uncorrectable;
  logic [63:0] symbol_corrected;
  logic map_start;
  logic map_busy;
  logic small_en;
  logic small_we;
  logic [7:0] small_addr;
  logic [63:0] small_wdata;
  logic [63:0] small_wmask;
  logic [63:0] small_rdata;
  logic [63:0] rdata;

  logic [71:0] vectors [24];
  logic [63:0] expect_small [256];
  int errors = 0;
  int map_cycles = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  bis_decoder u_bis (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_rst        (1'b0),
    .start           (start),
    .codeword        (codeword),
    .uncorrectable   (uncorrectable),
    .symbol_corrected(symbol_corrected),
    .map_start       (map_start),
    .map_busy        (map_busy),
    .small_en        (small_en),
    .small_we        (small_we),
    .small_addr      (small_addr),
    .small_wdata     (small_wdata),
    .small_wmask     (small_wmask),
    .small_rdata     (small_rdata)
  );

  buffer_model u_buffer (
    .clk        (clk),
    .enable     (1'b1),
    .bank_en    (5'd0),
    .bank_we    (5'd0),
    .bank_addr  (55'd0),
    .wdata      (64'd0),
    .small_en   (small_en),
    .small_we   (small_we),
    .small_addr (small_addr),
    .small_wdata(small_wdata),
    .small_wmask(small_wmask),
    .rdata      (rdata),
    .small_rdata(small_rdata)
  );

  initial begin
    string prefix;
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "mixed";
    end
    $readmemh($sformatf("%s_small.hex", prefix), u_buffer.small_word);
    $readmemh($sformatf("%s_expect_small.hex", prefix), expect_small);
    $readmemh($sformatf("%s_bis.hex", prefix), vectors);
    rst_n = 1'b0;
    start = 1'b0;
    map_start = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Failure words
    for (int b = 0; b < 24; b++) begin
      @(negedge clk);
      codeword = 5'(b);
      uncorrectable = vectors[b][0];
      symbol_corrected = vectors[b][71:8];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat (4) @(negedge clk);
    end
    $display("bis_decoder: failure words written");

    // Map words
    repeat (10) @(negedge clk);
    map_start = 1'b1;
    @(negedge clk);
    map_start = 1'b0;
    while (map_busy) begin
      map_cycles++;
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    $display("bis_decoder: map took %0d cycles", map_cycles);
    if (map_cycles != 780) begin
      $display("error: map took %0d cycles, expected 780", map_cycles);
      errors++;
    end

    for (int a = 192; a < 247; a++) begin
      if (u_buffer.small_word[a] !== expect_small[a]) begin
        $display("error: small word %0d holds %h, expected %h", a, u_buffer.small_word[a], expect_small[a]);
        errors++;
      end
    end
    $display("bis_decoder: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "bis_decoder: %0d errors", errors);
    end
    $finish;
  end

endmodule
