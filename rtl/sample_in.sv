// Sample stream input with rounding, frame position and window write requests.
module sample_in
  import porrima_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [31:0]     s_axis_tdata,
  input  logic            s_axis_tuser,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,

  input  logic            stop,              // BIST asks the function to stop
  input  logic            clear,             // segment state cleared after BIST
  input  logic [5:0]      write_allowed,     // per macro, index bank * 3 + macro
  output logic            idle,

  output logic [5:0]      wr_en,
  output logic [5:0][7:0] wr_addr,
  output logic            wr_half,
  output logic [23:0]     wr_data,

  output logic            pilot_valid,
  output logic [5:0]      pilot_index,
  output logic [23:0]     pilot_data,
  output logic            pilot_trailing,    // the block also closes the window of pilot_bank
  output logic            pilot_bank,

  output logic            window_done,
  output logic            window_bank,

  output logic            locked,
  output logic [15:0]     frame_errors,

  input  logic            test_enable
);

  localparam int LAST_POSITION = PERIOD_LEN - 1;
  localparam int LAST_PILOT = PILOT_LEN - 1;
  localparam int TRAIL_BASE = (PERIOD_LEN / 2) % 256;   // word 738 in macro 2

  typedef struct packed {
    logic        locked;
    logic [10:0] position;
    logic        trailing;     // pilot positions also write the trailing pilots of bank
    logic        bank;         // bank that receives the leading pilots and data
  } frame_state_t;

  // WRITE TARGETS
  function automatic logic [5:0] macro_bit(input logic bank, input logic [1:0] macro);
    logic [5:0] mask;
    mask = '0;
    mask[(bank ? 3 : 0) + int'(macro)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [5:0] targets(input logic [10:0] position, input logic trailing,
                                         input logic bank);
    logic [5:0] mask;
    if (position < 11'(PILOT_LEN)) begin
      if (trailing) begin
        mask = macro_bit(bank, 2'd2) | macro_bit(~bank, 2'd0);
      end else begin
        mask = macro_bit(bank, 2'd0);
      end
    end else begin
      mask = macro_bit(bank, position[10:9]);
    end
    return mask;
  endfunction

  // position of a sample that follows without a framing error
  function automatic frame_state_t advance(input frame_state_t current);
    frame_state_t next;
    next = current;
    if (current.position == 11'(LAST_POSITION)) begin
      next.position = '0;
      next.trailing = 1'b1;
    end else begin
      next.position = current.position + 11'd1;
    end
    return next;
  endfunction

  // bank switch after the last trailing pilot
  function automatic frame_state_t settle(input frame_state_t current);
    frame_state_t next;
    next = current;
    if (current.trailing && current.position == 11'(LAST_PILOT)) begin
      next.trailing = 1'b0;
      next.bank = ~current.bank;
    end
    return next;
  endfunction

  // ROUNDING
  function automatic logic [11:0] round_component(input logic [15:0] value);
    logic signed [16:0] sum;
    logic signed [12:0] shifted;
    sum = $signed({value[15], value}) + 17'sd8;
    shifted = 13'(sum >>> 4);
    if (shifted > 13'sd2047) begin
      return 12'h7ff;
    end
    return shifted[11:0];
  endfunction

  // INPUT REGISTER
  logic        in_valid;
  logic        in_marker;
  logic [31:0] in_data;
  logic        accept;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // Only read under in_valid, so the gate opens on any offered sample. The
  // enable is the port itself with no logic behind it, because the stream
  // inputs arrive late in the cycle and the gate is clocked early.
  logic input_load;
  logic input_clk;

  assign input_load = s_axis_tvalid;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_marker <= s_axis_tuser;
    in_data <= s_axis_tdata;
  end

  input_fresh : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> $past(input_load))
    else $error("input register read while its gate was closed at the last edge");

  // FRAMING
  // The positions of the next three samples are kept in registers, so the
  // framing checks and the ready decision start from flops.
  frame_state_t state;
  frame_state_t ahead_one;        // next sample, when it continues the frame
  frame_state_t ahead_two;
  frame_state_t ahead_three;
  frame_state_t written;
  frame_state_t state_next;
  logic         write;
  logic         restart;          // the sample starts a leading block
  logic         framing_error;

  always_comb begin
    written = ahead_one;
    write = 1'b0;
    restart = 1'b0;
    framing_error = 1'b0;
    if (in_valid) begin
      if (!state.locked) begin
        if (in_marker) begin
          written = '{locked: 1'b1, position: '0, trailing: 1'b0, bank: state.bank};
          write = 1'b1;
          restart = 1'b1;
        end
      end else if (in_marker && ahead_one.position != '0) begin
        framing_error = 1'b1;
        written = '{locked: 1'b1, position: '0, trailing: 1'b0, bank: state.bank};
        write = 1'b1;
        restart = 1'b1;
      end else if (!in_marker && ahead_one.position == '0) begin
        framing_error = 1'b1;
      end else begin
        write = 1'b1;
      end
    end
  end

  always_comb begin
    state_next = state;
    if (write) begin
      state_next = settle(written);
    end else if (framing_error) begin
      state_next.locked = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (clear) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
  end

  // only read while locked, and every lock passes through a restart
  always_ff @(posedge clk) begin
    if (write) begin
      if (restart) begin
        ahead_one <= '{locked: 1'b1, position: 11'd1, trailing: 1'b0, bank: state.bank};
        ahead_two <= '{locked: 1'b1, position: 11'd2, trailing: 1'b0, bank: state.bank};
        ahead_three <= '{locked: 1'b1, position: 11'd3, trailing: 1'b0, bank: state.bank};
      end else begin
        ahead_one <= ahead_two;
        ahead_two <= ahead_three;
        ahead_three <= advance(settle(ahead_three));
      end
    end
  end

  logic error_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      frame_errors <= '0;
    end else begin
      error_seen <= framing_error;
      if (error_seen) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  assign locked = state.locked;

  // WINDOW WRITE REQUEST
  logic [5:0] write_mask;

  assign write_mask = targets(written.position, written.trailing, written.bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      pilot_valid <= 1'b0;
      window_done <= 1'b0;
    end else begin
      wr_en <= write ? write_mask : '0;
      pilot_valid <= write && written.position < 11'(PILOT_LEN);
      window_done <= write && written.trailing && written.position == 11'(LAST_PILOT);
    end
  end

  // Every reader qualifies these by the enables above, so they load only with
  // a sample in the input register.
  logic write_load;
  logic write_clk;

  assign write_load = in_valid;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int index = 0; index < 6; index++) begin
      if (written.position < 11'(PILOT_LEN)) begin
        wr_addr[index] <= (index % 3 == 2) ? 8'(TRAIL_BASE) + 8'(written.position[5:1])
                                           : 8'(written.position[5:1]);
      end else begin
        wr_addr[index] <= written.position[8:1];
      end
    end
    wr_half <= written.position[0];
    wr_data <= {round_component(in_data[31:16]), round_component(in_data[15:0])};
    // The pilot sums take their own copy of the write word, because the
    // window macros' input hold puts delay cells on the write word's net.
    pilot_data <= {round_component(in_data[31:16]), round_component(in_data[15:0])};
    pilot_index <= written.position[5:0];
    pilot_trailing <= written.trailing;
    pilot_bank <= written.bank;
    window_bank <= written.bank;
  end

  write_fresh : assert property (@(posedge clk) disable iff (!rst_n)
    (wr_en != '0 || pilot_valid || window_done) |-> $past(write_load)
  ) else $error("window write or pilot word read while its gate was closed at the last edge");

  // READY ONE CYCLE AHEAD
  // The ready register governs the sample after the one that may be accepted
  // at this edge. Its position follows from the state, the input register and
  // whether this edge accepts a sample with or without a marker, so the busy
  // rule is checked for every case from registers, and only the last choice
  // uses the stream inputs. A framing restart of the governed sample writes
  // macro 0 of the fill bank, which is checked as well.
  function automatic logic allowed(input logic [5:0] mask, input logic [5:0] free);
    return (mask & ~free) == '0;
  endfunction

  logic free_one;
  logic free_two;
  logic free_three;
  logic free_restart;        // macro 0 of the fill bank
  logic free_restart_one;    // the same after the sample in the input register
  logic zero_one;
  logic zero_two;

  assign free_one = allowed(targets(ahead_one.position, ahead_one.trailing, ahead_one.bank), write_allowed);
  assign free_two = allowed(targets(ahead_two.position, ahead_two.trailing, ahead_two.bank), write_allowed);
  assign free_three = allowed(targets(ahead_three.position, ahead_three.trailing, ahead_three.bank),
                              write_allowed);
  assign free_restart = allowed(macro_bit(state.bank, 2'd0), write_allowed);
  assign free_restart_one = allowed(macro_bit(settle(ahead_one).bank, 2'd0), write_allowed);
  assign zero_one = ahead_one.position == '0;
  assign zero_two = ahead_two.position == '0;

  // outcome of the sample in the input register
  logic held_follows;     // it continues the frame
  logic held_restarts;    // it restarts, locks or unlocks framing

  assign held_follows = in_valid && state.locked && in_marker == zero_one;
  assign held_restarts = in_valid && (state.locked ? in_marker != zero_one : in_marker);

  // ready for no sample, a sample without marker and one with marker at this edge
  logic ready_idle;
  logic ready_plain;
  logic ready_marked;

  always_comb begin
    if (held_follows) begin
      ready_idle = free_restart_one && free_two;
      ready_plain = free_restart_one && (zero_two || free_three);
      ready_marked = free_restart_one && (!zero_two || free_three);
    end else if (held_restarts) begin
      ready_idle = free_restart;
      ready_plain = free_restart;
      ready_marked = free_restart;
    end else begin
      ready_idle = free_restart && (!state.locked || free_one);
      ready_plain = free_restart && (!state.locked || zero_one || free_two);
      ready_marked = free_restart && (!state.locked || !zero_one || free_two);
    end
  end

  logic ready_next;

  assign ready_next = !stop && !clear
                    && (!accept ? ready_idle : s_axis_tuser ? ready_marked : ready_plain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  assign idle = !s_axis_tready && !in_valid && wr_en == '0;

endmodule
