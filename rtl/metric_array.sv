// Metric array: lane input selection, lane control and the sixteen metric lanes.
module metric_array
  import porrima_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                sym_next,
  input  logic [23:0]         sample,        // {Q, I}
  input  logic [191:0]        points_a,      // cA(m) at [24m+23:24m], {Q, I}
  input  logic [191:0]        points_b,
  output logic [LANES*16-1:0] metric,        // lane j at [16j+15:16j]
  output logic [LANES*28-1:0] residual,      // lane j at [28j+27:28j]
  output logic                metric_valid,
  output logic [1:0]          metric_group,
  output logic                lane_last      // group 3 enters the lanes
);

  // SYMBOL STAGES
  logic [7:1] stage;      // symbol strobe delayed by 1 to 7 cycles

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], sym_next};
    end
  end

  // Lane registers load at edges 2 to 7 of a symbol. The stages stay on the
  // free-running clock, so the first strobe can open the gates.
  logic lane_enable;

  assign lane_enable = |stage[6:1];
  assign lane_last = stage[4];
  assign metric_valid = |stage[7:4];
  assign metric_group = {stage[6] | stage[7], stage[5] | stage[7]};

  // GROUP SELECT
  logic [23:0] point_even;   // cA(2k)
  logic [23:0] point_odd;    // cA(2k+1)

  always_comb begin
    point_even = '0;
    point_odd = '0;
    for (int k = 0; k < 4; k++) begin
      if (stage[k + 1]) begin
        point_even = point_even | points_a[48*k +: 24];
        point_odd = point_odd | points_a[48*k + 24 +: 24];
      end
    end
  end

  // LANE INPUTS
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [12:0] offset_even_i;
  logic signed [12:0] offset_even_q;
  logic signed [12:0] offset_odd_i;
  logic signed [12:0] offset_odd_q;
  logic [25:0]        offset_even;
  logic [25:0]        offset_odd;

  assign sample_i = sample[11:0];
  assign sample_q = sample[23:12];

  assign offset_even_i = sample_i - signed'(point_even[11:0]);
  assign offset_even_q = sample_q - signed'(point_even[23:12]);
  assign offset_odd_i = sample_i - signed'(point_odd[11:0]);
  assign offset_odd_q = sample_q - signed'(point_odd[23:12]);

  assign offset_even = {offset_even_q, offset_even_i};
  assign offset_odd = {offset_odd_q, offset_odd_i};

  // B POINTS FOR THE DIFFERENCE STAGE
  // The candidate registers take the next symbol's points at edge 5, while
  // group 3 still subtracts cB up to edge 6. A copy loaded at edge 2 holds the
  // B points over the whole difference stage. Only the I parts are copied,
  // because the Q part of point b is the I part of point b - 2.
  logic [95:0]  points_b_i;
  logic [95:0]  held_i;
  logic [191:0] points_b_held;
  logic         held_load;
  logic         held_clk;

  assign held_load = stage[1];

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_point_b
    assign points_b_i[12*b +: 12] = points_b[24*b +: 12];
  end

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
    end else begin
      held_i <= points_b_i;
    end
  end

  held_holds : assert property (@(posedge clk) disable iff (!rst_n) !held_load |-> ((stage[1] ? points_b_i : held_i) == held_i));

  for (genvar b = 0; b < 8; b++) begin : g_held
    assign points_b_held[24*b +: 24] = {held_i[12*((b + 6) % 8) +: 12], held_i[12*b +: 12]};
  end

  // LANES
  metric_lane u_lane_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[0 +: 24]),
    .metric      (metric[0 +: 16]),
    .residual    (residual[0 +: 28])
  );

  metric_lane u_lane_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[24 +: 24]),
    .metric      (metric[16 +: 16]),
    .residual    (residual[28 +: 28])
  );

  metric_lane u_lane_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[48 +: 24]),
    .metric      (metric[32 +: 16]),
    .residual    (residual[56 +: 28])
  );

  metric_lane u_lane_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[72 +: 24]),
    .metric      (metric[48 +: 16]),
    .residual    (residual[84 +: 28])
  );

  metric_lane u_lane_4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[96 +: 24]),
    .metric      (metric[64 +: 16]),
    .residual    (residual[112 +: 28])
  );

  metric_lane u_lane_5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[120 +: 24]),
    .metric      (metric[80 +: 16]),
    .residual    (residual[140 +: 28])
  );

  metric_lane u_lane_6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[144 +: 24]),
    .metric      (metric[96 +: 16]),
    .residual    (residual[168 +: 28])
  );

  metric_lane u_lane_7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_even),
    .point       (points_b_held[168 +: 24]),
    .metric      (metric[112 +: 16]),
    .residual    (residual[196 +: 28])
  );

  metric_lane u_lane_8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[0 +: 24]),
    .metric      (metric[128 +: 16]),
    .residual    (residual[224 +: 28])
  );

  metric_lane u_lane_9 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[24 +: 24]),
    .metric      (metric[144 +: 16]),
    .residual    (residual[252 +: 28])
  );

  metric_lane u_lane_10 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[48 +: 24]),
    .metric      (metric[160 +: 16]),
    .residual    (residual[280 +: 28])
  );

  metric_lane u_lane_11 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[72 +: 24]),
    .metric      (metric[176 +: 16]),
    .residual    (residual[308 +: 28])
  );

  metric_lane u_lane_12 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[96 +: 24]),
    .metric      (metric[192 +: 16]),
    .residual    (residual[336 +: 28])
  );

  metric_lane u_lane_13 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[120 +: 24]),
    .metric      (metric[208 +: 16]),
    .residual    (residual[364 +: 28])
  );

  metric_lane u_lane_14 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[144 +: 24]),
    .metric      (metric[224 +: 16]),
    .residual    (residual[392 +: 28])
  );

  metric_lane u_lane_15 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .offset      (offset_odd),
    .point       (points_b_held[168 +: 24]),
    .metric      (metric[240 +: 16]),
    .residual    (residual[420 +: 28])
  );

  // CHECKS
  strobe_spacing : assert property (@(posedge clk) disable iff (!rst_n) sym_next |-> !($past(sym_next, 1) || $past(sym_next, 2) || $past(sym_next, 3)));

endmodule
