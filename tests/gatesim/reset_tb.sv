// Reset from unknown state on the routed netlist

`timescale 1ns/1ps

module reset_tb;

  `include "reset_probes.svh"

  localparam int OUTPUTS = 11;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 300;
  // Cycles after rst_n rises before the internal registers are checked
  localparam int RELEASE_CYCLES = 4;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_csn = 1'b1;
  logic        spi_mosi = 1'b0;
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

  logic        in_reset = 1'b0;
  logic        released = 1'b0;
  logic        probing = 1'b0;
  int          samples = 0;
  int          cycles_after_release = 0;
  int          out_clk_rises = 0;
  int          unknown [OUTPUTS];
  time         first_unknown [OUTPUTS];
  int          probe_unknown [PROBES];
  int          unknown_registers = 0;
  int          failures = 0;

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

  wire [OUTPUTS-1:0] outputs = {scan_out, out_clk, spi_miso, mbist_fail, irq, out_err, out_sof, out_valid};
  string output_name [OUTPUTS] = '{"out_valid", "out_sof", "out_err", "irq", "mbist_fail", "spi_miso",
                                  "out_clk", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};
  // Check the functional outputs from the third cycle of reset on, and the scan outputs from the
  // release, because a scan output shows the last flop of its chain, which need not have a reset.
  wire [OUTPUTS-1:0] reset_at_once = 11'b000_0111_1111;

  // Sample the outputs in both phases of the core clock
  always @(core_clk) begin
    #1;
    if (in_reset || released) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ((released || reset_at_once[index]) && $isunknown(outputs[index])) begin
          if (unknown[index] == 0) first_unknown[index] = $time;
          unknown[index]++;
        end
      end
    end
    if (released && core_clk) cycles_after_release++;
    if (probing && core_clk) begin
      for (int index = 0; index < PROBES; index++) begin
        if ($isunknown(probe[index])) probe_unknown[index]++;
      end
    end
  end

  // Count out_clk, which must follow core_clk with the output port idle
  always @(posedge out_clk) begin
    if (released) out_clk_rises++;
  end

  // Read one register in a 32-bit mode 0 frame at 20 MHz
  task automatic spi_read(input bit [6:0] address, output logic [15:0] data);
    logic [31:0] command;
    command = {1'b0, address, 8'h00, 16'h0000};
    spi_csn = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      spi_mosi = command[31 - bit_index];
      #25;
      spi_sck = 1'b1;
      if (bit_index >= 16) data[31 - bit_index] = spi_miso;
      #25;
      spi_sck = 1'b0;
    end
    #25;
    spi_csn = 1'b1;
    #100;
  endtask

  initial begin
    logic [15:0] value;

    $display("Reset test: clocks run from unknown state, then rst_n is low for %0d core cycles", RESET_CYCLES);

    // Run the clocks with the state unknown
    repeat (8) @(posedge core_clk);
    $display("Outputs before reset: %b (scan_out, out_clk, spi_miso, mbist_fail, irq, out_err, out_sof, out_valid)",
             outputs);

    // Assert and release rst_n between clock edges
    #2.3;
    rst_n = 1'b0;
    $display("rst_n low at %0t", $time);
    repeat (3) @(posedge core_clk);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge core_clk);
    #3.7;
    rst_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    $display("rst_n high at %0t", $time);
    repeat (RELEASE_CYCLES) @(posedge core_clk);
    probing = 1'b1;

    // Read ID and STATUS over SPI after reset
    repeat (40) @(posedge core_clk);
    spi_read(7'h00, value);
    $display("ID reads %h", value);
    if (value !== 16'h5470) begin
      $display("  FAILED ID should read 5470");
      failures++;
    end
    spi_read(7'h02, value);
    $display("STATUS reads %h", value);
    if (value !== 16'h0000) begin
      $display("  FAILED STATUS should read 0000 after reset");
      failures++;
    end
    repeat (RUN_CYCLES - 40) @(posedge core_clk);
    $display("Ran %0d core cycles after the release", cycles_after_release);

    $display("out_clk rose %0d times in %0d core cycles after the release", out_clk_rises, cycles_after_release);
    if (out_clk_rises < cycles_after_release - 2) begin
      $display("  FAILED out_clk does not follow core_clk while the output port is idle");
      failures++;
    end

    $display("Control outputs, %0d samples from the third cycle of reset on (scan outputs from the release)",
             samples);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("  %s known throughout", output_name[index]);
      end else begin
        $display("  FAILED output %s unknown in %0d samples, first at %0t", output_name[index],
                 unknown[index], first_unknown[index]);
        failures++;
      end
    end

    for (int index = 0; index < PROBES; index++) begin
      if (probe_unknown[index] != 0) begin
        unknown_registers++;
        if (unknown_registers <= 20) $display("  FAILED register %s unknown after reset", PROBE_NAME[index]);
      end
    end
    $display("Control registers: %0d of %0d unknown after reset", unknown_registers, PROBES);
    if (unknown_registers != 0) failures++;

    if (failures == 0) begin
      $display("GATESIM RESET PASS");
    end else begin
      $error("GATESIM RESET FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
