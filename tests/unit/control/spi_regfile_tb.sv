// SPI slave and register file unit test

module spi_regfile_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        spi_sck = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        test_mode = 1'b0;
  logic        read_toggle;
  logic        write_toggle;
  logic [6:0]  spi_address;
  logic [15:0] spi_write_data;
  logic [15:0] spi_read_data;
  logic        rx_srst;
  logic        dec_srst;
  logic        irq;
  logic        cluster_decoded;
  logic        decoded_pulse = 1'b0;
  logic        collide = 1'b0;
  logic [8:0]  ldc_failed = 9'd0;
  logic        drop = 1'b0;
  logic        mbist_mode;
  logic        mbist_start;
  logic [1:0]  mbist_alg;
  logic        log_pop;
  logic        run_end = 1'b0;
  logic        engine_active = 1'b0;
  logic        engine_busy = 1'b0;
  logic        end_at_write = 1'b0;
  logic        log_entry = 1'b1;
  logic        enter_at_write = 1'b0;
  logic        mbist_busy;
  logic        log_valid;

  int errors = 0;
  int starts = 0;
  int pops = 0;
  time edge32_time;

  always #5.555 clk = ~clk;

  spi_slave u_spi (
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .read_toggle (read_toggle),
    .write_toggle(write_toggle),
    .address     (spi_address),
    .write_data  (spi_write_data),
    .read_data   (spi_read_data)
  );

  // Let a status set meet an SPI write in the same cycle when asked
  assign cluster_decoded = decoded_pulse | (collide & u_regfile.write_event);

  // End a run, or let an entry enter an empty log, in the cycle of a write when asked
  assign mbist_busy = engine_busy | (end_at_write & u_regfile.write_event);
  assign log_valid = log_entry & ~(enter_at_write & u_regfile.write_event);

  regfile u_regfile (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_toggle      (read_toggle),
    .write_toggle     (write_toggle),
    .spi_address      (spi_address),
    .spi_write_data   (spi_write_data),
    .spi_read_data    (spi_read_data),
    .rx_srst          (rx_srst),
    .dec_srst         (dec_srst),
    .irq              (irq),
    .buf_busy         (2'b10),
    .rx_active        (1'b1),
    .decoding         (1'b0),
    .output_active    (1'b1),
    .cluster_decoded  (cluster_decoded),
    .ldc_corrected    (9'd17),
    .ldc_failed       (ldc_failed),
    .bis_failed       (5'd3),
    .symbols_corrected(16'd1234),
    .erasures         (16'd65535),
    .drop             (drop),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_alg        (mbist_alg),
    .log_pop          (log_pop),
    .mbist_active     (engine_active),
    .mbist_busy       (mbist_busy),
    .mbist_done       (1'b1),
    .mbist_run_end    (run_end),
    .mbist_fail       (1'b1),
    .log_full         (1'b0),
    .mbist_stalled    (1'b0),
    .log_count        (3'd2),
    .mbist_failmap    (12'hA05),
    .log_valid        (log_valid),
    .log_macro        (4'd11),
    .log_step         (4'd7),
    .log_address      (11'd1999),
    .log_bits         (64'h0123_4567_89AB_CDEF)
  );

  always @(posedge clk) begin
    if (mbist_start) starts++;
    if (log_pop) pops++;
  end

  // MISO may change only on a falling edge or when the frame is cleared
  always @(spi_miso) begin
    if (rst_n === 1'b1 && spi_sck !== 1'b0 && spi_csn !== 1'b1) begin
      $display("ERROR: MISO changed while spi_sck is high");
      errors++;
    end
  end

  // Send a frame of the given number of edges, with an optional pause of spi_csn
  task automatic frame(input bit write, input logic [6:0] address, input logic [15:0] data, input int edges,
                       input int pause_after, output logic [15:0] read_data);
    logic [31:0] mosi_bits;
    logic [31:0] miso_bits;
    mosi_bits = {write, address, 8'hA5, data};
    miso_bits = '0;
    spi_csn = 1'b0;
    #25;
    for (int i = 0; i < edges; i++) begin
      if (i == pause_after) begin
        spi_csn = 1'b1;
        #150;
        spi_csn = 1'b0;
        #25;
      end
      spi_mosi = (i < 32) ? mosi_bits[31-i] : 1'b1;
      #25;
      spi_sck = 1'b1;
      miso_bits[31-(i % 32)] = spi_miso;
      if (i == 31) edge32_time = $time;
      #25;
      spi_sck = 1'b0;
    end
    #25;
    spi_csn = 1'b1;
    #150;
    read_data = miso_bits[15:0];
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b1, address, data, 32, -1, unused);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    frame(1'b0, address, 16'hFFFF, 32, -1, data);
    if (data !== value) begin
      $display("ERROR: %s: register %02h reads %04h, expected %04h", what, address, data, value);
      errors++;
    end
  endtask

  // Write START in the given memory-test state and count what reaches the engine
  task automatic check_start(input logic active, input logic busy, input logic ending, input bit expected,
                             input string when);
    int earlier;
    earlier = starts;
    engine_active = active;
    engine_busy = busy;
    end_at_write = ending;
    write_register(7'h10, 16'h8003);
    engine_busy = 1'b0;
    end_at_write = 1'b0;
    if (starts - earlier != int'(expected)) begin
      $display("ERROR: START %s: %0d passed on, expected %0d", when, starts - earlier, expected);
      errors++;
    end
  endtask

  // Write LOG_POP in the given log state and count what reaches the log
  task automatic check_pop(input logic entry, input logic entering, input bit expected, input string when);
    int earlier;
    earlier = pops;
    log_entry = entry;
    enter_at_write = entering;
    write_register(7'h19, 16'h0000);
    log_entry = 1'b1;
    enter_at_write = 1'b0;
    if (pops - earlier != int'(expected)) begin
      $display("ERROR: LOG_POP %s: %0d passed on, expected %0d", when, pops - earlier, expected);
      errors++;
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  initial begin
    logic [15:0] data;
    int cycles;

    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;

    $display("reset values and read-only registers");
    expect_register(7'h00, 16'h5470, "ID");
    expect_register(7'h01, 16'h0000, "CTRL reset");
    expect_register(7'h02, 16'h0016, "STATUS");
    expect_register(7'h11, 16'h0046, "MBIST_STATUS");
    expect_register(7'h12, 16'h0A05, "MBIST_FAILMAP");
    expect_register(7'h13, 16'h8B07, "LOG_INFO");
    expect_register(7'h14, 16'd1999, "LOG_ADDR");
    expect_register(7'h15, 16'hCDEF, "LOG_BITS0");
    expect_register(7'h18, 16'h0123, "LOG_BITS3");
    expect_register(7'h0C, 16'h0000, "unmapped");
    write_register(7'h05, 16'h7777);
    expect_register(7'h05, 16'h0000, "CLUSTERS after a write");

    $display("control register and write latency");
    write_register(7'h01, 16'hFFFF);
    cycles = ($time - edge32_time) / 11.11;
    expect_register(7'h01, 16'h0007, "CTRL");
    if (!rx_srst || !dec_srst || !mbist_mode) begin
      $display("ERROR: soft reset outputs %b %b %b", rx_srst, dec_srst, mbist_mode);
      errors++;
    end
    write_register(7'h01, 16'h0000);
    fork
      begin
        write_register(7'h01, 16'h0002);
      end
      begin
        wait (edge32_time != 0 && $time > edge32_time);
        @(posedge dec_srst);
        cycles = int'(($time - edge32_time) / 11.11);
      end
    join
    if (cycles > 6) begin
      $display("ERROR: write took %0d core cycles", cycles);
      errors++;
    end
    $display("write took effect %0d core cycles after the last edge", cycles);
    write_register(7'h01, 16'h0000);

    $display("short and long frames");
    frame(1'b1, 7'h04, 16'h000F, 31, -1, data);
    expect_register(7'h04, 16'h0000, "after a 31-edge frame");
    frame(1'b1, 7'h04, 16'h0005, 40, -1, data);
    expect_register(7'h04, 16'h0005, "after a 40-edge frame");

    $display("spi_csn pause clears the frame outside test mode");
    frame(1'b1, 7'h04, 16'h000A, 32, 10, data);
    expect_register(7'h04, 16'h0005, "after a paused frame");
    test_mode = 1'b1;
    frame(1'b1, 7'h04, 16'h000A, 32, 10, data);
    test_mode = 1'b0;
    #200;
    expect_register(7'h04, 16'h000A, "after a paused frame in test mode");

    $display("rst_n in mid-frame");
    fork
      frame(1'b1, 7'h04, 16'h0003, 32, -1, data);
      begin
        #400;
        rst_n = 1'b0;
        #60;
        rst_n = 1'b1;
      end
    join
    expect_register(7'h04, 16'h0000, "after a frame cut by rst_n");
    write_register(7'h04, 16'h0003);
    expect_register(7'h04, 16'h0003, "first frame after rst_n");

    $display("interrupts and counters");
    write_register(7'h04, 16'h000F);
    ldc_failed = 9'd0;
    pulse(decoded_pulse);
    expect_register(7'h03, 16'h0001, "DECODED without a failure");
    ldc_failed = 9'd2;
    pulse(decoded_pulse);
    pulse(drop);
    pulse(run_end);
    expect_register(7'h03, 16'h000F, "all interrupt bits");
    expect_register(7'h05, 16'h0002, "CLUSTERS");
    expect_register(7'h06, 16'd17, "LDC_CORRECTED");
    expect_register(7'h07, 16'd2, "LDC_FAILED");
    expect_register(7'h08, 16'd3, "BIS_FAILED");
    expect_register(7'h09, 16'd1234, "SYMBOLS_CORRECTED");
    expect_register(7'h0A, 16'hFFFF, "ERASURES");
    expect_register(7'h0B, 16'h0001, "DROPPED");
    if (irq !== 1'b1) begin
      $display("ERROR: irq low with enabled bits set");
      errors++;
    end
    write_register(7'h03, 16'h0006);
    expect_register(7'h03, 16'h0009, "after clearing bits 1 and 2");
    write_register(7'h04, 16'h0006);
    #50;
    if (irq !== 1'b0) begin
      $display("ERROR: irq high with no enabled bit set");
      errors++;
    end

    $display("a set wins over a clear in the same cycle");
    ldc_failed = 9'd0;
    collide = 1'b1;
    write_register(7'h03, 16'h0001);
    collide = 1'b0;
    expect_register(7'h03, 16'h0009, "DECODED set and cleared together");

    $display("memory test commands");
    engine_active = 1'b1;
    write_register(7'h10, 16'h8002);
    expect_register(7'h10, 16'h0002, "MBIST_CTRL reads START as zero");
    write_register(7'h10, 16'h0001);

    // Check that no other write or a read of LOG_POP pops the log
    expect_register(7'h19, 16'h0000, "LOG_POP reads zero");
    write_register(7'h18, 16'hFFFF);
    write_register(7'h1A, 16'hFFFF);
    if (pops != 0) begin
      $display("ERROR: log popped %0d times by accesses other than a LOG_POP write", pops);
      errors++;
    end

    // Pop once for each LOG_POP write, whatever its data
    write_register(7'h19, 16'h0000);
    write_register(7'h19, 16'hFFFF);
    if (starts != 1 || pops != 2 || mbist_alg != 2'd1) begin
      $display("ERROR: %0d starts, %0d pops, alg %0d", starts, pops, mbist_alg);
      errors++;
    end
    $display("log popped %0d times by two LOG_POP writes", pops);

    $display("commands decided in the cycle of their write");
    check_start(1'b0, 1'b0, 1'b0, 1'b0, "outside MBIST mode");
    check_start(1'b1, 1'b1, 1'b0, 1'b0, "during a run");
    check_start(1'b1, 1'b0, 1'b1, 1'b0, "in the last cycle of a run");
    check_start(1'b1, 1'b0, 1'b0, 1'b1, "after the end of a run");
    check_pop(1'b0, 1'b0, 1'b0, "with the log empty");
    check_pop(1'b1, 1'b1, 1'b0, "with the log empty as an entry enters");
    check_pop(1'b1, 1'b0, 1'b1, "with an entry in the log");
    $display("%0d starts and %0d pops passed on", starts, pops);

    if (errors == 0) begin
      $display("SPI REGFILE TEST PASS");
    end else begin
      $error("SPI REGFILE TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("SPI REGFILE TEST FAIL: watchdog");
    $finish;
  end

endmodule
