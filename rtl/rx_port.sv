// Input port

module rx_port (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_sync,
  output logic       fifo_wr_en,
  output logic [8:0] fifo_wr_data
);

  logic       pad_valid;
  logic       pad_sync;
  logic [7:0] pad_data;

  // Capture the pads
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pad_valid <= 1'b0;
      pad_sync <= 1'b0;
      pad_data <= '0;
    end else begin
      pad_valid <= rx_valid;
      pad_sync <= rx_sync & rx_valid;
      pad_data <= rx_data;
    end
  end

  assign fifo_wr_en = pad_valid;
  assign fifo_wr_data = {pad_sync, pad_data};

endmodule
