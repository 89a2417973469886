// Faulty models of the two SRAM macros

module faulty_sram_core #(
  parameter int ADDR_WIDTH = 11
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [63:0]           A_DIN,
  output logic [63:0]           A_DOUT,
  input  logic [63:0]           A_BM,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [63:0]           A_BIST_DIN,
  input  logic [63:0]           A_BIST_BM
);

  import memory_faults::*;

  faulty_memory memory;
  int           macro;
  logic         enable;
  logic         write;
  logic         read;
  logic [ADDR_WIDTH-1:0] address;
  logic [63:0]  data;
  logic [63:0]  mask;

  initial begin
    macro = macro_number($sformatf("%m"));
    memory = new(macro, 1 << ADDR_WIDTH, 1'b0);
    models[macro] = memory;
    A_DOUT = '0;
  end

  // Select the port as the kit model does
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge A_CLK) begin
    if (enable && write) begin
      memory.write(int'(address), data, mask);
      if (read) begin
        A_DOUT <= memory.read(int'(address));
      end
    end else if (enable && read) begin
      A_DOUT <= memory.read(int'(address));
    end
  end

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  faulty_sram_core #(.ADDR_WIDTH(11)) u_core (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  faulty_sram_core #(.ADDR_WIDTH(8)) u_core (.*);

endmodule
