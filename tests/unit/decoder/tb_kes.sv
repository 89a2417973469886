// Key-equation solver testbench

module tb_kes;

  logic clk;
  logic rst_n;
  logic start;
  logic [255:0] syndromes;
  logic [255:0] erasure_locators;
  logic [5:0] rho;
  logic busy;
  logic [263:0] lambda;
  logic [255:0] omega;
  logic [5:0] length;
  logic length_fail;
  logic degree_fail;

  logic [1055:0] vectors [512];
  int count = 0;
  int passed = 0;
  int failed = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  kes u_kes (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_rst        (1'b0),
    .start           (start),
    .syndromes       (syndromes),
    .erasure_locators(erasure_locators),
    .rho             (rho),
    .busy            (busy),
    .lambda          (lambda),
    .omega           (omega),
    .length          (length),
    .length_fail     (length_fail),
    .degree_fail     (degree_fail)
  );

  initial begin
    int busy_cycles;
    logic [1055:0] vector;
    void'($value$plusargs("count=%d", count));
    $readmemh("kes_vectors.hex", vectors, 0, count - 1);
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < count; n++) begin
      vector = vectors[n];
      @(negedge clk);
      syndromes = vector[255:0];
      erasure_locators = vector[511:256];
      rho = vector[517:512];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      syndromes = '0;
      erasure_locators = '0;
      busy_cycles = 0;
      while (busy) begin
        busy_cycles++;
        @(negedge clk);
      end
      if (busy_cycles == 64
          && lambda == vector[783:520]
          && omega == vector[1039:784]
          && length == vector[1045:1040]
          && length_fail == vector[1048]
          && degree_fail == vector[1049]) begin
        passed++;
      end else begin
        failed++;
        $display("vector %0d failed: busy %0d cycles, length %0d expected %0d, flags %b%b expected %b",
                 n, busy_cycles, length, vector[1045:1040], degree_fail, length_fail, vector[1049:1048]);
      end
      if (n % 20 == 19) begin
        $display("kes: %0d vectors done", n + 1);
      end
    end
    $display("kes: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "kes: mismatches");
    end
    $finish;
  end

endmodule
