// Output port

module out_port #(
  parameter int OUT_LEAD = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        out_start,
  input  logic        out_buffer,
  output logic        out_done,

  output logic        rd_en,
  output logic        rd_small,
  output logic [2:0]  rd_bank,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_rdata,
  input  logic [63:0] rd_small_rdata,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_err,

  input  logic        test_mode
);

  assign out_done = 1'b0;
  assign rd_en = 1'b0;
  assign rd_small = 1'b0;
  assign rd_bank = '0;
  assign rd_addr = '0;
  assign out_data = '0;
  assign out_valid = 1'b0;
  assign out_sof = 1'b0;
  assign out_err = 1'b0;

endmodule
