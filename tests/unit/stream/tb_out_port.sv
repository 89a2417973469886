// Output port unit test

module tb_out_port #(
  parameter int OUT_LEAD = 8
);

  localparam int Words = 32832;
  localparam int LdcWords = 9424;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         soft_rst = 1'b0;
  logic         out_start = 1'b0;
  logic         out_done;
  logic [1:0]   mode = '0;
  logic         rd_en;
  logic         rd_small;
  logic [2:0]   rd_bank;
  logic [10:0]  rd_addr;
  logic [63:0]  rdata;
  logic [63:0]  small_rdata;
  logic [15:0]  out_data;
  logic         out_valid;
  logic         out_sof;
  logic         out_err;
  logic [4:0]   dec_bank_en = '0;
  logic [4:0]   dec_bank_we = '0;
  logic [54:0]  dec_bank_addr = '0;
  logic [63:0]  dec_wdata = '0;
  logic         dec_small_en = 1'b0;
  logic         dec_small_we = 1'b0;
  logic [7:0]   dec_small_addr = '0;
  logic [63:0]  dec_small_wdata = '0;
  logic [383:0] bist_dout;

  out_port #(
    .OUT_LEAD(OUT_LEAD)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .soft_rst      (soft_rst),
    .out_start     (out_start),
    .out_buffer    (1'b0),
    .out_done      (out_done),
    .rd_en         (rd_en),
    .rd_small      (rd_small),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_rdata      (rdata),
    .rd_small_rdata(small_rdata),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_err       (out_err),
    .test_mode     (1'b0)
  );

  cluster_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode           (mode),
    .wr_en          (1'b0),
    .wr_small       (1'b0),
    .wr_bank        (3'd0),
    .wr_addr        (11'd0),
    .wr_lane        (3'd0),
    .wr_byte        (8'd0),
    .dec_bank_en    (dec_bank_en),
    .dec_bank_we    (dec_bank_we),
    .dec_bank_addr  (dec_bank_addr),
    .dec_wdata      (dec_wdata),
    .dec_small_en   (dec_small_en),
    .dec_small_we   (dec_small_we),
    .dec_small_addr (dec_small_addr),
    .dec_small_wdata(dec_small_wdata),
    .dec_small_wmask({64{1'b1}}),
    .rd_en          (rd_en),
    .rd_small       (rd_small),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rdata          (rdata),
    .small_rdata    (small_rdata),
    .bist_en        (1'b0),
    .bist_men_bank  (1'b0),
    .bist_men_small (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (11'd0),
    .bist_din       (64'd0),
    .bist_dout      (bist_dout),
    .test_mode      (1'b0)
  );

  always #5 clk = ~clk;

  logic [303:0] uncorrectable;
  int           errors = 0;
  bit           swap_bytes = 1'b0;

  task automatic report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  function automatic logic [63:0] word_value(int word);
    return {32'(word * 32'd2654435761), 32'((word * 40503) ^ 32'h5bd1e995)};
  endfunction

  // Expected output word number index of a cluster
  function automatic logic [16:0] expected_word(int index);
    int codeword;
    int word;
    int pair;
    logic [63:0] value;
    codeword = index / 108;
    word = (index % 108) / 4;
    pair = index % 4;
    value = word_value(31 * codeword + word);
    if (swap_bytes) begin
      return {uncorrectable[codeword], value[16*pair +: 16]};
    end
    return {uncorrectable[codeword], value[16*pair +: 8], value[16*pair + 8 +: 8]};
  endfunction

  // Load every LDC word and the verdict words through the decoder port
  task automatic load_buffer();
    @(negedge clk);
    mode = 2'd2;
    for (int word = 0; word < LdcWords; word++) begin
      @(negedge clk);
      dec_bank_en = '0;
      dec_bank_we = '0;
      dec_bank_en[word % 5] = 1'b1;
      dec_bank_we[word % 5] = 1'b1;
      dec_bank_addr[11*(word % 5) +: 11] = 11'(word / 5);
      dec_wdata = word_value(word);
    end
    @(negedge clk);
    dec_bank_en = '0;
    dec_bank_we = '0;
    for (int group = 0; group < 5; group++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        dec_small_wdata[bit_index] = (64 * group + bit_index < 304) ? uncorrectable[64 * group + bit_index] : 1'b0;
      end
      dec_small_en = 1'b1;
      dec_small_we = 1'b1;
      dec_small_addr = 8'(248 + group);
      @(negedge clk);
    end
    dec_small_en = 1'b0;
    dec_small_we = 1'b0;
    @(negedge clk);
    mode = 2'd3;
    $display("buffer loaded with %0d words and %0d uncorrectable codewords", LdcWords, $countones(uncorrectable));
  endtask

  // Watch the port from the edge that samples out_start
  longint edge_count = 0;
  longint start_edge = -1;
  int     seen = 0;
  int     dones = 0;
  bit     stopped = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && !stopped) begin
      if (start_edge >= 0 && edge_count > start_edge + OUT_LEAD && seen < Words) begin
        if (!out_valid) begin
          report_error($sformatf("out_valid low at word %0d", seen));
        end
        if ({out_err, out_data} !== expected_word(seen)) begin
          report_error($sformatf("word %0d is %b %04h, expected %05h", seen, out_err, out_data, expected_word(seen)));
        end
        if (out_sof !== (seen == 0)) begin
          report_error($sformatf("out_sof %b at word %0d", out_sof, seen));
        end
        if (out_done !== (seen == Words - 1)) begin
          report_error($sformatf("out_done %b at word %0d", out_done, seen));
        end
        seen++;
      end else begin
        if (out_valid || out_sof || out_err || out_data != 16'h0000 || out_done) begin
          report_error($sformatf("port not quiet outside a cluster: %b %b %b %04h", out_valid, out_sof, out_err, out_data));
        end
      end
    end
    if (out_done) begin
      dones++;
    end
    if (out_start) begin
      start_edge = edge_count;
      seen = 0;
    end
  end

  task automatic start_cluster();
    @(negedge clk);
    out_start = 1'b1;
    @(negedge clk);
    out_start = 1'b0;
  endtask

  // Count register clock edges of the port
  int gated_edges = 0;

  always @(posedge u_dut.gated_clk) begin
    gated_edges++;
  end

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault) && fault == "byte_order") begin
      swap_bytes = 1'b1;
    end
    for (int codeword = 0; codeword < 304; codeword++) begin
      uncorrectable[codeword] = ($urandom_range(3) == 0);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    load_buffer();

    // Two clusters
    for (int cluster = 0; cluster < 2; cluster++) begin
      start_cluster();
      while (seen < Words) @(negedge clk);
      repeat (20) @(negedge clk);
      $display("cluster %0d: %0d words, %0d errors", cluster, seen, errors);
    end
    if (dones != 2) begin
      report_error($sformatf("%0d out_done pulses, expected 2", dones));
    end

    // Idle port stops its register clock
    gated_edges = 0;
    repeat (20) @(negedge clk);
    if (gated_edges != 0) begin
      report_error($sformatf("register clock ran %0d edges while idle", gated_edges));
    end

    // Soft reset in mid-cluster stops the port within 3 cycles
    start_cluster();
    repeat (5000) @(negedge clk);
    stopped = 1'b1;
    soft_rst = 1'b1;
    repeat (3) @(negedge clk);
    if (out_valid || out_data != 16'h0000 || out_err || out_sof) begin
      report_error("port still active 3 cycles into the soft reset");
    end
    repeat (5) @(negedge clk);
    start_edge = -1;
    stopped = 1'b0;
    $display("soft reset in mid-cluster: %0d errors", errors);

    // Start a new cluster in the first cycle after the reset
    soft_rst = 1'b0;
    out_start = 1'b1;
    @(negedge clk);
    out_start = 1'b0;
    while (seen < Words) @(negedge clk);
    repeat (20) @(negedge clk);
    $display("cluster after reset: %0d words, %0d errors", seen, errors);

    if (errors == 0) begin
      $display("PASS tb_out_port: OUT_LEAD %0d, %0d clusters of %0d words", OUT_LEAD, 3, Words);
    end else begin
      $fatal(1, "FAIL tb_out_port: %0d errors", errors);
    end
    $finish;
  end

endmodule
