// Input FIFO

module async_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [8:0] wr_data,

  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_soft_rst,
  input  logic       rd_pop,
  output logic       rd_valid,
  output logic [8:0] rd_data
);

  logic [8:0] storage [16];
  logic [4:0] write_count;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  logic [4:0] write_gray_sync;
  logic [4:0] read_count;
  logic [4:0] read_gray;
  logic [4:0] read_next;

  // Write side
  assign write_next = write_count + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[write_count[3:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (wr_en) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Bring the write pointer into the read clock
  sync_2ff #(
    .WIDTH(5)
  ) u_write_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  // Read side
  assign read_next = read_count + 5'd1;
  assign rd_valid = ~rd_soft_rst & (write_gray_sync != read_gray);
  assign rd_data = storage[read_count[3:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (rd_soft_rst) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Check the occupancy seen by the read side
  logic [4:0] write_count_sync;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_count_sync[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  no_overflow : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || rd_soft_rst)
      (5'(write_count_sync - read_count) <= 5'd16)
  );

endmodule
