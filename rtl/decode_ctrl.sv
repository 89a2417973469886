// Decoder control

module decode_ctrl #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,

  // Buffer claim
  input  logic        fill_start,
  input  logic        fill_abort,
  input  logic        fill_done,
  input  logic        fill_buffer,
  output logic        free_valid,
  output logic        free_buffer,
  output logic [1:0]  mode0,
  output logic [1:0]  mode1,
  output logic        dec_buffer,

  // Decoder port
  output logic [4:0]  dec_bank_en,
  output logic [4:0]  dec_bank_we,
  output logic [54:0] dec_bank_addr,
  output logic [63:0] dec_wdata,
  output logic        dec_small_en,
  output logic        dec_small_we,
  output logic [7:0]  dec_small_addr,
  output logic [63:0] dec_small_wdata,
  output logic [63:0] dec_small_wmask,
  input  logic [63:0] dec_rdata,
  input  logic [63:0] dec_small_rdata,

  // Output start
  output logic        out_start,
  output logic        out_buffer,
  input  logic        out_done,

  // Status and counters
  output logic [1:0]  buf_busy,
  output logic        decoding,
  output logic        output_active,
  output logic        cluster_decoded,
  output logic [8:0]  ldc_corrected,
  output logic [8:0]  ldc_failed,
  output logic [4:0]  bis_failed,
  output logic [15:0] symbols_corrected,
  output logic [15:0] erasures
);

endmodule
