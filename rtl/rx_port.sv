// Input port

module rx_port (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_sync,
  output logic       fifo_wr_en,
  output logic [8:0] fifo_wr_data
);

  assign fifo_wr_en = 1'b0;
  assign fifo_wr_data = '0;

endmodule
