// GF(2^8) inverse

module gf_inv (
  input  logic [7:0] a,
  output logic [7:0] inverse
);

  // Build the table from exponent and logarithm; zero maps to zero
  function automatic logic [2047:0] build_table();
    logic [2047:0] table_bits;
    logic [7:0] exponent [256];
    logic [7:0] value;
    table_bits = '0;
    value = 8'h01;
    for (int power = 0; power < 255; power++) begin
      exponent[power] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    for (int power = 0; power < 255; power++) begin
      table_bits[8 * exponent[power] +: 8] = exponent[(255 - power) % 255];
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] TABLE = build_table();

  assign inverse = TABLE[8 * a +: 8];

endmodule
