// Fault models of the SRAM macros

package memory_faults;

  typedef enum int {
    StuckAt,
    CoupleRise,
    CoupleInvert
  } fault_kind_t;

  // An address of -1 places a stuck-at fault on every word of the macro
  typedef struct {
    fault_kind_t kind;
    int          macro;
    int          address;
    int          bit_index;
    int          value;
    int          victim_address;
    int          victim_bit;
  } fault_t;

  fault_t faults[$];

  // The testbench hides one fault from its reference to see the check fail
  int hidden_fault = -1;

  // Find the macro number from the instance path
  function automatic int macro_number(string path);
    int buffer = -1;
    int element = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_buffer0") begin
        buffer = 0;
      end
      if (path.substr(i, i + 8) == "u_buffer1") begin
        buffer = 1;
      end
    end
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        element = path[i + 7] - "0";
      end
      if (i + 6 < path.len() && path.substr(i, i + 6) == "u_small") begin
        element = 5;
      end
    end
    if (buffer < 0 || element < 0) begin
      return -1;
    end
    return 6 * buffer + element;
  endfunction

  typedef class faulty_memory;

  // Models register here so that the testbench can copy their contents
  faulty_memory models [12];

  class faulty_memory;
    int          macro;
    int          words;
    bit          reference;
    logic [63:0] cells [];

    function new(int macro, int words, bit reference);
      this.macro = macro;
      this.words = words;
      this.reference = reference;
      cells = new[words];
      foreach (cells[i]) begin
        cells[i] = '0;
      end
    endfunction

    // Apply stuck-at faults to a stored word
    function void hold_stuck(int address);
      foreach (faults[f]) begin
        if (reference && f == hidden_fault) begin
          continue;
        end
        if (faults[f].kind == StuckAt && faults[f].macro == macro
            && (faults[f].address == address || faults[f].address == -1)) begin
          cells[address][faults[f].bit_index] = faults[f].value[0];
        end
      end
    endfunction

    // Write a word through the bit mask and let aggressor bits disturb their victims
    function void write(int address, logic [63:0] data, logic [63:0] mask);
      logic [63:0] previous;
      previous = cells[address];
      cells[address] = (previous & ~mask) | (data & mask);
      hold_stuck(address);
      foreach (faults[f]) begin
        if ((reference && f == hidden_fault) || faults[f].macro != macro || faults[f].address != address) begin
          continue;
        end
        if (faults[f].kind == CoupleRise && !previous[faults[f].bit_index] && cells[address][faults[f].bit_index]) begin
          cells[faults[f].victim_address][faults[f].victim_bit] = faults[f].value[0];
          hold_stuck(faults[f].victim_address);
        end
        if (faults[f].kind == CoupleInvert && previous[faults[f].bit_index] != cells[address][faults[f].bit_index]) begin
          cells[faults[f].victim_address][faults[f].victim_bit] = ~cells[faults[f].victim_address][faults[f].victim_bit];
          hold_stuck(faults[f].victim_address);
        end
      end
    endfunction

    // Take the contents of another memory
    function void load(faulty_memory source);
      for (int i = 0; i < words; i++) begin
        cells[i] = source.cells[i];
      end
    endfunction

    function logic [63:0] read(int address);
      return cells[address];
    endfunction
  endclass

endpackage
