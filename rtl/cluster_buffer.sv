// Cluster buffer

module cluster_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   mode,

  input  logic         wr_en,
  input  logic         wr_small,
  input  logic [2:0]   wr_bank,
  input  logic [10:0]  wr_addr,
  input  logic [2:0]   wr_lane,
  input  logic [7:0]   wr_byte,

  input  logic [4:0]   dec_bank_en,
  input  logic [4:0]   dec_bank_we,
  input  logic [54:0]  dec_bank_addr,
  input  logic [63:0]  dec_wdata,
  input  logic         dec_small_en,
  input  logic         dec_small_we,
  input  logic [7:0]   dec_small_addr,
  input  logic [63:0]  dec_small_wdata,
  input  logic [63:0]  dec_small_wmask,

  input  logic         rd_en,
  input  logic         rd_small,
  input  logic [2:0]   rd_bank,
  input  logic [10:0]  rd_addr,

  output logic [63:0]  rdata,
  output logic [63:0]  small_rdata,

  input  logic         bist_en,
  input  logic         bist_men_bank,
  input  logic         bist_men_small,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [10:0]  bist_addr,
  input  logic [63:0]  bist_din,
  output logic [383:0] bist_dout,

  input  logic         test_mode
);

  localparam logic [1:0] ModeFill = 2'd1;
  localparam logic [1:0] ModeDecode = 2'd2;
  localparam logic [1:0] ModeOutput = 2'd3;

  logic        fill_mode;
  logic        decode_mode;
  logic        output_mode;
  logic [5:0]  macro_busy;
  logic        gate_enable;
  logic        reg_clk;
  logic [7:0]  lane_bytes;
  logic [63:0] lane_mask;
  logic [63:0] bank_write_data;
  logic [7:0]  bank_byte_mask;
  logic [4:0]  bank_enable;
  logic [4:0]  bank_write;
  logic [10:0] bank_address [5];
  logic [63:0] bank_read_data [5];
  logic        small_enable;
  logic        small_write;
  logic [7:0]  small_address;
  logic [63:0] small_write_data;
  logic [63:0] small_write_mask;

  assign fill_mode = (mode == ModeFill);
  assign decode_mode = (mode == ModeDecode);
  assign output_mode = (mode == ModeOutput);

  // Gate the register clock of an idle buffer
  assign gate_enable = (mode != 2'd0) | bist_en | (|macro_busy);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .test_mode(test_mode),
    .gated_clk(reg_clk)
  );

  // Select write data and bit mask
  assign lane_bytes = 8'b0000_0001 << wr_lane;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_mask[8*lane +: 8] = {8{lane_bytes[lane]}};
    end
  end

  assign bank_write_data = decode_mode ? dec_wdata : {8{wr_byte}};
  assign bank_byte_mask = decode_mode ? 8'hFF : lane_bytes;
  assign small_write_data = decode_mode ? dec_small_wdata : {8{wr_byte}};
  assign small_write_mask = decode_mode ? dec_small_wmask : lane_mask;

  // Route the port of the current mode to each bank
  always_comb begin
    for (int bank = 0; bank < 5; bank++) begin
      bank_enable[bank] = (fill_mode & wr_en & ~wr_small & (wr_bank == 3'(bank)))
                        | (decode_mode & dec_bank_en[bank])
                        | (output_mode & rd_en & ~rd_small & (rd_bank == 3'(bank)));
      bank_write[bank] = fill_mode | (decode_mode & dec_bank_we[bank]);
      unique case (mode)
        ModeFill:   bank_address[bank] = wr_addr;
        ModeDecode: bank_address[bank] = dec_bank_addr[11*bank +: 11];
        default:    bank_address[bank] = rd_addr;
      endcase
    end
  end

  // Route the port of the current mode to the small macro
  assign small_enable = (fill_mode & wr_en & wr_small)
                      | (decode_mode & dec_small_en)
                      | (output_mode & rd_en & rd_small);
  assign small_write = fill_mode | (decode_mode & dec_small_we);

  always_comb begin
    unique case (mode)
      ModeFill:   small_address = wr_addr[7:0];
      ModeDecode: small_address = dec_small_addr;
      default:    small_address = rd_addr[7:0];
    endcase
  end

  // Banks
  for (genvar bank = 0; bank < 5; bank++) begin : g_bank
    sram_2048x64 u_bank (
      .clk       (clk),
      .reg_clk   (reg_clk),
      .rst_n     (rst_n),
      .enable    (bank_enable[bank]),
      .write     (bank_write[bank]),
      .address   (bank_address[bank]),
      .write_data(bank_write_data),
      .byte_mask (bank_byte_mask),
      .bist_en   (bist_en),
      .bist_men  (bist_men_bank),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .read_data (bank_read_data[bank]),
      .busy      (macro_busy[bank])
    );
  end

  // Small macro
  sram_256x64 u_small (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .enable    (small_enable),
    .write     (small_write),
    .address   (small_address),
    .write_data(small_write_data),
    .write_mask(small_write_mask),
    .bist_en   (bist_en),
    .bist_men  (bist_men_small),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din),
    .read_data (small_rdata),
    .busy      (macro_busy[5])
  );

  // Merge read data
  assign rdata = bank_read_data[0] | bank_read_data[1] | bank_read_data[2] | bank_read_data[3] | bank_read_data[4];
  assign bist_dout = {small_rdata, bank_read_data[4], bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};

  // Check for conflicting requests
  logic bist_access;
  logic functional_access;
  logic [4:0] bank_writes;

  assign bank_writes = dec_bank_en & dec_bank_we;

  assign bist_access = (bist_men_bank | bist_men_small) & (bist_wen | bist_ren);
  assign functional_access = (|bank_enable) | small_enable;

  single_bank_write : assert property (
    @(posedge clk) disable iff (!rst_n)
      !decode_mode || ((bank_writes & (bank_writes - 5'd1)) == 5'd0)
  );

  bist_or_functional : assert property (
    @(posedge clk) disable iff (!rst_n)
      !(bist_access && functional_access)
  );

  writer_bank_in_range : assert property (
    @(posedge clk) disable iff (!rst_n)
      !(fill_mode && wr_en && !wr_small) || (wr_bank < 3'd5)
  );

  reader_bank_in_range : assert property (
    @(posedge clk) disable iff (!rst_n)
      !(output_mode && rd_en && !rd_small) || (rd_bank < 3'd5)
  );

endmodule
