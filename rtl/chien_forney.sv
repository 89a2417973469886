// Chien search and Forney values

module chien_forney #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  input  logic         start,
  input  logic         bis,
  input  logic [263:0] lambda,
  input  logic [255:0] omega,
  input  logic [5:0]   length,
  input  logic         length_fail,
  input  logic         degree_fail,

  output logic         busy,
  output logic         uncorrectable,
  output logic [5:0]   correction_count,
  output logic [255:0] correction_symbol,
  output logic [255:0] correction_value,
  output logic [30:0]  word_corrected,
  output logic [63:0]  symbol_corrected
);

  // The BIS codeword is scanned in its 64-symbol padded form
  localparam int LDC_TOP = 247;
  localparam int BIS_TOP = 63;
  localparam int LDC_STEPS = 248 / LANES;
  localparam int BIS_STEPS = 64 / LANES;

  logic held_bis;
  logic [5:0] held_length;
  logic held_fail;
  logic [6:0] steps_left;
  logic [7:0] symbol;
  logic [1:0] drain;

  logic [7:0] locator_term [33];
  logic [7:0] evaluator_term [32];
  logic [7:0] locator_load [33];
  logic [7:0] evaluator_load [32];
  logic [7:0] locator_next [33];
  logic [7:0] evaluator_next [32];

  logic scanning;

  assign scanning = steps_left != '0;

  // Terms at the first position of the code
  for (genvar j = 0; j < 33; j++) begin : g_locator_load
    logic [7:0] ldc_term;
    logic [7:0] bis_term;
    gf_scale #(.POWER(-LDC_TOP * j)) u_ldc (.a(lambda[8 * j +: 8]), .product(ldc_term));
    gf_scale #(.POWER(-BIS_TOP * j)) u_bis (.a(lambda[8 * j +: 8]), .product(bis_term));
    assign locator_load[j] = bis ? bis_term : ldc_term;
    gf_scale #(.POWER(LANES * j)) u_step (.a(locator_term[j]), .product(locator_next[j]));
  end

  for (genvar m = 0; m < 32; m++) begin : g_evaluator_load
    logic [7:0] ldc_term;
    logic [7:0] bis_term;
    gf_scale #(.POWER(-LDC_TOP * m)) u_ldc (.a(omega[8 * m +: 8]), .product(ldc_term));
    gf_scale #(.POWER(-BIS_TOP * m)) u_bis (.a(omega[8 * m +: 8]), .product(bis_term));
    assign evaluator_load[m] = bis ? bis_term : ldc_term;
    gf_scale #(.POWER(LANES * m)) u_step (.a(evaluator_term[m]), .product(evaluator_next[m]));
  end

  // Lane sums: lane k tests the symbol k places further on
  logic [7:0] even_sum [LANES];
  logic [7:0] odd_sum [LANES];
  logic [7:0] evaluator_sum [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [7:0] locator_part [33];
    logic [7:0] evaluator_part [32];
    for (genvar j = 0; j < 33; j++) begin : g_locator
      gf_scale #(.POWER(j * k)) u_term (.a(locator_term[j]), .product(locator_part[j]));
    end
    for (genvar m = 0; m < 32; m++) begin : g_evaluator
      gf_scale #(.POWER(m * k)) u_term (.a(evaluator_term[m]), .product(evaluator_part[m]));
    end
    always_comb begin
      even_sum[k] = '0;
      odd_sum[k] = '0;
      evaluator_sum[k] = '0;
      for (int j = 0; j < 33; j += 2) begin
        even_sum[k] = even_sum[k] ^ locator_part[j];
      end
      for (int j = 1; j < 33; j += 2) begin
        odd_sum[k] = odd_sum[k] ^ locator_part[j];
      end
      for (int m = 0; m < 32; m++) begin
        evaluator_sum[k] = evaluator_sum[k] ^ evaluator_part[m];
      end
    end
  end

  // Scan control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      drain <= '0;
      busy <= 1'b0;
      held_bis <= 1'b0;
      held_length <= '0;
      held_fail <= 1'b0;
      symbol <= '0;
    end else if (soft_rst) begin
      steps_left <= '0;
      drain <= '0;
      busy <= 1'b0;
      held_bis <= 1'b0;
      held_length <= '0;
      held_fail <= 1'b0;
      symbol <= '0;
    end else if (start) begin
      steps_left <= bis ? 7'(BIS_STEPS) : 7'(LDC_STEPS);
      drain <= 2'd2;
      busy <= 1'b1;
      held_bis <= bis;
      held_length <= length;
      held_fail <= length_fail || degree_fail;
      symbol <= '0;
    end else if (scanning) begin
      steps_left <= steps_left - 7'd1;
      symbol <= symbol + 8'(LANES);
    end else if (drain != '0) begin
      drain <= drain - 2'd1;
      busy <= drain != 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < 33; j++) begin
        locator_term[j] <= locator_load[j];
      end
      for (int m = 0; m < 32; m++) begin
        evaluator_term[m] <= evaluator_load[m];
      end
    end else if (scanning) begin
      for (int j = 0; j < 33; j++) begin
        locator_term[j] <= locator_next[j];
      end
      for (int m = 0; m < 32; m++) begin
        evaluator_term[m] <= evaluator_next[m];
      end
    end
  end

  // Stage A: roots and the sums that form their values
  logic [LANES-1:0] root_a;
  logic [7:0] evaluator_a [LANES];
  logic [7:0] odd_a [LANES];
  logic [7:0] symbol_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_a <= '0;
    end else if (soft_rst || start) begin
      root_a <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        // Skip the two pad symbols of a BIS codeword
        root_a[k] <= scanning
                   && (even_sum[k] == odd_sum[k])
                   && !(held_bis && (symbol + 8'(k) < 8'd2));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      evaluator_a[k] <= evaluator_sum[k];
      odd_a[k] <= odd_sum[k];
    end
    symbol_a <= symbol;
  end

  // Stage B: Forney values
  logic [7:0] inverse [LANES];
  logic [7:0] value [LANES];
  logic [LANES-1:0] fix_b;
  logic [7:0] value_b [LANES];
  logic [7:0] symbol_b;

  for (genvar k = 0; k < LANES; k++) begin : g_forney
    gf_inv u_inv (.a(odd_a[k]), .inverse(inverse[k]));
    gf_mul u_mul (.a(evaluator_a[k]), .b(inverse[k]), .product(value[k]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_b <= '0;
    end else if (soft_rst || start) begin
      fix_b <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        fix_b[k] <= root_a[k] && (value[k] != 8'h00);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      value_b[k] <= value[k];
    end
    symbol_b <= symbol_a;
  end

  // Root count
  logic [7:0] root_count;
  logic [3:0] roots_now;

  always_comb begin
    roots_now = '0;
    for (int k = 0; k < LANES; k++) begin
      roots_now = roots_now + 4'(root_a[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= '0;
    end else if (soft_rst || start) begin
      root_count <= '0;
    end else if (root_count < 8'd248) begin
      root_count <= root_count + 8'(roots_now);
    end
  end

  assign uncorrectable = held_fail || (root_count != {2'b00, held_length});

  // Stage C: hold the corrections in stream order
  logic [7:0] entry_symbol [32];
  logic [7:0] entry_value [32];
  logic [5:0] slot [LANES];

  always_comb begin
    logic [5:0] offset;
    offset = correction_count;
    for (int k = 0; k < LANES; k++) begin
      slot[k] = offset;
      offset = offset + 6'(fix_b[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      for (int k = 0; k < LANES; k++) begin
        if (fix_b[k] && slot[k] == 6'(e)) begin
          entry_symbol[e] <= symbol_b + 8'(k);
          entry_value[e] <= value_b[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_count <= '0;
      word_corrected <= '0;
      symbol_corrected <= '0;
    end else if (soft_rst || start) begin
      correction_count <= '0;
      word_corrected <= '0;
      symbol_corrected <= '0;
    end else begin
      correction_count <= (slot[LANES - 1] + 6'(fix_b[LANES - 1]) > 6'd32) ? 6'd32
                        : slot[LANES - 1] + 6'(fix_b[LANES - 1]);
      for (int k = 0; k < LANES; k++) begin
        if (fix_b[k]) begin
          word_corrected[5'((symbol_b + 8'(k)) >> 3)] <= 1'b1;
          if (held_bis) begin
            symbol_corrected[6'(symbol_b + 8'(k))] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_entry
    assign correction_symbol[8 * e +: 8] = entry_symbol[e];
    assign correction_value[8 * e +: 8] = entry_value[e];
  end

endmodule
