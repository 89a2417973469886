// Chien search and Forney testbench

module tb_chien_forney #(
  parameter int LANES = 2
);

  logic clk;
  logic rst_n;
  logic start;
  logic bis;
  logic [263:0] lambda;
  logic [255:0] omega;
  logic [5:0] length;
  logic length_fail;
  logic degree_fail;
  logic busy;
  logic uncorrectable;
  logic [5:0] correction_count;
  logic [255:0] correction_symbol;
  logic [255:0] correction_value;
  logic [30:0] word_corrected;
  logic [63:0] symbol_corrected;

  logic [1159:0] vectors [512];
  int count = 0;
  int passed = 0;
  int failed = 0;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  chien_forney #(.LANES(LANES)) u_chien (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_rst         (1'b0),
    .start            (start),
    .bis              (bis),
    .lambda           (lambda),
    .omega            (omega),
    .length           (length),
    .length_fail      (length_fail),
    .degree_fail      (degree_fail),
    .busy             (busy),
    .uncorrectable    (uncorrectable),
    .correction_count (correction_count),
    .correction_symbol(correction_symbol),
    .correction_value (correction_value),
    .word_corrected   (word_corrected),
    .symbol_corrected (symbol_corrected)
  );

  // Compare only the entries in use
  function automatic logic entries_match(logic [255:0] actual, logic [255:0] expected, int used);
    for (int e = 0; e < used; e++) begin
      if (actual[8 * e +: 8] != expected[8 * e +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int busy_cycles;
    int scan_cycles;
    int used;
    logic [1159:0] vector;
    $display("chien_forney: LANES = %0d", LANES);
    rst_n = 1'b0;
    start = 1'b0;
    void'($value$plusargs("count=%d", count));
    $readmemh("chien_forney_vectors.hex", vectors, 0, count - 1);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < count; n++) begin
      vector = vectors[n];
      @(negedge clk);
      lambda = vector[263:0];
      omega = vector[519:264];
      length = vector[525:520];
      length_fail = vector[528];
      degree_fail = vector[529];
      bis = vector[530];
      scan_cycles = (bis ? 64 : 248) / LANES + 2;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      lambda = '0;
      omega = '0;
      busy_cycles = 0;
      while (busy) begin
        busy_cycles++;
        @(negedge clk);
      end
      used = int'(vector[551:544]);
      if (busy_cycles == scan_cycles
          && uncorrectable == vector[536]
          && correction_count == vector[549:544]
          && entries_match(correction_symbol, vector[807:552], used)
          && entries_match(correction_value, vector[1063:808], used)
          && word_corrected == vector[1094:1064]
          && symbol_corrected == vector[1159:1096]) begin
        passed++;
      end else begin
        failed++;
        $display("vector %0d failed: busy %0d cycles expected %0d, uncorrectable %b expected %b, count %0d expected %0d",
                 n, busy_cycles, scan_cycles, uncorrectable, vector[536], correction_count, vector[551:544]);
      end
      if (n % 20 == 19) begin
        $display("chien_forney: %0d vectors done", n + 1);
      end
    end
    $display("chien_forney: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "chien_forney: mismatches");
    end
    $finish;
  end

endmodule
