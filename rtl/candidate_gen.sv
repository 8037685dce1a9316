// Candidate generator: both carriers' constellations from the tracker estimates.
module candidate_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         seed_load,
  input  logic         sym_next,
  input  logic [23:0]  phi_a,
  input  logic [15:0]  amp_a,
  input  logic [23:0]  phi_b,
  input  logic [15:0]  amp_b,
  output logic [191:0] points_a,     // c(m) at [24m+23:24m], {Q, I}
  output logic [191:0] points_b,
  output logic [2:0]   octant_a,
  output logic [47:0]  table_a,      // {S1, C1, S0, C0}
  output logic [2:0]   octant_b,
  output logic [47:0]  table_b,
  output logic         cand_load
);

  `include "phase_table.svh"

  logic [23:0]  phi [2];
  logic [15:0]  amp [2];

  assign phi[0] = phi_a;
  assign phi[1] = phi_b;
  assign amp[0] = amp_a;
  assign amp[1] = amp_b;

  // STAGE CLOCKS
  // The trackers change phi and amp only on a seed load or a symbol strobe,
  // so the table stage can only take a new value at the edge after either,
  // and the scale stage at the edge after that. Both enables come out of
  // reset set, so that the stages take the trackers' reset values.
  logic table_load;
  logic scale_load;
  logic candidate_load;
  logic table_clk;
  logic scale_clk;
  logic candidate_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_load <= 1'b1;
      scale_load <= 1'b1;
    end else begin
      table_load <= seed_load | sym_next;
      scale_load <= table_load;
    end
  end

  assign candidate_load = sym_next;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_carrier

    // TABLE STAGE
    logic [2:0]  octant_table;
    logic [10:0] scale;
    logic [47:0] entry_table;

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        octant_table <= '0;
        scale <= '0;
        entry_table <= '0;
      end else begin
        octant_table <= phi[c][23:21];
        scale <= amp[c][15:5];
        entry_table <= phase_table(phi[c][20:14]);
      end
    end

    table_holds : assert property (@(posedge clk) disable iff (!rst_n)
      !table_load |-> ({phi[c][23:21], amp[c][15:5], phase_table(phi[c][20:14])} == {octant_table, scale, entry_table}));

    // SCALE STAGE
    logic [2:0]  octant_scale;
    logic [10:0] x0;
    logic [10:0] y0;
    logic [10:0] x1;
    logic [10:0] y1;
    logic [22:0] x0_product;
    logic [22:0] y0_product;
    logic [22:0] x1_product;
    logic [22:0] y1_product;

    assign x0_product = scale * entry_table[11:0] + 23'd1024;
    assign y0_product = scale * entry_table[23:12] + 23'd1024;
    assign x1_product = scale * entry_table[35:24] + 23'd1024;
    assign y1_product = scale * entry_table[47:36] + 23'd1024;

    // Table values never exceed 2048, so a rounded product fits 11 bits.
    always_ff @(posedge scale_clk or negedge rst_n) begin
      if (!rst_n) begin
        octant_scale <= '0;
        x0 <= '0;
        y0 <= '0;
        x1 <= '0;
        y1 <= '0;
      end else begin
        octant_scale <= octant_table;
        x0 <= x0_product[21:11];
        y0 <= y0_product[21:11];
        x1 <= x1_product[21:11];
        y1 <= y1_product[21:11];
      end
    end

    scale_holds : assert property (@(posedge clk) disable iff (!rst_n)
      !scale_load |-> ({octant_table, x0_product[21:11], y0_product[21:11], x1_product[21:11], y1_product[21:11]}
                       == {octant_scale, x0, y0, x1, y1}));

    // BASE POINTS
    // Base point q + 2 is base point q turned by a quarter, so the Q part of
    // every point is the I part of the point two places back. Only the I
    // parts are stored.
    logic signed [11:0] plus_x0;
    logic signed [11:0] plus_y0;
    logic signed [11:0] plus_x1;
    logic signed [11:0] plus_y1;
    logic [11:0]        base_i [8];

    assign plus_x0 = {1'b0, x0};
    assign plus_y0 = {1'b0, y0};
    assign plus_x1 = {1'b0, x1};
    assign plus_y1 = {1'b0, y1};

    assign base_i[0] = plus_x0;
    assign base_i[1] = plus_x1;
    assign base_i[2] = -plus_y0;
    assign base_i[3] = -plus_y1;
    assign base_i[4] = -plus_x0;
    assign base_i[5] = -plus_x1;
    assign base_i[6] = plus_y0;
    assign base_i[7] = plus_y1;

    // CANDIDATE REGISTERS
    // They load only on the symbol strobe, so every metric of a symbol uses
    // one estimate. The table word and octant go with them for the detector.
    logic [95:0]  rotated;
    logic [95:0]  candidates;   // I part of c(m) at [12m+11:12m]
    logic [191:0] points;
    logic [2:0]   octant_held;
    logic [47:0]  entry_held;

    for (genvar m = 0; m < 8; m++) begin : g_point
      assign rotated[12*m +: 12] = base_i[3'(m + octant_scale)];
      assign points[24*m +: 24] = {candidates[12*((m + 6) % 8) +: 12], candidates[12*m +: 12]};
    end

    always_ff @(posedge candidate_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidates <= '0;
        octant_held <= '0;
        entry_held <= '0;
      end else begin
        candidates <= rotated;
        octant_held <= octant_scale;
        entry_held <= entry_table;
      end
    end

    candidates_hold : assert property (@(posedge clk) disable iff (!rst_n)
      !candidate_load |-> ((sym_next ? {rotated, octant_scale, entry_table} : {candidates, octant_held, entry_held})
                           == {candidates, octant_held, entry_held}));

  end

  assign points_a = g_carrier[0].points;
  assign points_b = g_carrier[1].points;
  assign octant_a = g_carrier[0].octant_held;
  assign octant_b = g_carrier[1].octant_held;
  assign table_a = g_carrier[0].entry_held;
  assign table_b = g_carrier[1].entry_held;
  assign cand_load = sym_next;

  // CHECKS
  candidates_stable : assert property (@(posedge clk) disable iff (!rst_n) !sym_next |=> $stable({points_a, points_b, octant_a, table_a, octant_b, table_b}));

endmodule
