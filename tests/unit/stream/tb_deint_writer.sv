// Writer unit test

module tb_deint_writer;

  localparam int ClusterBytes = 76880;

  typedef struct packed {
    logic        sync;
    logic [7:0]  value;
    logic [16:0] index;
    logic        written;
  } entry_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        soft_rst = 1'b0;
  logic        dec_soft_rst = 1'b0;
  logic        fifo_valid;
  logic [8:0]  fifo_data;
  logic        fifo_pop;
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

  deint_writer u_dut (.*);

  always #5 clk = ~clk;

  logic [17:0] expected_map [ClusterBytes];
  entry_t      pending [$];
  entry_t      head;
  logic        head_valid = 1'b0;
  logic        head_taken = 1'b0;
  int          gap_percent = 25;
  int          errors = 0;
  int          writes = 0;
  int          starts = 0;
  int          aborts = 0;
  int          dones = 0;
  int          drops = 0;

  assign fifo_valid = head_valid;
  assign fifo_data = {head.sync, head.value};

  // Present the queue as the FIFO read side, with random empty cycles
  always @(posedge clk) begin
    head_taken <= fifo_valid & fifo_pop;
  end

  always @(negedge clk) begin
    if (head_taken || soft_rst) begin
      head_valid = 1'b0;
    end
    if (soft_rst) begin
      pending.delete();
    end else if (!head_valid && pending.size() > 0 && $urandom_range(99) >= gap_percent) begin
      head = pending.pop_front();
      head_valid = 1'b1;
    end
  end

  // Stand in for decode_ctrl: claims, busy time after a fill, and a forced full state
  logic [1:0] claimed = '0;
  logic [1:0] busy = '0;
  int         busy_timer [2] = '{0, 0};
  int         busy_cycles = 2000;
  logic       hold_full = 1'b0;

  assign free_valid = !hold_full && (!(claimed[0] | busy[0]) || !(claimed[1] | busy[1]));
  assign free_buffer = (claimed[0] | busy[0]);

  always @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (busy_timer[buffer] > 0) begin
        busy_timer[buffer] = busy_timer[buffer] - 1;
        if (busy_timer[buffer] == 0) begin
          busy[buffer] <= 1'b0;
        end
      end
    end
    if (fill_start) begin
      starts++;
      if (claimed[fill_buffer] || busy[fill_buffer]) begin
        report_error("fill_start claims a buffer that is not free");
      end
      claimed[fill_buffer] <= 1'b1;
    end
    if (fill_abort) begin
      aborts++;
      claimed[fill_buffer] <= 1'b0;
    end
    if (fill_done) begin
      dones++;
      claimed[fill_buffer] <= 1'b0;
      busy[fill_buffer] <= 1'b1;
      busy_timer[fill_buffer] = busy_cycles;
    end
    if (drop) begin
      drops++;
    end
  end

  task automatic report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Check every write against the byte popped in the cycle before
  logic        expect_write = 1'b0;
  logic        expect_done = 1'b0;
  logic [16:0] expect_index;
  logic [7:0]  expect_value;

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_en !== expect_write) begin
        report_error($sformatf("wr_en %b, expected %b", wr_en, expect_write));
      end
      if (wr_en && expect_write) begin
        writes++;
        if ({wr_small, wr_bank, wr_addr, wr_lane} !== expected_map[expect_index]) begin
          report_error($sformatf("byte %0d written to small %b bank %0d address %0d lane %0d, expected %05h",
                                 expect_index, wr_small, wr_bank, wr_addr, wr_lane, expected_map[expect_index]));
        end
        if (wr_byte !== expect_value) begin
          report_error($sformatf("byte %0d has value %02h, expected %02h", expect_index, wr_byte, expect_value));
        end
        if (!claimed[fill_buffer]) begin
          report_error("write outside the claim of the buffer");
        end
      end
      if (fill_done !== expect_done) begin
        report_error($sformatf("fill_done %b, expected %b", fill_done, expect_done));
      end
      expect_write <= fifo_valid & fifo_pop & head.written;
      expect_index <= head.index;
      expect_value <= head.value;
      expect_done <= fifo_valid & fifo_pop & head.written & (head.index == 17'(ClusterBytes - 1)) & ~dec_soft_rst;
    end
  end

  // Queue bytes of a cluster from index first to last
  task automatic send(int first, int last, bit written, bit with_sync);
    entry_t item;
    for (int index = first; index <= last; index++) begin
      item.sync = with_sync && index == first;
      item.value = 8'(index * 37 + (index >> 8));
      item.index = 17'(index);
      item.written = written;
      pending.push_back(item);
    end
  endtask

  task automatic drain();
    while (pending.size() > 0 || head_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_counts(string step, int start_count, int abort_count, int done_count, int drop_count);
    if (starts != start_count || aborts != abort_count || dones != done_count || drops != drop_count) begin
      report_error($sformatf("%s: start %0d abort %0d done %0d drop %0d, expected %0d %0d %0d %0d", step,
                             starts, aborts, dones, drops, start_count, abort_count, done_count, drop_count));
    end
    $display("step %s: %0d writes so far, %0d errors", step, writes, errors);
  endtask

  initial begin
    string fault;
    $readmemh("writer_map.hex", expected_map);
    if ($value$plusargs("fault=%s", fault) && fault == "map") begin
      expected_map[40000][0] = ~expected_map[40000][0];
    end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Bytes before the first sync are ignored
    send(5, 104, 1'b0, 1'b0);
    drain();
    if (rx_active) report_error("rx_active before the first sync");
    expect_counts("before sync", 0, 0, 0, 0);

    // A whole cluster, then late bytes
    send(0, ClusterBytes - 1, 1'b1, 1'b1);
    send(ClusterBytes, ClusterBytes + 49, 1'b0, 1'b0);
    drain();
    expect_counts("cluster", 1, 0, 1, 0);

    // An early sync restarts the cluster in the same buffer
    send(0, 999, 1'b1, 1'b1);
    send(0, ClusterBytes - 1, 1'b1, 1'b1);
    drain();
    expect_counts("early sync", 2, 0, 2, 1);

    // No free buffer drops the cluster up to the next sync
    hold_full = 1'b1;
    send(0, 499, 1'b0, 1'b1);
    drain();
    hold_full = 1'b0;
    expect_counts("no buffer", 2, 0, 2, 2);

    // Soft reset in mid-cluster
    send(0, 1999, 1'b1, 1'b1);
    drain();
    @(negedge clk);
    soft_rst = 1'b1;
    repeat (20) @(negedge clk);
    soft_rst = 1'b0;
    send(2000, 2099, 1'b0, 1'b0);
    drain();
    expect_counts("soft reset", 3, 1, 2, 3);

    // A cluster that ends during the decoder reset is dropped
    send(0, ClusterBytes - 1, 1'b1, 1'b1);
    while (pending.size() > 100) @(posedge clk);
    dec_soft_rst = 1'b1;
    drain();
    expect_counts("decoder reset at end", 4, 2, 2, 4);

    // A cluster that ends after the decoder reset is cleared is kept
    send(0, ClusterBytes - 1, 1'b1, 1'b1);
    while (pending.size() > ClusterBytes / 2) @(posedge clk);
    dec_soft_rst = 1'b0;
    drain();
    expect_counts("decoder reset cleared", 5, 2, 3, 4);

    if (errors == 0) begin
      $display("PASS tb_deint_writer: %0d writes checked", writes);
    end else begin
      $fatal(1, "FAIL tb_deint_writer: %0d errors", errors);
    end
    $finish;
  end

endmodule
