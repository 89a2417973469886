// Deinterleave writer

module deint_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        dec_soft_rst,

  input  logic        fifo_valid,
  input  logic [8:0]  fifo_data,
  output logic        fifo_pop,

  input  logic        free_valid,
  input  logic        free_buffer,
  output logic        fill_start,
  output logic        fill_abort,
  output logic        fill_done,
  output logic        fill_buffer,

  output logic        wr_en,
  output logic        wr_small,
  output logic [2:0]  wr_bank,
  output logic [10:0] wr_addr,
  output logic [2:0]  wr_lane,
  output logic [7:0]  wr_byte,

  output logic        rx_active,
  output logic        drop
);

  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateClaim = 2'd1;
  localparam logic [1:0] StateFill = 2'd2;

  localparam logic [8:0] LastRow = 9'd495;
  localparam logic [7:0] LastColumn = 8'd154;
  localparam logic [8:0] LastCodeword = 9'd303;
  localparam logic [4:0] LastBisCodeword = 5'd23;

  logic [1:0]  state;
  logic [8:0]  row;
  logic [7:0]  column;
  logic [8:0]  codeword;
  logic [2:0]  bank;
  logic [10:0] address;
  logic [2:0]  base_bank;
  logic [10:0] base_address;
  logic [8:0]  pair_codeword;
  logic [2:0]  pair_bank;
  logic [10:0] pair_address;
  logic [2:0]  next_base_bank;
  logic [10:0] next_base_address;
  logic [8:0]  next_pair_codeword;
  logic [2:0]  next_pair_bank;
  logic [10:0] next_pair_address;
  logic [4:0]  bis_codeword;
  logic [4:0]  group_codeword;

  logic        byte_valid;
  logic        sync;
  logic        claim;
  logic        take;
  logic        restart;
  logic        is_bis;
  logic        row_end;
  logic        last_byte;
  logic [5:0]  bis_symbol;
  logic [4:0]  group_next;

  // Add a word offset to a word held as bank and address
  function automatic logic [13:0] add_word(logic [2:0] word_bank, logic [10:0] word_address,
                                           logic [2:0] add_bank, logic [10:0] add_address);
    logic [3:0] bank_sum;
    logic [2:0] sum_bank;
    logic [10:0] sum_address;
    bank_sum = {1'b0, word_bank} + {1'b0, add_bank};
    if (bank_sum >= 4'd5) begin
      sum_bank = 3'(bank_sum - 4'd5);
      sum_address = word_address + add_address + 11'd1;
    end else begin
      sum_bank = bank_sum[2:0];
      sum_address = word_address + add_address;
    end
    return {sum_bank, sum_address};
  endfunction

  // Decide what happens to the byte at the FIFO head
  assign byte_valid = fifo_valid & ~soft_rst;
  assign sync = fifo_data[8];
  assign claim = byte_valid & sync & (state == StateIdle) & free_valid;
  assign take = byte_valid & (state != StateIdle);
  assign restart = (state == StateClaim) | sync;

  // Hold the first byte of a cluster at the FIFO head for one cycle while the buffer is claimed
  assign fifo_pop = byte_valid & ~claim;

  // Locate the byte in the row
  assign is_bis = (column == 8'd38) | (column == 8'd77) | (column == 8'd116);
  assign row_end = (column == LastColumn);
  assign last_byte = row_end & (row == LastRow);
  assign bis_symbol = row[8:3] + 6'd2;
  assign group_next = (group_codeword >= 5'd19) ? group_codeword - 5'd19 : group_codeword + 5'd5;

  // Claim protocol and cluster state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      fill_start <= 1'b0;
      fill_abort <= 1'b0;
      fill_done <= 1'b0;
      fill_buffer <= 1'b0;
      drop <= 1'b0;
    end else if (soft_rst) begin
      state <= StateIdle;
      fill_start <= 1'b0;
      fill_abort <= (state != StateIdle);
      fill_done <= 1'b0;
      drop <= (state != StateIdle);
    end else begin
      fill_start <= claim;
      fill_abort <= 1'b0;
      fill_done <= 1'b0;
      drop <= 1'b0;
      if (claim) begin
        state <= StateClaim;
        fill_buffer <= free_buffer;
      end else if (byte_valid && sync && state == StateIdle) begin
        drop <= 1'b1;
      end else if (take) begin
        state <= StateFill;
        if (state == StateFill && sync) begin
          drop <= 1'b1;
        end else if (state == StateFill && last_byte) begin
          state <= StateIdle;
          fill_done <= ~dec_soft_rst;
          fill_abort <= dec_soft_rst;
          drop <= dec_soft_rst;
        end
      end
    end
  end

  assign rx_active = (state != StateIdle);

  // Write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_small <= 1'b0;
      wr_bank <= '0;
      wr_addr <= '0;
      wr_lane <= '0;
      wr_byte <= '0;
    end else begin
      wr_en <= take;
      if (take) begin
        wr_byte <= fifo_data[7:0];
        if (restart) begin
          wr_small <= 1'b0;
          wr_bank <= '0;
          wr_addr <= '0;
          wr_lane <= '0;
        end else if (is_bis) begin
          wr_small <= 1'b1;
          wr_bank <= '0;
          wr_addr <= {3'b000, bis_codeword, bis_symbol[5:3]};
          wr_lane <= bis_symbol[2:0];
        end else begin
          wr_small <= 1'b0;
          wr_bank <= bank;
          wr_addr <= address;
          wr_lane <= row[3:1];
        end
      end
    end
  end

  // Step to the next byte position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      column <= '0;
      codeword <= '0;
      bank <= '0;
      address <= '0;
      base_bank <= '0;
      base_address <= '0;
      pair_codeword <= '0;
      pair_bank <= '0;
      pair_address <= '0;
      bis_codeword <= '0;
      group_codeword <= '0;
    end else if (take && restart) begin
      // Continue after the first byte, which is LDC codeword 0 of row 0
      row <= '0;
      column <= 8'd1;
      codeword <= 9'd1;
      bank <= 3'd1;
      address <= 11'd6;
      base_bank <= '0;
      base_address <= '0;
      pair_codeword <= '0;
      pair_bank <= '0;
      pair_address <= '0;
      bis_codeword <= '0;
      group_codeword <= '0;
    end else if (take) begin
      column <= row_end ? 8'd0 : column + 8'd1;
      if (row_end) begin
        row <= row + 9'd1;
      end
      if (is_bis) begin
        if (row[2:0] == 3'd7 && column == 8'd116) begin
          bis_codeword <= group_next;
          group_codeword <= group_next;
        end else begin
          bis_codeword <= (bis_codeword == LastBisCodeword) ? 5'd0 : bis_codeword + 5'd1;
        end
      end else if (row_end && row[0]) begin
        codeword <= next_pair_codeword;
        {bank, address} <= {next_pair_bank, next_pair_address};
        pair_codeword <= next_pair_codeword;
        {pair_bank, pair_address} <= {next_pair_bank, next_pair_address};
        {base_bank, base_address} <= {next_base_bank, next_base_address};
      end else if (codeword == LastCodeword) begin
        codeword <= '0;
        {bank, address} <= {base_bank, base_address};
      end else begin
        codeword <= codeword + 9'd1;
        {bank, address} <= add_word(bank, address, 3'd1, 11'd6);
      end
    end
  end

  // Prepare the start of the next row pair
  logic [8:0]  pair_step;
  logic        pair_wrap;
  logic [13:0] wrapped_start;
  logic [13:0] stepped_start;

  assign pair_step = pair_codeword + 9'd3;
  assign pair_wrap = (pair_step >= 9'd304);
  assign wrapped_start = add_word(next_base_bank, next_base_address, 3'(pair_step[1:0]), 11'(6 * pair_step[1:0]));
  assign stepped_start = add_word(pair_bank, pair_address, (row[3:1] == 3'd7) ? 3'd4 : 3'd3, 11'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_base_bank <= '0;
      next_base_address <= '0;
      next_pair_codeword <= '0;
      next_pair_bank <= '0;
      next_pair_address <= '0;
    end else begin
      if (row[3:1] == 3'd7) begin
        {next_base_bank, next_base_address} <= add_word(base_bank, base_address, 3'd1, 11'd0);
      end else begin
        {next_base_bank, next_base_address} <= {base_bank, base_address};
      end
      next_pair_codeword <= pair_wrap ? pair_step - 9'd304 : pair_step;
      {next_pair_bank, next_pair_address} <= pair_wrap ? wrapped_start : stepped_start;
    end
  end

  held_byte_stays : assert property (
    @(posedge clk) disable iff (!rst_n || soft_rst)
      (state != StateClaim) || fifo_valid
  );

endmodule
