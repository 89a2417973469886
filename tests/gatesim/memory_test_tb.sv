// Memory test of the routed netlist over SPI

`timescale 1ns/1ps

module memory_test_tb;

  `include "memory_expected.svh"

  localparam int RESET_CYCLES = 16;
  // Both algorithms without stalls take 28,705 cycles. START reaches the
  // engine up to 6 cycles after bit 31 of its frame, and the end passes
  // IRQ_STATUS before irq rises, so the measured count may be longer by this.
  localparam int RUN_CYCLES = 28705;
  localparam int RUN_SLACK = 10;
  localparam int ERROR_LIMIT = 16;
  localparam int STALL_WAIT_CYCLES = 1800;
  localparam int POLL_LIMIT = 4000;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] MBIST_CTRL = 7'h10;
  localparam logic [6:0] MBIST_STATUS = 7'h11;
  localparam logic [6:0] MBIST_FAILMAP = 7'h12;
  localparam logic [6:0] LOG_INFO = 7'h13;
  localparam logic [6:0] LOG_ADDR = 7'h14;
  localparam logic [6:0] LOG_BITS0 = 7'h15;
  localparam logic [6:0] LOG_POP = 7'h19;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  wire  [3:0]  scan_out;
  wire  [15:0] out_data;
  wire         spi_miso;
  wire         irq;
  wire         out_clk;
  wire         out_valid;
  wire         out_sof;
  wire         out_err;
  wire         mbist_fail;

  longint      core_cycles = 0;
  longint      start_cycle = -1;
  longint      irq_cycle = -1;
  longint      fail_pin_cycle = -1;
  bit          released = 1'b0;
  int          fail_pin_errors = 0;
  int          failures = 0;

  // Log entries by {macro, step, address}
  logic [63:0] predicted [bit [18:0]];
  logic [63:0] observed [bit [18:0]];
  int          entries_read = 0;
  int          log_errors = 0;

  `include "spi_master.svh"

  sumo_topaz dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .rx_clk    (rx_clk),
    .rx_data   (8'h00),
    .rx_valid  (1'b0),
    .rx_sync   (1'b0),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_err   (out_err),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out),
    .mbist_fail(mbist_fail)
  );

  always #5.555 core_clk = ~core_clk;
  always #7.575 rx_clk = ~rx_clk;

  always @(posedge core_clk) core_cycles++;

  // Time the run from START to irq
  always @(posedge irq) begin
    if (start_cycle >= 0 && irq_cycle < 0) irq_cycle = core_cycles;
  end

  // Watch mbist_fail, which must stay low until a failing read and then hold
  always @(posedge core_clk) begin
    #1;
    if (released) begin
      if ($isunknown(mbist_fail) || (fail_pin_cycle >= 0 && mbist_fail !== 1'b1)
          || (mbist_fail === 1'b1 && (EXPECTED == 0 || start_cycle < 0))) begin
        if (fail_pin_errors == 0) $display("  FAILED mbist_fail is %b at cycle %0d", mbist_fail, core_cycles);
        fail_pin_errors++;
      end else if (mbist_fail === 1'b1 && fail_pin_cycle < 0) begin
        fail_pin_cycle = core_cycles;
        $display("  mbist_fail rose at cycle %0d of the run", fail_pin_cycle - start_cycle);
      end
    end
  end

  task automatic check(input string name, input logic [15:0] value, input logic [15:0] expected);
    if (value !== expected) begin
      $display("  FAILED %s reads %h, expected %h", name, value, expected);
      failures++;
    end else begin
      $display("  %s reads %h", name, value);
    end
  endtask

  function automatic string describe(bit [18:0] key, logic [63:0] bits);
    return $sformatf("macro %0d step %0d address %0d bits %h", key[18:15], key[14:11], key[10:0], bits);
  endfunction

  // Read the rest of the head entry, pop it and check it against the prediction
  task automatic read_entry(input logic [15:0] info);
    logic [15:0] address;
    logic [15:0] word;
    logic [63:0] bits;
    bit   [18:0] key;
    spi_read(LOG_ADDR, address);
    for (int index = 0; index < 4; index++) begin
      spi_read(LOG_BITS0 + 7'(index), word);
      bits[16*index +: 16] = word;
    end
    spi_write(LOG_POP, 16'h0000);
    entries_read++;
    if ($isunknown({info, address, bits})) begin
      $display("  FAILED log entry %0d has unknown bits: info %h, address %h, bits %h", entries_read, info, address,
               bits);
      failures++;
      log_errors++;
      return;
    end
    key = {info[11:8], info[3:0], address[10:0]};
    if (observed.exists(key)) begin
      $display("  FAILED log entry %0d repeats %s", entries_read, describe(key, bits));
      failures++;
      log_errors++;
    end else if (!predicted.exists(key) || predicted[key] !== bits) begin
      if (log_errors < 10) begin
        $display("  log entry %0d differs from the prediction: %s, %s", entries_read, describe(key, bits),
                 predicted.exists(key) ? $sformatf("predicted bits %h", predicted[key]) : "not predicted");
      end
      log_errors++;
    end
    observed[key] = bits;
  endtask

  // Compare the log with the prediction, both ways
  task automatic compare_log();
    int missing = 0;
    int extra = 0;
    int wrong = 0;
    foreach (observed[key]) begin
      if (!predicted.exists(key)) begin
        if (extra < 10) $display("  FAILED log entry not predicted: %s", describe(key, observed[key]));
        extra++;
      end else if (observed[key] !== predicted[key]) begin
        if (wrong < 10) begin
          $display("  FAILED log entry %s, predicted bits %h", describe(key, observed[key]), predicted[key]);
        end
        wrong++;
      end
    end
    foreach (predicted[key]) begin
      if (!observed.exists(key)) begin
        if (missing < 10) $display("  FAILED predicted entry missing from the log: %s", describe(key, predicted[key]));
        missing++;
      end
    end
    $display("Log against prediction: %0d read, %0d predicted, %0d missing, %0d not predicted, %0d with other bits",
             observed.size(), predicted.size(), missing, extra, wrong);
    if (missing != 0 || extra != 0 || wrong != 0) failures++;
  endtask

  // Print the failure bitmap of each macro
  task automatic print_bitmap();
    int          reads [16];
    logic [63:0] columns [16];
    bit          word_seen [int];
    int          words [16];
    bit          cell_seen [int];
    int          cells [16];
    int          macro;
    int          word_key;
    foreach (columns[m]) columns[m] = '0;
    foreach (observed[key]) begin
      macro = key[18:15];
      reads[macro]++;
      columns[macro] |= observed[key];
      word_key = macro * 2048 + key[10:0];
      if (!word_seen.exists(word_key)) begin
        word_seen[word_key] = 1'b1;
        words[macro]++;
      end
      for (int index = 0; index < 64; index++) begin
        if (observed[key][index] === 1'b1 && !cell_seen.exists(word_key * 64 + index)) begin
          cell_seen[word_key * 64 + index] = 1'b1;
          cells[macro]++;
        end
      end
    end
    $display("Failure bitmap from the log");
    for (int m = 0; m < 12; m++) begin
      if (reads[m] != 0) begin
        $display("  macro %0d: %0d failing reads, %0d failing cells in %0d words, bit columns %h", m, reads[m],
                 cells[m], words[m], columns[m]);
      end
    end
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] stalled_status;
    int          polls;

    for (int index = 0; index < EXPECTED; index++) begin
      predicted[EXPECTED_ENTRY[index][82:64]] = EXPECTED_ENTRY[index][63:0];
    end
    $display("Memory test at 90 MHz: algorithm %0d, %0d failing reads predicted on macros %h", ALGORITHM, EXPECTED,
             EXPECTED_FAILMAP);
    if (predicted.size() != EXPECTED) begin
      $display("  FAILED the prediction repeats an entry");
      failures++;
    end

    // Reset from unknown state
    repeat (8) @(posedge core_clk);
    #2.3;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #3.7;
    rst_n = 1'b1;
    released = 1'b1;
    repeat (20) @(posedge core_clk);
    $display("Reset released at %0t", $time);

    spi_read(ID, value);
    check("ID", value, 16'h5470);
    spi_read(MBIST_STATUS, value);
    check("MBIST_STATUS after reset", value, 16'h0000);

    // Enter MBIST mode with the end-of-run interrupt enabled
    spi_write(IRQ_ENABLE, 16'h0008);
    spi_write(CTRL, 16'h0004);
    polls = 0;
    do begin
      spi_read(STATUS, value);
      polls++;
    end while (value[5] !== 1'b1 && polls < 20);
    check("STATUS in MBIST mode", value, 16'h0020);

    // Start the run
    spi_write(MBIST_CTRL, 16'h8000 | 16'(ALGORITHM));
    start_cycle = bit31_cycle;
    $display("START written at %0t, cycle %0d", $time, start_cycle);

    // Wait for the full log to stall the run, and see it hold without a pop
    if (EXPECTED > 4) begin
      polls = 0;
      do begin
        spi_read(MBIST_STATUS, value);
        polls++;
      end while (value[4] !== 1'b1 && value[1:0] !== 2'b10 && polls < POLL_LIMIT);
      stalled_status = value;
      $display("Run stalled at %0t, %0d polls: MBIST_STATUS %h", $time, polls, value);
      check("MBIST_STATUS when stalled", value, 16'h009d);
      repeat (STALL_WAIT_CYCLES) @(posedge core_clk);
      spi_read(MBIST_STATUS, value);
      check($sformatf("MBIST_STATUS %0d cycles later", STALL_WAIT_CYCLES), value, stalled_status);

      // Pop one entry, after which the run refills the log
      spi_read(LOG_INFO, value);
      if (value[15] === 1'b1) read_entry(value);
      spi_read(MBIST_STATUS, value);
      check("MBIST_STATUS LOG_COUNT after the first pop", {8'h00, value[7:5], 5'h00}, 16'h0080);
    end

    // Read the log until the run has ended and the log is empty
    polls = 0;
    forever begin
      spi_read(LOG_INFO, value);
      if (value[15] === 1'b1) begin
        read_entry(value);
        if (entries_read % 100 == 0) begin
          $display("  %0d log entries read at %0t, %0d SPI frames", entries_read, $time, frames);
        end
        if (log_errors > ERROR_LIMIT) begin
          $display("  FAILED more than %0d log entries differ from the prediction, reading stopped", ERROR_LIMIT);
          failures++;
          break;
        end
      end else begin
        spi_read(MBIST_STATUS, value);
        if (value[0] === 1'b0 && value[1] === 1'b1 && value[7:5] === 3'd0) break;
        polls++;
        if ($isunknown(value) || polls > POLL_LIMIT) begin
          $display("  FAILED run did not end: MBIST_STATUS %h after %0d polls", value, polls);
          failures++;
          break;
        end
      end
    end
    $display("Log read: %0d entries at %0t, %0d SPI frames", entries_read, $time, frames);

    // Status of the finished run
    spi_read(MBIST_STATUS, value);
    check("MBIST_STATUS at the end", value, EXPECTED == 0 ? 16'h0002 : 16'h0006);
    spi_read(MBIST_FAILMAP, value);
    check("MBIST_FAILMAP", value, {4'h0, EXPECTED_FAILMAP});
    spi_read(LOG_INFO, value);
    check("LOG_INFO", value, 16'h0000);
    spi_read(IRQ_STATUS, value);
    check("IRQ_STATUS", value, 16'h0008);
    if (mbist_fail !== (EXPECTED != 0)) begin
      $display("  FAILED mbist_fail is %b at the end", mbist_fail);
      failures++;
    end
    if (irq_cycle < 0) begin
      $display("  FAILED irq never rose");
      failures++;
    end else begin
      $display("Run took %0d core cycles from bit 31 of START to irq", irq_cycle - start_cycle);
      if (EXPECTED == 0 && (irq_cycle - start_cycle < RUN_CYCLES || irq_cycle - start_cycle > RUN_CYCLES + RUN_SLACK))
      begin
        $display("  FAILED a clean run takes %0d cycles", RUN_CYCLES);
        failures++;
      end
    end

    // Clear the interrupt and leave the mode
    spi_write(IRQ_STATUS, 16'h0008);
    spi_write(CTRL, 16'h0000);
    polls = 0;
    do begin
      spi_read(STATUS, value);
      polls++;
    end while (value[5] !== 1'b0 && polls < 20);
    check("STATUS after MBIST mode", value, 16'h0000);
    if (irq !== 1'b0) begin
      $display("  FAILED irq is %b after IRQ_STATUS was cleared", irq);
      failures++;
    end

    compare_log();
    print_bitmap();
    if (fail_pin_errors != 0) begin
      $display("  FAILED mbist_fail wrong in %0d samples", fail_pin_errors);
      failures++;
    end

    if (failures == 0) begin
      $display("GATESIM MEMORY PASS");
    end else begin
      $error("GATESIM MEMORY FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #30ms;
    $error("GATESIM MEMORY FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
