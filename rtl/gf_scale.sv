// GF(2^8) multiply by a power of alpha

module gf_scale #(
  parameter int POWER = 0
) (
  input  logic [7:0] a,
  output logic [7:0] product
);

  function automatic logic [7:0] alpha_power(int power);
    logic [7:0] value;
    int reduced;
    reduced = power % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    value = 8'h01;
    for (int i = 0; i < reduced; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  // Columns of the constant matrix: alpha^POWER times x^i
  function automatic logic [63:0] build_columns(int power);
    logic [63:0] columns;
    for (int i = 0; i < 8; i++) begin
      columns[8 * i +: 8] = alpha_power(power + i);
    end
    return columns;
  endfunction

  localparam logic [63:0] COLUMNS = build_columns(POWER);

  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (COLUMNS[8 * i +: 8] & {8{a[i]}});
    end
  end

endmodule
