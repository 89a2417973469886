// Cluster buffer unit test

module tb_cluster_buffer;

  localparam int Depth = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   mode = '0;
  logic         wr_en = 1'b0;
  logic         wr_small = 1'b0;
  logic [2:0]   wr_bank = '0;
  logic [10:0]  wr_addr = '0;
  logic [2:0]   wr_lane = '0;
  logic [7:0]   wr_byte = '0;
  logic [4:0]   dec_bank_en = '0;
  logic [4:0]   dec_bank_we = '0;
  logic [54:0]  dec_bank_addr = '0;
  logic [63:0]  dec_wdata = '0;
  logic         dec_small_en = 1'b0;
  logic         dec_small_we = 1'b0;
  logic [7:0]   dec_small_addr = '0;
  logic [63:0]  dec_small_wdata = '0;
  logic [63:0]  dec_small_wmask = '0;
  logic         rd_en = 1'b0;
  logic         rd_small = 1'b0;
  logic [2:0]   rd_bank = '0;
  logic [10:0]  rd_addr = '0;
  logic [63:0]  rdata;
  logic [63:0]  small_rdata;
  logic         bist_en = 1'b0;
  logic         bist_men_bank = 1'b0;
  logic         bist_men_small = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [10:0]  bist_addr = '0;
  logic [63:0]  bist_din = '0;
  logic [383:0] bist_dout;
  logic         test_mode = 1'b0;

  cluster_buffer u_dut (.*);

  always #5 clk = ~clk;

  // Reference memories over a few addresses at both ends of each macro
  logic [63:0] bank_memory [5][16];
  logic [63:0] small_memory [16];
  logic [63:0] expected_rdata [Depth];
  logic [63:0] expected_small [Depth];
  logic [63:0] expected_bist [Depth][6];
  int          latency = 3;
  int          errors = 0;
  int          reads = 0;
  longint      cycle = 0;

  function automatic int slot(logic [10:0] address);
    return int'({address[10], address[2:0]});
  endfunction

  function automatic logic [10:0] pick_address();
    logic [10:0] address;
    address = 11'($urandom_range(7));
    if ($urandom_range(1) == 1) begin
      address = address | 11'h7F8;
    end
    return address;
  endfunction

  function automatic logic [7:0] pick_small_address();
    logic [7:0] address;
    address = 8'($urandom_range(7));
    if ($urandom_range(1) == 1) begin
      address = address | 8'hF8;
    end
    return address;
  endfunction

  function automatic int small_slot(logic [7:0] address);
    return int'({address[7], address[2:0]});
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Check this cycle's read data, then apply the requests sampled at this edge to the model
  always @(posedge clk) begin
    int now;
    int later;
    logic [63:0] mask;
    cycle++;
    now = int'(cycle % Depth);
    later = int'((cycle + latency) % Depth);
    if (rst_n) begin
      if (rdata !== expected_rdata[now]) begin
        report_error($sformatf("rdata %016h, expected %016h", rdata, expected_rdata[now]));
      end
      if (small_rdata !== expected_small[now]) begin
        report_error($sformatf("small_rdata %016h, expected %016h", small_rdata, expected_small[now]));
      end
      for (int macro = 0; macro < 6; macro++) begin
        if (bist_dout[64*macro +: 64] !== expected_bist[now][macro]) begin
          report_error($sformatf("bist_dout of macro %0d %016h, expected %016h", macro,
                                 bist_dout[64*macro +: 64], expected_bist[now][macro]));
        end
      end
    end
    expected_rdata[now] = '0;
    expected_small[now] = '0;
    for (int macro = 0; macro < 6; macro++) begin
      expected_bist[now][macro] = '0;
    end

    if (bist_en) begin
      if (bist_men_bank && bist_wen) begin
        for (int bank = 0; bank < 5; bank++) bank_memory[bank][slot(bist_addr)] = bist_din;
      end
      if (bist_men_bank && bist_ren) begin
        for (int bank = 0; bank < 5; bank++) begin
          expected_bist[later][bank] = bank_memory[bank][slot(bist_addr)];
          expected_rdata[later] = expected_rdata[later] | bank_memory[bank][slot(bist_addr)];
        end
      end
      if (bist_men_small && bist_wen) begin
        small_memory[small_slot(bist_addr[7:0])] = bist_din;
      end
      if (bist_men_small && bist_ren) begin
        expected_bist[later][5] = small_memory[small_slot(bist_addr[7:0])];
        expected_small[later] = small_memory[small_slot(bist_addr[7:0])];
      end
    end

    if (mode == 2'd1 && wr_en) begin
      mask = 64'hFF << (8 * wr_lane);
      if (wr_small) begin
        small_memory[small_slot(wr_addr[7:0])] = (small_memory[small_slot(wr_addr[7:0])] & ~mask) | ({8{wr_byte}} & mask);
      end else begin
        bank_memory[wr_bank][slot(wr_addr)] = (bank_memory[wr_bank][slot(wr_addr)] & ~mask) | ({8{wr_byte}} & mask);
      end
    end

    if (mode == 2'd2) begin
      for (int bank = 0; bank < 5; bank++) begin
        if (dec_bank_en[bank] && dec_bank_we[bank]) begin
          bank_memory[bank][slot(dec_bank_addr[11*bank +: 11])] = dec_wdata;
        end else if (dec_bank_en[bank]) begin
          reads++;
          expected_rdata[later] = expected_rdata[later] | bank_memory[bank][slot(dec_bank_addr[11*bank +: 11])];
          expected_bist[later][bank] = bank_memory[bank][slot(dec_bank_addr[11*bank +: 11])];
        end
      end
      if (dec_small_en && dec_small_we) begin
        small_memory[small_slot(dec_small_addr)] = (small_memory[small_slot(dec_small_addr)] & ~dec_small_wmask)
                                                 | (dec_small_wdata & dec_small_wmask);
      end else if (dec_small_en) begin
        expected_small[later] = small_memory[small_slot(dec_small_addr)];
        expected_bist[later][5] = small_memory[small_slot(dec_small_addr)];
      end
    end

    if (mode == 2'd3 && rd_en) begin
      reads++;
      if (rd_small) begin
        expected_small[later] = small_memory[small_slot(rd_addr[7:0])];
        expected_bist[later][5] = small_memory[small_slot(rd_addr[7:0])];
      end else begin
        expected_rdata[later] = bank_memory[rd_bank][slot(rd_addr)];
        expected_bist[later][rd_bank] = bank_memory[rd_bank][slot(rd_addr)];
      end
    end
  end

  // Random requests on every functional port; only the port of the mode may act
  task automatic randomize_ports(bit write_allowed);
    int write_bank;
    wr_en = ($urandom_range(3) != 0);
    wr_small = ($urandom_range(3) == 0);
    wr_bank = 3'($urandom_range(4));
    wr_addr = wr_small ? {3'b000, pick_small_address()} : pick_address();
    wr_lane = 3'($urandom_range(7));
    wr_byte = 8'($urandom);
    write_bank = write_allowed ? $urandom_range(5) : 5;
    for (int bank = 0; bank < 5; bank++) begin
      dec_bank_en[bank] = ($urandom_range(1) == 1) || bank == write_bank;
      dec_bank_we[bank] = (bank == write_bank);
      dec_bank_addr[11*bank +: 11] = pick_address();
    end
    dec_wdata = {$urandom, $urandom};
    dec_small_en = ($urandom_range(1) == 1);
    dec_small_we = write_allowed && ($urandom_range(1) == 1);
    dec_small_addr = pick_small_address();
    dec_small_wdata = {$urandom, $urandom};
    dec_small_wmask = {$urandom, $urandom};
    rd_en = ($urandom_range(3) != 0);
    rd_small = ($urandom_range(3) == 0);
    rd_bank = 3'($urandom_range(4));
    rd_addr = rd_small ? {3'b000, pick_small_address()} : pick_address();
  endtask

  task automatic quiet_ports();
    wr_en = 1'b0;
    dec_bank_en = '0;
    dec_bank_we = '0;
    dec_small_en = 1'b0;
    dec_small_we = 1'b0;
    rd_en = 1'b0;
  endtask

  task automatic run_mode(logic [1:0] next_mode, int cycles, bit write_allowed);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      mode = next_mode;
      randomize_ports(write_allowed);
    end
    @(negedge clk);
    quiet_ports();
    $display("mode %0d for %0d cycles: %0d reads checked, %0d errors", next_mode, cycles, reads, errors);
  endtask

  // Write every tracked word and the small macro in full first
  task automatic fill_all();
    @(negedge clk);
    mode = 2'd2;
    quiet_ports();
    for (int index = 0; index < 16; index++) begin
      for (int bank = 0; bank < 5; bank++) begin
        @(negedge clk);
        quiet_ports();
        dec_bank_en[bank] = 1'b1;
        dec_bank_we[bank] = 1'b1;
        dec_bank_addr[11*bank +: 11] = {index[3], 7'h7F & {7{index[3]}}, index[2:0]};
        dec_wdata = {$urandom, $urandom};
      end
      @(negedge clk);
      quiet_ports();
      dec_small_en = 1'b1;
      dec_small_we = 1'b1;
      dec_small_addr = {index[3], {4{index[3]}}, index[2:0]};
      dec_small_wdata = {$urandom, $urandom};
      dec_small_wmask = '1;
    end
    @(negedge clk);
    quiet_ports();
  endtask

  // Switch the BIST enable with a quiet cycle on each side
  task automatic switch_bist(logic enable, bit break_rule);
    @(negedge clk);
    bist_men_bank = 1'b0;
    bist_men_small = 1'b0;
    @(negedge clk);
    bist_en = enable;
    if (break_rule) begin
      bist_men_bank = 1'b1;
      bist_ren = 1'b1;
      bist_wen = 1'b0;
    end
    @(negedge clk);
    bist_men_bank = 1'b0;
  endtask

  task automatic run_bist(int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      bist_men_bank = ($urandom_range(3) != 0);
      bist_men_small = ($urandom_range(3) != 0);
      bist_wen = ($urandom_range(1) == 1);
      bist_ren = ~bist_wen;
      bist_addr = pick_address();
      bist_din = {$urandom, $urandom};
    end
    @(negedge clk);
    bist_men_bank = 1'b0;
    bist_men_small = 1'b0;
    $display("BIST for %0d cycles: %0d errors", cycles, errors);
  endtask

  // Count register clock edges while the buffer is idle
  int gated_edges = 0;

  always @(posedge u_dut.reg_clk) begin
    gated_edges++;
  end

  initial begin
    string fault;
    bit break_rule;
    break_rule = 1'b0;
    for (int slot_index = 0; slot_index < Depth; slot_index++) begin
      expected_rdata[slot_index] = '0;
      expected_small[slot_index] = '0;
      for (int macro = 0; macro < 6; macro++) expected_bist[slot_index][macro] = '0;
    end
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault == "latency") latency = 2;
      if (fault == "bist_switch") break_rule = 1'b1;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    fill_all();
    run_mode(2'd3, 400, 1'b0);
    run_mode(2'd1, 400, 1'b1);
    run_mode(2'd3, 400, 1'b0);
    run_mode(2'd2, 400, 1'b1);
    run_mode(2'd3, 400, 1'b0);
    run_mode(2'd0, 200, 1'b1);

    // Idle buffer stops its register clock
    repeat (6) @(negedge clk);
    gated_edges = 0;
    repeat (20) @(negedge clk);
    if (gated_edges != 0) begin
      report_error($sformatf("register clock ran %0d edges while idle", gated_edges));
    end
    $display("idle: %0d register clock edges in 20 cycles", gated_edges);

    // BIST port on all six macros, then functional reads of what BIST wrote
    switch_bist(1'b1, break_rule);
    run_bist(400);
    switch_bist(1'b0, 1'b0);
    run_mode(2'd3, 400, 1'b0);
    run_mode(2'd2, 200, 1'b1);
    repeat (6) @(negedge clk);

    if (errors == 0) begin
      $display("PASS tb_cluster_buffer: %0d reads checked", reads);
    end else begin
      $fatal(1, "FAIL tb_cluster_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
