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
  assign sync_rst_n = test_mode ? rst_n : held;

endmodule
