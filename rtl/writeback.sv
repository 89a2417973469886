// LDC write-back

module writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  input  logic         start,
  input  logic [8:0]   codeword,
  input  logic         uncorrectable,
  input  logic [5:0]   correction_count,
  input  logic [255:0] correction_symbol,
  input  logic [255:0] correction_value,
  input  logic [30:0]  word_corrected,

  // Requests, presented in the cycle after they are set
  output logic [4:0]   bank_en,
  output logic [4:0]   bank_we,
  output logic [54:0]  bank_addr,
  output logic [63:0]  wdata,
  input  logic [63:0]  rdata,
  output logic         small_en,
  output logic [7:0]   small_addr,
  output logic [63:0]  small_wdata,
  output logic [63:0]  small_wmask
);

  // Word i is read in local cycle 2i+1 and written in 2i+5; local cycle 0 is the start
  logic running;
  logic [6:0] cycle;
  logic failed;
  logic [30:0] words;
  logic [2:0] bank;
  logic [10:0] address;
  logic [2:0] base_bank;
  logic [10:0] base_address;

  assign base_bank = (codeword == '0) ? 3'd0 : bank;
  assign base_address = (codeword == '0) ? 11'd0 : address;

  // Word steps at even local cycles, two beyond the last read so that the history drains
  logic word_step;
  logic [5:0] word_index;
  logic read_word;
  logic [2:0] step_bank;
  logic [10:0] step_address;

  always_comb begin
    word_step = start || (running && !cycle[0] && cycle <= 7'd64);
    word_index = start ? 6'd0 : 6'(cycle[6:1]);
    step_bank = start ? base_bank : bank;
    step_address = start ? base_address : address;
    if (start) begin
      read_word = word_corrected[0] && !uncorrectable;
    end else begin
      read_word = (word_index <= 6'd30) && words[5'(word_index)] && !failed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      failed <= 1'b0;
      words <= '0;
      bank <= '0;
      address <= '0;
    end else if (soft_rst) begin
      running <= 1'b0;
      cycle <= '0;
      failed <= 1'b0;
      words <= '0;
      bank <= '0;
      address <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        cycle <= 7'd1;
        failed <= uncorrectable;
        words <= word_corrected;
      end else if (running) begin
        cycle <= cycle + 7'd1;
        running <= cycle != 7'd64;
      end
      if (word_step && word_index <= 6'd30) begin
        if (step_bank == 3'd4) begin
          bank <= 3'd0;
          address <= step_address + 11'd1;
        end else begin
          bank <= step_bank + 3'd1;
          address <= step_address;
        end
      end
    end
  end

  // Where the last two words were read
  logic [1:0] history_read;
  logic [2:0] history_bank [2];
  logic [10:0] history_address [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read <= '0;
    end else if (soft_rst) begin
      history_read <= '0;
    end else if (word_step) begin
      history_read <= {history_read[0], read_word};
    end
  end

  always_ff @(posedge clk) begin
    if (word_step) begin
      history_bank[0] <= step_bank;
      history_address[0] <= step_address;
      history_bank[1] <= history_bank[0];
      history_address[1] <= history_address[0];
    end
  end

  // Corrections in stream order, taken four symbols a cycle from local cycle 2
  logic [7:0] entry_symbol [32];
  logic [7:0] entry_value [32];
  logic [31:0] entry_valid;
  logic [5:0] half;
  logic [3:0] match;
  logic [2:0] taken;
  logic [31:0] pattern_half;
  logic [63:0] pattern;

  assign half = 6'(cycle - 7'd2);

  always_comb begin
    match = '0;
    for (int k = 0; k < 4; k++) begin
      match[k] = entry_valid[k] && (entry_symbol[k][7:2] == half);
    end
    taken = 3'(match[0]) + 3'(match[1]) + 3'(match[2]) + 3'(match[3]);
    pattern_half = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 4; k++) begin
        if (match[k] && entry_symbol[k][1:0] == 2'(lane)) begin
          pattern_half[8 * lane +: 8] = pattern_half[8 * lane +: 8] | entry_value[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (soft_rst) begin
      entry_valid <= '0;
    end else if (start) begin
      for (int e = 0; e < 32; e++) begin
        entry_valid[e] <= 6'(e) < correction_count;
      end
    end else begin
      entry_valid <= entry_valid >> taken;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int e = 0; e < 32; e++) begin
        entry_symbol[e] <= correction_symbol[8 * e +: 8];
        entry_value[e] <= correction_value[8 * e +: 8];
      end
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (e + int'(taken) < 32) begin
          entry_symbol[e] <= entry_symbol[e + int'(taken)];
          entry_value[e] <= entry_value[e + int'(taken)];
        end
      end
    end
    if (cycle[0]) begin
      pattern[63:32] <= pattern_half;
    end else begin
      pattern[31:0] <= pattern_half;
    end
  end

  // Requests: the read of word i and the write of word i-2 share a cycle in different banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= '0;
      bank_we <= '0;
      bank_addr <= '0;
      wdata <= '0;
      small_en <= 1'b0;
      small_addr <= '0;
      small_wdata <= '0;
      small_wmask <= '0;
    end else if (soft_rst) begin
      bank_en <= '0;
      bank_we <= '0;
      bank_addr <= '0;
      wdata <= '0;
      small_en <= 1'b0;
      small_addr <= '0;
      small_wdata <= '0;
      small_wmask <= '0;
    end else begin
      bank_en <= '0;
      bank_we <= '0;
      bank_addr <= '0;
      for (int b = 0; b < 5; b++) begin
        if (word_step && read_word && step_bank == 3'(b)) begin
          bank_en[b] <= 1'b1;
          bank_addr[11 * b +: 11] <= step_address;
        end
        if (word_step && history_read[1] && history_bank[1] == 3'(b)) begin
          bank_en[b] <= 1'b1;
          bank_we[b] <= 1'b1;
          bank_addr[11 * b +: 11] <= history_address[1];
        end
      end
      if (word_step && history_read[1]) begin
        wdata <= rdata ^ pattern;
      end

      // Verdict bit of the codeword
      small_en <= start;
      small_addr <= 8'd248 + {5'b00000, codeword[8:6]};
      small_wmask <= 64'd1 << codeword[5:0];
      small_wdata <= {63'd0, uncorrectable} << codeword[5:0];
    end
  end

  // An uncorrectable codeword is left exactly as received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (bank_we != '0) begin
      assert (!failed);
    end
  end

endmodule
