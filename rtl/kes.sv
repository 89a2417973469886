// Key-equation solver

module kes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  input  logic         start,
  input  logic [255:0] syndromes,
  input  logic [255:0] erasure_locators,
  input  logic [5:0]   rho,

  output logic         busy,
  output logic [263:0] lambda,
  output logic [255:0] omega,
  output logic [5:0]   length,
  output logic [5:0]   erasures_used,
  output logic         length_fail,
  output logic         degree_fail
);

endmodule
