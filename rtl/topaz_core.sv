// Sumo-Topaz core

module topaz_core (
  input  logic        core_clk,
  input  logic        rst_n,

  // SPI
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // Read channel
  input  logic        rx_clk,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_sync,

  // Output port
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_err,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic        mbist_fail
);

  // Resets
  logic core_rst_n;
  logic rx_rst_n;
  logic rx_srst;
  logic dec_srst;
  logic func_hold;
  logic rx_soft;
  logic dec_soft;
  logic rx_clear;

  assign rx_soft = rx_srst | func_hold;
  assign dec_soft = dec_srst | func_hold;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  // Register the rx soft reset before it clears the rx domain asynchronously
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_clear <= 1'b0;
    end else begin
      rx_clear <= rx_soft;
    end
  end

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n     (rst_n),
    .clear     (rx_clear),
    .test_mode (test_mode),
    .sync_rst_n(rx_rst_n)
  );

  // Input path
  logic       fifo_wr_en;
  logic [8:0] fifo_wr_data;
  logic       fifo_valid;
  logic [8:0] fifo_data;
  logic       fifo_pop;

  rx_port u_rx_port (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_sync     (rx_sync),
    .fifo_wr_en  (fifo_wr_en),
    .fifo_wr_data(fifo_wr_data)
  );

  async_fifo u_fifo (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_rst_n),
    .wr_en      (fifo_wr_en),
    .wr_data    (fifo_wr_data),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n),
    .rd_soft_rst(rx_soft),
    .rd_pop     (fifo_pop),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_data)
  );

  // Writer
  logic        free_valid;
  logic        free_buffer;
  logic        fill_start;
  logic        fill_abort;
  logic        fill_done;
  logic        fill_buffer;
  logic        wr_en;
  logic        wr_small;
  logic [2:0]  wr_bank;
  logic [10:0] wr_addr;
  logic [2:0]  wr_lane;
  logic [7:0]  wr_byte;
  logic        rx_active;
  logic        drop;

  deint_writer u_writer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .soft_rst    (rx_soft),
    .dec_soft_rst(dec_soft),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .free_valid  (free_valid),
    .free_buffer (free_buffer),
    .fill_start  (fill_start),
    .fill_abort  (fill_abort),
    .fill_done   (fill_done),
    .fill_buffer (fill_buffer),
    .wr_en       (wr_en),
    .wr_small    (wr_small),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_lane     (wr_lane),
    .wr_byte     (wr_byte),
    .rx_active   (rx_active),
    .drop        (drop)
  );

  // Decoder
  logic [1:0]  mode0;
  logic [1:0]  mode1;
  logic        dec_buffer;
  logic [4:0]  dec_bank_en;
  logic [4:0]  dec_bank_we;
  logic [54:0] dec_bank_addr;
  logic [63:0] dec_wdata;
  logic        dec_small_en;
  logic        dec_small_we;
  logic [7:0]  dec_small_addr;
  logic [63:0] dec_small_wdata;
  logic [63:0] dec_small_wmask;
  logic [63:0] dec_rdata;
  logic [63:0] dec_small_rdata;
  logic        out_start;
  logic        out_buffer;
  logic        out_done;
  logic [1:0]  buf_busy;
  logic        decoding;
  logic        output_active;
  logic        cluster_decoded;
  logic [8:0]  ldc_corrected;
  logic [8:0]  ldc_failed;
  logic [4:0]  bis_failed;
  logic [15:0] symbols_corrected;
  logic [15:0] erasures;

  decode_ctrl u_decode (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .soft_rst         (dec_soft),
    .test_mode        (test_mode),
    .fill_start       (fill_start),
    .fill_abort       (fill_abort),
    .fill_done        (fill_done),
    .fill_buffer      (fill_buffer),
    .free_valid       (free_valid),
    .free_buffer      (free_buffer),
    .mode0            (mode0),
    .mode1            (mode1),
    .dec_buffer       (dec_buffer),
    .dec_bank_en      (dec_bank_en),
    .dec_bank_we      (dec_bank_we),
    .dec_bank_addr    (dec_bank_addr),
    .dec_wdata        (dec_wdata),
    .dec_small_en     (dec_small_en),
    .dec_small_we     (dec_small_we),
    .dec_small_addr   (dec_small_addr),
    .dec_small_wdata  (dec_small_wdata),
    .dec_small_wmask  (dec_small_wmask),
    .dec_rdata        (dec_rdata),
    .dec_small_rdata  (dec_small_rdata),
    .out_start        (out_start),
    .out_buffer       (out_buffer),
    .out_done         (out_done),
    .buf_busy         (buf_busy),
    .decoding         (decoding),
    .output_active    (output_active),
    .cluster_decoded  (cluster_decoded),
    .ldc_corrected    (ldc_corrected),
    .ldc_failed       (ldc_failed),
    .bis_failed       (bis_failed),
    .symbols_corrected(symbols_corrected),
    .erasures         (erasures)
  );

  // Output port
  logic        rd_en;
  logic        rd_small;
  logic [2:0]  rd_bank;
  logic [10:0] rd_addr;
  logic [63:0] rd_rdata;
  logic [63:0] rd_small_rdata;

  out_port u_out_port (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_rst      (dec_soft),
    .out_start     (out_start),
    .out_buffer    (out_buffer),
    .out_done      (out_done),
    .rd_en         (rd_en),
    .rd_small      (rd_small),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_rdata      (rd_rdata),
    .rd_small_rdata(rd_small_rdata),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_err       (out_err),
    .test_mode     (test_mode)
  );

  // Cluster buffers
  logic         bist_en;
  logic         bist_men_bank;
  logic         bist_men_small;
  logic         bist_wen;
  logic         bist_ren;
  logic [10:0]  bist_addr;
  logic [63:0]  bist_din;
  logic [383:0] bist_dout0;
  logic [383:0] bist_dout1;
  logic [63:0]  buffer0_rdata;
  logic [63:0]  buffer0_small_rdata;
  logic [63:0]  buffer1_rdata;
  logic [63:0]  buffer1_small_rdata;

  cluster_buffer u_buffer0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .mode           (mode0),
    .wr_en          (wr_en),
    .wr_small       (wr_small),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_lane        (wr_lane),
    .wr_byte        (wr_byte),
    .dec_bank_en    (dec_bank_en),
    .dec_bank_we    (dec_bank_we),
    .dec_bank_addr  (dec_bank_addr),
    .dec_wdata      (dec_wdata),
    .dec_small_en   (dec_small_en),
    .dec_small_we   (dec_small_we),
    .dec_small_addr (dec_small_addr),
    .dec_small_wdata(dec_small_wdata),
    .dec_small_wmask(dec_small_wmask),
    .rd_en          (rd_en),
    .rd_small       (rd_small),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rdata          (buffer0_rdata),
    .small_rdata    (buffer0_small_rdata),
    .bist_en        (bist_en),
    .bist_men_bank  (bist_men_bank),
    .bist_men_small (bist_men_small),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout0),
    .test_mode      (test_mode)
  );

  cluster_buffer u_buffer1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .mode           (mode1),
    .wr_en          (wr_en),
    .wr_small       (wr_small),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_lane        (wr_lane),
    .wr_byte        (wr_byte),
    .dec_bank_en    (dec_bank_en),
    .dec_bank_we    (dec_bank_we),
    .dec_bank_addr  (dec_bank_addr),
    .dec_wdata      (dec_wdata),
    .dec_small_en   (dec_small_en),
    .dec_small_we   (dec_small_we),
    .dec_small_addr (dec_small_addr),
    .dec_small_wdata(dec_small_wdata),
    .dec_small_wmask(dec_small_wmask),
    .rd_en          (rd_en),
    .rd_small       (rd_small),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rdata          (buffer1_rdata),
    .small_rdata    (buffer1_small_rdata),
    .bist_en        (bist_en),
    .bist_men_bank  (bist_men_bank),
    .bist_men_small (bist_men_small),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_dout      (bist_dout1),
    .test_mode      (test_mode)
  );

  // Select read data by buffer
  assign dec_rdata = dec_buffer ? buffer1_rdata : buffer0_rdata;
  assign dec_small_rdata = dec_buffer ? buffer1_small_rdata : buffer0_small_rdata;
  assign rd_rdata = out_buffer ? buffer1_rdata : buffer0_rdata;
  assign rd_small_rdata = out_buffer ? buffer1_small_rdata : buffer0_small_rdata;

  // Control
  logic        read_toggle;
  logic        write_toggle;
  logic [6:0]  spi_address;
  logic [15:0] spi_write_data;
  logic [15:0] spi_read_data;
  logic        mbist_mode;
  logic        mbist_start;
  logic [1:0]  mbist_alg;
  logic        log_pop;
  logic        mbist_active;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_run_end;
  logic        log_full;
  logic        mbist_stalled;
  logic [2:0]  log_count;
  logic [11:0] mbist_failmap;
  logic        log_valid;
  logic [3:0]  log_macro;
  logic [3:0]  log_step;
  logic [10:0] log_address;
  logic [63:0] log_bits;

  spi_slave u_spi (
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .read_toggle (read_toggle),
    .write_toggle(write_toggle),
    .address     (spi_address),
    .write_data  (spi_write_data),
    .read_data   (spi_read_data)
  );

  regfile u_regfile (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .read_toggle      (read_toggle),
    .write_toggle     (write_toggle),
    .spi_address      (spi_address),
    .spi_write_data   (spi_write_data),
    .spi_read_data    (spi_read_data),
    .rx_srst          (rx_srst),
    .dec_srst         (dec_srst),
    .irq              (irq),
    .buf_busy         (buf_busy),
    .rx_active        (rx_active),
    .decoding         (decoding),
    .output_active    (output_active),
    .cluster_decoded  (cluster_decoded),
    .ldc_corrected    (ldc_corrected),
    .ldc_failed       (ldc_failed),
    .bis_failed       (bis_failed),
    .symbols_corrected(symbols_corrected),
    .erasures         (erasures),
    .drop             (drop),
    .mbist_mode       (mbist_mode),
    .mbist_start      (mbist_start),
    .mbist_alg        (mbist_alg),
    .log_pop          (log_pop),
    .mbist_active     (mbist_active),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_run_end    (mbist_run_end),
    .mbist_fail       (mbist_fail),
    .log_full         (log_full),
    .mbist_stalled    (mbist_stalled),
    .log_count        (log_count),
    .mbist_failmap    (mbist_failmap),
    .log_valid        (log_valid),
    .log_macro        (log_macro),
    .log_step         (log_step),
    .log_address      (log_address),
    .log_bits         (log_bits)
  );

  mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .mbist_mode    (mbist_mode),
    .start         (mbist_start),
    .alg           (mbist_alg),
    .log_pop       (log_pop),
    .active        (mbist_active),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .run_end       (mbist_run_end),
    .fail          (mbist_fail),
    .failmap       (mbist_failmap),
    .log_full      (log_full),
    .stalled       (mbist_stalled),
    .log_count     (log_count),
    .log_valid     (log_valid),
    .log_macro     (log_macro),
    .log_step      (log_step),
    .log_address   (log_address),
    .log_bits      (log_bits),
    .func_hold     (func_hold),
    .bist_en       (bist_en),
    .bist_men_bank (bist_men_bank),
    .bist_men_small(bist_men_small),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout0    (bist_dout0),
    .bist_dout1    (bist_dout1)
  );

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule
