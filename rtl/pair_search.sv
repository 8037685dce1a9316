// Pair search: group minima, running conditional minima, winner and label bit gaps.
module pair_search
  import porrima_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES*16-1:0] metric,        // lane j at [16j+15:16j]
  input  logic [LANES*28-1:0] residual,      // lane j at [28j+27:28j]
  input  logic                metric_valid,
  input  logic [1:0]          metric_group,
  output logic                merge_last,    // group 3 is merged in this cycle
  output logic                dec_valid,
  output logic [5:0]          dec_label,     // {gray(b), gray(a)}
  output logic [53:0]         dec_gap,       // bit i at [9i+8:9i]
  output logic [15:0]         dec_metric,
  output logic [2:0]          dec_point_a,
  output logic [2:0]          dec_point_b,
  output logic [27:0]         dec_residual,  // {Q, I}
  input  logic                test_enable
);

  localparam logic [15:0] NONE = 16'hFFFF;   // no metric exceeds it

  function automatic logic [15:0] min2(input logic [15:0] x, input logic [15:0] y);
    min2 = (y < x) ? y : x;
  endfunction

  function automatic logic [2:0] gray(input logic [2:0] point);
    gray = point ^ (point >> 1);
  endfunction

  // LANE WORDS
  logic [15:0] lane_metric [LANES];
  logic [27:0] lane_residual [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign lane_metric[j] = metric[16*j +: 16];
    assign lane_residual[j] = residual[28*j +: 28];
  end

  // MINIMA OVER B FOR EACH A POINT
  // The right operand of lower() wins only if strictly less, and it always
  // holds the higher B points, so ties go to the lower B point.
  typedef struct packed {
    logic [27:0] residual;
    logic [2:0]  point;
    logic [15:0] metric;
  } candidate_t;

  function automatic candidate_t lower(input candidate_t left, input candidate_t right);
    lower = (right.metric < left.metric) ? right : left;
  endfunction

  candidate_t leaf [2][8];
  candidate_t pair [2][4];
  candidate_t quad [2][2];
  candidate_t best [2];

  for (genvar h = 0; h < 2; h++) begin : g_point_a
    for (genvar b = 0; b < 8; b++) begin : g_leaf
      assign leaf[h][b] = '{residual: lane_residual[8*h + b], point: 3'(b), metric: lane_metric[8*h + b]};
    end

    for (genvar n = 0; n < 4; n++) begin : g_pair
      assign pair[h][n] = lower(leaf[h][2*n], leaf[h][2*n + 1]);
    end

    for (genvar n = 0; n < 2; n++) begin : g_quad
      assign quad[h][n] = lower(pair[h][2*n], pair[h][2*n + 1]);
    end

    assign best[h] = lower(quad[h][0], quad[h][1]);
  end

  // MINIMA OVER A FOR EACH B POINT
  logic [15:0] min_over_a [8];

  for (genvar b = 0; b < 8; b++) begin : g_point_b
    assign min_over_a[b] = min2(lane_metric[b], lane_metric[8 + b]);
  end

  // B LABEL BIT MINIMA
  // gray(b) bit 0 is 1 for b = 1, 2, 5, 6; bit 1 for b = 2 to 5; bit 2 for b = 4 to 7.
  logic [15:0] group_b [3][2];

  assign group_b[0][0] = min2(min2(min_over_a[0], min_over_a[3]), min2(min_over_a[4], min_over_a[7]));
  assign group_b[0][1] = min2(min2(min_over_a[1], min_over_a[2]), min2(min_over_a[5], min_over_a[6]));
  assign group_b[1][0] = min2(min2(min_over_a[0], min_over_a[1]), min2(min_over_a[6], min_over_a[7]));
  assign group_b[1][1] = min2(min2(min_over_a[2], min_over_a[3]), min2(min_over_a[4], min_over_a[5]));
  assign group_b[2][0] = min2(min2(min_over_a[0], min_over_a[1]), min2(min_over_a[2], min_over_a[3]));
  assign group_b[2][1] = min2(min2(min_over_a[4], min_over_a[5]), min2(min_over_a[6], min_over_a[7]));

  // GROUP REGISTERS
  logic        group_valid;
  logic [1:0]  group_index;
  logic [15:0] even_metric;      // A point 2k
  logic [2:0]  even_point;
  logic [27:0] even_residual;
  logic [15:0] odd_metric;       // A point 2k+1
  logic [2:0]  odd_point;
  logic [27:0] odd_residual;
  logic [15:0] group_min_b [3][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_index <= '0;
    end else begin
      group_valid <= metric_valid;
      group_index <= metric_group;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_metric <= '0;
      even_point <= '0;
      even_residual <= '0;
      odd_metric <= '0;
      odd_point <= '0;
      odd_residual <= '0;
      for (int i = 0; i < 3; i++) begin
        group_min_b[i][0] <= '0;
        group_min_b[i][1] <= '0;
      end
    end else begin
      even_metric <= best[0].metric;
      even_point <= best[0].point;
      even_residual <= best[0].residual;
      odd_metric <= best[1].metric;
      odd_point <= best[1].point;
      odd_residual <= best[1].residual;
      group_min_b <= group_b;
    end
  end

  // MERGE
  // Group 0 starts the running minima. Later groups replace only on a strictly
  // smaller metric, so the smallest pair index wins a tie.
  logic       first_group;
  logic       odd_below_even;
  logic       even_below_winner;
  logic       odd_below_winner;
  logic       take_even;
  logic       take_odd;
  logic [2:0] label_even;
  logic [2:0] label_odd;

  logic [15:0] win_metric;
  logic [2:0]  win_point_a;
  logic [2:0]  win_point_b;
  logic [27:0] win_residual;
  logic [15:0] run_a [3][2];
  logic [15:0] run_b [3][2];
  logic [15:0] next_a [3][2];
  logic [15:0] next_b [3][2];

  assign first_group = group_index == 2'd0;
  assign merge_last = group_valid & (group_index == 2'd3);

  assign odd_below_even = odd_metric < even_metric;
  assign even_below_winner = even_metric < win_metric;
  assign odd_below_winner = odd_metric < win_metric;
  assign take_even = (first_group | even_below_winner) & !odd_below_even;
  assign take_odd = (first_group | odd_below_winner) & odd_below_even;

  assign label_even = gray({group_index, 1'b0});
  assign label_odd = gray({group_index, 1'b1});

  for (genvar i = 0; i < 3; i++) begin : g_label_bit
    for (genvar v = 0; v < 2; v++) begin : g_value
      logic [15:0] held_a;
      logic [15:0] held_b;
      logic [15:0] from_even;
      logic [15:0] from_odd;

      assign held_a = first_group ? NONE : run_a[i][v];
      assign held_b = first_group ? NONE : run_b[i][v];
      assign from_even = (label_even[i] == v) ? even_metric : NONE;
      assign from_odd = (label_odd[i] == v) ? odd_metric : NONE;
      assign next_a[i][v] = min2(held_a, min2(from_even, from_odd));
      assign next_b[i][v] = min2(held_b, group_min_b[i][v]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_metric <= '0;
      win_point_a <= '0;
      win_point_b <= '0;
      win_residual <= '0;
      for (int i = 0; i < 3; i++) begin
        run_a[i][0] <= '0;
        run_a[i][1] <= '0;
        run_b[i][0] <= '0;
        run_b[i][1] <= '0;
      end
    end else if (group_valid) begin
      if (take_even) begin
        win_metric <= even_metric;
        win_point_a <= {group_index, 1'b0};
        win_point_b <= even_point;
        win_residual <= even_residual;
      end else if (take_odd) begin
        win_metric <= odd_metric;
        win_point_a <= {group_index, 1'b1};
        win_point_b <= odd_point;
        win_residual <= odd_residual;
      end
      run_a <= next_a;
      run_b <= next_b;
    end
  end

  // WINNER AND GAPS
  logic       final_valid;
  logic [2:0] win_label_a;
  logic [2:0] win_label_b;
  logic [8:0] gap [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= merge_last;
    end
  end

  assign win_label_a = gray(win_point_a);
  assign win_label_b = gray(win_point_b);

  for (genvar i = 0; i < 3; i++) begin : g_gap
    logic [15:0] other_a;
    logic [15:0] other_b;
    logic [12:0] above_a;
    logic [12:0] above_b;

    assign other_a = run_a[i][!win_label_a[i]];
    assign other_b = run_b[i][!win_label_b[i]];
    assign above_a = 13'((other_a - win_metric) >> 3);
    assign above_b = 13'((other_b - win_metric) >> 3);
    assign gap[i] = (above_a > 13'd511) ? 9'd511 : above_a[8:0];
    assign gap[i + 3] = (above_b > 13'd511) ? 9'd511 : above_b[8:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= final_valid;
    end
  end

  // DECISION REGISTERS
  logic decision_load;
  logic decision_clk;

  assign decision_load = final_valid;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_label <= '0;
      dec_gap <= '0;
      dec_metric <= '0;
      dec_point_a <= '0;
      dec_point_b <= '0;
      dec_residual <= '0;
    end else begin
      dec_label <= {win_label_b, win_label_a};
      dec_gap <= {gap[5], gap[4], gap[3], gap[2], gap[1], gap[0]};
      dec_metric <= win_metric;
      dec_point_a <= win_point_a;
      dec_point_b <= win_point_b;
      dec_residual <= win_residual;
    end
  end

  decision_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !decision_load |->
      ((final_valid ? {win_label_b, win_label_a, gap[5], gap[4], gap[3], gap[2], gap[1], gap[0],
                       win_metric, win_point_a, win_point_b, win_residual}
                    : {dec_label, dec_gap, dec_metric, dec_point_a, dec_point_b, dec_residual})
       === {dec_label, dec_gap, dec_metric, dec_point_a, dec_point_b, dec_residual})
  ) else $error("decision registers would load with their gate closed");

endmodule
