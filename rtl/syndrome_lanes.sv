// Syndrome lanes

module syndrome_lanes #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  // Codeword start
  input  logic         start,
  input  logic         bis,
  input  logic [8:0]   codeword,

  // Read requests, presented in the cycle after they are set
  output logic [4:0]   bank_en,
  output logic [54:0]  bank_addr,
  output logic         small_en,
  output logic [7:0]   small_addr,
  input  logic [63:0]  rdata,
  input  logic [63:0]  small_rdata,

  // Erasure flags of the word in rdata
  output logic         word_valid,
  input  logic [7:0]   erased,

  // Results, held from the end of the codeword until the next one starts
  output logic [255:0] syndromes,
  output logic [255:0] erasure_locators,
  output logic [5:0]   rho,
  output logic [7:0]   erasure_count
);

  localparam int BEATS = 8 / LANES;

  // Write-back owns the odd cycles, so eight lanes still read on every second cycle only
  localparam int READ_INTERVAL = (BEATS > 2) ? BEATS : 2;

  // Read sequence: one word every READ_INTERVAL cycles
  logic reading;
  logic [1:0] wait_cycles;
  logic held_bis;
  logic [4:0] next_word;
  logic [4:0] last_word;
  logic [4:0] bis_codeword;
  logic [2:0] bank;
  logic [10:0] address;
  logic [2:0] base_bank;
  logic [10:0] base_address;
  logic issue;
  logic [4:0] issue_word;
  logic [2:0] issue_bank;
  logic [10:0] issue_address;

  // Codeword c starts at word 31c, which follows the last word of codeword c-1
  assign base_bank = (codeword == '0) ? 3'd0 : bank;
  assign base_address = (codeword == '0) ? 11'd0 : address;

  always_comb begin
    issue = start || (reading && wait_cycles == '0);
    issue_word = start ? 5'd0 : next_word;
    issue_bank = start ? base_bank : bank;
    issue_address = start ? base_address : address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      wait_cycles <= '0;
      held_bis <= 1'b0;
      next_word <= '0;
      last_word <= '0;
      bis_codeword <= '0;
      bank <= '0;
      address <= '0;
      bank_en <= '0;
      bank_addr <= '0;
      small_en <= 1'b0;
      small_addr <= '0;
    end else if (soft_rst) begin
      reading <= 1'b0;
      wait_cycles <= '0;
      held_bis <= 1'b0;
      next_word <= '0;
      last_word <= '0;
      bis_codeword <= '0;
      bank <= '0;
      address <= '0;
      bank_en <= '0;
      bank_addr <= '0;
      small_en <= 1'b0;
      small_addr <= '0;
    end else begin
      if (start) begin
        held_bis <= bis;
        bis_codeword <= codeword[4:0];
        last_word <= bis ? 5'd7 : 5'd30;
        reading <= 1'b1;
        wait_cycles <= 2'(READ_INTERVAL - 1);
        next_word <= 5'd1;
      end else if (reading) begin
        if (wait_cycles == '0) begin
          wait_cycles <= 2'(READ_INTERVAL - 1);
          next_word <= next_word + 5'd1;
          reading <= next_word != last_word;
        end else begin
          wait_cycles <= wait_cycles - 2'd1;
        end
      end

      // Request registers
      bank_en <= '0;
      bank_addr <= '0;
      small_en <= issue;
      small_addr <= '0;
      if (issue) begin
        if (start ? bis : held_bis) begin
          small_addr <= {start ? codeword[4:0] : bis_codeword, issue_word[2:0]};
        end else begin
          for (int b = 0; b < 5; b++) begin
            if (issue_bank == 3'(b)) begin
              bank_en[b] <= 1'b1;
              bank_addr[11 * b +: 11] <= issue_address;
            end
          end
          small_addr <= 8'd216 + {3'b000, issue_word};
        end
      end

      // Step through banks 0 to 4, one address a round
      if (issue && !(start ? bis : held_bis)) begin
        if (issue_bank == 3'd4) begin
          bank <= 3'd0;
          address <= issue_address + 11'd1;
        end else begin
          bank <= issue_bank + 3'd1;
          address <= issue_address;
        end
      end
    end
  end

  // Read data arrives three cycles after the request
  logic [2:0] arriving;
  logic [2:0] arriving_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
      arriving_first <= '0;
    end else if (soft_rst) begin
      arriving <= '0;
      arriving_first <= '0;
    end else begin
      arriving <= {arriving[1:0], small_en};
      arriving_first <= {arriving_first[1:0], small_en && small_addr[2:0] == 3'd0};
    end
  end

  assign word_valid = arriving[2];

  // BIS codewords start with two pad symbols that read as zero
  logic [63:0] word;

  always_comb begin
    if (held_bis) begin
      word = small_rdata;
      if (arriving_first[2]) begin
        word[15:0] = 16'h0000;
      end
    end else begin
      word = rdata;
    end
  end

  // Beats of LANES symbols
  logic [63:0] held_word;
  logic [7:0] held_erased;
  logic [3:0] beats_left;
  logic beat;
  logic fresh;
  logic [8 * LANES - 1:0] beat_symbols;
  logic [LANES - 1:0] beat_erased;

  assign beat = word_valid || (beats_left != '0);
  assign beat_symbols = word_valid ? word[8 * LANES - 1:0] : held_word[8 * LANES - 1:0];
  assign beat_erased = word_valid ? erased[LANES - 1:0] : held_erased[LANES - 1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (soft_rst) begin
      beats_left <= '0;
    end else if (word_valid) begin
      beats_left <= 4'(BEATS - 1);
    end else if (beats_left != '0) begin
      beats_left <= beats_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      held_word <= word >> (8 * LANES);
      held_erased <= erased >> LANES;
    end else begin
      held_word <= held_word >> (8 * LANES);
      held_erased <= held_erased >> LANES;
    end
  end

  // Horner step over LANES symbols: S_i <- S_i * alpha^(LANES*i) + sum of r_k * alpha^((LANES-1-k)*i)
  logic [7:0] syndrome [32];

  for (genvar i = 0; i < 32; i++) begin : g_syndrome
    logic [7:0] carried;
    logic [7:0] weighted [LANES];
    logic [7:0] sum;
    gf_scale #(.POWER(LANES * i)) u_carry (.a(syndrome[i]), .product(carried));
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      gf_scale #(.POWER((LANES - 1 - k) * i)) u_lane (.a(beat_symbols[8 * k +: 8]), .product(weighted[k]));
    end
    always_comb begin
      sum = fresh ? 8'h00 : carried;
      for (int k = 0; k < LANES; k++) begin
        sum = sum ^ weighted[k];
      end
    end
    always_ff @(posedge clk) begin
      if (beat) begin
        syndrome[i] <= sum;
      end
    end
    assign syndromes[8 * i +: 8] = syndrome[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (soft_rst || start) begin
      fresh <= 1'b1;
    end else if (beat) begin
      fresh <= 1'b0;
    end
  end

  // Locators of erased symbols: lane k of a beat sits at position 247 - u - k
  logic [7:0] locator;
  logic [7:0] locator_first;
  logic [7:0] locator_next;
  logic [7:0] lane_locator [LANES];

  gf_scale #(.POWER(247)) u_first (.a(8'h01), .product(locator_first));
  gf_scale #(.POWER(-LANES)) u_next (.a(locator), .product(locator_next));

  for (genvar k = 0; k < LANES; k++) begin : g_locator
    gf_scale #(.POWER(-k)) u_lane (.a(locator), .product(lane_locator[k]));
  end

  always_ff @(posedge clk) begin
    if (start) begin
      locator <= locator_first;
    end else if (beat) begin
      locator <= locator_next;
    end
  end

  // Keep the first 32 erasure locators
  logic [7:0] erasure_list [32];
  logic [7:0] count;
  logic [7:0] slot [LANES];
  logic [7:0] count_next;

  always_comb begin
    logic [7:0] offset;
    offset = count;
    for (int k = 0; k < LANES; k++) begin
      slot[k] = offset;
      offset = offset + 8'(beat_erased[k]);
    end
    count_next = offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (soft_rst || start) begin
      count <= '0;
    end else if (beat) begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      for (int k = 0; k < LANES; k++) begin
        if (beat && beat_erased[k] && slot[k] == 8'(e)) begin
          erasure_list[e] <= lane_locator[k];
        end
      end
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_erasure
    assign erasure_locators[8 * e +: 8] = erasure_list[e];
  end

  // The last beat of a codeword must be taken before the next one starts, or the slot is too short for the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (start) begin
      assert (!reading && arriving == '0 && beats_left == '0);
    end
  end

  // More than 32 erasures selects errors-only decoding
  assign rho = (count > 8'd32) ? 6'd0 : count[5:0];
  assign erasure_count = count;

endmodule
