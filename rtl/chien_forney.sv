// Chien search and Forney values

module chien_forney #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  input  logic         start,
  input  logic         bis,
  input  logic [263:0] lambda,
  input  logic [255:0] omega,
  input  logic [5:0]   length,
  input  logic         length_fail,
  input  logic         degree_fail,

  output logic         busy,
  output logic         uncorrectable,
  output logic [5:0]   correction_count,
  output logic [255:0] correction_symbol,
  output logic [255:0] correction_value,
  output logic [30:0]  word_corrected,
  output logic [63:0]  symbol_corrected
);

endmodule
