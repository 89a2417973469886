// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic arst_n;
  logic meta;
  logic held;

  // Ignore the local clear in test mode so that scan shift never resets the domain
  assign arst_n = rst_n & ~(clear & ~test_mode);

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Bypass from the pad reset
  // A kit mux keeps rst_n out of the functional reset: synthesis had built the
  // bypass with a consensus term (rst_n & held), which passes the raw reset
  // to every flop even with test_mode held low.
  sg13g2_mux2_1 u_bypass (
    .A0(held),
    .A1(rst_n),
    .S (test_mode),
    .X (sync_rst_n)
  );

endmodule
