// BIS failure flags and run-erasure map

module bis_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,

  // Failure word of one BIS codeword
  input  logic        start,
  input  logic [4:0]  codeword,
  input  logic        uncorrectable,
  input  logic [63:0] symbol_corrected,

  // Run-erasure map
  input  logic        map_start,
  output logic        map_busy,

  // Small macro requests, presented in the cycle after they are set
  output logic        small_en,
  output logic        small_we,
  output logic [7:0]  small_addr,
  output logic [63:0] small_wdata,
  output logic [63:0] small_wmask,
  input  logic [63:0] small_rdata
);

  // Map word w reads the 24 failure words in window cycles 0 to 23, starting at word (10w) mod 24,
  // so that every run finds its two BIS bytes at fixed places in the captured bits
  logic [4:0] window;
  logic [4:0] window_cycle;
  logic [4:0] read_index;
  logic [4:0] read_codeword;
  logic reading;
  logic last_window;

  assign last_window = window == 5'd31;
  assign reading = map_busy && !last_window && window_cycle <= 5'd23;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_busy <= 1'b0;
      window <= '0;
      window_cycle <= '0;
      read_index <= '0;
      read_codeword <= '0;
    end else if (soft_rst) begin
      map_busy <= 1'b0;
      window <= '0;
      window_cycle <= '0;
      read_index <= '0;
      read_codeword <= '0;
    end else if (map_start) begin
      map_busy <= 1'b1;
      window <= '0;
      window_cycle <= '0;
      read_index <= '0;
      read_codeword <= '0;
    end else if (map_busy) begin
      if (window_cycle == 5'd24) begin
        window_cycle <= '0;
        window <= window + 5'd1;
        read_index <= '0;
        // The next window starts 10 codewords further on
        read_codeword <= (read_codeword >= 5'd14) ? read_codeword - 5'd14 : read_codeword + 5'd10;
      end else begin
        window_cycle <= window_cycle + 5'd1;
        if (reading) begin
          read_index <= read_index + 5'd1;
          read_codeword <= (read_codeword == 5'd23) ? 5'd0 : read_codeword + 5'd1;
        end
      end
      if (last_window && window_cycle == 5'd4) begin
        map_busy <= 1'b0;
      end
    end
  end

  // Index and window of the request being presented
  logic [4:0] read_index_presented;
  logic [4:0] window_presented;

  always_ff @(posedge clk) begin
    read_index_presented <= read_index;
    window_presented <= window;
  end

  // Capture bits 2w-1 to 2w+2 of each failure word as it arrives, three cycles after its request
  logic [2:0] arriving;
  logic [4:0] arriving_index [3];
  logic [4:0] arriving_window [3];
  logic [3:0] captured [24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
    end else if (soft_rst) begin
      arriving <= '0;
    end else begin
      arriving <= {arriving[1:0], small_en && !small_we};
    end
  end

  always_ff @(posedge clk) begin
    arriving_index[0] <= read_index_presented;
    arriving_window[0] <= window_presented;
    for (int s = 1; s < 3; s++) begin
      arriving_index[s] <= arriving_index[s - 1];
      arriving_window[s] <= arriving_window[s - 1];
    end
    if (arriving[2]) begin
      captured[arriving_index[2]] <= 4'({small_rdata, 1'b0} >> {arriving_window[2], 1'b0});
    end
  end

  // Failure of BIS byte col of row 16w+m: rows 16w to 16w+7 carry symbol 2w, rows 16w+8 to 16w+15 symbol 2w+1
  function automatic logic failed_byte(logic [3:0] bits [24], int m, int col);
    if (m < 0) begin
      return bits[18][0];
    end else if (m < 8) begin
      return bits[3 * m + col][1];
    end else if (m < 16) begin
      return bits[(3 * (m - 8) + col + 5) % 24][2];
    end else begin
      return bits[10][3];
    end
  endfunction

  // Run q of row 16w+m is erased when the BIS bytes on both sides failed
  logic [63:0] map_bits;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      map_bits[4 * m] = failed_byte(captured, m - 1, 2) && failed_byte(captured, m, 0);
      map_bits[4 * m + 1] = failed_byte(captured, m, 0) && failed_byte(captured, m, 1);
      map_bits[4 * m + 2] = failed_byte(captured, m, 1) && failed_byte(captured, m, 2);
      map_bits[4 * m + 3] = failed_byte(captured, m, 2) && failed_byte(captured, m + 1, 0);
    end
  end

  // Hold the finished map word until the port is free: reads are presented in window cycles 1 to 24
  // and the write in cycle 0 of the next window
  logic [63:0] map_hold;
  logic [4:0] map_hold_word;

  always_ff @(posedge clk) begin
    if (map_busy && window != 5'd0 && window_cycle == 5'd3) begin
      map_hold <= map_bits;
      map_hold_word <= window - 5'd1;
    end
  end

  logic map_write;

  assign map_write = map_busy && window != 5'd0
                   && ((!last_window && window_cycle == 5'd24) || (last_window && window_cycle == 5'd4));

  // Requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      small_en <= 1'b0;
      small_we <= 1'b0;
      small_addr <= '0;
      small_wdata <= '0;
      small_wmask <= '0;
    end else if (soft_rst) begin
      small_en <= 1'b0;
      small_we <= 1'b0;
      small_addr <= '0;
      small_wdata <= '0;
      small_wmask <= '0;
    end else begin
      small_en <= 1'b0;
      small_we <= 1'b0;
      small_wmask <= '1;
      if (start) begin
        small_en <= 1'b1;
        small_we <= 1'b1;
        small_addr <= 8'd192 + {3'b000, codeword};
        small_wdata <= uncorrectable ? {2'b00, {62{1'b1}}} : {2'b00, symbol_corrected[63:2]};
      end else if (map_write) begin
        small_en <= 1'b1;
        small_we <= 1'b1;
        small_addr <= 8'd216 + {3'b000, map_hold_word};
        small_wdata <= map_hold;
      end else if (reading) begin
        small_en <= 1'b1;
        small_addr <= 8'd192 + {3'b000, read_codeword};
      end
    end
  end

  // The two pad symbols are never corrected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (start) begin
      assert (symbol_corrected[1:0] == 2'b00);
    end
  end

endmodule
