// GF(2^8) multiplier

module gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [14:0] wide;

  // Carry-less product
  always_comb begin
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        wide[i + k] = wide[i + k] ^ (a[i] & b[k]);
      end
    end
  end

  // Reduce by x^8+x^4+x^3+x^2+1
  always_comb begin
    logic [14:0] folded;
    folded = wide;
    for (int i = 14; i >= 8; i--) begin
      if (folded[i]) begin
        folded = folded ^ (15'h011D << (i - 8));
      end
    end
    product = folded[7:0];
  end

endmodule
