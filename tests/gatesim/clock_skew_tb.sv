// Zero-delay clock tree ordering of the cell models

`timescale 1ns/1ps

module clock_skew_tb;

  localparam int STAGES = 24;

  logic            clk = 1'b0;
  logic            data = 1'b0;
  logic            rst_n = 1'b0;
  wire [STAGES:0]  tree;
  wire             gated;
  wire             launch;
  wire             late;
  wire             late_gated;
  wire             lockup;
  int              failures = 0;

  // Build a deep inverter path, as a clock tree leaf far from the root
  assign tree[0] = clk;
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_inv_1 u_inverter (.A(tree[stage]), .Y(tree[stage + 1]));
  end
  sg13g2_slgcp_1 u_gate (.GATE(1'b0), .SCE(1'b1), .CLK(tree[STAGES]), .GCLK(gated));

  sg13g2_sdfrbpq_1 u_launch (.CLK(clk), .D(data), .SCD(1'b0), .SCE(1'b0), .RESET_B(rst_n), .Q(launch));
  sg13g2_sdfrbpq_1 u_late (.CLK(tree[STAGES]), .D(1'b0), .SCD(launch), .SCE(1'b1), .RESET_B(rst_n), .Q(late));
  sg13g2_sdfrbpq_1 u_late_gated (.CLK(gated), .D(launch), .SCD(1'b0), .SCE(1'b0), .RESET_B(rst_n), .Q(late_gated));
  sg13g2_dllrq_1 u_lockup (.D(launch), .GATE_N(tree[STAGES]), .RESET_B(1'b1), .Q(lockup));

  initial begin
    #5 rst_n = 1'b1;
    #1 data = 1'b1;
    #4 clk = 1'b1;
    #2;
    $display("Clock ordering: launch %b, late flop %b, late gated flop %b, lockup latch %b", launch, late,
             late_gated, lockup);
    if (launch !== 1'b1) begin
      $display("  FAILED launching flop did not take its data");
      failures++;
    end
    if (late !== 1'b0 || late_gated !== 1'b0 || lockup !== 1'b0) begin
      $display("  FAILED a register behind the %0d-stage clock path took data launched on the same edge", STAGES);
      failures++;
    end
    if (failures == 0) begin
      $display("CLOCK ORDER PASS");
    end else begin
      $error("CLOCK ORDER FAIL");
    end
    $finish;
  end

endmodule
