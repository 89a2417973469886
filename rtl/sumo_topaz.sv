// Sumo-Topaz chip top

module sumo_topaz (
  input  wire core_clk,
  input  wire rst_n,
  input  wire spi_sck,
  input  wire spi_csn,
  input  wire spi_mosi,
  output wire spi_miso,
  output wire irq,
  input  wire rx_clk,
  input  wire [7:0] rx_data,
  input  wire rx_valid,
  input  wire rx_sync,
  output wire out_clk,
  output wire [15:0] out_data,
  output wire out_valid,
  output wire out_sof,
  output wire out_err,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  output wire mbist_fail
);

  // Core side of the pads
  wire core_clk_core;
  wire rst_n_core;
  wire spi_sck_core;
  wire spi_csn_core;
  wire spi_mosi_core;
  wire spi_miso_core;
  wire irq_core;
  wire rx_clk_core;
  wire rx_valid_core;
  wire rx_sync_core;
  wire out_valid_core;
  wire out_sof_core;
  wire out_err_core;
  wire test_mode_core;
  wire scan_en_core;
  wire mbist_fail_core;
  wire [7:0] rx_data_core;
  wire [15:0] out_data_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;

  // Input pads
  sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn pad_spi_csn (.pad(spi_csn), .p2c(spi_csn_core));
  sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_core));
  sg13g2_IOPadIn pad_rx_data0 (.pad(rx_data[0]), .p2c(rx_data_core[0]));
  sg13g2_IOPadIn pad_rx_data1 (.pad(rx_data[1]), .p2c(rx_data_core[1]));
  sg13g2_IOPadIn pad_rx_data2 (.pad(rx_data[2]), .p2c(rx_data_core[2]));
  sg13g2_IOPadIn pad_rx_data3 (.pad(rx_data[3]), .p2c(rx_data_core[3]));
  sg13g2_IOPadIn pad_rx_data4 (.pad(rx_data[4]), .p2c(rx_data_core[4]));
  sg13g2_IOPadIn pad_rx_data5 (.pad(rx_data[5]), .p2c(rx_data_core[5]));
  sg13g2_IOPadIn pad_rx_data6 (.pad(rx_data[6]), .p2c(rx_data_core[6]));
  sg13g2_IOPadIn pad_rx_data7 (.pad(rx_data[7]), .p2c(rx_data_core[7]));
  sg13g2_IOPadIn pad_rx_valid (.pad(rx_valid), .p2c(rx_valid_core));
  sg13g2_IOPadIn pad_rx_sync (.pad(rx_sync), .p2c(rx_sync_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));

  // Output pads
  // out_clk is the core clock net itself
  sg13g2_IOPadOut16mA pad_out_clk (.pad(out_clk), .c2p(core_clk_core));
  sg13g2_IOPadOut16mA pad_out_data0 (.pad(out_data[0]), .c2p(out_data_core[0]));
  sg13g2_IOPadOut16mA pad_out_data1 (.pad(out_data[1]), .c2p(out_data_core[1]));
  sg13g2_IOPadOut16mA pad_out_data2 (.pad(out_data[2]), .c2p(out_data_core[2]));
  sg13g2_IOPadOut16mA pad_out_data3 (.pad(out_data[3]), .c2p(out_data_core[3]));
  sg13g2_IOPadOut16mA pad_out_data4 (.pad(out_data[4]), .c2p(out_data_core[4]));
  sg13g2_IOPadOut16mA pad_out_data5 (.pad(out_data[5]), .c2p(out_data_core[5]));
  sg13g2_IOPadOut16mA pad_out_data6 (.pad(out_data[6]), .c2p(out_data_core[6]));
  sg13g2_IOPadOut16mA pad_out_data7 (.pad(out_data[7]), .c2p(out_data_core[7]));
  sg13g2_IOPadOut16mA pad_out_data8 (.pad(out_data[8]), .c2p(out_data_core[8]));
  sg13g2_IOPadOut16mA pad_out_data9 (.pad(out_data[9]), .c2p(out_data_core[9]));
  sg13g2_IOPadOut16mA pad_out_data10 (.pad(out_data[10]), .c2p(out_data_core[10]));
  sg13g2_IOPadOut16mA pad_out_data11 (.pad(out_data[11]), .c2p(out_data_core[11]));
  sg13g2_IOPadOut16mA pad_out_data12 (.pad(out_data[12]), .c2p(out_data_core[12]));
  sg13g2_IOPadOut16mA pad_out_data13 (.pad(out_data[13]), .c2p(out_data_core[13]));
  sg13g2_IOPadOut16mA pad_out_data14 (.pad(out_data[14]), .c2p(out_data_core[14]));
  sg13g2_IOPadOut16mA pad_out_data15 (.pad(out_data[15]), .c2p(out_data_core[15]));
  sg13g2_IOPadOut16mA pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
  sg13g2_IOPadOut16mA pad_out_sof (.pad(out_sof), .c2p(out_sof_core));
  sg13g2_IOPadOut16mA pad_out_err (.pad(out_err), .c2p(out_err_core));
  sg13g2_IOPadOut4mA pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut4mA pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut4mA pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut4mA pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut4mA pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut4mA pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut4mA pad_mbist_fail (.pad(mbist_fail), .c2p(mbist_fail_core));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss pad_vss_n ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s1 ();

  topaz_core u_core (
    .core_clk  (core_clk_core),
    .rst_n     (rst_n_core),
    .spi_sck   (spi_sck_core),
    .spi_csn   (spi_csn_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .irq       (irq_core),
    .rx_clk    (rx_clk_core),
    .rx_data   (rx_data_core),
    .rx_valid  (rx_valid_core),
    .rx_sync   (rx_sync_core),
    .out_data  (out_data_core),
    .out_valid (out_valid_core),
    .out_sof   (out_sof_core),
    .out_err   (out_err_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core),
    .scan_out  (scan_out_core),
    .mbist_fail(mbist_fail_core)
  );

endmodule
