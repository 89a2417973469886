// Syndrome lanes and erasure flags testbench

module tb_syndrome_lanes #(
  parameter int LANES = 2
);

  // Shortest slot for the lanes: request, three-cycle read, 31 words
  localparam int BEATS = 8 / LANES;
  localparam int READ_INTERVAL = (BEATS > 2) ? BEATS : 2;
  localparam int SLOT = 4 + 30 * READ_INTERVAL + BEATS;

  logic clk;
  logic rst_n;
  logic start;
  logic bis;
  logic [8:0] codeword;
  logic [4:0] bank_en;
  logic [54:0] bank_addr;
  logic small_en;
  logic [7:0] small_addr;
  logic [63:0] rdata;
  logic [63:0] small_rdata;
  logic word_valid;
  logic [7:0] erased;
  logic [255:0] syndromes;
  logic [255:0] erasure_locators;
  logic [5:0] rho;
  logic [7:0] erasure_count;

  logic [527:0] expected [328];
  int passed = 0;
  int failed = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  syndrome_lanes #(.LANES(LANES)) u_lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_rst        (1'b0),
    .start           (start),
    .bis             (bis),
    .codeword        (codeword),
    .bank_en         (bank_en),
    .bank_addr       (bank_addr),
    .small_en        (small_en),
    .small_addr      (small_addr),
    .rdata           (rdata),
    .small_rdata     (small_rdata),
    .word_valid      (word_valid),
    .erased          (erased),
    .syndromes       (syndromes),
    .erasure_locators(erasure_locators),
    .rho             (rho),
    .erasure_count   (erasure_count)
  );

  erasure_gen u_erasure (
    .clk       (clk),
    .rst_n     (rst_n),
    .soft_rst  (1'b0),
    .start     (start),
    .bis       (bis),
    .codeword  (codeword),
    .word_valid(word_valid),
    .map_word  (small_rdata),
    .erased    (erased)
  );

  buffer_model u_buffer (
    .clk        (clk),
    .enable     (1'b1),
    .bank_en    (bank_en),
    .bank_we    (5'd0),
    .bank_addr  (bank_addr),
    .wdata      (64'd0),
    .small_en   (small_en),
    .small_we   (1'b0),
    .small_addr (small_addr),
    .small_wdata(64'd0),
    .small_wmask(64'd0),
    .rdata      (rdata),
    .small_rdata(small_rdata)
  );

  // Compare the results of the codeword started one slot earlier
  task automatic check(int n);
    logic [527:0] line;
    int used;
    logic match;
    line = expected[n];
    used = int'(line[527:520]) > 32 ? 32 : int'(line[527:520]);
    match = syndromes == line[255:0] && rho == line[517:512] && erasure_count == line[527:520];
    for (int e = 0; e < used; e++) begin
      match = match && erasure_locators[8 * e +: 8] == line[256 + 8 * e +: 8];
    end
    if (match) begin
      passed++;
    end else begin
      failed++;
      $display("codeword %0d failed: rho %0d expected %0d, count %0d expected %0d, syndromes %s",
               n, rho, line[517:512], erasure_count, line[527:520],
               syndromes == line[255:0] ? "match" : "differ");
    end
  endtask

  initial begin
    string prefix;
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "erasures";
    end
    for (int b = 0; b < 5; b++) begin
      $readmemh($sformatf("%s_bank%0d.hex", prefix, b), u_buffer.bank[b]);
    end
    // The map words come from the decoded image, the BIS words are the same in both
    $readmemh($sformatf("%s_expect_small.hex", prefix), u_buffer.small_word);
    $readmemh($sformatf("%s_lanes.hex", prefix), expected);
    rst_n = 1'b0;
    start = 1'b0;
    bis = 1'b1;
    codeword = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // 24 BIS codewords, then 304 LDC codewords, one slot each
    $display("syndrome_lanes: LANES = %0d, slot of %0d cycles", LANES, SLOT);
    for (int n = 0; n <= 328; n++) begin
      @(negedge clk);
      if (n > 0) begin
        check(n - 1);
      end
      if (n % 50 == 49) begin
        $display("syndrome_lanes: %0d codewords done", n + 1);
      end
      if (n < 328) begin
        bis = n < 24;
        codeword = n < 24 ? 9'(n) : 9'(n - 24);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (SLOT - 2) @(negedge clk);
      end
    end
    $display("syndrome_lanes: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "syndrome_lanes: mismatches");
    end
    $finish;
  end

endmodule
