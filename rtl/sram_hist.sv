module sram_hist (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bit_mask,
  output logic [63:0] dout_q,
  input  logic        bist_en,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_error
);

  logic [63:0] macro_dout;
  logic        mismatch;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & bist_sel),
    .A_BIST_WEN  (bist_wen & bist_sel),
    .A_BIST_REN  (bist_ren & bist_sel),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // loaded every cycle, because the macro output holds between reads
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  // bist comparator
  assign mismatch = |(dout_q ^ {64{bist_expect}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_error <= 1'b0;
    end else if (bist_check && bist_sel && mismatch) begin
      bist_error <= 1'b1;
    end
  end

endmodule
