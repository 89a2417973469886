// Syndrome lanes

module syndrome_lanes #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  // Codeword start
  input  logic         start,
  input  logic         bis,
  input  logic [8:0]   codeword,

  // Read requests, presented in the cycle after they are set
  output logic [4:0]   bank_en,
  output logic [54:0]  bank_addr,
  output logic         small_en,
  output logic [7:0]   small_addr,
  input  logic [63:0]  rdata,
  input  logic [63:0]  small_rdata,

  // Erasure flags of the word in rdata
  output logic         word_valid,
  input  logic [7:0]   erased,

  // Results, held from the end of the codeword until the next one starts
  output logic [255:0] syndromes,
  output logic [255:0] erasure_locators,
  output logic [5:0]   rho,
  output logic [7:0]   erasure_count
);

endmodule
