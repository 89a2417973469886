// LDC write-back

module writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  input  logic         start,
  input  logic [8:0]   codeword,
  input  logic         uncorrectable,
  input  logic [5:0]   correction_count,
  input  logic [255:0] correction_symbol,
  input  logic [255:0] correction_value,
  input  logic [30:0]  word_corrected,

  // Requests, presented in the cycle after they are set
  output logic [4:0]   bank_en,
  output logic [4:0]   bank_we,
  output logic [54:0]  bank_addr,
  output logic [63:0]  wdata,
  input  logic [63:0]  rdata,
  output logic         small_en,
  output logic [7:0]   small_addr,
  output logic [63:0]  small_wdata,
  output logic [63:0]  small_wmask
);

endmodule
