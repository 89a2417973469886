// Memory test with faulty macros

module mbist_tb;

  import memory_faults::*;

  typedef struct {
    int          macro;
    int          address;
    int          step;
    logic [63:0] bits;
  } entry_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mbist_mode = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   alg = 2'd0;
  logic         log_pop = 1'b0;
  logic         active;
  logic         busy;
  logic         done;
  logic         run_end;
  logic         fail;
  logic [11:0]  failmap;
  logic         log_full;
  logic         stalled;
  logic [2:0]   log_count;
  logic         log_valid;
  logic [3:0]   log_macro;
  logic [3:0]   log_step;
  logic [10:0]  log_address;
  logic [63:0]  log_bits;
  logic         func_hold;
  logic         bist_en;
  logic         bist_men_bank;
  logic         bist_men_small;
  logic         bist_wen;
  logic         bist_ren;
  logic [10:0]  bist_addr;
  logic [63:0]  bist_din;
  logic [383:0] bist_dout0;
  logic [383:0] bist_dout1;
  logic [63:0]  unused_rdata [4];

  int     errors = 0;
  entry_t expected[$];
  int     run_cycles;
  int     popped;
  bit     saw_stall;
  bit     saw_full;

  always #5.555 clk = ~clk;

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .mbist_mode    (mbist_mode),
    .start         (start),
    .alg           (alg),
    .log_pop       (log_pop),
    .active        (active),
    .busy          (busy),
    .done          (done),
    .run_end       (run_end),
    .fail          (fail),
    .failmap       (failmap),
    .log_full      (log_full),
    .stalled       (stalled),
    .log_count     (log_count),
    .log_valid     (log_valid),
    .log_macro     (log_macro),
    .log_step      (log_step),
    .log_address   (log_address),
    .log_bits      (log_bits),
    .func_hold     (func_hold),
    .bist_en       (bist_en),
    .bist_men_bank (bist_men_bank),
    .bist_men_small(bist_men_small),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout0    (bist_dout0),
    .bist_dout1    (bist_dout1)
  );

  // Both buffers, idle on their functional ports
  cluster_buffer u_buffer0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode           (2'd0),
    .wr_en          (1'b0),
    .wr_small       (1'b0),
    .wr_bank        (3'd0),
    .wr_addr        (11'd0),
    .wr_lane        (3'd0),
    .wr_byte        (8'd0),
    .dec_bank_en    (5'd0),
    .dec_bank_we    (5'd0),
    .dec_bank_addr  (55'd0),
    .dec_wdata      (64'd0),
    .dec_small_en   (1'b0),
    .dec_small_we   (1'b0),
    .dec_small_addr (8'd0),
    .dec_small_wdata(64'd0),
    .dec_small_wmask(64'd0),
    .rd_en          (1'b0),
    .rd_small       (1'b0),
    .rd_bank        (3'd0),
    .rd_addr        (11'd0),
    .rdata          (unused_rdata[0]),
    .small_rdata    (unused_rdata[1]),
    .bist_en        (bist_en),
    .bist_men_bank  (bist_men_bank),
    .bist_men_small (bist_men_small),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout0),
    .test_mode      (1'b0)
  );

  cluster_buffer u_buffer1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode           (2'd0),
    .wr_en          (1'b0),
    .wr_small       (1'b0),
    .wr_bank        (3'd0),
    .wr_addr        (11'd0),
    .wr_lane        (3'd0),
    .wr_byte        (8'd0),
    .dec_bank_en    (5'd0),
    .dec_bank_we    (5'd0),
    .dec_bank_addr  (55'd0),
    .dec_wdata      (64'd0),
    .dec_small_en   (1'b0),
    .dec_small_we   (1'b0),
    .dec_small_addr (8'd0),
    .dec_small_wdata(64'd0),
    .dec_small_wmask(64'd0),
    .rd_en          (1'b0),
    .rd_small       (1'b0),
    .rd_bank        (3'd0),
    .rd_addr        (11'd0),
    .rdata          (unused_rdata[2]),
    .small_rdata    (unused_rdata[3]),
    .bist_en        (bist_en),
    .bist_men_bank  (bist_men_bank),
    .bist_men_small (bist_men_small),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout1),
    .test_mode      (1'b0)
  );

  // Patterns of each step as {odd bits, even bits}
  function automatic logic [63:0] step_word(int step, int address, bit for_read);
    logic [1:0] pair;
    bit odd;
    odd = address[0];
    pair = 2'b00;
    if (for_read) begin
      if (step == 2 || step == 4) pair = 2'b11;
      if (step == 7) pair = odd ? 2'b10 : 2'b01;
      if (step == 9) pair = odd ? 2'b01 : 2'b10;
    end else begin
      if (step == 1 || step == 3) pair = 2'b11;
      if (step == 6) pair = odd ? 2'b10 : 2'b01;
      if (step == 8) pair = odd ? 2'b01 : 2'b10;
    end
    return {32{pair}};
  endfunction

  // Run the algorithm on reference memories and list every failing read
  task automatic predict(int algorithm);
    faulty_memory reference [12];
    int first;
    int last;
    bit reads;
    bit writes;
    bit down;
    int address;
    logic [63:0] word;
    logic [63:0] expect_word;
    expected.delete();
    for (int m = 0; m < 12; m++) begin
      reference[m] = new(m, models[m].words, 1'b1);
      reference[m].load(models[m]);
    end
    first = (algorithm == 2) ? 6 : 0;
    last = (algorithm == 1) ? 5 : 9;
    for (int step = first; step <= last; step++) begin
      reads = (step >= 1 && step <= 5) || step == 7 || step == 9;
      writes = step <= 4 || step == 6 || step == 8;
      down = (step == 3 || step == 4);
      for (int n = 0; n < 2048; n++) begin
        address = down ? 2047 - n : n;
        if (reads) begin
          expect_word = step_word(step, address, 1'b1);
          for (int m = 0; m < 12; m++) begin
            if (m % 6 != 5 || address < 256) begin
              word = reference[m].read(address);
              if (word != expect_word) begin
                expected.push_back('{m, address, step, word ^ expect_word});
              end
            end
          end
        end
        if (writes) begin
          word = step_word(step, address, 1'b0);
          for (int m = 0; m < 12; m++) begin
            if (m % 6 != 5 || address < 256) begin
              reference[m].write(address, word, {64{1'b1}});
            end
          end
        end
      end
    end
  endtask

  // Start a run and collect its log, popping slowly for the first entries
  task automatic run(int algorithm, int slow_pops, int slow_interval);
    int wait_cycles;
    int macros_failed;
    entry_t head;
    macros_failed = 0;
    foreach (expected[i]) macros_failed |= 1 << expected[i].macro;
    $display("run alg=%0d: %0d failures predicted", algorithm, expected.size());
    @(negedge clk);
    alg = 2'(algorithm);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    run_cycles = 1;
    popped = 0;
    saw_stall = 1'b0;
    saw_full = 1'b0;
    wait_cycles = 0;
    while (!done || log_valid) begin
      if (stalled) saw_stall = 1'b1;
      if (log_full) saw_full = 1'b1;
      log_pop = 1'b0;
      if (log_valid && (popped >= slow_pops || wait_cycles >= slow_interval)) begin
        wait_cycles = 0;
        if (expected.size() == 0) begin
          $display("ERROR: unexpected log entry macro %0d address %0d step %0d bits %h", log_macro, log_address, log_step, log_bits);
          errors++;
        end else begin
          head = expected.pop_front();
          if (log_macro != 4'(head.macro) || log_address != 11'(head.address) || log_step != 4'(head.step) || log_bits != head.bits) begin
            $display("ERROR: entry %0d is macro %0d address %0d step %0d bits %h, expected %0d %0d %0d %h",
                     popped, log_macro, log_address, log_step, log_bits, head.macro, head.address, head.step, head.bits);
            errors++;
          end
        end
        log_pop = 1'b1;
        popped++;
      end else if (log_valid) begin
        wait_cycles++;
      end
      if (!done) run_cycles++;
      @(negedge clk);
      if (run_cycles > 400000) begin
        $display("ERROR: run did not finish");
        errors++;
        break;
      end
    end
    log_pop = 1'b0;
    if (expected.size() != 0) begin
      $display("ERROR: %0d predicted failures never reached the log", expected.size());
      errors++;
    end
    if (fail != (popped != 0) || failmap != 12'(macros_failed)) begin
      $display("ERROR: fail %b failmap %h, expected failmap %h", fail, failmap, 12'(macros_failed));
      errors++;
    end
    $display("run alg=%0d: %0d cycles, %0d entries logged, stall seen %0d, log full seen %0d", algorithm, run_cycles, popped, saw_stall, saw_full);
  endtask

  // Watch the mode switch rules
  always @(posedge clk) begin
    if (rst_n && bist_en && !func_hold) begin
      $display("ERROR: BIST port enabled without the functional hold");
      errors++;
    end
  end

  initial begin
    int hide;
    if ($value$plusargs("hide_fault=%d", hide)) begin
      hidden_fault = hide;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Enter the mode
    $display("entering MBIST mode");
    mbist_mode = 1'b1;
    while (!active) @(negedge clk);
    if (!bist_en || !func_hold) begin
      $display("ERROR: active without bist_en and func_hold");
      errors++;
    end

    // Clean runs give the cycle counts
    for (int algorithm = 0; algorithm < 3; algorithm++) begin
      predict(algorithm);
      run(algorithm, 0, 0);
      if (fail || popped != 0) begin
        $display("ERROR: clean run failed");
        errors++;
      end
      $display("FIGURE mbist_cycles_alg%0d %0d", algorithm, run_cycles);
    end

    // Faults: stuck-at cells, coupling in both directions, and a stuck column
    faults.push_back('{StuckAt, 2, 100, 5, 1, 0, 0});
    faults.push_back('{StuckAt, 5, 255, 63, 0, 0, 0});
    faults.push_back('{CoupleRise, 9, 10, 0, 1, 20, 7});
    faults.push_back('{CoupleRise, 11, 200, 3, 1, 50, 3});
    faults.push_back('{CoupleInvert, 0, 1000, 40, 0, 999, 40});
    faults.push_back('{StuckAt, 7, -1, 13, 0, 0, 0});
    predict(0);
    run(0, 40, 60);
    if (!saw_stall || !saw_full) begin
      $display("ERROR: the log never filled and stalled the run");
      errors++;
    end

    // A second run with checkerboard only and a fast pop
    predict(2);
    run(2, 0, 0);

    // Leave the mode
    $display("leaving MBIST mode");
    mbist_mode = 1'b0;
    while (func_hold) @(negedge clk);
    if (bist_en) begin
      $display("ERROR: functional hold released before bist_en fell");
      errors++;
    end
    repeat (4) @(negedge clk);

    if (errors == 0) begin
      $display("MBIST TEST PASS");
    end else begin
      $error("MBIST TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $error("MBIST TEST FAIL: watchdog");
    $finish;
  end

endmodule
