// SPI slave, mode 0

module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  // Held toward the register file
  output logic        read_toggle,
  output logic        write_toggle,
  output logic [6:0]  address,
  output logic [15:0] write_data,
  input  logic [15:0] read_data
);

  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [14:0] shift;
  logic        write_frame;
  logic [3:0]  miso_index;

  // Clear the frame logic outside a frame, except in test mode
  assign frame_rst_n = rst_n & (~spi_csn | test_mode);

  // Count rising edges and shift in MOSI
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else if (bit_count != 6'd32) begin
      bit_count <= bit_count + 6'd1;
      shift <= {shift[13:0], spi_mosi};
    end
  end

  // Capture the command at the eighth edge and the data at the last
  // These stay out of the frame clear because the core reads them after spi_csn rises.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= 1'b0;
      address <= '0;
      write_data <= '0;
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (bit_count == 6'd7) begin
        write_frame <= shift[6];
        address <= {shift[5:0], spi_mosi};
        read_toggle <= ~read_toggle;
      end
      if (bit_count == 6'd31 && write_frame) begin
        write_data <= {shift[14:0], spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  // Drive MISO on the falling edge
  assign miso_index = 4'd15 - bit_count[3:0];

  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else if (bit_count >= 6'd16 && bit_count < 6'd32) begin
      spi_miso <= read_data[miso_index];
    end else begin
      spi_miso <= 1'b0;
    end
  end

endmodule
