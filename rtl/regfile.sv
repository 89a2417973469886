// SPI register file

module regfile (
  input  logic        clk,
  input  logic        rst_n,

  // SPI slave
  input  logic        read_toggle,
  input  logic        write_toggle,
  input  logic [6:0]  spi_address,
  input  logic [15:0] spi_write_data,
  output logic [15:0] spi_read_data,

  // Soft resets and interrupt
  output logic        rx_srst,
  output logic        dec_srst,
  output logic        irq,

  // Decoder status
  input  logic [1:0]  buf_busy,
  input  logic        rx_active,
  input  logic        decoding,
  input  logic        output_active,
  input  logic        cluster_decoded,
  input  logic [8:0]  ldc_corrected,
  input  logic [8:0]  ldc_failed,
  input  logic [4:0]  bis_failed,
  input  logic [15:0] symbols_corrected,
  input  logic [15:0] erasures,
  input  logic        drop,

  // Memory test
  output logic        mbist_mode,
  output logic        mbist_start,
  output logic [1:0]  mbist_alg,
  output logic        log_pop,
  input  logic        mbist_active,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_run_end,
  input  logic        mbist_fail,
  input  logic        log_full,
  input  logic        mbist_stalled,
  input  logic [2:0]  log_count,
  input  logic [11:0] mbist_failmap,
  input  logic        log_valid,
  input  logic [3:0]  log_macro,
  input  logic [3:0]  log_step,
  input  logic [10:0] log_address,
  input  logic [63:0] log_bits
);

  localparam logic [6:0] AddrId = 7'h00;
  localparam logic [6:0] AddrCtrl = 7'h01;
  localparam logic [6:0] AddrStatus = 7'h02;
  localparam logic [6:0] AddrIrqStatus = 7'h03;
  localparam logic [6:0] AddrIrqEnable = 7'h04;
  localparam logic [6:0] AddrClusters = 7'h05;
  localparam logic [6:0] AddrLdcCorrected = 7'h06;
  localparam logic [6:0] AddrLdcFailed = 7'h07;
  localparam logic [6:0] AddrBisFailed = 7'h08;
  localparam logic [6:0] AddrSymbols = 7'h09;
  localparam logic [6:0] AddrErasures = 7'h0A;
  localparam logic [6:0] AddrDropped = 7'h0B;
  localparam logic [6:0] AddrMbistCtrl = 7'h10;
  localparam logic [6:0] AddrMbistStatus = 7'h11;
  localparam logic [6:0] AddrFailmap = 7'h12;
  localparam logic [6:0] AddrLogInfo = 7'h13;
  localparam logic [6:0] AddrLogAddr = 7'h14;
  localparam logic [6:0] AddrLogBits0 = 7'h15;
  localparam logic [6:0] AddrLogBits1 = 7'h16;
  localparam logic [6:0] AddrLogBits2 = 7'h17;
  localparam logic [6:0] AddrLogBits3 = 7'h18;
  localparam logic [6:0] AddrLogPop = 7'h19;

  localparam logic [15:0] ChipId = 16'h5470;

  logic        read_sync;
  logic        write_sync;
  logic        read_seen;
  logic        write_seen;
  logic        read_event;
  logic        write_event;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;
  logic [15:0] clusters;
  logic [8:0]  ldc_corrected_q;
  logic [8:0]  ldc_failed_q;
  logic [4:0]  bis_failed_q;
  logic [15:0] symbols_q;
  logic [15:0] erasures_q;
  logic [15:0] dropped;
  logic [15:0] register_value;

  // Synchronize the SPI handshakes
  sync_2ff #(.WIDTH(2)) u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({read_toggle, write_toggle}),
    .q    ({read_sync, write_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      write_seen <= 1'b0;
    end else begin
      read_seen <= read_sync;
      write_seen <= write_sync;
    end
  end

  assign read_event = read_sync ^ read_seen;
  assign write_event = write_sync ^ write_seen;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_srst <= 1'b0;
      dec_srst <= 1'b0;
      mbist_mode <= 1'b0;
      mbist_alg <= 2'd0;
    end else if (write_event) begin
      if (spi_address == AddrCtrl) begin
        rx_srst <= spi_write_data[0];
        dec_srst <= spi_write_data[1];
        mbist_mode <= spi_write_data[2];
      end
      if (spi_address == AddrMbistCtrl) begin
        mbist_alg <= spi_write_data[1:0];
      end
    end
  end

  // Command pulses
  // Each command is decided against the state of the cycle in which it is written. The pulse reaches
  // the memory test a cycle later, when a run may just have ended or an entry just entered the log.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      log_pop <= 1'b0;
    end else begin
      mbist_start <= write_event & (spi_address == AddrMbistCtrl) & spi_write_data[15] & mbist_active & ~mbist_busy;
      log_pop <= write_event & (spi_address == AddrLogPop) & log_valid;
    end
  end

  // Interrupt status, a set wins over a clear in the same cycle
  assign irq_set[0] = cluster_decoded;
  assign irq_set[1] = cluster_decoded & (ldc_failed != 9'd0);
  assign irq_set[2] = drop;
  assign irq_set[3] = mbist_run_end;

  assign irq_clear = (write_event && spi_address == AddrIrqStatus) ? spi_write_data[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_event && spi_address == AddrIrqEnable) ? spi_write_data[3:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Cluster counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clusters <= '0;
      ldc_corrected_q <= '0;
      ldc_failed_q <= '0;
      bis_failed_q <= '0;
      symbols_q <= '0;
      erasures_q <= '0;
      dropped <= '0;
    end else begin
      if (cluster_decoded) begin
        clusters <= clusters + 16'd1;
        ldc_corrected_q <= ldc_corrected;
        ldc_failed_q <= ldc_failed;
        bis_failed_q <= bis_failed;
        symbols_q <= symbols_corrected;
        erasures_q <= erasures;
      end
      if (drop) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // Select the register that SPI reads
  always_comb begin
    unique case (spi_address)
      AddrId:           register_value = ChipId;
      AddrCtrl:         register_value = {13'd0, mbist_mode, dec_srst, rx_srst};
      AddrStatus:       register_value = {10'd0, mbist_active, output_active, decoding, rx_active, buf_busy};
      AddrIrqStatus:    register_value = {12'd0, irq_status};
      AddrIrqEnable:    register_value = {12'd0, irq_enable};
      AddrClusters:     register_value = clusters;
      AddrLdcCorrected: register_value = {7'd0, ldc_corrected_q};
      AddrLdcFailed:    register_value = {7'd0, ldc_failed_q};
      AddrBisFailed:    register_value = {11'd0, bis_failed_q};
      AddrSymbols:      register_value = symbols_q;
      AddrErasures:     register_value = erasures_q;
      AddrDropped:      register_value = dropped;
      AddrMbistCtrl:    register_value = {14'd0, mbist_alg};
      AddrMbistStatus:  register_value = {8'd0, log_count, mbist_stalled, log_full, mbist_fail, mbist_done, mbist_busy};
      AddrFailmap:      register_value = {4'd0, mbist_failmap};
      AddrLogInfo:      register_value = {log_valid, 3'd0, log_macro, 4'd0, log_step};
      AddrLogAddr:      register_value = {5'd0, log_address};
      AddrLogBits0:     register_value = log_bits[15:0];
      AddrLogBits1:     register_value = log_bits[31:16];
      AddrLogBits2:     register_value = log_bits[47:32];
      AddrLogBits3:     register_value = log_bits[63:48];
      default:          register_value = 16'd0;
    endcase
  end

  // Hold the read value for the rest of the frame
  // The SPI side shifts it out from bit 16 on, at least seven SPI periods after it is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data <= '0;
    end else if (read_event) begin
      spi_read_data <= register_value;
    end
  end

endmodule
