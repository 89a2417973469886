// Chip-level smoke test of SPI and memory test

module chip_smoke_tb;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_n;
  logic        spi_sck = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [7:0]  rx_data = 8'd0;
  logic        rx_valid = 1'b0;
  logic        rx_sync = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  wire         spi_miso;
  wire         irq;
  wire         out_clk;
  wire [15:0]  out_data;
  wire         out_valid;
  wire         out_sof;
  wire         out_err;
  wire [3:0]   scan_out;
  wire         mbist_fail;

  int errors = 0;

  always #5.555 core_clk = ~core_clk;
  always #7.575 rx_clk = ~rx_clk;

  sumo_topaz dut (.*);

  // Send one frame and return what MISO shifted out
  task automatic frame(input bit write, input logic [6:0] address, input logic [15:0] data,
                       input int edges, output logic [15:0] read_data);
    logic [31:0] mosi_bits;
    logic [31:0] miso_bits;
    mosi_bits = {write, address, 8'h00, data};
    miso_bits = '0;
    spi_csn = 1'b0;
    #25;
    for (int i = 0; i < edges; i++) begin
      spi_mosi = mosi_bits[31-i];
      #25;
      spi_sck = 1'b1;
      miso_bits[31-i] = spi_miso;
      #25;
      spi_sck = 1'b0;
    end
    #25;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #150;
    read_data = miso_bits[15:0];
    if (edges == 32 && miso_bits[31:16] != 16'd0) begin
      $display("ERROR: MISO not low in bits 0 to 15");
      errors++;
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b1, address, data, 32, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    frame(1'b0, address, 16'h0000, 32, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value);
    logic [15:0] data;
    read_register(address, data);
    if ((data & mask) !== value) begin
      $display("ERROR: register %02h reads %04h, expected %04h under mask %04h", address, data, value, mask);
      errors++;
    end
  endtask

  // Poll a register until a field matches
  task automatic wait_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value, input int tries);
    logic [15:0] data;
    for (int n = 0; n < tries; n++) begin
      read_register(address, data);
      if ((data & mask) == value) return;
    end
    $display("ERROR: register %02h never reached %04h under mask %04h (last %04h)", address, value, mask, data);
    errors++;
  endtask

  // Output port must stay quiet without input
  always @(posedge core_clk) begin
    if (rst_n && out_valid) begin
      $display("ERROR: out_valid without a cluster");
      errors++;
    end
  end

  initial begin
    logic [15:0] data;
    int start_time;

    // Drive the reset from time zero so that it has a falling edge
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #200;

    $display("register access");
    expect_register(7'h00, 16'hFFFF, 16'h5470);
    expect_register(7'h30, 16'hFFFF, 16'h0000);
    write_register(7'h04, 16'hFFFF);
    expect_register(7'h04, 16'hFFFF, 16'h000F);
    write_register(7'h00, 16'h1234);
    expect_register(7'h00, 16'hFFFF, 16'h5470);
    write_register(7'h01, 16'h0003);
    expect_register(7'h01, 16'hFFFF, 16'h0003);

    $display("short frame");
    frame(1'b1, 7'h01, 16'h0000, 31, data);
    expect_register(7'h01, 16'hFFFF, 16'h0003);
    write_register(7'h01, 16'h0000);
    expect_register(7'h01, 16'hFFFF, 16'h0000);

    $display("write returns the old value");
    frame(1'b1, 7'h04, 16'h0008, 32, data);
    if (data !== 16'h000F) begin
      $display("ERROR: write frame returned %04h, expected 000F", data);
      errors++;
    end

    $display("memory test on clean macros");
    write_register(7'h01, 16'h0004);
    wait_register(7'h02, 16'h0020, 16'h0020, 20);
    expect_register(7'h11, 16'h00FF, 16'h0000);
    write_register(7'h10, 16'h8000);
    start_time = $time;
    expect_register(7'h11, 16'h0001, 16'h0001);
    wait_register(7'h11, 16'h0003, 16'h0002, 400);
    $display("run finished after about %0d core cycles", ($time - start_time) / 11.11);
    expect_register(7'h11, 16'h00FF, 16'h0002);
    expect_register(7'h12, 16'hFFFF, 16'h0000);
    expect_register(7'h13, 16'h8000, 16'h0000);
    expect_register(7'h03, 16'h0008, 16'h0008);
    if (irq !== 1'b1 || mbist_fail !== 1'b0) begin
      $display("ERROR: irq %b mbist_fail %b after a clean run", irq, mbist_fail);
      errors++;
    end

    $display("interrupt clear");
    write_register(7'h03, 16'h0008);
    expect_register(7'h03, 16'h000F, 16'h0000);
    if (irq !== 1'b0) begin
      $display("ERROR: irq still high after clear");
      errors++;
    end

    $display("leaving MBIST mode");
    write_register(7'h01, 16'h0000);
    wait_register(7'h02, 16'h0020, 16'h0000, 20);
    if (scan_out !== 4'd0) begin
      $display("ERROR: scan_out %b", scan_out);
      errors++;
    end

    if (errors == 0) begin
      $display("CHIP SMOKE PASS");
    end else begin
      $error("CHIP SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("CHIP SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
