// Scan outputs in functional mode

`timescale 1ns/1ps

module scan_hold_tb;

  localparam int RESET_CYCLES = 16;
  localparam int BURST_BYTES = 3000;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] MBIST_CTRL = 7'h10;
  localparam logic [6:0] MBIST_STATUS = 7'h11;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  rx_data = 8'h00;
  logic        rx_valid = 1'b0;
  logic        rx_sync = 1'b0;
  logic [3:0]  scan_in = 4'h0;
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
  bit          watching = 1'b0;
  string       phase = "power-up";
  logic [3:0]  last_scan_out;
  int          samples = 0;
  int          changes [4];
  int          not_low [4];
  logic        first_value [4];
  time         first_time [4];
  string       first_phase [4];
  int          failures = 0;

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
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_sync   (rx_sync),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_err   (out_err),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .mbist_fail(mbist_fail)
  );

  always #5.555 core_clk = ~core_clk;
  always #7.575 rx_clk = ~rx_clk;

  always @(posedge core_clk) core_cycles++;

  // Toggle the scan inputs on every falling core edge
  always @(negedge core_clk) scan_in = 4'($urandom);

  // Count every change of a scan output
  always @(scan_out) begin
    if (watching) begin
      for (int index = 0; index < 4; index++) begin
        if (scan_out[index] !== last_scan_out[index]) changes[index]++;
      end
    end
    last_scan_out = scan_out;
  end

  // Sample the scan outputs in both phases of the core clock
  always @(core_clk) begin
    #1;
    if (watching) begin
      samples++;
      for (int index = 0; index < 4; index++) begin
        if (scan_out[index] !== 1'b0) begin
          if (not_low[index] == 0) begin
            first_value[index] = scan_out[index];
            first_time[index] = $time;
            first_phase[index] = phase;
          end
          not_low[index]++;
        end
      end
    end
  end

  // Send a burst of cluster bytes, the first with rx_sync
  task automatic send_burst(int bytes);
    for (int index = 0; index < bytes; index++) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_sync = (index == 0);
      rx_data = 8'($urandom);
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_sync = 1'b0;
  endtask

  initial begin
    logic [15:0] value;
    int          polls;

    $display("Scan output hold: test_mode and scan_en low, scan_in toggling on every core cycle");
    #1;
    last_scan_out = scan_out;
    watching = 1'b1;

    // Run the clocks from unknown state, then reset
    repeat (8) @(posedge core_clk);
    #2.3;
    phase = "reset";
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #3.7;
    rst_n = 1'b1;
    phase = "reset release";
    repeat (20) @(posedge core_clk);
    $display("Reset released, %0d samples so far", samples);

    // Register traffic
    phase = "SPI traffic";
    spi_read(ID, value);
    $display("ID reads %h", value);
    if (value !== 16'h5470) begin
      $display("  FAILED ID should read 5470");
      failures++;
    end
    spi_write(IRQ_ENABLE, 16'h000f);

    // Input traffic, then a soft reset of the input that drops the cluster
    phase = "input burst";
    fork
      send_burst(BURST_BYTES);
      begin
        repeat (1000) @(posedge core_clk);
        spi_read(STATUS, value);
        $display("STATUS reads %h during the input burst", value);
      end
    join
    spi_write(CTRL, 16'h0001);
    spi_write(CTRL, 16'h0000);
    $display("Sent %0d bytes and reset the input at %0t", BURST_BYTES, $time);

    // Checkerboard run in MBIST mode
    phase = "MBIST run";
    spi_write(CTRL, 16'h0004);
    repeat (40) @(posedge core_clk);
    spi_write(MBIST_CTRL, 16'h8002);
    polls = 0;
    do begin
      repeat (500) @(posedge core_clk);
      spi_read(MBIST_STATUS, value);
      polls++;
    end while (value[1:0] !== 2'b10 && polls < 40);
    $display("MBIST_STATUS reads %h after the checkerboard run", value);
    if (value !== 16'h0002) begin
      $display("  FAILED the checkerboard run did not pass");
      failures++;
    end
    spi_write(CTRL, 16'h0000);

    phase = "idle";
    repeat (200) @(posedge core_clk);
    watching = 1'b0;
    $display("Ran %0d core cycles, %0d samples of scan_out", core_cycles, samples);

    for (int index = 0; index < 4; index++) begin
      if (not_low[index] == 0 && changes[index] == 0) begin
        $display("  scan_out[%0d] low throughout", index);
      end else begin
        $display("  FAILED scan_out[%0d] not held low with test_mode low: %0d samples not low, %0d changes, first %b at %0d ns (%s)",
                 index, not_low[index], changes[index], first_value[index], first_time[index],
                 first_phase[index]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("GATESIM SCAN HOLD PASS");
    end else begin
      $error("GATESIM SCAN HOLD FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
