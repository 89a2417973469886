// Cluster buffer model for the decoder tests

module buffer_model (
  input  logic        clk,
  input  logic        enable,
  input  logic [4:0]  bank_en,
  input  logic [4:0]  bank_we,
  input  logic [54:0] bank_addr,
  input  logic [63:0] wdata,
  input  logic        small_en,
  input  logic        small_we,
  input  logic [7:0]  small_addr,
  input  logic [63:0] small_wdata,
  input  logic [63:0] small_wmask,
  output logic [63:0] rdata,
  output logic [63:0] small_rdata
);

  logic [63:0] bank [5][2048];
  logic [63:0] small_word [256];

  // Requests are registered, the macro is accessed on the next edge and its output registered after it
  logic [4:0] request_en;
  logic [4:0] request_we;
  logic [54:0] request_addr;
  logic [63:0] request_wdata;
  logic request_small_en;
  logic request_small_we;
  logic [7:0] request_small_addr;
  logic [63:0] request_small_wdata;
  logic [63:0] request_small_wmask;
  logic [63:0] macro_dout [5];
  logic [4:0] macro_read;
  logic [63:0] small_dout;
  logic small_read;
  logic [63:0] bank_out [5];

  always @(posedge clk) begin
    request_en <= enable ? bank_en : '0;
    request_we <= bank_we;
    request_addr <= bank_addr;
    request_wdata <= wdata;
    request_small_en <= enable && small_en;
    request_small_we <= small_we;
    request_small_addr <= small_addr;
    request_small_wdata <= small_wdata;
    request_small_wmask <= small_wmask;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      macro_read[b] <= request_en[b] && !request_we[b];
      if (request_en[b]) begin
        if (request_we[b]) begin
          bank[b][request_addr[11 * b +: 11]] <= request_wdata;
        end else begin
          macro_dout[b] <= bank[b][request_addr[11 * b +: 11]];
        end
      end
      bank_out[b] <= macro_read[b] ? macro_dout[b] : 64'd0;
    end
    small_read <= request_small_en && !request_small_we;
    if (request_small_en) begin
      if (request_small_we) begin
        small_word[request_small_addr] <= (small_word[request_small_addr] & ~request_small_wmask)
                                        | (request_small_wdata & request_small_wmask);
      end else begin
        small_dout <= small_word[request_small_addr];
      end
    end
    small_rdata <= small_read ? small_dout : 64'd0;
  end

  assign rdata = bank_out[0] | bank_out[1] | bank_out[2] | bank_out[3] | bank_out[4];

endmodule
