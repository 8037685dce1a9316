// Segment sequencing: window bank state, seed load and the symbol read schedule.
module segment_ctrl
  import porrima_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        stop,              // BIST asks the function to stop
  input  logic        clear,
  output logic        idle,

  input  logic        window_done,
  input  logic        window_bank,
  output logic [5:0]  write_allowed,     // per macro, index bank * 3 + macro

  input  logic [1:0]  seeds_ready,
  output logic        seed_load,
  output logic        segment_bank,      // window bank of the segment started last

  input  logic [11:0] gains_a_in,
  input  logic [11:0] gains_b_in,
  output logic [11:0] gains_a,
  output logic [11:0] gains_b,

  output logic        table_bank,        // table bank of the segment started last
  input  logic        release_valid,
  input  logic        release_bank,

  output logic [5:0]  rd_en,
  output logic [7:0]  rd_addr,
  output logic        rd_half,
  output logic        sym_next,
  output logic [10:0] rd_symbol,

  output logic [15:0] segment_count
);

  localparam int LAST_SYMBOL = DATA_LEN - 1;
  localparam int FIRST_WORD = PILOT_LEN / 2;
  localparam int DRAIN_CYCLES = 15;

  // last data symbol held in each window macro
  localparam int MACRO0_LAST = 2 * 256 - PILOT_LEN - 1;
  localparam int MACRO1_LAST = 2 * 512 - PILOT_LEN - 1;

  // WINDOW BANK STATE
  logic [1:0]      pending;
  logic [1:0][2:0] read_left;        // the read of the bank has passed the macro
  logic            next_window;      // oldest pending bank
  logic            next_table;
  logic [1:0]      table_busy;

  // SCHEDULE
  logic            active;
  logic [1:0]      tick;
  logic [10:0]     symbol;
  logic [4:0]      drain;
  logic            drained;
  logic            start;
  logic            issue;
  logic            last_issue;
  logic [9:0]      word;

  assign drained = drain == 5'(DRAIN_CYCLES);
  assign start = !active && drained && !seed_load && !stop && !clear
               && pending[next_window] && seeds_ready[next_window] && !table_busy[next_table];
  assign issue = active && tick == 2'd2;
  assign last_issue = issue && symbol == 11'(LAST_SYMBOL);
  assign word = 10'(FIRST_WORD) + 10'(symbol[10:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      drain <= 5'(DRAIN_CYCLES);
      seed_load <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      drain <= 5'(DRAIN_CYCLES);
      seed_load <= 1'b0;
    end else begin
      seed_load <= start;
      if (start) begin
        active <= 1'b1;
      end else if (stop || last_issue) begin
        active <= 1'b0;
      end
      if (issue) begin
        drain <= '0;
      end else if (!drained) begin
        drain <= drain + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tick <= start ? 2'd0 : tick + 2'd1;
  end

  // symbol counter
  logic symbol_enable;
  logic symbol_clk;

  assign symbol_enable = start | issue;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_enable),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol <= start ? 11'd0 : symbol + 11'd1;
  end

  symbol_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_enable |-> (start ? 11'd0 : issue ? symbol + 11'd1 : symbol) === symbol);

  // segment start: seeds and gains stay valid from the seed load on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_window <= 1'b0;
      next_table <= 1'b0;
    end else if (clear) begin
      next_window <= 1'b0;
      next_table <= 1'b0;
    end else if (start) begin
      next_window <= ~next_window;
      next_table <= ~next_table;
    end
  end

  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    segment_bank <= next_window;
    table_bank <= next_table;
    gains_a <= gains_a_in;
    gains_b <= gains_b_in;
  end

  start_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !start |-> (start ? {next_window, next_table, gains_a_in, gains_b_in} : {segment_bank, table_bank, gains_a, gains_b})
               === {segment_bank, table_bank, gains_a, gains_b});

  // pending from the last trailing pilot until the last data word is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      read_left <= '0;
    end else if (clear) begin
      pending <= '0;
      read_left <= '0;
    end else begin
      if (window_done) begin
        pending[window_bank] <= 1'b1;
        read_left[window_bank] <= '0;
      end
      if (issue && symbol == 11'(MACRO0_LAST)) begin
        read_left[segment_bank][0] <= 1'b1;
      end
      if (issue && symbol == 11'(MACRO1_LAST)) begin
        read_left[segment_bank][1] <= 1'b1;
      end
      if (last_issue) begin
        read_left[segment_bank][2] <= 1'b1;
        pending[segment_bank] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int macro = 0; macro < 3; macro++) begin
        write_allowed[bank * 3 + macro] = !pending[bank] || read_left[bank][macro];
      end
    end
  end

  // table bank busy from its segment start until the readout releases it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy <= '0;
    end else if (clear) begin
      table_busy <= '0;
    end else begin
      if (release_valid) begin
        table_busy[release_bank] <= 1'b0;
      end
      if (start) begin
        table_busy[next_table] <= 1'b1;
      end
    end
  end

  // READ PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      sym_next <= 1'b0;
    end else begin
      rd_en <= '0;
      if (issue && !stop && !clear) begin
        rd_en[(segment_bank ? 3 : 0) + int'(word[9:8])] <= 1'b1;
      end
      sym_next <= rd_en != '0;
    end
  end

  // The read address follows the symbol counter one edge later. Its flag is
  // set in reset so that the address also takes a counter that was never
  // started.
  logic symbol_moved;
  logic address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_moved <= 1'b1;
    end else begin
      symbol_moved <= symbol_enable;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (symbol_moved),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    rd_addr <= word[7:0];
    rd_half <= symbol[0];
    rd_symbol <= symbol;
  end

  address_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !symbol_moved |-> {word[7:0], symbol[0], symbol} === {rd_addr, rd_half, rd_symbol});

  // SEGMENT COUNT
  logic count_enable;
  logic count_clk;

  assign count_enable = last_issue && !stop && !clear;

  // The gate is also open during reset. A simulation that starts with the
  // reset already low sees no reset edge, so the reset takes effect only at
  // clock edges.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= '0;
    end else begin
      segment_count <= segment_count + 16'd1;
    end
  end

  count_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !count_enable |-> ((last_issue && !stop && !clear) ? segment_count + 16'd1 : segment_count) == segment_count);

  assign idle = !active && drained && !seed_load && rd_en == '0;

endmodule
