// SPI master of the gate-level testbenches

logic        spi_sck = 1'b0;
logic        spi_csn = 1'b1;
logic        spi_mosi = 1'b0;
longint      bit31_cycle;
int          frames = 0;

// Send one 32-bit mode 0 frame at 20 MHz and return its read half
task automatic spi_frame(input bit write, input logic [6:0] address, input logic [15:0] write_data,
                         output logic [15:0] read_data);
  logic [31:0] command;
  command = {write, address, 8'h00, write_data};
  spi_csn = 1'b0;
  for (int bit_index = 0; bit_index < 32; bit_index++) begin
    spi_mosi = command[31 - bit_index];
    #25;
    spi_sck = 1'b1;
    if (bit_index >= 16) read_data[31 - bit_index] = spi_miso;
    if (bit_index == 31) bit31_cycle = core_cycles;
    #25;
    spi_sck = 1'b0;
  end
  #25;
  spi_csn = 1'b1;
  spi_mosi = 1'b0;
  #100;
  frames++;
endtask

task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
  spi_frame(1'b0, address, 16'h0000, value);
endtask

task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
  logic [15:0] unused;
  spi_frame(1'b1, address, value, unused);
endtask
