// Small macro wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] read_data,
  output logic        busy
);

  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [7:0]  macro_addr;
  logic [63:0] macro_din;
  logic [63:0] macro_mask;
  logic [63:0] macro_bm;
  logic [63:0] macro_dout;
  logic        read_issued;
  logic        data_held;

  // Register the control pins of both ports
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      macro_bist_en <= 1'b0;
      macro_bist_men <= 1'b0;
      macro_bist_wen <= 1'b0;
      macro_bist_ren <= 1'b0;
    end else begin
      macro_men <= enable;
      macro_wen <= enable & write;
      macro_ren <= enable & ~write;
      macro_bist_en <= bist_en;
      macro_bist_men <= bist_men;
      macro_bist_wen <= bist_men & bist_wen;
      macro_bist_ren <= bist_men & bist_ren;
    end
  end

  // Both ports of the macro take these registers, and A_BIST_EN picks one inside the macro.
  always_ff @(posedge reg_clk) begin
    if (bist_en ? bist_men : enable) begin
      macro_addr <= bist_en ? bist_addr : address;
      macro_din <= bist_en ? bist_din : write_data;
      macro_mask <= bist_en ? '1 : write_mask;
    end
  end

  assign macro_bm = macro_mask;

  RM_IHPSG13_1P_256x64_c2_bm_bist  u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_men),
    .A_WEN      (macro_wen),
    .A_REN      (macro_ren),
    .A_ADDR     (macro_addr),
    .A_DIN      (macro_din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (macro_bm),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (macro_bist_en),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (macro_bist_wen),
    .A_BIST_REN (macro_bist_ren),
    .A_BIST_ADDR(macro_addr),
    .A_BIST_DIN (macro_din),
    .A_BIST_BM  (macro_bm)
  );

  // Capture read data, zero when not read
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      data_held <= 1'b0;
      read_data <= '0;
    end else begin
      read_issued <= macro_bist_en ? macro_bist_ren : (macro_men & macro_ren);
      data_held <= read_issued;
      read_data <= read_issued ? macro_dout : '0;
    end
  end

  assign busy = macro_men | macro_bist_men | macro_bist_en | read_issued | data_held;

  // Keep both ports quiet around a change of A_BIST_EN
  logic pin_access;

  assign pin_access = (macro_men & (macro_wen | macro_ren)) | (macro_bist_men & (macro_bist_wen | macro_bist_ren));

  bist_switch_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
      (macro_bist_en == $past(macro_bist_en)) || (!pin_access && !$past(pin_access))
  );

endmodule
