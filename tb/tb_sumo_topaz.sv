// Sumo-Topaz top-level testbench

module tb_sumo_topaz;
  timeunit 1ps;
  timeprecision 1ps;

  // Cluster and case file sizes
  localparam int CLUSTER_BYTES = 76880;
  localparam int IN_LINES = 9610;
  localparam int OUT_WORDS = 32832;
  localparam int OUT_LINES = 8208;
  localparam int LDC_CODEWORDS = 304;
  localparam int CODEWORD_WORDS = 108;
  localparam int STAT_LINES = 5;
  localparam int USER_BYTES = 65664;
  localparam int SLOTS = 4;
  localparam int MAX_CLUSTERS = 32;

  // Decode schedule in core cycles from the reference edge
  localparam int LATENCY = 45000;
  localparam int CROSSING = 6;
  localparam int LDC_START = 4266;
  localparam int LDC_END = 43562;
  localparam int PAD_EDGES_MIN = 45004;
  localparam int PAD_EDGES_MAX = 45005;

  // Remainder of x^254 divided by g(x), as symbols 216 to 247. Added to the
  // check symbols of a codeword, it gives the syndromes of one error at
  // position 254, which lies past the end of the shortened LDC code.
  localparam bit [7:0] OUTSIDE_CHECK [32] = '{
    8'h13, 8'h8F, 8'hB4, 8'h3B, 8'hDD, 8'h1D, 8'h31, 8'h2D, 8'hE7, 8'h09, 8'h49, 8'h49, 8'h9F, 8'h02, 8'h9E, 8'h88,
    8'hD4, 8'hDA, 8'h0E, 8'h71, 8'hD7, 8'h14, 8'hBB, 8'h37, 8'h89, 8'hB5, 8'hCB, 8'h71, 8'h61, 8'h87, 8'h0E, 8'hFB
  };

  // Register write effect and output stop, in core cycles
  localparam int WRITE_EFFECT = 6;
  localparam int OUTPUT_STOP = 3;

  // MBIST runs in core cycles, from the START edge to the DONE edge
  localparam int BOTH_RUN = 28705;
  localparam int CHECKER_RUN = 8207;
  localparam int SECOND_START = 3000;

  // Clocks and interface timing in ps
  localparam longint RX_PERIOD_PS = 15150;
  localparam longint SPI_HALF_PS = 25000;
  localparam longint MOSI_DELAY_PS = 5000;
  localparam longint CSN_GAP_PS = 100000;
  localparam longint RX_DRIVE_PS = 3000;

  // Register addresses
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_IRQ_STATUS = 7'h03;
  localparam bit [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam bit [6:0] REG_CLUSTERS = 7'h05;
  localparam bit [6:0] REG_LDC_CORRECTED = 7'h06;
  localparam bit [6:0] REG_DROPPED = 7'h0B;
  localparam bit [6:0] REG_MBIST_CTRL = 7'h10;
  localparam bit [6:0] REG_MBIST_STATUS = 7'h11;
  localparam bit [6:0] REG_MBIST_FAILMAP = 7'h12;
  localparam bit [6:0] REG_LOG_INFO = 7'h13;
  localparam bit [6:0] REG_LOG_POP = 7'h19;

  // Register fields
  localparam bit [15:0] CHIP_ID = 16'h5470;
  localparam bit [15:0] RX_SRST = 16'h0001;
  localparam bit [15:0] DEC_SRST = 16'h0002;
  localparam bit [15:0] MBIST_MODE = 16'h0004;
  localparam bit [15:0] RX_ACTIVE = 16'h0004;
  localparam bit [15:0] DECODING = 16'h0008;
  localparam bit [15:0] OUTPUT_ACTIVE = 16'h0010;
  localparam bit [15:0] MBIST_ACTIVE = 16'h0020;
  localparam bit [15:0] IRQ_DECODED = 16'h0001;
  localparam bit [15:0] IRQ_LDC_FAIL = 16'h0002;
  localparam bit [15:0] IRQ_DROP = 16'h0004;
  localparam bit [15:0] IRQ_MBIST_DONE = 16'h0008;
  localparam bit [15:0] MBIST_BUSY = 16'h0001;
  localparam bit [15:0] MBIST_DONE = 16'h0002;
  localparam bit [15:0] MBIST_START = 16'h8000;

  // Pins, driven from time zero so that the asynchronous resets see an edge
  logic core_clk;
  logic rst_n;
  logic spi_sck;
  logic spi_csn;
  logic spi_mosi;
  wire spi_miso;
  wire irq;
  logic rx_clk;
  logic [7:0] rx_data;
  logic rx_valid;
  logic rx_sync;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_sof;
  wire out_err;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire mbist_fail;

  sumo_topaz dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sync(rx_sync),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_err(out_err),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_fail(mbist_fail)
  );

  // Run options
  string test_name = "workload";
  string reset_kind = "pin";
  string case_dir = "tests/cases";
  string case_list = "";
  int seed = 1;
  real period_ns = 11.11;
  longint core_period_ps;
  longint core_first_ps;
  longint rx_first_ps = 4321;

  // Case data
  bit [63:0] in_mem [SLOTS * IN_LINES];
  bit [63:0] out_mem [SLOTS * OUT_LINES];
  bit err_mem [SLOTS * LDC_CODEWORDS];
  bit [15:0] stat_mem [SLOTS * STAT_LINES];
  string case_name [SLOTS];
  int case_total = 0;

  // Cluster records
  int cluster_total = 0;
  int c_slot [MAX_CLUSTERS];
  bit c_wanted [MAX_CLUSTERS];
  bit c_ended [MAX_CLUSTERS];
  bit c_started [MAX_CLUSTERS];
  bit c_checked [MAX_CLUSTERS];
  longint c_pad_edge [MAX_CLUSTERS];
  longint c_ref_edge [MAX_CLUSTERS];
  longint c_launch_edge [MAX_CLUSTERS];
  longint c_first_byte_ps [MAX_CLUSTERS];
  longint c_pad_ps [MAX_CLUSTERS];

  // Expected register contents
  int clusters_expected = 0;
  int dropped_expected = 0;
  int dropped_cleared = 0;
  bit [15:0] irq_enable_model = 16'h0000;

  // Shared state of the drivers and monitors
  longint core_edges = 0;
  int irq_rises = 0;
  int irq_rises_taken = 0;
  longint irq_rise_edges [$];
  longint last_rx_edge_ps = 0;
  bit [31:0] random_state = 32'h1234_5678;
  int rx_sent = 0;
  bit rx_abort = 1'b0;
  int rx_tag_last = -1;
  int write_pending_id = -1;
  longint last_byte_min_write_edge = 0;
  int hold_until_mark = -1;
  bit rx_holding = 1'b0;
  int pending_ids [$];
  int stats_ids [$];
  int stats_done = 0;
  int output_id = -1;
  int output_word = 0;
  int error_words = 0;
  bit monitor_on = 1'b0;
  bit abort_armed = 1'b0;
  int abort_mark = 0;
  int aborted_outputs = 0;
  longint out_clk_rises = 0;
  longint out_clk_rises_seen = 0;
  int latencies [$];
  event progress;
  int rx_notify_at = -1;

  // SPI state
  bit spi_busy = 1'b0;
  longint csn_rise_ps = 0;
  int mark_count = 0;
  longint mark_edge = 0;
  longint mark_ps = 0;
  int spi_edges = 0;

  // Time and clock arithmetic
  function automatic longint now_ps();
    return $time;
  endfunction

  function automatic real ns(longint ps);
    return ps / 1000.0;
  endfunction

  function automatic longint core_edge_ps(longint edge_index);
    return core_first_ps + (edge_index - 1) * core_period_ps;
  endfunction

  function automatic longint edges_by(longint t);
    if (t < core_first_ps)
      return 0;
    return (t - core_first_ps) / core_period_ps + 1;
  endfunction

  function automatic longint rx_edge_after(longint t, int n);
    longint first;
    first = (t < rx_first_ps) ? 0 : (t - rx_first_ps) / RX_PERIOD_PS + 1;
    return rx_first_ps + (first + n - 1) * RX_PERIOD_PS;
  endfunction

  function automatic longint edge_distance(longint t);
    longint early;
    longint late;
    early = (t - core_first_ps) % core_period_ps;
    if (early < 0)
      early += core_period_ps;
    late = core_period_ps - early;
    return (early < late) ? early : late;
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Failure and progress
  function automatic void fail(string reason);
    $display("[%0.3f ns] BENCH FAIL %s", $time / 1000.0, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $time / 1000.0, text);
  endfunction

  // Case files
  task automatic read_hex(string path, int expected, output bit [63:0] values [$]);
    int fd;
    bit [63:0] value;
    values = {};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open case file %s", path));
    while ($fscanf(fd, "%h", value) == 1)
      values.push_back(value);
    $fclose(fd);
    if (values.size() != expected)
      fail($sformatf("%s holds %0d lines, not %0d", path, values.size(), expected));
  endtask

  task automatic load_case(int slot, string name);
    bit [63:0] values [$];
    string stem;
    stem = {case_dir, "/", name};

    read_hex({stem, ".in.hex"}, IN_LINES, values);
    foreach (values[i])
      in_mem[slot * IN_LINES + i] = values[i];

    read_hex({stem, ".out.hex"}, OUT_LINES, values);
    foreach (values[i])
      out_mem[slot * OUT_LINES + i] = values[i];

    read_hex({stem, ".err.hex"}, LDC_CODEWORDS, values);
    foreach (values[i]) begin
      if (values[i] > 1)
        fail($sformatf("%s.err.hex line %0d is not 0 or 1", stem, i + 1));
      err_mem[slot * LDC_CODEWORDS + i] = values[i][0];
    end

    read_hex({stem, ".stat.hex"}, STAT_LINES, values);
    foreach (values[i]) begin
      if (values[i] > 16'hFFFF)
        fail($sformatf("%s.stat.hex line %0d is wider than 16 bits", stem, i + 1));
      stat_mem[slot * STAT_LINES + i] = values[i][15:0];
    end

    case_name[slot] = name;
    note($sformatf("case %s loaded into slot %0d", name, slot));
  endtask

  task automatic load_cases();
    string name;
    name = "";
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (name.len() == 0)
          fail($sformatf("empty name in +cases=%s", case_list));
        if (case_total == SLOTS)
          fail($sformatf("more than %0d cases in +cases=%s", SLOTS, case_list));
        load_case(case_total, name);
        case_total++;
        name = "";
      end else begin
        name = {name, case_list.substr(i, i)};
      end
    end
  endtask

  function automatic bit [7:0] case_byte(int slot, int index);
    return in_mem[slot * IN_LINES + index / 8][8 * (index % 8) +: 8];
  endfunction

  function automatic bit [15:0] case_word(int slot, int index);
    return out_mem[slot * OUT_LINES + index / 4][48 - 16 * (index % 4) +: 16];
  endfunction

  function automatic bit case_error(int slot, int codeword);
    return err_mem[slot * LDC_CODEWORDS + codeword];
  endfunction

  function automatic bit [15:0] case_stat(int slot, int index);
    return stat_mem[slot * STAT_LINES + index];
  endfunction

  // Stream offset of symbol i of an LDC codeword
  function automatic int ldc_offset(int codeword, int symbol);
    int j;
    int row;
    int x;
    j = ((codeword - 3 * symbol) % LDC_CODEWORDS + LDC_CODEWORDS) % LDC_CODEWORDS;
    row = 2 * symbol + j / 152;
    x = j % 152;
    return 155 * row + x + x / 38;
  endfunction

  // Give one codeword of an error-free case a single error outside the code.
  // Its locator has degree 1 and no root in positions 0 to 247, so the
  // codeword must come out uncorrectable and unchanged.
  task automatic add_outside_error(int slot, int codeword);
    int offset;
    for (int i = 0; i < STAT_LINES; i++)
      if (case_stat(slot, i) != 0)
        fail($sformatf("case %s is not error-free", case_name[slot]));
    for (int i = 0; i < 32; i++) begin
      offset = ldc_offset(codeword, 216 + i);
      in_mem[slot * IN_LINES + offset / 8][8 * (offset % 8) +: 8] ^= OUTSIDE_CHECK[i];
    end
    err_mem[slot * LDC_CODEWORDS + codeword] = 1'b1;
    stat_mem[slot * STAT_LINES + 1] = 16'd1;
    note($sformatf("codeword %0d of case %s carries an error at position 254", codeword, case_name[slot]));
  endtask

  // Clocks, started once their options are read
  task automatic run_core_clock();
    #(core_first_ps);
    forever begin
      core_clk = 1'b1;
      #(core_period_ps / 2);
      core_clk = 1'b0;
      #(core_period_ps - core_period_ps / 2);
    end
  endtask

  task automatic run_rx_clock();
    #(rx_first_ps);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD_PS / 2);
      rx_clk = 1'b0;
      #(RX_PERIOD_PS - RX_PERIOD_PS / 2);
    end
  endtask

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  // Note the core edge that raised irq
  always @(posedge irq)
    if (irq === 1'b1) begin
      irq_rise_edges.push_back(edges_by(now_ps()));
      irq_rises++;
    end

  // The forwarded clock must rise with core_clk
  always @(posedge out_clk) begin
    out_clk_rises <= out_clk_rises + 1;
    if (monitor_on && edge_distance(now_ps()) != 0)
      fail($sformatf("out_clk rises at %0d ps, off the core_clk edges", now_ps()));
  end

  // Cluster bookkeeping at the input pins
  always @(posedge rx_clk) begin
    last_rx_edge_ps = now_ps();

    // Record the write edge one rx cycle after the last byte
    if (write_pending_id >= 0) begin
      automatic int id = write_pending_id;
      c_ref_edge[id] = core_edges + 3;
      if (core_edges < last_byte_min_write_edge)
        fail($sformatf("cluster %0d last byte written at core edge %0d, before %0d", id, core_edges,
                       last_byte_min_write_edge));
      c_ended[id] = 1'b1;
      if (c_wanted[id])
        pending_ids.push_back(id);
      write_pending_id = -1;
      -> progress;
    end

    // Record the pad edge that takes the last byte
    if (rx_valid === 1'b1 && rx_tag_last >= 0) begin
      if (edge_distance(now_ps()) < 20)
        fail($sformatf("rx_clk edge at %0d ps meets a core_clk edge", now_ps()));
      c_pad_edge[rx_tag_last] = core_edges;
      c_pad_ps[rx_tag_last] = now_ps();
      write_pending_id = rx_tag_last;
      -> progress;
    end
  end

  // Input driver
  task automatic rx_byte(bit [7:0] value, bit sync, int tag);
    @(posedge rx_clk);
    #(RX_DRIVE_PS);
    rx_valid = 1'b1;
    rx_sync = sync;
    rx_data = value;
    rx_tag_last = tag;
  endtask

  task automatic rx_idle(int cycles);
    repeat (cycles) begin
      @(posedge rx_clk);
      #(RX_DRIVE_PS);
      rx_valid = 1'b0;
      rx_sync = 1'b0;
      rx_data = 8'(random32());
      rx_tag_last = -1;
    end
  endtask

  task automatic rx_garbage(int count, bit sync);
    repeat (count)
      rx_byte(8'(random32()), sync, -1);
  endtask

  function automatic int new_cluster(int slot, bit wanted);
    int id;
    if (cluster_total == MAX_CLUSTERS)
      fail("too many clusters in one run");
    id = cluster_total++;
    c_slot[id] = slot;
    c_wanted[id] = wanted;
    c_ended[id] = 1'b0;
    c_started[id] = 1'b0;
    c_checked[id] = 1'b0;
    c_pad_edge[id] = 0;
    c_ref_edge[id] = 0;
    c_launch_edge[id] = 0;
    c_first_byte_ps[id] = 0;
    c_pad_ps[id] = 0;
    return id;
  endfunction

  // Pace 0 sends a byte every cycle, 1 leaves random gaps, 2 one byte in four cycles
  task automatic send_cluster(int id, int length, int pace, int gap_before_last);
    int slot;
    slot = c_slot[id];
    rx_sent = 0;
    for (int i = 0; i < length && !rx_abort; i++) begin
      if (pace == 1 && random32() % 16 == 0)
        rx_idle(random_range(1, 4));
      if (pace == 2 && i > 0)
        rx_idle(3);

      if (i == CLUSTER_BYTES - 1 && gap_before_last > 0)
        rx_idle(gap_before_last);

      // Hold the last byte until a marked SPI write, then send it so that it
      // is written in the fourth core cycle after bit 31 or the one after.
      // The choice is made after each rx_clk edge for the byte that the next
      // edge takes, the latest moment it can be made.
      if (i == CLUSTER_BYTES - 1 && hold_until_mark >= 0) begin
        rx_holding = 1'b1;
        forever begin
          @(posedge rx_clk);
          #(RX_DRIVE_PS);
          if (mark_count >= hold_until_mark &&
              edges_by(last_rx_edge_ps + 2 * RX_PERIOD_PS) >= mark_edge + WRITE_EFFECT - 2)
            break;
          rx_valid = 1'b0;
          rx_sync = 1'b0;
          rx_tag_last = -1;
        end
        last_byte_min_write_edge = mark_edge + WRITE_EFFECT - 2;
        hold_until_mark = -1;
        rx_holding = 1'b0;
        rx_valid = 1'b1;
        rx_sync = 1'b0;
        rx_data = case_byte(slot, i);
        rx_tag_last = id;
      end else begin
        rx_byte(case_byte(slot, i), i == 0, (i == CLUSTER_BYTES - 1) ? id : -1);
      end
      if (i == 0)
        c_first_byte_ps[id] = last_rx_edge_ps + RX_PERIOD_PS;
      rx_sent = i + 1;
      if (rx_sent == rx_notify_at)
        -> progress;
    end
    if (length == CLUSTER_BYTES && !rx_abort)
      note($sformatf("cluster %0d (case %s) sent", id, case_name[slot]));
  endtask

  task automatic wait_cluster_end(int id);
    while (!c_ended[id])
      @(progress);
  endtask

  // Sleep to 1 ns after a core edge, which costs one event
  task automatic wait_edge(longint edge_index);
    longint target;
    target = core_edge_ps(edge_index) + 1000;
    if (target > now_ps())
      #(target - now_ps());
  endtask

  task automatic wait_stats(int count);
    while (stats_done < count)
      @(progress);
  endtask

  task automatic wait_rx_sent(int count);
    rx_notify_at = count;
    while (rx_sent < count)
      @(progress);
  endtask

  // SPI master, mode 0
  task automatic spi_acquire();
    while (spi_busy)
      @(negedge spi_busy);
    spi_busy = 1'b1;
  endtask

  task automatic spi_release();
    spi_busy = 1'b0;
  endtask

  task automatic spi_frame(input bit write, input bit [6:0] address, input bit [15:0] data, input int edges,
                           input bit mark, output bit [15:0] response);
    bit [31:0] command;
    logic [31:0] received;
    longint start;
    command = {write, address, 8'h00, data};
    received = 32'h0;

    // Keep spi_csn high for its minimum time, and keep bit 31 off the core edges
    start = csn_rise_ps + CSN_GAP_PS;
    if (start < now_ps())
      start = now_ps();
    while (edge_distance(start + SPI_HALF_PS + 31 * 2 * SPI_HALF_PS) < 100)
      start += 250;
    #(start - now_ps());

    spi_csn = 1'b0;
    spi_edges = 0;
    spi_mosi = command[31];
    #(SPI_HALF_PS);
    for (int i = 0; i < edges; i++) begin
      received = {received[30:0], spi_miso};
      spi_sck = 1'b1;
      spi_edges = i + 1;
      if (i == 31 && mark) begin
        mark_edge = core_edges;
        mark_ps = now_ps();
        mark_count++;
      end
      #(SPI_HALF_PS);
      spi_sck = 1'b0;
      #(MOSI_DELAY_PS);
      spi_mosi = (i < 31) ? command[30 - i] : 1'b1;
      #(SPI_HALF_PS - MOSI_DELAY_PS);
    end
    spi_csn = 1'b1;
    csn_rise_ps = now_ps();

    if (edges >= 32) begin
      if ($isunknown(received))
        fail($sformatf("spi_miso unknown in the frame to 0x%02h", address));
      if (received[31:16] != 16'h0000)
        fail($sformatf("spi_miso not low in bits 0 to 15 of the frame to 0x%02h", address));
    end
    response = received[15:0];
  endtask

  task automatic reg_read(input bit [6:0] address, output bit [15:0] value);
    spi_acquire();
    spi_frame(1'b0, address, 16'h0000, 32, 1'b0, value);
    spi_release();
  endtask

  task automatic reg_write(input bit [6:0] address, input bit [15:0] data, input bit mark,
                           output bit [15:0] previous);
    spi_acquire();
    spi_frame(1'b1, address, data, 32, mark, previous);
    spi_release();
    if (address == REG_IRQ_ENABLE)
      irq_enable_model = data & 16'h000F;
  endtask

  task automatic write(bit [6:0] address, bit [15:0] data);
    bit [15:0] previous;
    reg_write(address, data, 1'b0, previous);
  endtask

  task automatic write_marked(bit [6:0] address, bit [15:0] data);
    bit [15:0] previous;
    reg_write(address, data, 1'b1, previous);
  endtask

  // Marked write with bit 31 a given number of core cycles after that of the
  // last marked write, at the same offset from its core edge. The crossing
  // then takes as many cycles as it did for that write, so the write takes
  // effect exactly that number of cycles after the other one did.
  task automatic write_placed(bit [6:0] address, bit [15:0] data, longint cycles);
    longint target_edge;
    longint offset;
    longint start;
    bit [15:0] previous;
    target_edge = mark_edge + cycles;
    offset = mark_ps - core_edge_ps(mark_edge);

    // Start the frame so that its 32nd rising edge lands on the target
    spi_acquire();
    start = core_edge_ps(target_edge) + offset - (2 * 31 + 1) * SPI_HALF_PS;
    if (start < now_ps() || start < csn_rise_ps + CSN_GAP_PS)
      fail($sformatf("write to 0x%02h cannot be placed at core edge %0d, its frame would start too early", address,
                     target_edge));
    #(start - now_ps());
    spi_frame(1'b1, address, data, 32, 1'b1, previous);
    spi_release();

    note($sformatf("write of 0x%04h to 0x%02h placed with bit 31 at core edge %0d + %0d ps, aimed at %0d + %0d ps",
                   data, address, mark_edge, mark_ps - core_edge_ps(mark_edge), target_edge, offset));
    if (mark_edge != target_edge || mark_ps - core_edge_ps(mark_edge) != offset)
      fail($sformatf("write to 0x%02h missed its place: bit 31 at core edge %0d + %0d ps, not %0d + %0d ps", address,
                     mark_edge, mark_ps - core_edge_ps(mark_edge), target_edge, offset));
  endtask

  task automatic expect_reg(bit [6:0] address, bit [15:0] expected, bit [15:0] mask, string what);
    bit [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address,
                     value, expected, mask));
  endtask

  // Output monitor, sampled half a cycle after the launch edge
  task automatic start_output(int id);
    longint latency;
    longint from_pad;
    latency = core_edges - c_ref_edge[id];
    from_pad = core_edges - c_pad_edge[id];
    c_launch_edge[id] = core_edges;
    $display("FIGURE latency_cycles %0d", latency + CROSSING);
    note($sformatf("cluster %0d output started: %0d cycles from the reference edge, %0d core edges from the pad edge, which was %0d ps after a core edge",
                   id, latency, from_pad, c_pad_ps[id] - core_edge_ps(c_pad_edge[id])));
    if (latency != LATENCY)
      fail($sformatf("cluster %0d first word launched %0d cycles after the reference edge, not %0d", id, latency,
                     LATENCY));
    if (from_pad < PAD_EDGES_MIN || from_pad > PAD_EDGES_MAX)
      fail($sformatf("cluster %0d first word launched %0d core edges after the pad edge, not %0d or %0d", id,
                     from_pad, PAD_EDGES_MIN, PAD_EDGES_MAX));
    latencies.push_back(int'(latency));
    c_started[id] = 1'b1;
    clusters_expected++;
    stats_ids.push_back(id);
    output_id = id;
    output_word = 0;
    error_words = 0;
    out_clk_rises_seen = out_clk_rises - 1;
  endtask

  function automatic void check_word();
    int slot;
    bit [15:0] expected;
    bit expected_error;
    slot = c_slot[output_id];
    expected = case_word(slot, output_word);
    expected_error = case_error(slot, output_word / CODEWORD_WORDS);
    if (out_data !== expected)
      fail($sformatf("cluster %0d (case %s) word %0d: out_data 0x%04h, expected 0x%04h", output_id,
                     case_name[slot], output_word, out_data, expected));
    if (out_err !== expected_error)
      fail($sformatf("cluster %0d (case %s) word %0d (codeword %0d): out_err %b, expected %b", output_id,
                     case_name[slot], output_word, output_word / CODEWORD_WORDS, out_err, expected_error));
    if (out_sof !== (output_word == 0))
      fail($sformatf("cluster %0d word %0d: out_sof %b", output_id, output_word, out_sof));
    if (out_clk_rises != out_clk_rises_seen + 1)
      fail($sformatf("cluster %0d word %0d: out_clk did not rise once in the cycle", output_id, output_word));
    out_clk_rises_seen = out_clk_rises;
    error_words += expected_error;
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (output_id >= 0) begin
        if (out_valid !== 1'b1) begin
          if (abort_armed && mark_count >= abort_mark && core_edges > mark_edge &&
              core_edges <= mark_edge + WRITE_EFFECT + OUTPUT_STOP) begin
            note($sformatf("cluster %0d output stopped after %0d words (%0d with out_err), %0d core cycles after bit 31",
                           output_id, output_word, error_words, core_edges - mark_edge));
            aborted_outputs++;
            c_wanted[output_id] = 1'b0;
            output_id = -1;
            -> progress;
          end else begin
            fail($sformatf("cluster %0d: out_valid fell after %0d of %0d words", output_id, output_word,
                           OUT_WORDS));
          end
        end else begin
          check_word();
          output_word++;
          if (output_word == OUT_WORDS) begin
            note($sformatf("cluster %0d (case %s) checked: %0d words, %0d with out_err", output_id,
                           case_name[c_slot[output_id]], OUT_WORDS, error_words));
            c_checked[output_id] = 1'b1;
            output_id = -1;
            -> progress;
          end
        end
      end else if (out_valid === 1'b1) begin
        if (pending_ids.size() == 0)
          fail("out_valid rose with no cluster waiting for output");
        start_output(pending_ids.pop_front());
        check_word();
        output_word++;
        -> progress;
      end else if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_err !== 1'b0 || out_data !== 16'h0000) begin
        fail($sformatf("output not low between clusters: valid %b sof %b err %b data %h", out_valid, out_sof,
                       out_err, out_data));
      end

      // Deadlines
      if (output_id < 0 && pending_ids.size() > 0 && core_edges >= c_ref_edge[pending_ids[0]] + LATENCY)
        fail($sformatf("cluster %0d not output %0d cycles after its reference edge", pending_ids[0],
                       core_edges - c_ref_edge[pending_ids[0]]));
      if (output_id >= 0 && abort_armed && mark_count >= abort_mark &&
          core_edges >= mark_edge + WRITE_EFFECT + OUTPUT_STOP)
        fail($sformatf("cluster %0d: out_valid still high %0d core cycles after bit 31", output_id,
                       core_edges - mark_edge));
      if (mbist_fail !== 1'b0)
        fail("mbist_fail is not low");
    end
  end

  // Counters of each decoded cluster
  task automatic check_cluster_registers(int id);
    int slot;
    bit [15:0] value;
    bit [15:0] status;
    string stat_names [STAT_LINES];
    stat_names = '{"LDC_CORRECTED", "LDC_FAILED", "BIS_FAILED", "SYMBOLS_CORRECTED", "ERASURES"};
    slot = c_slot[id];

    // Read the counters
    reg_read(REG_CLUSTERS, value);
    if (value != clusters_expected[15:0])
      fail($sformatf("cluster %0d: CLUSTERS reads %0d, expected %0d", id, value, clusters_expected));
    for (int i = 0; i < STAT_LINES; i++) begin
      reg_read(REG_LDC_CORRECTED + i, value);
      if (value != case_stat(slot, i))
        fail($sformatf("cluster %0d (case %s): %s reads %0d, expected %0d", id, case_name[slot], stat_names[i],
                       value, case_stat(slot, i)));
    end

    // Check and clear the decode interrupts
    reg_read(REG_IRQ_STATUS, status);
    if (!status[0])
      fail($sformatf("cluster %0d: IRQ_STATUS.DECODED not set", id));
    if (status[1] != (case_stat(slot, 1) != 0))
      fail($sformatf("cluster %0d: IRQ_STATUS.LDC_FAIL is %b with %0d failed codewords", id, status[1],
                     case_stat(slot, 1)));
    if ((status & irq_enable_model) != 0 && irq !== 1'b1)
      fail($sformatf("cluster %0d: irq low with IRQ_STATUS 0x%04h", id, status));
    write(REG_IRQ_STATUS, IRQ_DECODED | IRQ_LDC_FAIL);
    reg_read(REG_IRQ_STATUS, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("cluster %0d: IRQ_STATUS 0x%04h after clearing DECODED and LDC_FAIL", id, status));
    if (irq !== ((status & irq_enable_model) != 0))
      fail($sformatf("cluster %0d: irq %b with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", id, irq, status,
                     irq_enable_model));
    note($sformatf("cluster %0d counters match case %s", id, case_name[slot]));
  endtask

  initial begin
    forever begin
      while (stats_ids.size() == 0)
        @(progress);
      check_cluster_registers(stats_ids[0]);
      void'(stats_ids.pop_front());
      stats_done++;
      -> progress;
    end
  end

  // Reset and common checks
  task automatic away_from_edges();
    while (edge_distance(now_ps()) < 500 || now_ps() - last_rx_edge_ps < 500 ||
           rx_edge_after(now_ps(), 1) - now_ps() < 500)
      #250;
  endtask

  // The next marked SPI write stops the output
  task automatic arm_abort();
    abort_mark = mark_count + 1;
    abort_armed = 1'b1;
  endtask

  task automatic drop_expected_outputs();
    foreach (pending_ids[i])
      note($sformatf("cluster %0d will not be output", pending_ids[i]));
    pending_ids.delete();
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    repeat (20)
      @(posedge core_clk);
    away_from_edges();
    rst_n = 1'b1;
    repeat (10)
      @(posedge core_clk);
    monitor_on = 1'b1;
    expect_reg(REG_ID, CHIP_ID, 16'hFFFF, "after reset");
    note("reset done, ID read");
  endtask

  task automatic check_status(bit [15:0] expected, bit [15:0] mask, string when);
    expect_reg(REG_STATUS, expected, mask, when);
  endtask

  task automatic check_busy_buffers(int count, string when);
    bit [15:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] + status[1] != count)
      fail($sformatf("%s: STATUS 0x%04h shows %0d busy buffers, expected %0d", when, status, status[0] + status[1],
                     count));
  endtask

  task automatic check_dropped(string when);
    bit [15:0] status;
    expect_reg(REG_DROPPED, dropped_expected[15:0], 16'hFFFF, when);
    reg_read(REG_IRQ_STATUS, status);
    if (status[2] != (dropped_expected > dropped_cleared))
      fail($sformatf("%s: IRQ_STATUS.DROP is %b with %0d clusters dropped since it was cleared", when, status[2],
                     dropped_expected - dropped_cleared));
    if (status[2]) begin
      write(REG_IRQ_STATUS, IRQ_DROP);
      expect_reg(REG_IRQ_STATUS, 16'h0000, IRQ_DROP, {when, ", DROP cleared"});
      dropped_cleared = dropped_expected;
    end
  endtask

  // Rx side of a soft reset release. The byte driven after the next edge is
  // taken one edge later. Offer sync bytes while the rx side must still be
  // in reset and plain bytes while it may be, and return so that the next
  // byte sent is taken at the first edge where it must be out of reset.
  task automatic rx_release(longint bit31_edge, int release_edges);
    longint refuse_until;
    longint accept_from;
    refuse_until = rx_edge_after(core_edge_ps(bit31_edge + 1), release_edges);
    accept_from = rx_edge_after(core_edge_ps(bit31_edge + WRITE_EFFECT), release_edges + 1);
    while (last_rx_edge_ps + 2 * RX_PERIOD_PS <= refuse_until)
      rx_byte(8'(random32()), 1'b1, -1);
    while (last_rx_edge_ps + 2 * RX_PERIOD_PS < accept_from)
      rx_byte(8'(random32()), 1'b0, -1);
  endtask

  // Wait until the cluster has reached a cycle after its reference edge
  task automatic wait_after_ref(int id, int cycles);
    wait_cluster_end(id);
    wait_edge(c_ref_edge[id] + cycles);
  endtask

  task automatic wait_output_word(int id, int word);
    while (!c_started[id])
      @(progress);
    wait_edge(c_launch_edge[id] + word);
  endtask

  task automatic wait_outputs_done();
    while (!(write_pending_id < 0 && !(rx_valid === 1'b1 && rx_tag_last >= 0) && pending_ids.size() == 0 &&
             output_id < 0 && stats_ids.size() == 0))
      @(progress);
  endtask

  // Register map after reset, with writes to every field
  task automatic check_register_map();
    bit [15:0] previous;
    bit [15:0] value;

    // Check the reset values
    for (int address = 0; address < 128; address++) begin
      if (address < 8'h1A || address == 8'h3F || address == 8'h7F) begin
        reg_read(address[6:0], value);
        if (value != ((address == 0) ? CHIP_ID : 16'h0000))
          fail($sformatf("register 0x%02h reads 0x%04h after reset", address, value));
      end
    end
    note("reset values checked");

    // Write every read-write field and read it back
    reg_write(REG_IRQ_ENABLE, 16'hFFFF, 1'b0, previous);
    expect_reg(REG_IRQ_ENABLE, 16'h000F, 16'hFFFF, "IRQ_ENABLE written with ones");
    reg_write(REG_IRQ_ENABLE, 16'h0005, 1'b0, previous);
    if (previous != 16'h000F)
      fail($sformatf("write to IRQ_ENABLE returned 0x%04h, not the old value 0x000F", previous));
    expect_reg(REG_IRQ_ENABLE, 16'h0005, 16'hFFFF, "IRQ_ENABLE");
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");
    write(REG_IRQ_ENABLE, 16'h0000);
    write(REG_CTRL, 16'hFFF8);
    expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL written outside its fields");
    write(REG_MBIST_CTRL, 16'h7FFF);
    expect_reg(REG_MBIST_CTRL, 16'h0003, 16'hFFFF, "MBIST_CTRL written with ALG 3");
    reg_write(REG_MBIST_CTRL, 16'h0001, 1'b0, previous);
    if (previous != 16'h0003)
      fail($sformatf("write to MBIST_CTRL returned 0x%04h, not 0x0003", previous));
    expect_reg(REG_MBIST_CTRL, 16'h0001, 16'hFFFF, "MBIST_CTRL written with ALG 1");
    write(REG_MBIST_CTRL, 16'h0000);

    // Write read-only and absent registers
    write(REG_ID, 16'h0000);
    write(REG_STATUS, 16'hFFFF);
    write(REG_CLUSTERS, 16'hFFFF);
    write(REG_DROPPED, 16'hFFFF);
    write(REG_MBIST_STATUS, 16'hFFFF);
    write(REG_LOG_INFO, 16'hFFFF);
    write(REG_IRQ_STATUS, 16'hFFFF);
    write(7'h0C, 16'hFFFF);
    write(7'h7F, 16'hFFFF);
    for (int address = 0; address < 8'h1A; address++) begin
      reg_read(address[6:0], value);
      if (value != ((address == 0) ? CHIP_ID : 16'h0000))
        fail($sformatf("register 0x%02h reads 0x%04h after writes to read-only registers", address, value));
    end
    expect_reg(7'h7F, 16'h0000, 16'hFFFF, "absent register written");
    note("register writes checked");
  endtask

  // Register traffic in the LDC decode of the first cluster
  task automatic registers_during_decode(int id, int busy);
    bit [15:0] value;
    bit [15:0] previous;
    wait_after_ref(id, LDC_START + 100);
    check_status(DECODING | RX_ACTIVE, DECODING | RX_ACTIVE | OUTPUT_ACTIVE | MBIST_ACTIVE,
                 "during decode, with the next cluster arriving");
    check_busy_buffers(busy, "during decode");
    reg_write(REG_IRQ_ENABLE, 16'h000E, 1'b0, previous);
    expect_reg(REG_IRQ_ENABLE, 16'h000E, 16'hFFFF, "IRQ_ENABLE written during decode");
    write(REG_ID, 16'hFFFF);
    expect_reg(REG_ID, CHIP_ID, 16'hFFFF, "ID written during decode");
    write(REG_CTRL, 16'hFFF8);
    expect_reg(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL written outside its fields during decode");
    write(REG_MBIST_CTRL, MBIST_START);
    expect_reg(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "START outside MBIST mode");
    write(REG_LOG_POP, 16'h0001);
    expect_reg(REG_CLUSTERS, clusters_expected[15:0], 16'hFFFF, "CLUSTERS during decode");
    reg_write(REG_IRQ_ENABLE, previous, 1'b0, value);
    if (value != 16'h000E)
      fail($sformatf("write to IRQ_ENABLE during decode returned 0x%04h", value));
    if (core_edges >= c_ref_edge[id] + LDC_END)
      fail("register traffic did not fit in the LDC decode");
    note($sformatf("register reads and writes done in the decode of cluster %0d", id));
  endtask

  // Tests
  task automatic test_workload();
    int ids [3];
    longint gap_ps [2];
    longint peak_start;
    longint peak_end;
    real mbps;
    foreach (ids[k])
      ids[k] = new_cluster(k % case_total, 1'b1);

    fork
      begin
        foreach (ids[k])
          send_cluster(ids[k], CLUSTER_BYTES, 0, 0);
        rx_idle(1);
      end
      begin
        wait_after_ref(ids[1], LDC_START + 1000);
        check_busy_buffers(2, "in the LDC decode of the second cluster");
      end
    join
    wait_outputs_done();

    // Output starts of consecutive clusters
    foreach (gap_ps[k])
      gap_ps[k] = (c_launch_edge[ids[k + 1]] - c_launch_edge[ids[k]]) * core_period_ps;
    mbps = USER_BYTES * 1.0e3 / ns((gap_ps[0] > gap_ps[1]) ? gap_ps[0] : gap_ps[1]);
    $display("FIGURE user_mbps %0.2f", mbps);

    // LDC decode of the second cluster while the third is written
    peak_start = core_edge_ps(c_ref_edge[ids[1]] + LDC_START);
    peak_end = core_edge_ps(c_ref_edge[ids[1]] + LDC_END);
    if (c_first_byte_ps[ids[2]] > peak_start || c_pad_ps[ids[2]] < peak_end)
      fail("the third cluster is not written through the LDC decode of the second");
    $display("FIGURE peak_start_ns %0d", peak_start / 1000);
    $display("FIGURE peak_end_ns %0d", peak_end / 1000);
  endtask

  // Frames cut by spi_csn, edges beyond the 32nd, and a frame right after rst_n
  task automatic spi_frame_checks();
    bit [15:0] value;
    bit [15:0] previous;
    write(REG_IRQ_ENABLE, 16'h0005);
    spi_acquire();
    spi_frame(1'b1, REG_IRQ_ENABLE, 16'h000A, 20, 1'b0, value);
    spi_frame(1'b1, REG_IRQ_ENABLE, 16'h000A, 31, 1'b0, value);
    spi_release();
    expect_reg(REG_IRQ_ENABLE, 16'h0005, 16'hFFFF, "after frames cut by spi_csn");
    spi_acquire();
    spi_frame(1'b1, REG_IRQ_ENABLE, 16'h0003, 40, 1'b0, value);
    spi_release();
    irq_enable_model = 16'h0003;
    expect_reg(REG_IRQ_ENABLE, 16'h0003, 16'hFFFF, "after a frame of 40 edges");
    note("frames cut by spi_csn and a long frame checked");

    spi_acquire();
    #(CSN_GAP_PS);
    away_from_edges();
    rst_n = 1'b0;
    #50000;
    away_from_edges();
    rst_n = 1'b1;
    irq_enable_model = 16'h0000;
    #1000;
    spi_frame(1'b1, REG_IRQ_ENABLE, 16'h0006, 32, 1'b0, previous);
    spi_release();
    irq_enable_model = 16'h0006;
    expect_reg(REG_IRQ_ENABLE, 16'h0006, 16'hFFFF, "first frame after rst_n rises");
    if (previous != 16'h0000)
      fail($sformatf("first frame after rst_n returned 0x%04h, not the reset value", previous));
    note("frame right after rst_n taken whole");
  endtask

  // rst_n in test mode, with an interrupt pending and a cluster arriving
  task automatic test_mode_reset();
    int cut;
    int next;
    write(REG_IRQ_ENABLE, IRQ_DROP);
    cut = new_cluster(0, 1'b0);
    next = new_cluster(0, 1'b0);
    send_cluster(cut, random_range(100, 300), 0, 0);
    send_cluster(next, random_range(100, 300), 0, 0);
    rx_idle(1);
    dropped_expected++;
    expect_reg(REG_IRQ_STATUS, IRQ_DROP, IRQ_DROP, "after an early rx_sync");
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.DROP enabled");

    // Raise test_mode, then pulse rst_n, which must act without the synchronizers
    away_from_edges();
    test_mode = 1'b1;
    repeat (3)
      @(posedge core_clk);
    away_from_edges();
    if (irq !== 1'b1)
      fail("irq fell when test_mode rose");
    rst_n = 1'b0;
    #1000;
    if (irq !== 1'b0)
      fail("irq still high with rst_n low in test mode");
    note("rst_n low in test mode, irq low");
    repeat (3)
      @(posedge core_clk);
    away_from_edges();
    rst_n = 1'b1;

    // Leave test mode once both domains would also be out of reset through their synchronizers
    repeat (3)
      @(posedge rx_clk);
    repeat (3)
      @(posedge core_clk);
    away_from_edges();
    test_mode = 1'b0;
    clusters_expected = 0;
    dropped_expected = 0;
    dropped_cleared = 0;
    irq_enable_model = 16'h0000;
    expect_reg(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "after rst_n in test mode");
    expect_reg(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "after rst_n in test mode");
    check_status(16'h0000, 16'hFFFF, "after rst_n in test mode");
    note("rst_n in test mode reset the core and dropped the cluster in progress");
  endtask

  // rst_n alone in mid-traffic, with register traffic before it
  task automatic test_reset_pin();
    int first;
    int second;
    int last;
    bit [15:0] value;
    bit [15:0] previous;
    longint rise_ps;

    check_register_map();
    spi_frame_checks();
    write(REG_IRQ_ENABLE, IRQ_DECODED | IRQ_LDC_FAIL);
    add_outside_error(1 % case_total, random_range(0, LDC_CODEWORDS - 1));
    first = new_cluster(0, 1'b1);
    second = new_cluster(1 % case_total, 1'b1);
    last = new_cluster(1 % case_total, 1'b1);
    rise_ps = 0;

    fork
      begin
        send_cluster(first, CLUSTER_BYTES, 0, 0);
        send_cluster(second, CLUSTER_BYTES, 0, 0);

        // Sync bytes in reset and up to the second rx_clk edge after it
        while (rst_n === 1'b0 || rise_ps == 0)
          rx_byte(8'(random32()), 1'b1, -1);
        rx_abort = 1'b0;
        while (last_rx_edge_ps + 2 * RX_PERIOD_PS <= rx_edge_after(rise_ps, 2))
          rx_byte(8'(random32()), 1'b1, -1);
        send_cluster(last, CLUSTER_BYTES, 0, random_range(1, 30));
        rx_idle(1);
      end

      begin
        registers_during_decode(first, 2);
        wait_output_word(first, 1000);
        check_status(OUTPUT_ACTIVE, OUTPUT_ACTIVE | DECODING | MBIST_ACTIVE, "during output");
        wait_output_word(first, random_range(20000, 32000));
        wait_stats(1);

        // Cut a write frame with a rst_n pulse
        spi_acquire();
        fork
          spi_frame(1'b1, REG_IRQ_ENABLE, 16'h000F, 32, 1'b0, value);
          begin
            automatic int cut_edge = random_range(4, 24);
            wait (spi_edges == cut_edge);
            #(random_range(1000, 20000));
            away_from_edges();
            rst_n = 1'b0;
            rx_abort = 1'b1;
            if (output_id >= 0)
              c_wanted[output_id] = 1'b0;
            output_id = -1;
            drop_expected_outputs();
            stats_ids.delete();
            #1000;
            if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_err !== 1'b0 || out_data !== 16'h0000)
              fail("output not stopped at once by rst_n");
            if (irq !== 1'b0 || mbist_fail !== 1'b0)
              fail("irq or mbist_fail not low in reset");
            note($sformatf("rst_n low at SPI edge %0d, output stopped", spi_edges));
            repeat (random_range(3, 12))
              @(posedge core_clk);
            away_from_edges();
            rst_n = 1'b1;
            rise_ps = now_ps();
            clusters_expected = 0;
            dropped_expected = 0;
            dropped_cleared = 0;
            irq_enable_model = 16'h0000;
            note($sformatf("rst_n high again at SPI edge %0d", spi_edges));
          end
        join
        spi_frame(1'b1, REG_IRQ_ENABLE, 16'h0003, 32, 1'b0, previous);
        spi_release();
        irq_enable_model = 16'h0003;
        if (previous != 16'h0000)
          fail($sformatf("IRQ_ENABLE was 0x%04h after the frame cut by rst_n", previous));
        expect_reg(REG_IRQ_ENABLE, 16'h0003, 16'hFFFF, "frame after the one cut by rst_n");
        expect_reg(REG_CLUSTERS, 16'h0000, 16'hFFFF, "after rst_n");
        note("frame cut by rst_n ignored, next frame taken whole");
      end
    join
    wait_outputs_done();
    check_dropped("after rst_n");
    test_mode_reset();
  endtask

  // CTRL.RX_SRST with the input idle, paused, sparse and at full rate
  task automatic rx_reset_round(int pattern, int slot);
    int id;
    int marks;
    int length;
    marks = mark_count;
    length = random_range(300, 2500);
    rx_sent = 0;
    fork
      begin
        if (pattern > 0) begin
          id = new_cluster(slot, 1'b0);
          send_cluster(id, length, (pattern == 2) ? 2 : 0, 0);
        end

        // Keep the pattern going until the reset has surely acted
        while (mark_count == marks ||
               last_rx_edge_ps < rx_edge_after(core_edge_ps(mark_edge + WRITE_EFFECT), 3)) begin
          if (pattern < 2) begin
            rx_idle(1);
          end else if (pattern == 2) begin
            rx_byte(8'(random32()), 1'b0, -1);
            rx_idle(3);
          end else begin
            rx_byte(8'(random32()), 1'b0, -1);
          end
        end

        // Bytes are refused in reset, then the release sequence
        while (mark_count < marks + 2)
          rx_byte(8'(random32()), 1'b1, -1);
        rx_release(mark_edge, 2);
      end

      begin
        if (pattern > 0)
          wait_rx_sent(length);
        if (pattern != 3)
          repeat (20)
            @(posedge rx_clk);
        write_marked(REG_CTRL, RX_SRST);
        if (pattern > 0)
          dropped_expected++;
        expect_reg(REG_CTRL, RX_SRST, 16'hFFFF, "RX_SRST set");
        check_dropped("after CTRL.RX_SRST");
        write_marked(REG_CTRL, 16'h0000);
      end
    join
    case (pattern)
      0: note("RX_SRST done with the input idle");
      1: note("RX_SRST done in a paused cluster, FIFO empty");
      2: note("RX_SRST done in a sparse cluster, at most one byte in the FIFO");
      default: note("RX_SRST done in a cluster at full rate, two or three bytes in the FIFO");
    endcase
  endtask

  task automatic test_reset_rx();
    int first;
    int last;
    first = new_cluster(0, 1'b1);
    last = new_cluster(1 % case_total, 1'b1);
    send_cluster(first, CLUSTER_BYTES, 0, 0);
    rx_reset_round(0, 1 % case_total);
    rx_reset_round(1, 1 % case_total);
    wait_output_word(first, 100);
    rx_reset_round(2, 1 % case_total);
    rx_idle(1);

    // CTRL.DEC_SRST late in the output of the first cluster
    wait_output_word(first, random_range(25000, 32000));
    arm_abort();
    write_marked(REG_CTRL, DEC_SRST);
    wait (output_id < 0);
    abort_armed = 1'b0;
    if (c_checked[first])
      fail($sformatf("cluster %0d output ran to its end through DEC_SRST", first));
    check_status(16'h0000, DECODING | OUTPUT_ACTIVE, "with DEC_SRST set");
    write(REG_CTRL, 16'h0000);
    note($sformatf("DEC_SRST pulsed in the output of cluster %0d", first));

    // The last round releases the input for the next cluster
    rx_reset_round(3, 1 % case_total);
    send_cluster(last, CLUSTER_BYTES, 0, 0);
    rx_idle(1);
    wait_outputs_done();
    check_dropped("after the soft resets");
  endtask

  // CTRL.DEC_SRST set in a decode and cleared just before the next cluster
  // ends, after an early and before a late rx_sync
  task automatic test_reset_dec();
    int cut;
    int first;
    int second;
    cut = new_cluster(1 % case_total, 1'b0);
    first = new_cluster(0, 1'b1);
    second = new_cluster(1 % case_total, 1'b1);

    fork
      begin
        // Bytes before the first rx_sync, then a cluster cut by an early one
        rx_garbage(200, 1'b0);
        send_cluster(cut, random_range(1000, 5000), 0, 0);
        dropped_expected++;
        note($sformatf("cluster %0d cut after %0d bytes by an early rx_sync", cut, rx_sent));
        send_cluster(first, CLUSTER_BYTES, 0, 0);

        // Bytes after the 76,880th are ignored until the next rx_sync
        rx_garbage(random_range(20, 200), 1'b0);
        rx_idle(random_range(0, 20));
        hold_until_mark = 1 << 30;
        send_cluster(second, CLUSTER_BYTES, 0, 0);
        rx_idle(1);
      end

      begin
        wait_cluster_end(first);
        check_dropped("after the early rx_sync");

        // Set in the LDC decode of the first cluster, held while the second is written
        wait_after_ref(first, random_range(LDC_START, LDC_END - 2000));
        write_marked(REG_CTRL, DEC_SRST);
        c_wanted[first] = 1'b0;
        drop_expected_outputs();
        expect_reg(REG_CTRL, DEC_SRST, 16'hFFFF, "DEC_SRST set");
        check_status(16'h0000, DECODING | OUTPUT_ACTIVE, "with DEC_SRST set");
        expect_reg(REG_CLUSTERS, 16'h0000, 16'hFFFF, "cluster dropped in decode");
        note($sformatf("DEC_SRST set in the decode of cluster %0d", first));

        // Clear it just before the second cluster's last byte
        wait (rx_holding);
        hold_until_mark = mark_count + 1;
        write_marked(REG_CTRL, 16'h0000);
        wait_cluster_end(second);
        note($sformatf("cluster %0d reference edge %0d cycles after bit 31 of the release", second,
                       c_ref_edge[second] - mark_edge));
        if (c_ref_edge[second] > mark_edge + WRITE_EFFECT + 2)
          fail($sformatf("cluster %0d did not end in the first cycles after the release", second));
      end
    join
    wait_outputs_done();
    check_dropped("after DEC_SRST");
  endtask

  // MBIST entered mid-cluster, runs on every macro, and left with a cluster arriving
  task automatic mbist_start(bit [1:0] algorithm);
    if (irq_rises != irq_rises_taken)
      fail($sformatf("irq rose %0d times between MBIST runs", irq_rises - irq_rises_taken));
    write(REG_IRQ_STATUS, IRQ_MBIST_DONE);
    write(REG_IRQ_ENABLE, IRQ_MBIST_DONE);
    write_marked(REG_MBIST_CTRL, MBIST_START | algorithm);
    expect_reg(REG_MBIST_STATUS, MBIST_BUSY, 16'hFFFF, "MBIST running");
    expect_reg(REG_MBIST_CTRL, {14'h0, algorithm}, 16'hFFFF, "MBIST_CTRL while running");
  endtask

  // The run's own START must take effect within WRITE_EFFECT cycles of its bit
  // 31, and irq rises one cycle after the DONE edge.
  task automatic mbist_done(longint start_mark, int length, string what, output longint irq_edge);
    longint cycles;
    wait (irq_rises > irq_rises_taken);
    irq_edge = irq_rise_edges[irq_rises_taken];
    irq_rises_taken++;
    cycles = irq_edge - start_mark;
    note($sformatf("MBIST %s: irq rose %0d core cycles after bit 31 of START, run of %0d cycles", what, cycles,
                   length));
    if (cycles < length + 2 || cycles > length + 1 + WRITE_EFFECT)
      fail($sformatf("MBIST %s: irq rose %0d core cycles after bit 31 of START, expected %0d to %0d", what, cycles,
                     length + 2, length + 1 + WRITE_EFFECT));
  endtask

  // Fault-free macros, DONE alone, and the interrupt cleared
  task automatic mbist_result(string what);
    expect_reg(REG_MBIST_STATUS, MBIST_DONE, 16'hFFFF, {"MBIST_STATUS after ", what});
    expect_reg(REG_MBIST_FAILMAP, 16'h0000, 16'hFFFF, {"MBIST_FAILMAP after ", what});
    expect_reg(REG_LOG_INFO, 16'h0000, 16'h8000, {"LOG_INFO.VALID after ", what});
    expect_reg(REG_IRQ_STATUS, IRQ_MBIST_DONE, IRQ_MBIST_DONE, {"IRQ_STATUS.MBIST_DONE after ", what});
    if (mbist_fail !== 1'b0)
      fail($sformatf("mbist_fail high after %s on fault-free macros", what));
    write(REG_IRQ_STATUS, IRQ_MBIST_DONE);
    expect_reg(REG_IRQ_STATUS, 16'h0000, IRQ_MBIST_DONE, {"IRQ_STATUS.MBIST_DONE cleared after ", what});
    if (irq !== 1'b0)
      fail($sformatf("irq high after MBIST_DONE was cleared after %s", what));
  endtask

  // A START with another algorithm in the run must change nothing
  task automatic mbist_run(bit [1:0] algorithm, bit [1:0] second, int length);
    longint start_mark;
    longint irq_edge;
    string what;
    what = $sformatf("ALG %0d run with a START of ALG %0d in it", algorithm, second);
    mbist_start(algorithm);
    start_mark = mark_edge;
    wait_edge(start_mark + SECOND_START);
    write(REG_MBIST_CTRL, MBIST_START | second);
    expect_reg(REG_MBIST_STATUS, MBIST_BUSY, 16'hFFFF, {"MBIST_STATUS after a second START in the ", what});
    mbist_done(start_mark, length, what, irq_edge);
    mbist_result(what);
  endtask

  // START taking effect a given number of cycles after the DONE edge of a
  // checkerboard run. Up to the DONE edge itself the run is busy and the
  // START must be ignored, and one cycle later it must begin a new run.
  task automatic mbist_start_at_end(int offset);
    longint first_mark;
    longint first_irq;
    longint second_mark;
    longint second_irq;
    string what;
    what = $sformatf("checkerboard run with a START %0d cycles after its DONE edge", offset);
    mbist_start(2'd2);
    first_mark = mark_edge;
    write_placed(REG_MBIST_CTRL, MBIST_START | 16'h0002, CHECKER_RUN + offset);
    second_mark = mark_edge;
    mbist_done(first_mark, CHECKER_RUN, what, first_irq);
    note($sformatf("START took effect %0d cycles after bit 31 if the run took %0d, the placed one %0d after DONE",
                   first_irq - first_mark - CHECKER_RUN - 1, CHECKER_RUN, offset));

    // Ignored up to the DONE edge
    if (offset <= 0) begin
      mbist_result(what);
      return;
    end

    // A new run of its own length from the first cycle after the end
    expect_reg(REG_MBIST_STATUS, MBIST_BUSY, 16'hFFFF, {"MBIST_STATUS in the run started by a ", what});
    expect_reg(REG_IRQ_STATUS, IRQ_MBIST_DONE, IRQ_MBIST_DONE, {"IRQ_STATUS.MBIST_DONE of the ", what});
    write(REG_IRQ_STATUS, IRQ_MBIST_DONE);
    expect_reg(REG_IRQ_STATUS, 16'h0000, IRQ_MBIST_DONE, {"IRQ_STATUS.MBIST_DONE cleared in the run after the ", what});
    if (irq !== 1'b0)
      fail($sformatf("irq high after MBIST_DONE was cleared in the run after the %s", what));
    mbist_done(second_mark, CHECKER_RUN, "run started in the first cycle after the previous run", second_irq);
    if (second_irq - second_mark != first_irq - first_mark)
      fail($sformatf("MBIST run started in the first cycle after a run: irq rose %0d cycles after bit 31, not %0d",
                     second_irq - second_mark, first_irq - first_mark));
    mbist_result("the run started in the first cycle after the previous run");
  endtask

  task automatic test_mbist();
    int first;
    int second;
    int waiting;
    int last;
    bit [15:0] status;
    bit leaving;
    first = new_cluster(0, 1'b1);
    second = new_cluster(1 % case_total, 1'b0);
    waiting = new_cluster(1 % case_total, 1'b0);
    last = new_cluster(1 % case_total, 1'b1);
    status = 16'h0000;
    leaving = 1'b0;

    // START outside MBIST mode is ignored
    write(REG_MBIST_CTRL, MBIST_START);
    repeat (50)
      @(posedge core_clk);
    expect_reg(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "START outside MBIST mode");

    fork
      begin
        send_cluster(first, CLUSTER_BYTES, 0, 0);
        send_cluster(second, CLUSTER_BYTES, 0, 0);
        rx_abort = 1'b0;

        // A cluster arrives while the mode is left
        wait (leaving);
        send_cluster(waiting, CLUSTER_BYTES, 0, 0);
        rx_abort = 1'b0;
        send_cluster(last, CLUSTER_BYTES, 1, 0);
        rx_idle(1);
      end

      begin
        wait_output_word(first, random_range(20000, 32000));
        wait_stats(1);

        // Enter the mode mid-cluster
        arm_abort();
        write_marked(REG_CTRL, MBIST_MODE);
        dropped_expected++;
        wait (output_id < 0);
        abort_armed = 1'b0;
        do
          reg_read(REG_STATUS, status);
        while (!status[5]);
        if (status != MBIST_ACTIVE)
          fail($sformatf("STATUS 0x%04h in MBIST mode", status));
        rx_abort = 1'b1;
        check_dropped("after MBIST entry");

        // Runs on the fault-free macros, each with a START of another algorithm in it
        irq_rises_taken = irq_rises;
        mbist_run(2'd3, 2'd1, BOTH_RUN);
        mbist_run(2'd2, 2'd1, CHECKER_RUN);
        mbist_run(2'd0, 2'd1, BOTH_RUN);

        // START in the cycle before the end of a run, in its last cycle, and in the first cycle after it
        mbist_start_at_end(-1);
        mbist_start_at_end(0);
        mbist_start_at_end(1);
        if (irq_rises != irq_rises_taken)
          fail($sformatf("irq rose %0d times after the last MBIST run", irq_rises - irq_rises_taken));
        write(REG_IRQ_ENABLE, 16'h0000);

        // Leave the mode a third of the way into a cluster, then start a clean cluster
        leaving = 1'b1;
        repeat (40000)
          @(posedge core_clk);
        write(REG_CTRL, 16'h0000);
        do
          reg_read(REG_STATUS, status);
        while (status[5]);
        rx_abort = 1'b1;
        note("MBIST mode left");
      end
    join
    wait_outputs_done();
    check_dropped("after MBIST");
    if (!c_checked[last])
      fail("the cluster sent after MBIST mode was left was not decoded");
  endtask

  // Final checks and verdict
  task automatic finish_run();
    bit [15:0] status;
    int checked;
    wait_outputs_done();
    checked = 0;
    for (int i = 0; i < cluster_total; i++) begin
      if (c_ended[i] && c_wanted[i] && !c_checked[i])
        fail($sformatf("cluster %0d was never checked at the output", i));
      checked += c_checked[i];
    end
    reg_read(REG_STATUS, status);
    if (status != 16'h0000)
      fail($sformatf("STATUS 0x%04h at the end, expected idle", status));
    expect_reg(REG_CLUSTERS, clusters_expected[15:0], 16'hFFFF, "at the end");
    expect_reg(REG_DROPPED, dropped_expected[15:0], 16'hFFFF, "at the end");
    if (mbist_fail !== 1'b0)
      fail("mbist_fail high at the end");
    foreach (latencies[i])
      if (latencies[i] != LATENCY)
        fail("latency spread");
    note($sformatf("%0d clusters checked at the output, %0d outputs stopped on purpose, %0d dropped at the input",
                   checked, aborted_outputs, dropped_expected));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real watchdog_ms;

    // Drive every input at time zero
    core_clk = 1'b0;
    rx_clk = 1'b0;
    rst_n = 1'b0;
    spi_sck = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    rx_data = 8'h00;
    rx_valid = 1'b0;
    rx_sync = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;

    // Options
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase_ps=%d", rx_first_ps));
    core_period_ps = longint'(period_ns * 1000.0);
    core_first_ps = core_period_ps - core_period_ps / 2;
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random32());
    note($sformatf("test %s, reset %s, seed %0d, core_clk %0d ps, first rx_clk edge at %0d ps", test_name,
                   reset_kind, seed, core_period_ps, rx_first_ps));
    if (core_period_ps < 1000 || rx_first_ps < 1000)
      fail("core_clk period or rx_clk phase out of range");
    fork
      run_core_clock();
      run_rx_clock();
    join_none

    // Cases
    if (case_list.len() == 0)
      fail("no +cases given");
    load_cases();

    // Watchdog, from the clusters the test sends
    watchdog_ms = (test_name == "resets") ? 5.5 : 6.5;
    fork
      begin
        #(watchdog_ms * 1.0e9);
        fail($sformatf("watchdog: run not finished after %0.2f ms", watchdog_ms));
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "resets":
        case (reset_kind)
          "pin": test_reset_pin();
          "rx": test_reset_rx();
          "dec": test_reset_dec();
          default: fail($sformatf("unknown +reset=%s", reset_kind));
        endcase
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
