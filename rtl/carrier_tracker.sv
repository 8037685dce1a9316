// Carrier tracker: decision-directed phase and amplitude loop of one carrier.
module carrier_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        seed_load,
  input  logic [23:0] seed_phi,
  input  logic [19:0] seed_w,
  input  logic [15:0] seed_amp,
  input  logic [11:0] gains,          // {ka, ki, kp}
  input  logic        sym_next,
  input  logic [2:0]  est_octant,     // estimate in the candidate registers
  input  logic [47:0] est_table,      // {S1, C1, S0, C0}
  input  logic        est_capture,    // last lane group of a symbol
  input  logic        est_advance,    // last merge of a symbol
  input  logic        dec_valid,
  input  logic [2:0]  dec_point,
  input  logic [27:0] dec_residual,   // {Q, I}
  output logic [23:0] phi,
  output logic [15:0] amp,
  output logic        trk_apply
);

  // SEARCH ESTIMATE
  // The estimate that a symbol was searched with follows it through the lanes
  // and the search on the symbol's own stage strobes, because no strobe
  // follows the last symbol of a segment.
  logic [50:0] lane_estimate;
  logic [50:0] search_estimate;
  logic        lane_load;
  logic        lane_clk;
  logic        search_load;
  logic        search_clk;

  assign lane_load = est_capture;
  assign search_load = est_advance;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_estimate <= '0;
    end else begin
      lane_estimate <= {est_octant, est_table};
    end
  end

  lane_estimate_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !lane_load |-> (est_capture ? {est_octant, est_table} : lane_estimate) == lane_estimate);

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_load),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_estimate <= '0;
    end else begin
      search_estimate <= lane_estimate;
    end
  end

  search_estimate_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !search_load |-> (est_advance ? lane_estimate : search_estimate) == search_estimate);

  // DETECTOR PRODUCTS
  // The residual is turned back by the quarter turns of the decided point's
  // unit phasor, so the products take (C0, S0) or (C1, S1) as they stand. The
  // signs of the turned residual are applied after the products.
  logic [2:0]         unit_index;
  logic signed [13:0] residual_i;
  logic signed [13:0] residual_q;
  logic signed [13:0] turned_i;
  logic signed [13:0] turned_q;
  logic signed [12:0] unit_cos;
  logic signed [12:0] unit_sin;

  assign unit_index = dec_point + search_estimate[50:48];
  assign residual_i = dec_residual[13:0];
  assign residual_q = dec_residual[27:14];
  assign turned_i = unit_index[1] ? residual_q : residual_i;
  assign turned_q = unit_index[1] ? residual_i : residual_q;
  assign unit_cos = unit_index[0] ? {1'b0, search_estimate[35:24]} : {1'b0, search_estimate[11:0]};
  assign unit_sin = unit_index[0] ? {1'b0, search_estimate[47:36]} : {1'b0, search_estimate[23:12]};

  logic               product_valid;
  logic               negate_i;
  logic               negate_q;
  logic signed [26:0] i_cos;
  logic signed [26:0] q_sin;
  logic signed [26:0] q_cos;
  logic signed [26:0] i_sin;
  logic               product_load;
  logic               product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= dec_valid & !seed_load;
    end
  end

  assign product_load = dec_valid;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_i <= 1'b0;
      negate_q <= 1'b0;
      i_cos <= '0;
      q_sin <= '0;
      q_cos <= '0;
      i_sin <= '0;
    end else begin
      negate_i <= unit_index[2];
      negate_q <= unit_index[2] ^ unit_index[1];
      i_cos <= turned_i * unit_cos;
      q_sin <= turned_q * unit_sin;
      q_cos <= turned_q * unit_cos;
      i_sin <= turned_i * unit_sin;
    end
  end

  products_hold : assert property (@(posedge clk) disable iff (!rst_n)
    !product_load |-> (dec_valid ? {unit_index[2], unit_index[2] ^ unit_index[1],
                                    27'(turned_i * unit_cos), 27'(turned_q * unit_sin),
                                    27'(turned_q * unit_cos), 27'(turned_i * unit_sin)}
                                 : {negate_i, negate_q, i_cos, q_sin, q_cos, i_sin})
                      == {negate_i, negate_q, i_cos, q_sin, q_cos, i_sin});

  // DETECTOR OUTPUTS
  // A detector output waits for the next strobe. It is cleared when applied or
  // seeded, so an update without one adds only the step.
  logic signed [27:0] amp_sum;
  logic signed [27:0] phase_sum;
  logic signed [15:0] amp_error;
  logic signed [15:0] phase_error;
  logic               pending;
  logic               error_load;
  logic               error_taken;
  logic               error_clk;

  assign amp_sum = (negate_i ? -i_cos : i_cos) + (negate_q ? -q_sin : q_sin);
  assign phase_sum = (negate_q ? -q_cos : q_cos) - (negate_i ? -i_sin : i_sin);

  // Seeding and applying both clear the outputs, so only a product loads data.
  assign error_load = seed_load | product_valid | sym_next;
  assign error_taken = product_valid & !seed_load;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      amp_error <= '0;
      phase_error <= '0;
    end else begin
      pending <= error_taken;
      amp_error <= error_taken ? 16'(amp_sum >>> 11) : '0;
      phase_error <= error_taken ? 16'(phase_sum >>> 11) : '0;
    end
  end

  errors_hold : assert property (@(posedge clk) disable iff (!rst_n)
    !error_load |-> (seed_load ? 33'd0
                     : product_valid ? {1'b1, 16'(amp_sum >>> 11), 16'(phase_sum >>> 11)}
                     : sym_next ? 33'd0
                     : {pending, amp_error, phase_error})
                    == {pending, amp_error, phase_error});

  assign trk_apply = sym_next & pending & !seed_load;

  // LOOP UPDATE
  logic [3:0]         gain_p;
  logic [3:0]         gain_i;
  logic [3:0]         gain_a;
  logic signed [19:0] w;
  logic signed [27:0] phase_error_wide;
  logic signed [20:0] amp_error_wide;
  logic signed [27:0] phase_term;
  logic signed [27:0] step_term;
  logic signed [20:0] amp_term;
  logic [23:0]        phi_next;
  logic signed [28:0] w_sum;
  logic signed [19:0] w_next;
  logic signed [21:0] amp_sum_next;
  logic [15:0]        amp_next;
  logic               gain_load;
  logic               gain_clk;
  logic               state_load;
  logic               state_clk;

  assign phase_error_wide = {phase_error, 12'd0};
  assign amp_error_wide = {amp_error, 5'd0};

  // A shift of 15 switches the path off.
  assign phase_term = (gain_p == 4'd15) ? 28'sd0 : phase_error_wide >>> gain_p;
  assign step_term = (gain_i == 4'd15) ? 28'sd0 : phase_error_wide >>> gain_i;
  assign amp_term = (gain_a == 4'd15) ? 21'sd0 : amp_error_wide >>> gain_a;

  assign phi_next = phi + 24'(w) + phase_term[23:0];

  assign w_sum = w + step_term;
  assign w_next = (w_sum > 29'sd524287) ? 20'sd524287 : (w_sum < -29'sd524287) ? -20'sd524287 : w_sum[19:0];

  assign amp_sum_next = signed'({6'd0, amp}) + amp_term;
  assign amp_next = (amp_sum_next < 0) ? 16'd0 : (amp_sum_next > 22'sd65535) ? 16'hFFFF : amp_sum_next[15:0];

  assign gain_load = seed_load;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_p <= 4'h3;
      gain_i <= 4'h9;
      gain_a <= 4'h5;
    end else begin
      gain_p <= gains[3:0];
      gain_i <= gains[7:4];
      gain_a <= gains[11:8];
    end
  end

  gains_hold : assert property (@(posedge clk) disable iff (!rst_n)
    !gain_load |-> (seed_load ? {gains[11:8], gains[7:4], gains[3:0]} : {gain_a, gain_i, gain_p})
                   == {gain_a, gain_i, gain_p});

  // The gate opens on the symbol strobe, so its enable is on the loop path.
  // Both terms come straight from registers of the segment controller.
  assign state_load = seed_load | sym_next;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
      w <= '0;
      amp <= '0;
    end else begin
      phi <= seed_load ? seed_phi : phi_next;
      w <= seed_load ? seed_w : w_next;
      amp <= seed_load ? seed_amp : amp_next;
    end
  end

  state_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !state_load |-> (seed_load ? {seed_phi, seed_w, seed_amp}
                     : sym_next ? {phi_next, w_next, amp_next}
                     : {phi, w, amp})
                    == {phi, w, amp});

endmodule
