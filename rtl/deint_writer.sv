// Deinterleave writer

module deint_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        dec_soft_rst,

  input  logic        fifo_valid,
  input  logic [8:0]  fifo_data,
  output logic        fifo_pop,

  input  logic        free_valid,
  input  logic        free_buffer,
  output logic        fill_start,
  output logic        fill_abort,
  output logic        fill_done,
  output logic        fill_buffer,

  output logic        wr_en,
  output logic        wr_small,
  output logic [2:0]  wr_bank,
  output logic [10:0] wr_addr,
  output logic [2:0]  wr_lane,
  output logic [7:0]  wr_byte,

  output logic        rx_active,
  output logic        drop
);

  assign fifo_pop = 1'b0;
  assign fill_start = 1'b0;
  assign fill_abort = 1'b0;
  assign fill_done = 1'b0;
  assign fill_buffer = 1'b0;
  assign wr_en = 1'b0;
  assign wr_small = 1'b0;
  assign wr_bank = '0;
  assign wr_addr = '0;
  assign wr_lane = '0;
  assign wr_byte = '0;
  assign rx_active = 1'b0;
  assign drop = 1'b0;

endmodule
