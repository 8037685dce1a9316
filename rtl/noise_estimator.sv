// Segment noise sum and the reciprocal scale kept per table bank.
module noise_estimator
  import porrima_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            clear,

  input  logic            seed_load,
  input  logic            table_bank,
  input  logic            dec_valid,
  input  logic [15:0]     dec_metric,

  output logic [1:0]      ready,
  output logic [1:0][15:0] scale,
  input  logic            take_valid,
  input  logic            take_bank,

  output logic [15:0]     noise_scale
);

  localparam int LAST_SYMBOL = DATA_LEN - 1;
  localparam logic [31:0] NUMERATOR = 32'(DATA_LEN) << 20;

  // WINNER METRIC SUM
  // The carry of the lower half is added to the upper half one cycle later.
  logic [15:0] sum_low;
  logic        sum_carry;
  logic [10:0] sum_high;
  logic [16:0] low_next;
  logic [26:0] sum;
  logic [10:0] count;
  logic        last;

  assign low_next = {1'b0, sum_low} + {1'b0, dec_metric};
  assign sum = {sum_high + 11'(sum_carry), sum_low};

  assign last = dec_valid && count == 11'(LAST_SYMBOL);

  // the divider starts once the last metric is in the sum
  logic sum_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_final <= 1'b0;
    end else begin
      sum_final <= last && !clear;
    end
  end

  logic count_load;
  logic count_clk;
  logic low_load;
  logic low_clk;

  assign count_load = clear | seed_load | dec_valid;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= (clear || seed_load) ? 11'd0 : count + 11'd1;
    end
  end

  count_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !count_load |-> ((clear || seed_load) ? 11'd0 : dec_valid ? count + 11'd1 : count) === count);

  assign low_load = seed_load | dec_valid;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    sum_low <= seed_load ? 16'd0 : low_next[15:0];
  end

  low_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !low_load |-> (seed_load ? 16'd0 : dec_valid ? low_next[15:0] : sum_low) === sum_low);

  // The upper half is written in every cycle, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (seed_load) begin
      sum_carry <= 1'b0;
      sum_high <= '0;
    end else begin
      sum_carry <= dec_valid && low_next[16];
      sum_high <= sum_high + 11'(sum_carry);
    end
  end

  // RESTORING DIVIDER
  // One quotient bit per cycle from the top, 32 cycles for the 32-bit numerator.
  logic        dividing;
  logic [4:0]  bit_index;
  logic [26:0] divisor;
  logic [26:0] remainder;
  logic [31:0] quotient;
  logic        divide_bank;
  logic [27:0] trial;
  logic [28:0] difference;
  logic        done;

  assign trial = {remainder, NUMERATOR[bit_index]};
  assign difference = {1'b0, trial} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      dividing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= dividing && bit_index == '0;
      if (sum_final) begin
        dividing <= 1'b1;
      end else if (dividing && bit_index == '0) begin
        dividing <= 1'b0;
      end
    end
  end

  logic        start_clk;
  logic        start_load;
  logic        divide_load;
  logic        divide_clk;

  assign start_load = sum_final;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    divisor <= (sum == '0) ? 27'd1 : sum;
    divide_bank <= table_bank;
  end

  start_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !start_load |-> (sum_final ? {(sum == '0) ? 27'd1 : sum, table_bank} : {divisor, divide_bank})
                    === {divisor, divide_bank});

  assign divide_load = sum_final | dividing;

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (sum_final) begin
      bit_index <= 5'd31;
      remainder <= '0;
      quotient <= '0;
    end else begin
      bit_index <= bit_index - 5'd1;
      remainder <= difference[28] ? trial[26:0] : difference[26:0];
      quotient <= {quotient[30:0], ~difference[28]};
    end
  end

  divide_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !divide_load |-> (sum_final ? {5'd31, 27'd0, 32'd0}
                      : dividing ? {bit_index - 5'd1, difference[28] ? trial[26:0] : difference[26:0],
                                    quotient[30:0], ~difference[28]}
                      : {bit_index, remainder, quotient})
                     === {bit_index, remainder, quotient});

  // SCALE PER TABLE BANK
  logic [15:0] result;

  assign result = quotient[31:16] != '0 ? 16'hffff : quotient[15:0];

  logic result_load;
  logic result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else if (clear) begin
      ready <= '0;
    end else begin
      if (take_valid) begin
        ready[take_bank] <= 1'b0;
      end
      if (done) begin
        ready[divide_bank] <= 1'b1;
      end
    end
  end

  assign result_load = done & !clear;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_scale <= '0;
    end else begin
      noise_scale <= result;
    end
  end

  result_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !result_load |-> (!clear && done ? result : noise_scale) === noise_scale);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [15:0] bank_scale;
    logic        bank_load;
    logic        bank_clk;

    assign bank_load = done && divide_bank == 1'(bank);

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_load),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_scale <= result;
    end

    assign scale[bank] = bank_scale;

    bank_holds : assert property (@(posedge clk) disable iff (!rst_n)
      !bank_load |-> (done && divide_bank == 1'(bank) ? result : bank_scale) === bank_scale);
  end

endmodule
