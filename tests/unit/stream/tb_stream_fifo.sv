// Input port and FIFO unit test

module tb_stream_fifo;

  localparam int CorePeriod = 11110;

  typedef struct {
    logic [8:0] data;
    longint     edge_count;
    longint     pad_edge_count;
  } entry_t;

  logic       core_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       rx_soft = 1'b0;
  logic       rx_rst_n;
  logic [7:0] rx_data = '0;
  logic       rx_valid = 1'b0;
  logic       rx_sync = 1'b0;
  logic       fifo_wr_en;
  logic [8:0] fifo_wr_data;
  logic       rd_valid;
  logic [8:0] rd_data;
  logic       rd_pop;
  logic       pop_enable = 1'b1;
  logic       read_side_reset;
  logic       rx_side_only = 1'b0;
  int         rx_period;
  int         valid_percent = 70;
  int         errors = 0;
  int         popped = 0;
  int         measured = 0;
  int         depth_count [8] = '{default: 0};
  int         pad_depth_count [8] = '{default: 0};

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n     (rst_n),
    .clear     (rx_soft),
    .test_mode (1'b0),
    .sync_rst_n(rx_rst_n)
  );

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
    .rd_soft_rst(read_side_reset),
    .rd_pop     (rd_pop),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  assign rd_pop = rd_valid & pop_enable;

  // The fault case resets the rx side alone
  assign read_side_reset = rx_soft & ~rx_side_only;

  task automatic report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Clocks
  always #(CorePeriod / 2) core_clk = ~core_clk;

  initial begin
    int start_phase;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rx_period = 15150;
    void'($value$plusargs("rx_period=%d", rx_period));
    start_phase = $urandom_range(rx_period);
    $display("rx period %0d ps, core period %0d ps, start phase %0d ps", rx_period, CorePeriod, start_phase);
    #(start_phase);
    forever begin
      #(rx_period / 2) rx_clk = ~rx_clk;
      #(rx_period - rx_period / 2) rx_clk = ~rx_clk;
    end
  end

  longint core_edges = 0;
  time    last_core_edge = 0;

  // Drive the pads between rx edges
  logic [7:0] sequence_number = '0;
  logic       manual = 1'b0;

  always @(negedge rx_clk) begin
    if (!manual) begin
      rx_valid <= ($urandom_range(99) < valid_percent);
    end
    rx_sync <= ($urandom_range(15) == 0);
    rx_data <= sequence_number;
    sequence_number <= sequence_number + 8'd1;
  end

  // A byte taken at the pads is written on the next rx edge
  logic pad_expect = 1'b0;
  time  pad_time;
  logic coincident;

  always @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pad_expect <= 1'b0;
    end else begin
      if (fifo_wr_en !== pad_expect) begin
        report_error($sformatf("FIFO write %b, expected %b", fifo_wr_en, pad_expect));
      end
      pad_expect <= rx_valid;
    end
  end

  // Expect written bytes in order at the read side
  entry_t expected [$];
  longint pad_edge_of_write;

  always @(posedge rx_clk) begin
    coincident = ($time == last_core_edge);
    if (rx_rst_n && fifo_wr_en && !coincident) begin
      expected.push_back('{fifo_wr_data, core_edges, pad_edge_of_write});
    end else if (rx_rst_n && fifo_wr_en) begin
      expected.push_back('{fifo_wr_data, -1, -1});
    end
    pad_edge_of_write = core_edges;
  end

  always @(posedge rx_soft or negedge rst_n) begin
    expected.delete();
  end

  // Count core edges, and the depth of each pop behind its FIFO write
  always @(posedge core_clk) begin
    entry_t item;
    core_edges = core_edges + 1;
    last_core_edge = $time;
    if (rd_pop) begin
      popped++;
      if (expected.size() == 0) begin
        report_error($sformatf("pop of %03h with nothing written", rd_data));
      end else begin
        item = expected.pop_front();
        if (rd_data !== item.data) begin
          report_error($sformatf("popped %03h, expected %03h", rd_data, item.data));
        end
        if (item.edge_count >= 0 && measure) begin
          measured++;
          depth_count[3'(core_edges - item.edge_count)]++;
          pad_depth_count[3'(core_edges - item.pad_edge_count)]++;
        end
      end
    end
  end

  // Occupancy as seen from the write side, for building reset cases
  function automatic int occupancy();
    return int'(5'(u_fifo.write_count - u_fifo.read_count));
  endfunction

  logic measure = 1'b0;

  task automatic run_traffic(int cycles);
    pop_enable = 1'b1;
    measure = 1'b1;
    valid_percent = 70;
    repeat (cycles) @(posedge core_clk);
    measure = 1'b0;
  endtask

  task automatic stop_input();
    manual = 1'b1;
    @(negedge rx_clk);
    rx_valid = 1'b0;
    repeat (4) @(posedge rx_clk);
  endtask

  task automatic send_one();
    @(negedge rx_clk);
    rx_valid = 1'b1;
    @(negedge rx_clk);
    rx_valid = 1'b0;
    @(posedge rx_clk);
    #1;
  endtask

  // Set the pointers with single bytes, then reset the rx path with bytes still arriving
  task automatic reset_at(string name, int write_pointer, int read_pointer);
    stop_input();
    pop_enable = 1'b1;
    while (u_fifo.write_count != 5'(read_pointer)) begin
      send_one();
    end
    repeat (8) @(posedge core_clk);
    pop_enable = 1'b0;
    repeat (int'(5'(write_pointer - read_pointer))) begin
      send_one();
    end
    repeat (4) @(posedge core_clk);
    $display("reset at %s: write pointer %0d, read pointer %0d, occupancy %0d, write Gray %05b",
             name, u_fifo.write_count, u_fifo.read_count, occupancy(), u_fifo.write_gray);
    manual = 1'b0;
    valid_percent = 100;
    @(negedge core_clk);
    rx_soft = 1'b1;
    repeat (5) @(negedge core_clk);
    rx_soft = 1'b0;

    // Expect the byte at the pads on the first rx edge after release
    @(posedge rx_rst_n);
    @(posedge rx_clk);
    #1;
    if (!u_rx_port.pad_valid) begin
      report_error("byte in the first rx cycle after release was refused");
    end
    run_traffic(300);
  endtask

  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault) && fault == "rx_side_only") begin
      rx_side_only = 1'b1;
    end
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge rx_clk);

    run_traffic(2000);
    reset_at("occupancy 0", 0, 0);
    reset_at("occupancy 1", 5, 4);
    reset_at("occupancy 3", 13, 10);
    reset_at("Gray step", 9, 7);

    // Chip reset in mid-traffic
    $display("chip reset in mid-traffic");
    run_traffic(100);
    #(CorePeriod / 3);
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    run_traffic(1000);

    // Every written byte must have left the FIFO
    stop_input();
    repeat (10) @(posedge core_clk);
    if (expected.size() != 0) begin
      report_error($sformatf("%0d written bytes never popped", expected.size()));
    end
    for (int depth = 0; depth < 8; depth++) begin
      if (depth_count[depth] != 0) begin
        $display("reference edge %0d core edges after the FIFO write: %0d bytes", depth, depth_count[depth]);
      end
      if (pad_depth_count[depth] != 0) begin
        $display("reference edge %0d core edges after the pad edge: %0d bytes", depth, pad_depth_count[depth]);
      end
    end
    if (measured == 0 || depth_count[3] != measured) begin
      report_error("reference edge is not always the third core edge after the FIFO write");
    end
    if (errors == 0) begin
      $display("PASS tb_stream_fifo: %0d bytes popped, %0d depths measured", popped, measured);
    end else begin
      $fatal(1, "FAIL tb_stream_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
