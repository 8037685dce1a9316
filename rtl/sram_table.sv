// Pair-table SRAM macro with its output capture register and BIST compare.
module sram_table (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] q,
  output logic        q_all0,
  output logic        q_all1,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        test_enable
);

  logic [63:0] macro_dout;
  logic        read_q;      // a read was sampled at the last edge

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // CAPTURE REGISTER
  // The capture register is clocked through a gate rather than loaded through
  // an enable, because the macro's clock-to-output leaves no room for a
  // multiplexer in front of it at 135 MHz.
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_q <= bist_en ? (bist_men & bist_ren) : (men & ren);
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    q <= macro_dout;
  end

  // BIST COMPARE
  assign q_all0 = ~|q;
  assign q_all1 = &q;

endmodule
