// BIS failure flags and run-erasure map

module bis_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,

  // Failure word of one BIS codeword
  input  logic        start,
  input  logic [4:0]  codeword,
  input  logic        uncorrectable,
  input  logic [63:0] symbol_corrected,

  // Run-erasure map
  input  logic        map_start,
  output logic        map_busy,

  // Small macro requests, presented in the cycle after they are set
  output logic        small_en,
  output logic        small_we,
  output logic [7:0]  small_addr,
  output logic [63:0] small_wdata,
  output logic [63:0] small_wmask,
  input  logic [63:0] small_rdata
);

endmodule
