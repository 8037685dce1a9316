// Ping-pong pair tables: decision writes and the readout port.
module pair_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seed_load,
  input  logic        table_bank,
  input  logic        dec_valid,
  input  logic [5:0]  dec_label,
  input  logic [53:0] dec_gap,

  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [10:0] rd_index,
  output logic [63:0] rd_word,           // two cycles after the read

  output logic        idle,

  input  logic        bist_en,
  input  logic [5:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [5:0]  q_all0,
  output logic [5:0]  q_all1,
  input  logic        test_enable
);

  // WRITE REQUEST
  logic [10:0] write_index;
  logic [5:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en <= '0;
      if (dec_valid && !seed_load) begin
        wr_en[(table_bank ? 3 : 0) + int'(write_index[10:9])] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      write_index <= '0;
    end else if (dec_valid) begin
      write_index <= write_index + 11'd1;
    end
  end

  // Read only under wr_en, which follows dec_valid.
  logic write_load;
  logic write_clk;

  assign write_load = dec_valid;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= write_index[8:0];
    wr_data <= {4'h0, dec_gap, dec_label};
  end

  write_fresh : assert property (@(posedge clk) disable iff (!rst_n) wr_en != '0 |-> $past(write_load))
    else $error("table write word used while its gate was closed at the last edge");

  // PORT SELECT
  logic [5:0]       rd_hit;
  logic [5:0]       men;
  logic [5:0]       wen;
  logic [5:0]       ren;
  logic [5:0][8:0]  addr;
  logic [5:0][63:0] q;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      rd_hit[index] = rd_en && rd_bank == (index >= 3) && rd_index[10:9] == 2'(index % 3);
      men[index] = (rd_hit[index] | wr_en[index]) & ~bist_en;
      wen[index] = wr_en[index];
      ren[index] = rd_hit[index];
      addr[index] = wr_en[index] ? wr_addr : rd_index[8:0];
    end
  end

  // MACROS
  sram_table u_tab_b0_m0 (
    .clk(clk), .men(men[0]), .wen(wen[0]), .ren(ren[0]), .addr(addr[0]), .din(wr_data),
    .bm({64{1'b1}}), .q(q[0]), .q_all0(q_all0[0]), .q_all1(q_all1[0]),
    .bist_en(bist_en), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_table u_tab_b0_m1 (
    .clk(clk), .men(men[1]), .wen(wen[1]), .ren(ren[1]), .addr(addr[1]), .din(wr_data),
    .bm({64{1'b1}}), .q(q[1]), .q_all0(q_all0[1]), .q_all1(q_all1[1]),
    .bist_en(bist_en), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_table u_tab_b0_m2 (
    .clk(clk), .men(men[2]), .wen(wen[2]), .ren(ren[2]), .addr(addr[2]), .din(wr_data),
    .bm({64{1'b1}}), .q(q[2]), .q_all0(q_all0[2]), .q_all1(q_all1[2]),
    .bist_en(bist_en), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_table u_tab_b1_m0 (
    .clk(clk), .men(men[3]), .wen(wen[3]), .ren(ren[3]), .addr(addr[3]), .din(wr_data),
    .bm({64{1'b1}}), .q(q[3]), .q_all0(q_all0[3]), .q_all1(q_all1[3]),
    .bist_en(bist_en), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_table u_tab_b1_m1 (
    .clk(clk), .men(men[4]), .wen(wen[4]), .ren(ren[4]), .addr(addr[4]), .din(wr_data),
    .bm({64{1'b1}}), .q(q[4]), .q_all0(q_all0[4]), .q_all1(q_all1[4]),
    .bist_en(bist_en), .bist_men(bist_men[4]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  sram_table u_tab_b1_m2 (
    .clk(clk), .men(men[5]), .wen(wen[5]), .ren(ren[5]), .addr(addr[5]), .din(wr_data),
    .bm({64{1'b1}}), .q(q[5]), .q_all0(q_all0[5]), .q_all1(q_all1[5]),
    .bist_en(bist_en), .bist_men(bist_men[5]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .test_enable(test_enable)
  );

  // READ SELECT
  logic [5:0] read_macro;
  logic [5:0] select_macro;

  always_ff @(posedge clk) begin
    read_macro <= rd_hit;
    select_macro <= read_macro;
  end

  always_comb begin
    rd_word = '0;
    for (int index = 0; index < 6; index++) begin
      if (select_macro[index]) begin
        rd_word = rd_word | q[index];
      end
    end
  end

  assign idle = wr_en == '0 && !dec_valid;

  // ASSERTIONS
  for (genvar index = 0; index < 6; index++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(rd_hit[index] && wr_en[index]))
      else $error("table macro %0d: write collides with a read", index);

    assert property (@(posedge clk) disable iff (!rst_n) bist_en |-> !(rd_hit[index] || wr_en[index]))
      else $error("table macro %0d: functional access while BIST runs", index);

    // the macro needs a quiet functional port a cycle either side of BIST
    assert property (@(posedge clk) disable iff (!rst_n) $rose(bist_en) |-> !$past(men[index]))
      else $error("table macro %0d: access in the cycle before BIST", index);

    assert property (@(posedge clk) disable iff (!rst_n) $fell(bist_en) |-> !(rd_hit[index] || wr_en[index]))
      else $error("table macro %0d: access in the cycle after BIST", index);
  end

endmodule
