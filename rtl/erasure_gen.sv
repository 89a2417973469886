// Erasure flags

module erasure_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,

  input  logic        start,
  input  logic        bis,
  input  logic [8:0]  codeword,

  input  logic        word_valid,
  input  logic [63:0] map_word,
  output logic [7:0]  erased
);

  // Symbol p of codeword c is byte j = (c - 3p) mod 304 of row pair p
  logic held_bis;
  logic [8:0] pair_byte [8];
  logic [8:0] pair_byte_next [8];
  logic [2:0] run_bit [8];

  // Split a row-pair byte into its half-row and its run: bit 4h+q of the symbol's byte of the map word
  function automatic logic [2:0] run_select(logic [8:0] j);
    logic half;
    logic [1:0] run;
    half = j >= 9'd152;
    if (half) begin
      run = 2'(j >= 9'd190) + 2'(j >= 9'd228) + 2'(j >= 9'd266);
    end else begin
      run = 2'(j >= 9'd38) + 2'(j >= 9'd76) + 2'(j >= 9'd114);
    end
    return {half, run};
  endfunction

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      if (start) begin
        pair_byte_next[t] = (codeword >= 9'(3 * t)) ? codeword - 9'(3 * t) : codeword + 9'(304 - 3 * t);
      end else begin
        pair_byte_next[t] = (pair_byte[t] >= 9'd24) ? pair_byte[t] - 9'd24 : pair_byte[t] + 9'd280;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bis <= 1'b1;
    end else if (soft_rst) begin
      held_bis <= 1'b1;
    end else if (start) begin
      held_bis <= bis;
    end
  end

  always_ff @(posedge clk) begin
    if (start || word_valid) begin
      for (int t = 0; t < 8; t++) begin
        pair_byte[t] <= pair_byte_next[t];
        run_bit[t] <= run_select(pair_byte_next[t]);
      end
    end
  end

  // Flags of the word in map_word
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      erased[t] = word_valid && !held_bis && map_word[8 * t + int'(run_bit[t])];
    end
  end

endmodule
