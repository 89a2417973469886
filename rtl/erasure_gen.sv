// Erasure flags

module erasure_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,

  input  logic        start,
  input  logic        bis,
  input  logic [8:0]  codeword,

  input  logic        word_valid,
  input  logic [63:0] map_word,
  output logic [7:0]  erased
);

endmodule
