// Pilot sums, vectoring CORDIC and per-bank seeds for both carriers.
module pilot_estimator
  import porrima_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  input  logic        pilot_valid,
  input  logic [5:0]  pilot_index,
  input  logic [23:0] pilot_data,         // {Q12, I12}
  input  logic        pilot_trailing,
  input  logic        pilot_bank,

  input  logic        seed_load,
  input  logic        segment_bank,
  output logic [1:0]  seeds_ready,
  output logic [23:0] seed_phi_a,
  output logic [19:0] seed_w_a,
  output logic [15:0] seed_amp_a,
  output logic [23:0] seed_phi_b,
  output logic [19:0] seed_w_b,
  output logic [15:0] seed_amp_b,

  output logic [15:0] status_amp_a,
  output logic [15:0] status_amp_b
);

  localparam int LAST_PILOT = PILOT_LEN - 1;
  localparam int ITERATIONS = 14;
  // Both scale constants are split in two, so that each product is summed in
  // the step after its partial products.
  localparam logic [15:0] AMP_SCALE_HIGH = 16'd35328;     // 35375 = 35328 + 47
  localparam logic [15:0] AMP_SCALE_LOW = 16'd47;
  localparam logic [13:0] STEP_SCALE_HIGH = 14'd11264;    // 11367 = 11264 + 103
  localparam logic [13:0] STEP_SCALE_LOW = 14'd103;

  function automatic logic [15:0] cordic_angle(input logic [3:0] index);
    case (index)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // PILOT SUMS
  // carrier A is the plain sum, carrier B alternates its sign with the position
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [17:0] sum_i [2];         // index 0 carrier A, 1 carrier B
  logic signed [17:0] sum_q [2];
  logic signed [17:0] sum_i_next [2];
  logic signed [17:0] sum_q_next [2];
  logic               sum_load;
  logic               sum_clk;
  logic               block_done;
  logic               block_trailing;
  logic               block_bank;

  assign sample_i = pilot_data[11:0];
  assign sample_q = pilot_data[23:12];

  always_comb begin
    if (pilot_index == '0) begin
      sum_i_next[0] = 18'(sample_i);
      sum_q_next[0] = 18'(sample_q);
      sum_i_next[1] = 18'(sample_i);
      sum_q_next[1] = 18'(sample_q);
    end else begin
      sum_i_next[0] = sum_i[0] + 18'(sample_i);
      sum_q_next[0] = sum_q[0] + 18'(sample_q);
      if (pilot_index[0]) begin
        sum_i_next[1] = sum_i[1] - 18'(sample_i);
        sum_q_next[1] = sum_q[1] - 18'(sample_q);
      end else begin
        sum_i_next[1] = sum_i[1] + 18'(sample_i);
        sum_q_next[1] = sum_q[1] + 18'(sample_q);
      end
    end
  end

  assign sum_load = pilot_valid;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
  end

  sums_hold : assert property (@(posedge clk) disable iff (!rst_n)
    !sum_load |-> (pilot_valid ? {sum_i_next[0], sum_q_next[0], sum_i_next[1], sum_q_next[1]}
                               : {sum_i[0], sum_q[0], sum_i[1], sum_q[1]})
                  === {sum_i[0], sum_q[0], sum_i[1], sum_q[1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= pilot_valid && pilot_index == 6'(LAST_PILOT) && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_valid && pilot_index == 6'(LAST_PILOT)) begin
      block_trailing <= pilot_trailing;
      block_bank <= pilot_bank;
    end
  end

  // CORDIC SEQUENCE
  // the block end loads, steps 1 to 14 rotate, 15 multiplies, 16 saturates, 17 stores
  localparam logic [4:0] STEP_PRODUCT = 5'd15;
  localparam logic [4:0] STEP_AMP = 5'd16;
  localparam logic [4:0] STEP_STORE = 5'd17;

  logic       running;
  logic [4:0] step;
  logic [3:0] iteration;
  logic       sequence_load;
  logic       sequence_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
    end else if (block_done) begin
      running <= 1'b1;
    end else if (running && step == STEP_STORE) begin
      running <= 1'b0;
    end
  end

  assign sequence_load = block_done | running;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    step <= block_done ? 5'd1 : step + 5'd1;
    iteration <= block_done ? 4'd0 : iteration + 4'd1;
  end

  sequence_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !sequence_load |-> (block_done ? {5'd1, 4'd0} : running ? {step + 5'd1, iteration + 4'd1} : {step, iteration})
                       === {step, iteration});

  // ROTATION, one carrier per index
  logic signed [20:0] x [2];
  logic signed [20:0] y [2];
  logic        [15:0] theta [2];
  logic signed [20:0] x_next [2];
  logic signed [20:0] y_next [2];
  logic        [15:0] theta_next [2];
  logic               rotating;
  logic               rotate_load;
  logic               rotate_clk;

  assign rotating = running && step <= 5'(ITERATIONS);

  // the sums are taken in the cycle after the last pilot, before a new block can overwrite them
  always_comb begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      if (block_done) begin
        if (sum_i[carrier] < 0) begin
          x_next[carrier] = -21'(sum_i[carrier]);
          y_next[carrier] = -21'(sum_q[carrier]);
          theta_next[carrier] = 16'h8000;
        end else begin
          x_next[carrier] = 21'(sum_i[carrier]);
          y_next[carrier] = 21'(sum_q[carrier]);
          theta_next[carrier] = 16'h0000;
        end
      end else if (y[carrier] >= 0) begin
        x_next[carrier] = x[carrier] + (y[carrier] >>> iteration);
        y_next[carrier] = y[carrier] - (x[carrier] >>> iteration);
        theta_next[carrier] = theta[carrier] + cordic_angle(iteration);
      end else begin
        x_next[carrier] = x[carrier] - (y[carrier] >>> iteration);
        y_next[carrier] = y[carrier] + (x[carrier] >>> iteration);
        theta_next[carrier] = theta[carrier] - cordic_angle(iteration);
      end
    end
  end

  assign rotate_load = block_done | rotating;

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_load),
    .test_enable (test_enable),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    x <= x_next;
    y <= y_next;
    theta <= theta_next;
  end

  rotation_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !rotate_load |-> (block_done || rotating ? {x_next[0], y_next[0], theta_next[0], x_next[1], y_next[1], theta_next[1]}
                                             : {x[0], y[0], theta[0], x[1], y[1], theta[1]})
                     === {x[0], y[0], theta[0], x[1], y[1], theta[1]});

  // LATEST ESTIMATE
  // The latest estimate leads the next window, so it is replaced only after the
  // seed arithmetic of a trailing block has read it.
  logic        estimate_done;
  logic [15:0] lead_theta [2];
  logic [15:0] lead_amp [2];
  logic        lead_load;
  logic        lead_clk;

  assign estimate_done = running && step == STEP_STORE;

  // SEED ARITHMETIC
  // The step starts from the final angle while the amplitude is still being
  // scaled, so the seeds follow two cycles after the estimate.
  logic               seed_step1;
  logic               seed_step2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_step1 <= 1'b0;
      seed_step2 <= 1'b0;
    end else if (clear) begin
      seed_step1 <= 1'b0;
      seed_step2 <= 1'b0;
    end else begin
      seed_step1 <= estimate_done && block_trailing;
      seed_step2 <= seed_step1;
    end
  end

  // AMPLITUDE AND STEP STAGES
  // These stages have no strobe of their own. Their gates are open while the
  // CORDIC runs and for one more cycle after a trailing block, which leaves the
  // four stages time to settle before the estimate and the seeds are stored.
  logic signed [36:0] product_high [2];
  logic signed [36:0] product_low [2];
  logic signed [36:0] product [2];
  logic        [15:0] amp [2];
  logic        [16:0] amp_sum [2];
  logic               amp_load;
  logic               amp_clk;
  logic signed [15:0] delta [2];
  logic signed [29:0] step_high [2];
  logic signed [29:0] step_low [2];
  logic signed [29:0] step_product [2];
  logic signed [19:0] step_w [2];
  logic signed [19:0] advance [2];
  logic               step_load;
  logic               step_clk;

  always_comb begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      product[carrier] = product_high[carrier] + product_low[carrier];
    end
  end

  assign amp_load = running | seed_step1;

  clock_gate u_amp_gate (
    .clk         (clk),
    .enable      (amp_load),
    .test_enable (test_enable),
    .gated_clk   (amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      // X never falls below its start value, so only the upper clamp can act
      product_high[carrier] <= x[carrier] * $signed({1'b0, AMP_SCALE_HIGH});
      product_low[carrier] <= x[carrier] * $signed({1'b0, AMP_SCALE_LOW});
      if (product[carrier][36:16] > 21'd65535) begin
        amp[carrier] <= 16'hffff;
      end else begin
        amp[carrier] <= product[carrier][31:16];
      end
      amp_sum[carrier] <= 17'(lead_amp[carrier]) + 17'(amp[carrier]);
    end
  end

  assign step_load = running | seed_step1;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      delta[carrier] <= theta[carrier] - lead_theta[carrier];
      step_high[carrier] <= delta[carrier] * $signed({1'b0, STEP_SCALE_HIGH});
      step_low[carrier] <= delta[carrier] * $signed({1'b0, STEP_SCALE_LOW});
      step_product[carrier] <= step_high[carrier] + step_low[carrier];
      step_w[carrier] <= 20'(step_product[carrier] >>> 16);
      advance[carrier] <= 20'((20'(step_product[carrier] >>> 16) * 20'sd37) >>> 1);
    end
  end

  // A stage goes stale when its gate stays closed for a cycle, and so does every
  // stage after it. A read needs each stage between it and the CORDIC registers
  // to have loaded in the cycles just before.
  amplitudes_fresh : assert property (@(posedge clk) disable iff (!rst_n)
    lead_load |-> $past(amp_load, 1) && $past(amp_load, 2) && $past(amp_load, 3));

  steps_fresh : assert property (@(posedge clk) disable iff (!rst_n)
    seed_step2 |-> $past(step_load, 1) && $past(step_load, 2) && $past(step_load, 3) && $past(step_load, 4));

  // LATEST ESTIMATE STORE
  assign lead_load = seed_step2 | (estimate_done & !block_trailing);

  clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (lead_load),
    .test_enable (test_enable),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead_theta <= theta;
    lead_amp <= amp;
  end

  leads_hold : assert property (@(posedge clk) disable iff (!rst_n)
    !lead_load |-> (seed_step2 || (estimate_done && !block_trailing) ? {theta[0], amp[0], theta[1], amp[1]}
                                                                     : {lead_theta[0], lead_amp[0], lead_theta[1], lead_amp[1]})
                   === {lead_theta[0], lead_amp[0], lead_theta[1], lead_amp[1]});

  // SEEDS PER WINDOW BANK
  logic [23:0] phi_new [2];
  logic [19:0] w_new [2];
  logic [15:0] amp_new [2];

  always_comb begin
    for (int carrier = 0; carrier < 2; carrier++) begin
      phi_new[carrier] = {lead_theta[carrier], 8'h00} + 24'(advance[carrier]);
      w_new[carrier] = step_w[carrier];
      amp_new[carrier] = amp_sum[carrier][16:1];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0][23:0] bank_phi;      // [carrier]
    logic [1:0][19:0] bank_w;
    logic [1:0][15:0] bank_amp;
    logic             bank_load;
    logic             bank_clk;

    assign bank_load = seed_step2 && block_bank == 1'(bank);

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_load),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int carrier = 0; carrier < 2; carrier++) begin
        bank_phi[carrier] <= phi_new[carrier];
        bank_w[carrier] <= w_new[carrier];
        bank_amp[carrier] <= amp_new[carrier];
      end
    end

    bank_holds : assert property (@(posedge clk) disable iff (!rst_n)
      !bank_load |-> (seed_step2 && block_bank == 1'(bank)
                      ? {phi_new[1], phi_new[0], w_new[1], w_new[0], amp_new[1], amp_new[0]}
                      : {bank_phi, bank_w, bank_amp})
                     === {bank_phi, bank_w, bank_amp});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeds_ready <= '0;
    end else if (clear) begin
      seeds_ready <= '0;
    end else begin
      if (seed_load) begin
        seeds_ready[segment_bank] <= 1'b0;
      end
      if (seed_step2) begin
        seeds_ready[block_bank] <= 1'b1;
      end
    end
  end

  assign seed_phi_a = segment_bank ? g_bank[1].bank_phi[0] : g_bank[0].bank_phi[0];
  assign seed_w_a = segment_bank ? g_bank[1].bank_w[0] : g_bank[0].bank_w[0];
  assign seed_amp_a = segment_bank ? g_bank[1].bank_amp[0] : g_bank[0].bank_amp[0];
  assign seed_phi_b = segment_bank ? g_bank[1].bank_phi[1] : g_bank[0].bank_phi[1];
  assign seed_w_b = segment_bank ? g_bank[1].bank_w[1] : g_bank[0].bank_w[1];
  assign seed_amp_b = segment_bank ? g_bank[1].bank_amp[1] : g_bank[0].bank_amp[1];

  // STATUS
  logic status_load;
  logic status_clk;

  assign status_load = seed_load;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_amp_a <= '0;
      status_amp_b <= '0;
    end else begin
      status_amp_a <= seed_amp_a;
      status_amp_b <= seed_amp_b;
    end
  end

  status_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !status_load |-> (seed_load ? {seed_amp_a, seed_amp_b} : {status_amp_a, status_amp_b}) === {status_amp_a, status_amp_b});

endmodule
