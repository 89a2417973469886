// Decoder control

module decode_ctrl #(
  parameter int LANES = 2,
  parameter int N = (LANES == 2) ? 45000 : 24000,
  parameter int OUT_LEAD = 8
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

  localparam int BIS_CODEWORDS = 24;
  localparam int LDC_CODEWORDS = 304;

  // Slot length
  localparam int BEATS = 8 / LANES;
  localparam int READ_INTERVAL = (BEATS > 2) ? BEATS : 2;

  // The lanes present their first read one cycle into the slot and get the data three cycles later.
  // Chien needs its start cycle, two stages after the last step, and the write-back start cycle.
  localparam int LANES_CYCLES = 4 + 30 * READ_INTERVAL + BEATS;
  localparam int CHIEN_CYCLES = 1 + 248 / LANES + 2 + 1;
  localparam int KES_CYCLES = 1 + 32 + 32;
  localparam int PIPELINE_CYCLES = (LANES_CYCLES > CHIEN_CYCLES) ? LANES_CYCLES : CHIEN_CYCLES;
  localparam int SLOT = (PIPELINE_CYCLES > KES_CYCLES) ? PIPELINE_CYCLES : KES_CYCLES;
  localparam int SLOT_BITS = $clog2(SLOT);

  // Schedule in cycles after the reference edge
  localparam int BIS_START = 15;
  localparam int MAP_START = BIS_START + (BIS_CODEWORDS + 3) * SLOT + 9;
  localparam int MAP_CYCLES = 31 * 25 + 5;
  localparam int LDC_START = MAP_START + MAP_CYCLES + 5;
  localparam int DECODE_END = LDC_START + (LDC_CODEWORDS + 3) * SLOT + 1;
  localparam int OUT_START = N - OUT_LEAD - 1;
  localparam int TIMER_BITS = $clog2(N);

  // Check the build
  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("decode_ctrl: LANES is %0d, not 2, 4 or 8", LANES);
  end

  if (OUT_START <= DECODE_END) begin : g_start_check
    $error("decode_ctrl: out_start at %0d comes before the decoding ends at %0d", OUT_START, DECODE_END);
  end

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] DECODE = 2'd2;
  localparam logic [1:0] OUTPUT = 2'd3;

  // Buffer states
  logic [1:0] state [2];
  logic accept;

  assign accept = fill_done && !soft_rst && !decoding && state[fill_buffer] == FILL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      dec_buffer <= 1'b0;
      out_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (out_done && out_buffer == 1'(b) && state[b] == OUTPUT) begin
          state[b] <= FREE;
        end
        if (out_start && dec_buffer == 1'(b)) begin
          state[b] <= OUTPUT;
        end
        // The writer fills one buffer at a time, so a new claim ends any other fill
        if (fill_start && state[b] == FILL) begin
          state[b] <= FREE;
        end
        if (fill_buffer == 1'(b)) begin
          if (fill_start) begin
            state[b] <= FILL;
          end
          if (fill_abort && state[b] == FILL) begin
            state[b] <= FREE;
          end
          if (fill_done && state[b] == FILL) begin
            state[b] <= accept ? DECODE : FREE;
          end
        end
        // A decoder reset frees every buffer that is not being filled
        if (soft_rst && (state[b] == DECODE || state[b] == OUTPUT)) begin
          state[b] <= FREE;
        end
      end
      if (accept) begin
        dec_buffer <= fill_buffer;
      end
      if (out_start) begin
        out_buffer <= dec_buffer;
      end
    end
  end

  assign mode0 = state[0];
  assign mode1 = state[1];
  assign buf_busy = {state[1] != FREE, state[0] != FREE};
  assign free_valid = state[0] == FREE || state[1] == FREE;
  assign free_buffer = state[0] != FREE;

  // Cycle count of the cluster being decoded
  logic [TIMER_BITS - 1:0] timer;
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      timer <= '0;
      decoding <= 1'b0;
      cluster_decoded <= 1'b0;
      out_start <= 1'b0;
      output_active <= 1'b0;
    end else if (soft_rst) begin
      running <= 1'b0;
      timer <= '0;
      decoding <= 1'b0;
      cluster_decoded <= 1'b0;
      out_start <= 1'b0;
      output_active <= 1'b0;
    end else begin
      cluster_decoded <= 1'b0;
      out_start <= 1'b0;
      if (accept) begin
        running <= 1'b1;
        decoding <= 1'b1;
        timer <= TIMER_BITS'(1);
      end else if (running) begin
        timer <= timer + TIMER_BITS'(1);
        if (timer == TIMER_BITS'(DECODE_END - 1)) begin
          cluster_decoded <= 1'b1;
          decoding <= 1'b0;
        end
        if (timer == TIMER_BITS'(OUT_START - 1)) begin
          out_start <= 1'b1;
          running <= 1'b0;
        end
      end
      if (out_start) begin
        output_active <= 1'b1;
      end else if (out_done) begin
        output_active <= 1'b0;
      end
    end
  end

  // Slots of the BIS and LDC phases
  logic bis_phase;
  logic ldc_phase;
  logic [SLOT_BITS - 1:0] slot_cycle;
  logic [8:0] slot;
  logic [8:0] slot_count;
  logic map_start;

  assign slot_count = bis_phase ? 9'(BIS_CODEWORDS + 3) : 9'(LDC_CODEWORDS + 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bis_phase <= 1'b0;
      ldc_phase <= 1'b0;
      slot_cycle <= '0;
      slot <= '0;
      map_start <= 1'b0;
    end else if (soft_rst) begin
      bis_phase <= 1'b0;
      ldc_phase <= 1'b0;
      slot_cycle <= '0;
      slot <= '0;
      map_start <= 1'b0;
    end else begin
      map_start <= running && timer == TIMER_BITS'(MAP_START - 1);
      if (running && (timer == TIMER_BITS'(BIS_START - 1) || timer == TIMER_BITS'(LDC_START - 1))) begin
        bis_phase <= timer == TIMER_BITS'(BIS_START - 1);
        ldc_phase <= timer == TIMER_BITS'(LDC_START - 1);
        slot_cycle <= '0;
        slot <= '0;
      end else if (bis_phase || ldc_phase) begin
        if (slot_cycle == SLOT_BITS'(SLOT - 1)) begin
          slot_cycle <= '0;
          slot <= slot + 9'd1;
          if (slot == slot_count - 9'd1) begin
            bis_phase <= 1'b0;
            ldc_phase <= 1'b0;
          end
        end else begin
          slot_cycle <= slot_cycle + SLOT_BITS'(1);
        end
      end
    end
  end

  // Stage starts: lanes on codeword k, the solver on k-1 and Chien on k-2 at the start of slot k;
  // write-back of k-2 starts in the last cycle of slot k
  logic coding;
  logic [8:0] codewords;
  logic lanes_start;
  logic kes_start;
  logic chien_start;
  logic final_start;
  logic [8:0] final_codeword;

  assign coding = bis_phase || ldc_phase;
  assign codewords = bis_phase ? 9'(BIS_CODEWORDS) : 9'(LDC_CODEWORDS);
  assign lanes_start = coding && slot_cycle == '0 && slot < codewords;
  assign kes_start = coding && slot_cycle == '0 && slot >= 9'd1 && slot <= codewords;
  assign chien_start = coding && slot_cycle == '0 && slot >= 9'd2 && slot <= codewords + 9'd1;
  assign final_start = coding && slot_cycle == SLOT_BITS'(SLOT - 1) && slot >= 9'd2 && slot <= codewords + 9'd1;
  assign final_codeword = slot - 9'd2;

  // Clock gates of the lanes, the solver and Chien
  logic gate_enable;
  logic lanes_clk;
  logic kes_clk;
  logic chien_clk;

  assign gate_enable = coding || soft_rst;

  clock_gate u_gate_lanes (
    .clk      (clk),
    .enable   (gate_enable),
    .test_mode(test_mode),
    .gated_clk(lanes_clk)
  );

  clock_gate u_gate_kes (
    .clk      (clk),
    .enable   (gate_enable),
    .test_mode(test_mode),
    .gated_clk(kes_clk)
  );

  clock_gate u_gate_chien (
    .clk      (clk),
    .enable   (gate_enable),
    .test_mode(test_mode),
    .gated_clk(chien_clk)
  );

  // Pipeline
  logic [4:0] lanes_bank_en;
  logic [54:0] lanes_bank_addr;
  logic lanes_small_en;
  logic [7:0] lanes_small_addr;
  logic word_valid;
  logic [7:0] erased;
  logic [255:0] syndromes;
  logic [255:0] erasure_locators;
  logic [5:0] rho;
  logic [7:0] erasure_count;

  syndrome_lanes #(.LANES(LANES)) u_lanes (
    .clk             (lanes_clk),
    .rst_n           (rst_n),
    .soft_rst        (soft_rst),
    .start           (lanes_start),
    .bis             (bis_phase),
    .codeword        (slot),
    .bank_en         (lanes_bank_en),
    .bank_addr       (lanes_bank_addr),
    .small_en        (lanes_small_en),
    .small_addr      (lanes_small_addr),
    .rdata           (dec_rdata),
    .small_rdata     (dec_small_rdata),
    .word_valid      (word_valid),
    .erased          (erased),
    .syndromes       (syndromes),
    .erasure_locators(erasure_locators),
    .rho             (rho),
    .erasure_count   (erasure_count)
  );

  erasure_gen u_erasure (
    .clk       (lanes_clk),
    .rst_n     (rst_n),
    .soft_rst  (soft_rst),
    .start     (lanes_start),
    .bis       (bis_phase),
    .codeword  (slot),
    .word_valid(word_valid),
    .map_word  (dec_small_rdata),
    .erased    (erased)
  );

  logic kes_busy;
  logic [263:0] lambda;
  logic [255:0] omega;
  logic [5:0] length;
  logic length_fail;
  logic degree_fail;

  kes u_kes (
    .clk             (kes_clk),
    .rst_n           (rst_n),
    .soft_rst        (soft_rst),
    .start           (kes_start),
    .syndromes       (syndromes),
    .erasure_locators(erasure_locators),
    .rho             (rho),
    .busy            (kes_busy),
    .lambda          (lambda),
    .omega           (omega),
    .length          (length),
    .length_fail     (length_fail),
    .degree_fail     (degree_fail)
  );

  logic chien_busy;
  logic uncorrectable;
  logic [5:0] correction_count;
  logic [255:0] correction_symbol;
  logic [255:0] correction_value;
  logic [30:0] word_corrected;
  logic [63:0] symbol_corrected;

  chien_forney #(.LANES(LANES)) u_chien (
    .clk              (chien_clk),
    .rst_n            (rst_n),
    .soft_rst         (soft_rst),
    .start            (chien_start),
    .bis              (bis_phase),
    .lambda           (lambda),
    .omega            (omega),
    .length           (length),
    .length_fail      (length_fail),
    .degree_fail      (degree_fail),
    .busy             (chien_busy),
    .uncorrectable    (uncorrectable),
    .correction_count (correction_count),
    .correction_symbol(correction_symbol),
    .correction_value (correction_value),
    .word_corrected   (word_corrected),
    .symbol_corrected (symbol_corrected)
  );

  logic [4:0] writeback_bank_en;
  logic [4:0] writeback_bank_we;
  logic [54:0] writeback_bank_addr;
  logic [63:0] writeback_wdata;
  logic writeback_small_en;
  logic [7:0] writeback_small_addr;
  logic [63:0] writeback_small_wdata;
  logic [63:0] writeback_small_wmask;

  writeback u_writeback (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_rst         (soft_rst),
    .start            (final_start && ldc_phase),
    .codeword         (final_codeword),
    .uncorrectable    (uncorrectable),
    .correction_count (correction_count),
    .correction_symbol(correction_symbol),
    .correction_value (correction_value),
    .word_corrected   (word_corrected),
    .bank_en          (writeback_bank_en),
    .bank_we          (writeback_bank_we),
    .bank_addr        (writeback_bank_addr),
    .wdata            (writeback_wdata),
    .rdata            (dec_rdata),
    .small_en         (writeback_small_en),
    .small_addr       (writeback_small_addr),
    .small_wdata      (writeback_small_wdata),
    .small_wmask      (writeback_small_wmask)
  );

  logic map_busy;
  logic bis_small_en;
  logic bis_small_we;
  logic [7:0] bis_small_addr;
  logic [63:0] bis_small_wdata;
  logic [63:0] bis_small_wmask;

  bis_decoder u_bis (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_rst        (soft_rst),
    .start           (final_start && bis_phase),
    .codeword        (final_codeword[4:0]),
    .uncorrectable   (uncorrectable),
    .symbol_corrected(symbol_corrected),
    .map_start       (map_start),
    .map_busy        (map_busy),
    .small_en        (bis_small_en),
    .small_we        (bis_small_we),
    .small_addr      (bis_small_addr),
    .small_wdata     (bis_small_wdata),
    .small_wmask     (bis_small_wmask),
    .small_rdata     (dec_small_rdata)
  );

  // Decoder port: lanes read in odd slot cycles, write-back in even ones
  assign dec_bank_en = lanes_bank_en | writeback_bank_en;
  assign dec_bank_we = writeback_bank_we;
  assign dec_bank_addr = lanes_bank_addr | writeback_bank_addr;
  assign dec_wdata = writeback_wdata;

  always_comb begin
    dec_small_en = lanes_small_en || writeback_small_en || bis_small_en;
    dec_small_we = writeback_small_en || bis_small_we;
    dec_small_addr = '0;
    dec_small_wdata = '0;
    dec_small_wmask = '0;
    if (lanes_small_en) begin
      dec_small_addr = lanes_small_addr;
    end
    if (writeback_small_en) begin
      dec_small_addr = writeback_small_addr;
      dec_small_wdata = writeback_small_wdata;
      dec_small_wmask = writeback_small_wmask;
    end
    if (bis_small_en) begin
      dec_small_addr = bis_small_addr;
      dec_small_wdata = bis_small_wdata;
      dec_small_wmask = bis_small_wmask;
    end
  end

  // Counters of the cluster, published when its decoding ends
  logic [8:0] count_ldc_corrected;
  logic [8:0] count_ldc_failed;
  logic [4:0] count_bis_failed;
  logic [15:0] count_symbols;
  logic [15:0] count_erasures;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ldc_corrected <= '0;
      count_ldc_failed <= '0;
      count_bis_failed <= '0;
      count_symbols <= '0;
      count_erasures <= '0;
    end else if (soft_rst || accept) begin
      count_ldc_corrected <= '0;
      count_ldc_failed <= '0;
      count_bis_failed <= '0;
      count_symbols <= '0;
      count_erasures <= '0;
    end else begin
      if (kes_start && ldc_phase) begin
        count_erasures <= (count_erasures > 16'hFFFF - 16'(erasure_count)) ? 16'hFFFF
                        : count_erasures + 16'(erasure_count);
      end
      if (final_start && ldc_phase) begin
        if (uncorrectable) begin
          count_ldc_failed <= count_ldc_failed + 9'd1;
        end else begin
          count_symbols <= count_symbols + 16'(correction_count);
          if (correction_count != '0) begin
            count_ldc_corrected <= count_ldc_corrected + 9'd1;
          end
        end
      end
      if (final_start && bis_phase && uncorrectable) begin
        count_bis_failed <= count_bis_failed + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ldc_corrected <= '0;
      ldc_failed <= '0;
      bis_failed <= '0;
      symbols_corrected <= '0;
      erasures <= '0;
    end else if (running && timer == TIMER_BITS'(DECODE_END - 1)) begin
      ldc_corrected <= count_ldc_corrected;
      ldc_failed <= count_ldc_failed;
      bis_failed <= count_bis_failed;
      symbols_corrected <= count_symbols;
      erasures <= count_erasures;
    end
  end

  // The solver and Chien must be idle at every slot boundary, or the slot is too short for them,
  // and the map must be finished before the LDC lanes read it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (coding && slot_cycle == '0) begin
        assert (!kes_busy);
        assert (!chien_busy);
      end
      // Write-back takes the verdict and the corrections one cycle before the boundary
      if (final_start) begin
        assert (!chien_busy);
      end
      if (ldc_phase) begin
        assert (!map_busy);
      end
      assert (32'(lanes_small_en) + 32'(writeback_small_en) + 32'(bis_small_en) <= 1);
      assert ((lanes_bank_en & writeback_bank_en) == '0);
    end
  end

endmodule
