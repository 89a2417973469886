// Input FIFO

module async_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [8:0] wr_data,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_soft_rst,
  input  logic       rd_pop,
  output logic       rd_valid,
  output logic [8:0] rd_data
);

  assign rd_valid = 1'b0;
  assign rd_data = '0;

endmodule
