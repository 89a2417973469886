// Decoder testbench: one cluster through a buffer model

module tb_decode_ctrl #(
  parameter int LANES = 2
);

  // Expected schedule, in the cycle a request is presented
  localparam int SLOT = (4 + 248 / LANES > 65) ? 4 + 248 / LANES : 65;
  localparam int N = (LANES == 2) ? 45000 : 24000;
  localparam int OUT_LEAD = 8;
  localparam int BIS_FIRST = 16;
  localparam int MAP_FIRST = BIS_FIRST + 27 * SLOT + 10;
  localparam int MAP_LAST_WRITE = MAP_FIRST + 31 * 25 + 4;
  localparam int LDC_FIRST = MAP_FIRST + 784;
  localparam int LAST_VERDICT = LDC_FIRST + 306 * SLOT - 1;
  localparam int LAST_WRITE_SLOT = LDC_FIRST + 306 * SLOT + 63;
  localparam int DECODED = LDC_FIRST + 307 * SLOT;
  localparam int OUT_START = N - OUT_LEAD - 1;

  logic clk;
  logic rst_n;
  logic soft_rst;
  logic fill_start;
  logic fill_abort;
  logic fill_done;
  logic fill_buffer;
  logic free_valid;
  logic free_buffer;
  logic [1:0] mode0;
  logic [1:0] mode1;
  logic dec_buffer;
  logic [4:0] dec_bank_en;
  logic [4:0] dec_bank_we;
  logic [54:0] dec_bank_addr;
  logic [63:0] dec_wdata;
  logic dec_small_en;
  logic dec_small_we;
  logic [7:0] dec_small_addr;
  logic [63:0] dec_small_wdata;
  logic [63:0] dec_small_wmask;
  logic [63:0] dec_rdata;
  logic [63:0] dec_small_rdata;
  logic out_start;
  logic out_buffer;
  logic out_done;
  logic [1:0] buf_busy;
  logic decoding;
  logic output_active;
  logic cluster_decoded;
  logic [8:0] ldc_corrected;
  logic [8:0] ldc_failed;
  logic [4:0] bis_failed;
  logic [15:0] symbols_corrected;
  logic [15:0] erasures;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  decode_ctrl #(.LANES(LANES)) u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .soft_rst         (soft_rst),
    .test_mode        (1'b0),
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

  logic [63:0] expect_bank [5][2048];
  logic [63:0] expect_small [256];
  logic [15:0] expect_counters [5];
  int errors = 0;
  logic decode_mode;

  // One memory image stands for whichever buffer decodes
  assign decode_mode = (dec_buffer ? mode1 : mode0) == 2'd2;

  buffer_model u_buffer (
    .clk        (clk),
    .enable     (decode_mode),
    .bank_en    (dec_bank_en),
    .bank_we    (dec_bank_we),
    .bank_addr  (dec_bank_addr),
    .wdata      (dec_wdata),
    .small_en   (dec_small_en),
    .small_we   (dec_small_we),
    .small_addr (dec_small_addr),
    .small_wdata(dec_small_wdata),
    .small_wmask(dec_small_wmask),
    .rdata      (dec_rdata),
    .small_rdata(dec_small_rdata)
  );

  always @(posedge clk) begin
    if ((dec_bank_en != '0 || dec_small_en) && !decode_mode) begin
      $display("error: request outside decode mode");
      errors++;
    end
    if ($countones(dec_bank_we) > 1) begin
      $display("error: two bank writes in one cycle");
      errors++;
    end
  end

  // Cycle count after the reference edge: fill_done is high in cycle 0
  int cycle = -1000000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int decoded_at = -1;
  int out_start_at = -1;
  int first_request_at = -1;
  int map_first_at = -1;
  int map_last_write_at = -1;
  int ldc_first_at = -1;
  int last_verdict_at = -1;
  int last_bank_write_at = -1;

  always @(posedge clk) begin
    if (cluster_decoded) begin
      decoded_at <= cycle;
    end
    if (out_start) begin
      out_start_at <= cycle;
    end
  end

  // Record the phases as seen at the decoder port
  always @(posedge clk) begin
    if (cycle >= 0) begin
      if ((dec_bank_en != '0 || dec_small_en) && first_request_at < 0) begin
        first_request_at <= cycle;
      end
      if (dec_small_en && !dec_small_we && dec_small_addr >= 8'd192 && dec_small_addr < 8'd216
          && map_first_at < 0) begin
        map_first_at <= cycle;
      end
      if (dec_small_en && dec_small_we && dec_small_addr >= 8'd216 && dec_small_addr < 8'd247) begin
        map_last_write_at <= cycle;
      end
      if ((dec_bank_en & ~dec_bank_we) != '0 && ldc_first_at < 0) begin
        ldc_first_at <= cycle;
      end
      if (dec_small_en && dec_small_we && dec_small_addr >= 8'd248) begin
        last_verdict_at <= cycle;
      end
      if (dec_bank_we != '0) begin
        last_bank_write_at <= cycle;
      end
    end
  end

  task automatic clear_events();
    decoded_at = -1;
    out_start_at = -1;
    first_request_at = -1;
    map_first_at = -1;
    map_last_write_at = -1;
    ldc_first_at = -1;
    last_verdict_at = -1;
    last_bank_write_at = -1;
  endtask

  task automatic check(string what, int actual, int expected);
    if (actual != expected) begin
      $display("error: %s is %0d, expected %0d", what, actual, expected);
      errors++;
    end else begin
      $display("%s %0d as expected", what, actual);
    end
  endtask

  // Last word write: the highest corrected word of the last correctable codeword with corrections
  logic [559:0] writeback_lines [304];

  function automatic int last_write_expected();
    int found;
    found = -1;
    for (int c = 0; c < 304; c++) begin
      for (int i = 0; i < 31; i++) begin
        if (!writeback_lines[c][0] && writeback_lines[c][528 + i]) begin
          found = LDC_FIRST + (c + 3) * SLOT + 2 * i + 3;
        end
      end
    end
    return found;
  endfunction

  task automatic check_schedule(logic corrections);
    check("first request cycle", first_request_at, BIS_FIRST);
    check("first map read cycle", map_first_at, MAP_FIRST);
    check("last map write cycle", map_last_write_at, MAP_LAST_WRITE);
    check("first LDC read cycle", ldc_first_at, LDC_FIRST);
    check("last verdict write cycle", last_verdict_at, LAST_VERDICT);
    check("last word write cycle", last_bank_write_at, corrections ? last_write_expected() : -1);
  endtask

  task automatic compare_image();
    int bad_words;
    bad_words = 0;
    for (int b = 0; b < 5; b++) begin
      for (int a = 0; a < 2048; a++) begin
        if (u_buffer.bank[b][a] !== expect_bank[b][a]) begin
          if (bad_words < 10) begin
            $display("error: bank %0d address %0d holds %h, expected %h", b, a, u_buffer.bank[b][a], expect_bank[b][a]);
          end
          bad_words++;
        end
      end
    end
    for (int a = 0; a < 256; a++) begin
      if (u_buffer.small_word[a] !== expect_small[a]) begin
        if (bad_words < 10) begin
          $display("error: small word %0d holds %h, expected %h", a, u_buffer.small_word[a], expect_small[a]);
        end
        bad_words++;
      end
    end
    check("words that differ from the golden image", bad_words, 0);
  endtask

  // Claim a buffer and end its fill; the cycle count restarts at the reference edge
  task automatic fill(output int buffer);
    buffer = int'(free_buffer);
    fill_buffer = free_buffer;
    fill_start = 1'b1;
    @(negedge clk);
    fill_start = 1'b0;
    repeat (5) @(negedge clk);
    fill_done = 1'b1;
    clear_events();
    cycle = 0;
    @(negedge clk);
    fill_done = 1'b0;
  endtask

  task automatic finish_output();
    repeat (10) @(negedge clk);
    out_done = 1'b1;
    @(negedge clk);
    out_done = 1'b0;
  endtask

  initial begin
    string prefix;
    int buffer;
    int quiet;
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "mixed";
    end
    for (int b = 0; b < 5; b++) begin
      $readmemh($sformatf("%s_bank%0d.hex", prefix, b), u_buffer.bank[b]);
      $readmemh($sformatf("%s_expect_bank%0d.hex", prefix, b), expect_bank[b]);
    end
    $readmemh($sformatf("%s_small.hex", prefix), u_buffer.small_word);
    $readmemh($sformatf("%s_expect_small.hex", prefix), expect_small);
    $readmemh($sformatf("%s_counters.hex", prefix), expect_counters);
    $readmemh($sformatf("%s_writeback.hex", prefix), writeback_lines);
    $display("decode_ctrl: LANES = %0d, slot of %0d cycles, N = %0d", LANES, SLOT, N);
    $display("decode_ctrl: write-back of the last codeword may write up to cycle %0d, decoding ends at %0d",
             LAST_WRITE_SLOT, DECODED);

    rst_n = 1'b0;
    soft_rst = 1'b0;
    fill_start = 1'b0;
    fill_abort = 1'b0;
    fill_done = 1'b0;
    fill_buffer = 1'b0;
    out_done = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("free buffer", int'(free_buffer), 0);

    // Claim buffer 0, then end its fill
    fill_start = 1'b1;
    @(negedge clk);
    fill_start = 1'b0;
    check("mode of buffer 0 while filling", int'(mode0), 1);
    check("free buffer while 0 fills", int'(free_buffer), 1);
    repeat (5) @(negedge clk);
    fill_done = 1'b1;
    cycle = 0;
    @(negedge clk);
    fill_done = 1'b0;
    check("mode of buffer 0 while decoding", int'(mode0), 2);
    $display("cluster %s: decoding", prefix);

    while (decoded_at < 0) begin
      @(negedge clk);
      if (cycle % 4000 == 0) begin
        $display("cycle %0d", cycle);
      end
    end
    check("cluster_decoded cycle", decoded_at, DECODED);
    check("ldc_corrected", int'(ldc_corrected), int'(expect_counters[0]));
    check("ldc_failed", int'(ldc_failed), int'(expect_counters[1]));
    check("bis_failed", int'(bis_failed), int'(expect_counters[2]));
    check("symbols_corrected", int'(symbols_corrected), int'(expect_counters[3]));
    check("erasures", int'(erasures), int'(expect_counters[4]));

    while (out_start_at < 0) begin
      @(negedge clk);
    end
    check("out_start cycle", out_start_at, OUT_START);
    check("mode of buffer 0 during output", int'(mode0), 3);
    check_schedule(1'b1);

    compare_image();

    finish_output();
    check("mode of buffer 0 after output", int'(mode0), 0);
    check("busy buffers after output", int'(buf_busy), 0);

    // Decoder soft reset in the LDC phase: the buffer is freed and the port falls quiet
    $display("cluster %s: soft reset while decoding", prefix);
    fill(buffer);
    check("decoding buffer", int'(dec_buffer), buffer);
    while (cycle < LDC_FIRST + 50 * SLOT) begin
      @(negedge clk);
    end
    soft_rst = 1'b1;
    @(negedge clk);
    quiet = (dec_bank_en == '0 && !dec_small_en) ? 1 : 0;
    // A cluster that ends during the reset is dropped
    fill_buffer = free_buffer;
    fill_start = 1'b1;
    @(negedge clk);
    fill_start = 1'b0;
    fill_done = 1'b1;
    @(negedge clk);
    fill_done = 1'b0;
    check("decoder port quiet in reset", quiet, 1);
    check("busy buffers in reset", int'(buf_busy), 0);
    check("decoding in reset", int'(decoding), 0);
    soft_rst = 1'b0;

    // Claim in the first cycle after the reset and decode again; the image is already decoded
    fill(buffer);
    $display("cluster %s: decoding again after the reset", prefix);
    while (out_start_at < 0) begin
      @(negedge clk);
    end
    check("cluster_decoded cycle after reset", decoded_at, DECODED);
    check("out_start cycle after reset", out_start_at, OUT_START);
    check_schedule(1'b0);
    check("ldc_corrected after reset", int'(ldc_corrected), 0);
    check("ldc_failed after reset", int'(ldc_failed), int'(expect_counters[1]));
    check("bis_failed after reset", int'(bis_failed), int'(expect_counters[2]));
    check("symbols_corrected after reset", int'(symbols_corrected), 0);
    check("erasures after reset", int'(erasures), int'(expect_counters[4]));
    compare_image();
    finish_output();
    check("busy buffers at the end", int'(buf_busy), 0);

    $display("decode_ctrl %s: %0d passed, %0d failed", prefix, errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "decode_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
