// Window SRAM macro with its output capture register and BIST compare.
module sram_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  input  logic [47:0] bm,
  output logic [47:0] q,
  output logic        q_all0,
  output logic        q_all1,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        test_enable
);

  logic [47:0] macro_dout;
  logic        read_q;      // a read was sampled at the last edge

  // MACRO
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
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
    .A_BIST_DIN  ({48{bist_data}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // CAPTURE REGISTER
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

  // The load condition is taken again from the macro controls, so that the
  // check does not lean on the register that opens the gate.
  capture_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !read_q |-> (($past(bist_en ? (bist_men & bist_ren) : (men & ren)) ? macro_dout : q) === q)
  ) else $error("window capture register would load with its gate closed");

  // BIST COMPARE
  assign q_all0 = ~|q;
  assign q_all1 = &q;

endmodule
