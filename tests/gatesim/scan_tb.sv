// Scan shift test of the routed netlist

`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  // Every chain returns more bits than it holds, and keeps a random state for the capture
  localparam int FLUSH_CYCLES = 2 * LONGEST_DELAY + 600;

  logic        shift_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;
  wire  [15:0] out_data;
  wire         spi_miso;
  wire         irq;
  wire         out_clk;
  wire         out_valid;
  wire         out_sof;
  wire         out_err;
  wire         mbist_fail;

  logic        pattern [CHAINS][FLUSH_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          differ [CHAINS];
  logic [LONGEST_DELAY-1:0] expected_capture [CHAINS];
  int          failures = 0;

  sumo_topaz dut (
    .core_clk  (shift_clock),
    .rst_n     (rst_n),
    .spi_sck   (shift_clock),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .rx_clk    (shift_clock),
    .rx_data   (8'h00),
    .rx_valid  (1'b0),
    .rx_sync   (1'b0),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_err   (out_err),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .mbist_fail(mbist_fail)
  );

  // Shift clock into all three clock pads
  initial begin
    forever begin
      shift_clock = 1'b1;
      #(FALL * 1ps);
      shift_clock = 1'b0;
      #((SHIFT_PERIOD - FALL) * 1ps);
    end
  end

  // Fill each chain's pattern from its own LFSR, so that swapped inputs differ
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'h5a5a_1234 ^ (31'h0137_9bdf * (chain + 1));
      for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[chain][cycle] = lfsr[0];
      end
    end
  end

  initial begin
    string name;

    $display("Scan shift test: %0d chains, %0d shift cycles at %0d ns, then one capture",
             CHAINS, FLUSH_CYCLES, SHIFT_PERIOD / 1000);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("  chain %0d: %0d elements, %0d flops, %0d lockup latches, delay %0d cycles",
               chain, CHAIN_LENGTH[chain], CHAIN_FLOPS[chain], CHAIN_LOCKUPS[chain], CHAIN_DELAY[chain]);
    end

    // Flush the pattern through every chain. Until every chain holds the
    // pattern, the flops that drive the macros hold unknown values, and the
    // macros write them, so the macros get known contents once the chains
    // are loaded and before the capture reads them
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      if (cycle == LONGEST_DELAY) begin
        fill_macros();
        $display("  macros filled after %0d shift cycles", cycle);
      end
      #(INPUT_CHANGE * 1ps);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #((STROBE - INPUT_CHANGE) * 1ps);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - CHAIN_DELAY[chain];
        if (sent < 0) continue;
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][sent]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("  chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                     chain, cycle, scan_out[chain], pattern[chain][sent], sent);
          end
        end
      end
      #((SHIFT_PERIOD - STROBE) * 1ps);
      if (cycle % 500 == 499) begin
        $display("  %0d of %0d shift cycles", cycle + 1, FLUSH_CYCLES);
      end
    end

    $display("Flush results");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != FLUSH_CYCLES - CHAIN_DELAY[chain]) begin
        $display("  FAILED chain %0d: length %0d, %0d bits compared, %0d mismatches",
                 chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
        failures++;
      end else begin
        $display("  chain %0d: length %0d, %0d bits compared, %0d mismatches",
                 chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      end
    end

    // Capture once with scan_en low
    #(INPUT_CHANGE * 1ps);
    scan_en = 1'b0;
    scan_in = '0;
    #((STROBE - INPUT_CHANGE) * 1ps);
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_capture[chain] = capture_next[chain];
    end
    #((SHIFT_PERIOD - STROBE) * 1ps);
    $display("Captured at %0t", $time);

    // Shift the captured state out
    for (int cycle = 0; cycle < LONGEST_DELAY; cycle++) begin
      #(INPUT_CHANGE * 1ps);
      scan_en = 1'b1;
      #((STROBE - INPUT_CHANGE) * 1ps);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_DELAY[chain]) continue;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] <= 10) begin
            name = unload_name(chain, cycle);
            $display("  chain %0d: unknown after capture in %s", chain, name);
          end
        end else if (scan_out[chain] !== expected_capture[chain][cycle]) begin
          differ[chain]++;
          if (differ[chain] <= 5) begin
            name = unload_name(chain, cycle);
            $display("  chain %0d: %s captured %b, its D input was %b", chain, name, scan_out[chain],
                     expected_capture[chain][cycle]);
          end
        end
      end
      #((SHIFT_PERIOD - STROBE) * 1ps);
      if (cycle % 500 == 499) begin
        $display("  %0d of %0d unload cycles", cycle + 1, LONGEST_DELAY);
      end
    end

    $display("Capture results");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unknown[chain] != 0) begin
        $display("  FAILED chain %0d: %0d captured bits shifted out, %0d unknown", chain, CHAIN_DELAY[chain],
                 unknown[chain]);
        failures++;
      end else if (differ[chain] != 0) begin
        $display("  FAILED capture chain %0d: %0d captured bits shifted out, %0d differ from the D inputs", chain,
                 CHAIN_DELAY[chain], differ[chain]);
        failures++;
      end else begin
        $display("  chain %0d: %0d captured bits shifted out, none unknown, all equal to the D inputs", chain,
                 CHAIN_DELAY[chain]);
      end
    end

    if (failures == 0) begin
      $display("GATESIM SCAN PASS");
    end else begin
      $error("GATESIM SCAN FAIL: %0d chain checks failed", failures);
    end
    $finish;
  end

endmodule
