// Faulty SRAM macro models

package sram_faults;

  typedef struct {
    int kind;
    int macro;
    int address;
    int bit_index;
    int value;
    int target_address;
    int target_bit;
  } fault_t;

  localparam int StuckBit = 0;
  localparam int Coupling = 1;
  localparam int StuckAddress = 2;

  `include "memory_faults.svh"

endpackage

module faulty_sram_core #(
  parameter int MACRO = 0,
  parameter int ADDRESS_BITS = 11
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [63:0]             A_DIN,
  output logic [63:0]             A_DOUT,
  input  logic [63:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [63:0]             A_BIST_DIN,
  input  logic [63:0]             A_BIST_BM
);

  import sram_faults::*;

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic [63:0]             cells [WORDS];
  logic [63:0]             read_register;
  logic                    clock;
  logic                    enable;
  logic                    write;
  logic                    read;
  logic [ADDRESS_BITS-1:0] address;
  logic [63:0]             data;
  logic [63:0]             mask;

  // Select the port with A_BIST_EN, as the kit's macro does
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign A_DOUT = read_register;

  initial begin
    int count;
    count = 0;
    foreach (FAULT_TABLE[f]) begin
      if (FAULT_TABLE[f].macro == MACRO) count++;
    end
    $display("Faulty model on macro %0d (%0d words, %0d faults): %m", MACRO, WORDS, count);
  end

  function automatic int word_of(int requested);
    foreach (FAULT_TABLE[f]) begin
      if (FAULT_TABLE[f].macro == MACRO && FAULT_TABLE[f].kind == StuckAddress
          && FAULT_TABLE[f].address == requested) begin
        return FAULT_TABLE[f].target_address;
      end
    end
    return requested;
  endfunction

  function automatic logic [63:0] stuck(int word, logic [63:0] value);
    foreach (FAULT_TABLE[f]) begin
      if (FAULT_TABLE[f].macro == MACRO && FAULT_TABLE[f].kind == StuckBit
          && (FAULT_TABLE[f].address == -1 || FAULT_TABLE[f].address == word)) begin
        value[FAULT_TABLE[f].bit_index] = FAULT_TABLE[f].value[0];
      end
    end
    return value;
  endfunction

  function automatic void store(int word, logic [63:0] value, logic [63:0] bit_mask);
    logic [63:0] previous;
    logic [63:0] victim;
    previous = cells[word];
    cells[word] = stuck(word, (previous & ~bit_mask) | (value & bit_mask));

    // Disturb the victim cell when the aggressor cell moves to the fault value
    foreach (FAULT_TABLE[f]) begin
      if (FAULT_TABLE[f].macro == MACRO && FAULT_TABLE[f].kind == Coupling && FAULT_TABLE[f].address == word
          && previous[FAULT_TABLE[f].bit_index] === ~FAULT_TABLE[f].value[0]
          && cells[word][FAULT_TABLE[f].bit_index] === FAULT_TABLE[f].value[0]) begin
        victim = cells[FAULT_TABLE[f].target_address];
        victim[FAULT_TABLE[f].target_bit] = FAULT_TABLE[f].value[0];
        cells[FAULT_TABLE[f].target_address] = stuck(FAULT_TABLE[f].target_address, victim);
      end
    end
  endfunction

  // Access on the rising clock edge, read data registered
  // An unknown control or address with the macro enabled makes the read
  // data unknown, where the kit's model would quietly do nothing.
  always @(posedge clock) begin
    int word;
    if ($isunknown({A_BIST_EN, enable})) begin
      read_register <= 'x;
    end else if (enable && $isunknown({write, read, address})) begin
      read_register <= 'x;
    end else if (enable && write) begin
      word = word_of(int'(address));
      store(word, data, mask);
      if (read) read_register <= stuck(word, cells[word]);
    end else if (enable && read) begin
      word = word_of(int'(address));
      read_register <= stuck(word, cells[word]);
    end
  end

endmodule

module faulty_sram_2048x64 #(
  parameter int MACRO = 0
) (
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

  faulty_sram_core #(.MACRO(MACRO), .ADDRESS_BITS(11)) u_core (.*);

endmodule

module faulty_sram_256x64 #(
  parameter int MACRO = 0
) (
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

  faulty_sram_core #(.MACRO(MACRO), .ADDRESS_BITS(8)) u_core (.*);

endmodule
