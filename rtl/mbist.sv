// Memory built-in self test

module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Register file
  input  logic         mbist_mode,
  input  logic         start,
  input  logic [1:0]   alg,
  input  logic         log_pop,
  output logic         active,
  output logic         busy,
  output logic         done,
  output logic         run_end,
  output logic         fail,
  output logic [11:0]  failmap,
  output logic         log_full,
  output logic         stalled,
  output logic [2:0]   log_count,
  output logic         log_valid,
  output logic [3:0]   log_macro,
  output logic [3:0]   log_step,
  output logic [10:0]  log_address,
  output logic [63:0]  log_bits,

  // Functional units
  output logic         func_hold,

  // BIST ports of both buffers
  output logic         bist_en,
  output logic         bist_men_bank,
  output logic         bist_men_small,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [10:0]  bist_addr,
  output logic [63:0]  bist_din,
  input  logic [383:0] bist_dout0,
  input  logic [383:0] bist_dout1
);

  localparam int Macros = 12;
  localparam logic [10:0] LastAddress = 11'd2047;

  // Mode switch states
  typedef enum logic [2:0] {
    ModeFunc,
    ModeHold,
    ModeSwitch,
    ModeActive,
    ModeDrain,
    ModeRelease
  } mode_state_t;

  // One access in flight
  typedef struct packed {
    logic        valid;
    logic        read;
    logic        write;
    logic        phase;
    logic [3:0]  step;
    logic [10:0] address;
    logic        squashed;
  } access_t;

  mode_state_t mode_state;
  logic [2:0]  mode_count;
  logic        run_clk;
  logic        gate_enable;

  // Switch between functional and BIST ports
  // The counts keep every macro quiet for several cycles on both sides of the A_BIST_EN change,
  // which covers the soft-reset delay of the functional units and the registers beside the macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_state <= ModeFunc;
      mode_count <= '0;
    end else begin
      mode_count <= mode_count + 3'd1;
      unique case (mode_state)
        ModeFunc: begin
          mode_count <= '0;
          if (mbist_mode) begin
            mode_state <= ModeHold;
          end
        end
        ModeHold: begin
          if (mode_count == 3'd7) begin
            mode_state <= mbist_mode ? ModeSwitch : ModeRelease;
          end
        end
        ModeSwitch: begin
          if (mode_count == 3'd7) begin
            mode_state <= mbist_mode ? ModeActive : ModeDrain;
          end
        end
        ModeActive: begin
          mode_count <= '0;
          if (!mbist_mode) begin
            mode_state <= ModeDrain;
          end
        end
        ModeDrain: begin
          if (mode_count == 3'd7) begin
            mode_state <= ModeRelease;
          end
        end
        ModeRelease: begin
          if (mode_count == 3'd7) begin
            mode_state <= ModeFunc;
          end
        end
        default: begin
          mode_state <= ModeFunc;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_hold <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      func_hold <= (mode_state != ModeFunc) | mbist_mode;
      bist_en <= (mode_state == ModeSwitch)
               | (mode_state == ModeActive)
               | (mode_state == ModeDrain && mode_count != 3'd7);
    end
  end

  assign active = (mode_state == ModeActive);

  // Gate the test engine outside MBIST mode
  assign gate_enable = (mode_state != ModeFunc) | mbist_mode;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .test_mode(test_mode),
    .gated_clk(run_clk)
  );

  // Element table
  function automatic logic element_reads(input logic [3:0] step);
    return (step >= 4'd1 && step <= 4'd5) || step == 4'd7 || step == 4'd9;
  endfunction

  function automatic logic element_writes(input logic [3:0] step);
    return step <= 4'd4 || step == 4'd6 || step == 4'd8;
  endfunction

  function automatic logic element_down(input logic [3:0] step);
    return step == 4'd3 || step == 4'd4;
  endfunction

  // Data of an access as {odd bits, even bits}
  function automatic logic [1:0] write_pattern(input logic [3:0] step, input logic odd_address);
    unique case (step)
      4'd1, 4'd3: return 2'b11;
      4'd6:       return odd_address ? 2'b10 : 2'b01;
      4'd8:       return odd_address ? 2'b01 : 2'b10;
      default:    return 2'b00;
    endcase
  endfunction

  function automatic logic [1:0] read_pattern(input logic [3:0] step, input logic odd_address);
    unique case (step)
      4'd2, 4'd4: return 2'b11;
      4'd7:       return odd_address ? 2'b10 : 2'b01;
      4'd9:       return odd_address ? 2'b01 : 2'b10;
      default:    return 2'b00;
    endcase
  endfunction

  // Sequencer
  logic        running;
  logic        issuing;
  logic        halted;
  logic [1:0]  gap;
  logic [3:0]  seq_step;
  logic [10:0] seq_address;
  logic        seq_phase;
  logic [3:0]  last_step;
  logic        march_only;
  logic        abandon;
  logic        issue;
  logic        op_read;
  logic        op_write;
  logic        element_end;
  logic        pipe_empty;
  logic        halt_first;
  logic        resume;
  access_t     stage_issue;
  access_t     stage1;
  access_t     stage2;
  access_t     stage3;
  access_t     next_op;
  logic        squash_issue;
  logic        squash1;
  logic        squash2;
  logic        squash3;
  logic        compare_valid;
  logic        halt_prev;
  logic        finish;

  assign abandon = running & (mode_state != ModeActive);
  assign last_step = march_only ? 4'd5 : 4'd9;
  assign issue = running & issuing & ~halted & (gap == 2'd0);

  assign op_read = element_reads(seq_step) & ~seq_phase;
  assign op_write = element_writes(seq_step) & (seq_phase | ~element_reads(seq_step));
  assign element_end = (op_write | ~element_writes(seq_step))
                     & (element_down(seq_step) ? (seq_address == 11'd0) : (seq_address == LastAddress));

  always_comb begin
    next_op = '0;
    next_op.valid = issue;
    next_op.read = issue & op_read;
    next_op.write = issue & op_write;
    next_op.phase = seq_phase;
    next_op.step = seq_step;
    next_op.address = seq_address;
  end

  // Squash the reads issued after the last write when a failure halts the run
  // These reads are issued again on resume. Reads issued before a later write cannot be
  // repeated, so their results are kept and logged.
  assign halt_first = halted & ~halt_prev;
  assign squash_issue = halt_first & stage_issue.read;
  assign squash1 = halt_first & stage1.read & ~stage_issue.write;
  assign squash2 = halt_first & stage2.read & ~stage_issue.write & ~stage1.write;
  assign squash3 = halt_first & stage3.read & ~stage_issue.write & ~stage1.write & ~stage2.write;

  assign pipe_empty = ~stage_issue.valid & ~stage1.valid & ~stage2.valid & ~stage3.valid;

  // Resume once the failures of the halt are in the log
  logic fifo_empty;

  assign resume = halted & ~halt_first & pipe_empty & fifo_empty;
  assign finish = running & ~issuing & ~halted & pipe_empty & fifo_empty & (gap == 2'd0) & ~abandon;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      halt_prev <= 1'b0;
      gap <= '0;
      seq_step <= '0;
      seq_address <= '0;
      seq_phase <= 1'b0;
      march_only <= 1'b0;
    end else begin
      halt_prev <= halted;
      if (start) begin
        running <= 1'b1;
        issuing <= 1'b1;
        gap <= '0;
        march_only <= (alg == 2'd1);
        seq_step <= (alg == 2'd2) ? 4'd6 : 4'd0;
        seq_address <= '0;
        seq_phase <= 1'b0;
      end else if (abandon) begin
        running <= 1'b0;
        issuing <= 1'b0;
      end else if (halt_first) begin
        gap <= '0;
        if (squash3) begin
          issuing <= 1'b1;
          {seq_step, seq_address, seq_phase} <= {stage3.step, stage3.address, stage3.phase};
        end else if (squash2) begin
          issuing <= 1'b1;
          {seq_step, seq_address, seq_phase} <= {stage2.step, stage2.address, stage2.phase};
        end else if (squash1) begin
          issuing <= 1'b1;
          {seq_step, seq_address, seq_phase} <= {stage1.step, stage1.address, stage1.phase};
        end else if (squash_issue) begin
          issuing <= 1'b1;
          {seq_step, seq_address, seq_phase} <= {stage_issue.step, stage_issue.address, stage_issue.phase};
        end
      end else if (issue) begin
        if (element_reads(seq_step) && element_writes(seq_step) && !seq_phase) begin
          seq_phase <= 1'b1;
        end else if (element_end) begin
          seq_phase <= 1'b0;
          gap <= 2'd3;
          if (seq_step == last_step) begin
            issuing <= 1'b0;
          end else begin
            seq_step <= seq_step + 4'd1;
            seq_address <= element_down(seq_step + 4'd1) ? LastAddress : 11'd0;
          end
        end else begin
          seq_phase <= 1'b0;
          seq_address <= element_down(seq_step) ? seq_address - 11'd1 : seq_address + 11'd1;
        end
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end else if (finish) begin
        running <= 1'b0;
      end
    end
  end

  // Access pipeline, aligned with the read latency of the buffers
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_issue <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else if (abandon) begin
      stage_issue <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage_issue <= next_op;
      stage1 <= stage_issue;
      stage1.squashed <= stage_issue.squashed | squash_issue;
      stage2 <= stage1;
      stage2.squashed <= stage1.squashed | squash1;
      stage3 <= stage2;
      stage3.squashed <= stage2.squashed | squash2;
    end
  end

  // Drive the BIST ports
  logic [1:0] din_pattern;

  assign din_pattern = write_pattern(stage_issue.step, stage_issue.address[0]);
  assign bist_men_bank = stage_issue.valid;
  assign bist_men_small = stage_issue.valid & (stage_issue.address[10:8] == 3'd0);
  assign bist_wen = stage_issue.write;
  assign bist_ren = stage_issue.read;
  assign bist_addr = stage_issue.address;
  assign bist_din = {32{din_pattern}};

  // Compare read data, valid three cycles after the request
  logic [1:0]       expect_pattern;
  logic [63:0]      expect_word;
  logic [63:0]      mismatch [Macros];
  logic [Macros-1:0] macro_fail;
  logic [Macros-1:0] macro_used;
  logic             any_fail;

  assign expect_pattern = read_pattern(stage3.step, stage3.address[0]);
  assign expect_word = {32{expect_pattern}};
  assign compare_valid = stage3.valid & stage3.read & ~stage3.squashed & ~squash3;

  always_comb begin
    for (int m = 0; m < Macros; m++) begin
      if (m < 6) begin
        mismatch[m] = bist_dout0[64*m +: 64] ^ expect_word;
      end else begin
        mismatch[m] = bist_dout1[64*(m-6) +: 64] ^ expect_word;
      end
      macro_used[m] = (m % 6 != 5) || (stage3.address[10:8] == 3'd0);
      macro_fail[m] = compare_valid & macro_used[m] & (|mismatch[m]);
    end
  end

  assign any_fail = |macro_fail;

  // Hold failing reads until their vectors are in the log
  // Two slots suffice: a halt keeps the failing read and at most one read issued before a later write.
  logic [63:0]       slot_bits [2][Macros];
  logic [Macros-1:0] slot_mask [2];
  logic [10:0]       slot_address [2];
  logic [3:0]        slot_step [2];
  logic              fifo_write_ptr;
  logic              fifo_read_ptr;
  logic [1:0]        fifo_count;
  logic [Macros-1:0] head_mask;
  logic [Macros-1:0] head_pick;
  logic [3:0]        head_macro;
  logic              log_push;
  logic              head_last;

  assign fifo_empty = (fifo_count == 2'd0);

  always_ff @(posedge run_clk) begin
    if (any_fail) begin
      for (int m = 0; m < Macros; m++) begin
        slot_bits[fifo_write_ptr][m] <= mismatch[m];
      end
      slot_address[fifo_write_ptr] <= stage3.address;
      slot_step[fifo_write_ptr] <= stage3.step;
    end
  end

  // Pick the lowest failing macro of the head slot
  assign head_mask = slot_mask[fifo_read_ptr];

  always_comb begin
    head_pick = '0;
    head_macro = '0;
    for (int m = Macros - 1; m >= 0; m--) begin
      if (head_mask[m]) begin
        head_pick = '0;
        head_pick[m] = 1'b1;
        head_macro = 4'(m);
      end
    end
  end

  assign log_push = ~fifo_empty & ((log_count != 3'd4) | log_pop);
  assign head_last = (head_mask == head_pick);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mask[0] <= '0;
      slot_mask[1] <= '0;
      fifo_write_ptr <= 1'b0;
      fifo_read_ptr <= 1'b0;
      fifo_count <= '0;
      halted <= 1'b0;
    end else if (abandon || start) begin
      slot_mask[0] <= '0;
      slot_mask[1] <= '0;
      fifo_write_ptr <= 1'b0;
      fifo_read_ptr <= 1'b0;
      fifo_count <= '0;
      halted <= 1'b0;
    end else begin
      if (log_push) begin
        slot_mask[fifo_read_ptr] <= head_mask & ~head_pick;
      end
      if (any_fail) begin
        slot_mask[fifo_write_ptr] <= macro_fail;
        fifo_write_ptr <= ~fifo_write_ptr;
        halted <= 1'b1;
      end else if (resume) begin
        halted <= 1'b0;
      end
      if (log_push && head_last) begin
        fifo_read_ptr <= ~fifo_read_ptr;
      end
      fifo_count <= fifo_count + {1'b0, any_fail} - {1'b0, log_push & head_last};
    end
  end

  // The register file passes on a START only in MBIST mode with no run busy, and a LOG_POP only with an entry in the log
  start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
      !start || (active && !running)
  );

  pop_when_valid : assert property (
    @(posedge clk) disable iff (!rst_n)
      !log_pop || log_valid
  );

  fifo_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
      !any_fail || fifo_count != 2'd2 || (log_push && head_last)
  );

  // Failure log
  logic [3:0]  entry_macro [4];
  logic [3:0]  entry_step [4];
  logic [10:0] entry_address [4];
  logic [63:0] entry_bits [4];
  logic [1:0]  log_head;
  logic [1:0]  log_tail;

  assign log_tail = log_head + log_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_head <= '0;
      log_count <= '0;
      for (int e = 0; e < 4; e++) begin
        entry_macro[e] <= '0;
        entry_step[e] <= '0;
        entry_address[e] <= '0;
        entry_bits[e] <= '0;
      end
    end else if (start) begin
      log_head <= '0;
      log_count <= '0;
    end else begin
      if (log_push) begin
        entry_macro[log_tail] <= head_macro;
        entry_step[log_tail] <= slot_step[fifo_read_ptr];
        entry_address[log_tail] <= slot_address[fifo_read_ptr];
        entry_bits[log_tail] <= slot_bits[fifo_read_ptr][head_macro];
      end
      if (log_pop) begin
        log_head <= log_head + 2'd1;
      end
      log_count <= log_count + {2'd0, log_push} - {2'd0, log_pop};
    end
  end

  assign log_full = (log_count == 3'd4);
  assign log_valid = (log_count != 3'd0);
  assign log_macro = log_valid ? entry_macro[log_head] : 4'd0;
  assign log_step = log_valid ? entry_step[log_head] : 4'd0;
  assign log_address = log_valid ? entry_address[log_head] : 11'd0;
  assign log_bits = log_valid ? entry_bits[log_head] : 64'd0;

  // Run status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      run_end <= 1'b0;
      fail <= 1'b0;
      failmap <= '0;
    end else begin
      run_end <= finish;
      if (start) begin
        done <= 1'b0;
        fail <= 1'b0;
        failmap <= '0;
      end else begin
        if (finish) begin
          done <= 1'b1;
        end
        if (any_fail) begin
          fail <= 1'b1;
          failmap <= failmap | macro_fail;
        end
      end
    end
  end

  assign busy = running;
  assign stalled = running & ~fifo_empty & log_full;

endmodule
