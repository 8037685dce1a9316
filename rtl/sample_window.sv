// Ping-pong sample window banks with their read select.
module sample_window (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [5:0]      wr_en,             // per macro, index bank * 3 + macro
  input  logic [5:0][7:0] wr_addr,
  input  logic            wr_half,
  input  logic [23:0]     wr_data,

  input  logic [5:0]      rd_en,
  input  logic [7:0]      rd_addr,
  input  logic            rd_half,

  output logic [23:0]     sample,

  input  logic            bist_en,
  input  logic [5:0]      bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  output logic [5:0]      q_all0,
  output logic [5:0]      q_all1,
  input  logic            test_enable
);

  logic [5:0]        men;
  logic [5:0]        wen;
  logic [5:0]        ren;
  logic [5:0][7:0]   addr;
  logic [47:0]       din;
  logic [47:0]       bm;
  logic [5:0][47:0]  q;

  // PORT SELECT
  // The demodulator read takes the port, the busy rule keeps writes off that macro.
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      men[index] = (rd_en[index] | wr_en[index]) & ~bist_en;
      wen[index] = wr_en[index] & ~rd_en[index];
      ren[index] = rd_en[index];
      addr[index] = rd_en[index] ? rd_addr : wr_addr[index];
    end
  end

  assign din = {wr_data, wr_data};
  assign bm = {{24{wr_half}}, {24{!wr_half}}};

  // MACROS
  sram_window u_win_b0_m0 (
    .clk(clk), .rst_n(rst_n), .men(men[0]), .wen(wen[0]), .ren(ren[0]), .addr(addr[0]), .din(din), .bm(bm),
    .q(q[0]), .q_all0(q_all0[0]), .q_all1(q_all1[0]),
    .bist_en(bist_en), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_window u_win_b0_m1 (
    .clk(clk), .rst_n(rst_n), .men(men[1]), .wen(wen[1]), .ren(ren[1]), .addr(addr[1]), .din(din), .bm(bm),
    .q(q[1]), .q_all0(q_all0[1]), .q_all1(q_all1[1]),
    .bist_en(bist_en), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_window u_win_b0_m2 (
    .clk(clk), .rst_n(rst_n), .men(men[2]), .wen(wen[2]), .ren(ren[2]), .addr(addr[2]), .din(din), .bm(bm),
    .q(q[2]), .q_all0(q_all0[2]), .q_all1(q_all1[2]),
    .bist_en(bist_en), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_window u_win_b1_m0 (
    .clk(clk), .rst_n(rst_n), .men(men[3]), .wen(wen[3]), .ren(ren[3]), .addr(addr[3]), .din(din), .bm(bm),
    .q(q[3]), .q_all0(q_all0[3]), .q_all1(q_all1[3]),
    .bist_en(bist_en), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_window u_win_b1_m1 (
    .clk(clk), .rst_n(rst_n), .men(men[4]), .wen(wen[4]), .ren(ren[4]), .addr(addr[4]), .din(din), .bm(bm),
    .q(q[4]), .q_all0(q_all0[4]), .q_all1(q_all1[4]),
    .bist_en(bist_en), .bist_men(bist_men[4]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_window u_win_b1_m2 (
    .clk(clk), .rst_n(rst_n), .men(men[5]), .wen(wen[5]), .ren(ren[5]), .addr(addr[5]), .din(din), .bm(bm),
    .q(q[5]), .q_all0(q_all0[5]), .q_all1(q_all1[5]),
    .bist_en(bist_en), .bist_men(bist_men[5]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  // READ SELECT
  // The select follows the capture registers, so it loads at the edge after the
  // read and holds until the next symbol is captured four cycles later. Each
  // macro has its own copy of the select, placed at its capture register,
  // because one register could not drive the half multiplexers of six macros
  // across the window row within the tracker loop's cycle.
  logic [5:0] read_macro;
  logic       read_half;
  logic [5:0] select_macro;
  logic [5:0] select_half;

  always_ff @(posedge clk) begin
    read_macro <= rd_en;
    if (rd_en != '0) begin
      read_half <= rd_half;
    end
    if (read_macro != '0) begin
      select_macro <= read_macro;
      select_half <= {6{read_half}};
    end
  end

  always_comb begin
    sample = '0;
    for (int index = 0; index < 6; index++) begin
      if (select_macro[index]) begin
        sample = sample | (select_half[index] ? q[index][47:24] : q[index][23:0]);
      end
    end
  end

  // ASSERTIONS
  for (genvar index = 0; index < 6; index++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(rd_en[index] && wr_en[index]))
      else $error("window macro %0d: write collides with a read", index);

    assert property (@(posedge clk) disable iff (!rst_n) bist_en |-> !(rd_en[index] || wr_en[index]))
      else $error("window macro %0d: functional access while BIST runs", index);

    // the macro needs a quiet functional port a cycle either side of BIST
    assert property (@(posedge clk) disable iff (!rst_n) $rose(bist_en) |-> !$past(men[index]))
      else $error("window macro %0d: access in the cycle before BIST", index);

    assert property (@(posedge clk) disable iff (!rst_n) $fell(bist_en) |-> !(rd_en[index] || wr_en[index]))
      else $error("window macro %0d: access in the cycle after BIST", index);
  end

endmodule
