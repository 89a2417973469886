// Small macro wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] read_data,
  output logic        busy
);

  assign read_data = '0;
  assign busy = 1'b0;

endmodule
