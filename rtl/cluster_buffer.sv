// Cluster buffer

module cluster_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,

  input  logic         wr_en,
  input  logic         wr_small,
  input  logic [2:0]   wr_bank,
  input  logic [10:0]  wr_addr,
  input  logic [2:0]   wr_lane,
  input  logic [7:0]   wr_byte,

  input  logic [4:0]   dec_bank_en,
  input  logic [4:0]   dec_bank_we,
  input  logic [54:0]  dec_bank_addr,
  input  logic [63:0]  dec_wdata,
  input  logic         dec_small_en,
  input  logic         dec_small_we,
  input  logic [7:0]   dec_small_addr,
  input  logic [63:0]  dec_small_wdata,
  input  logic [63:0]  dec_small_wmask,

  input  logic         rd_en,
  input  logic         rd_small,
  input  logic [2:0]   rd_bank,
  input  logic [10:0]  rd_addr,

  output logic [63:0]  rdata,
  output logic [63:0]  small_rdata,

  input  logic         bist_en,
  input  logic         bist_men_bank,
  input  logic         bist_men_small,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [10:0]  bist_addr,
  input  logic [63:0]  bist_din,
  output logic [383:0] bist_dout,

  input  logic         test_mode
);

  assign rdata = '0;
  assign small_rdata = '0;
  assign bist_dout = '0;

endmodule
