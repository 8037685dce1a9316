// March C- memory BIST controller for the twelve SRAM macros.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  output logic        bist_req,
  input  logic        func_idle,
  output logic        bist_clear,
  output logic        done,
  output logic        running,
  output logic [11:0] fail,
  output logic        bist_en,
  output logic [11:0] bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  input  logic [11:0] q_all0,
  input  logic [11:0] q_all1
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_IDLE,
    QUIET_BEFORE,
    MARCH,
    LAST_OP,
    MEMORY_OFF,
    QUIET_AFTER,
    CLEAR,
    FAIL_SETTLE,
    REPORT
  } bist_state_t;

  bist_state_t state;

  // CONTROLLER CLOCK
  // The controller is clocked from the start pulse until it is back in IDLE.
  // The start pulse must open the gate as well, since IDLE is left at that
  // edge. The gate is also open during reset, because a simulation that
  // starts with the reset already low sees no reset edge and applies the
  // reset only at clock edges.
  logic controller_enable;
  logic controller_clk;

  assign controller_enable = start | (state != IDLE);

  clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (controller_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (controller_clk)
  );

  // MARCH POINTER
  logic [2:0] element;        // 0 to 5, March C- element
  logic [8:0] address;
  logic       second_op;      // write half of a read-write element
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic       address_done;
  logic       element_done;
  logic       march_done;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | (second_op & (element != 3'd5));
  assign op_data = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign address_done = (element == 3'd0) | (element == 3'd5) | second_op;
  assign element_done = address_done & (descending ? (address == 9'd0) : (address == 9'd511));
  assign march_done = element_done & (element == 3'd5);

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
    end else if (state != MARCH) begin
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
    end else if (!address_done) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (element_done) begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
      end else if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // SEQUENCE
  logic start_seen;
  logic start_rise;

  assign start_rise = start & ~start_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  // The enable of the macros changes only between two edges at which
  // neither port accesses them, as the macro datasheet requires.
  //
  // STATUS ORDER
  // done, running and fail enter the TCK domain through one synchronizer
  // flop pair each, and the constraints bound each bit's path by one core
  // period. The fail bits therefore change only while done is low and at
  // least two core edges away from any change of done: the last compare
  // sets them at the edge that enters FAIL_SETTLE and done rises two edges
  // later, leaving REPORT; at a start done falls and the fail bits clear two
  // edges later at the earliest, when the march begins. Every TCK edge that
  // samples done high samples the run's final fail bits.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_req <= 1'b0;
      bist_clear <= 1'b0;
      bist_en <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_rise) begin
            state <= WAIT_IDLE;
            bist_req <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
          end
        end
        WAIT_IDLE: begin
          if (func_idle) begin
            state <= QUIET_BEFORE;
          end
        end
        QUIET_BEFORE: begin
          state <= MARCH;
          bist_en <= 1'b1;
        end
        MARCH: begin
          if (march_done) begin
            state <= LAST_OP;
          end
        end
        LAST_OP: begin
          state <= MEMORY_OFF;
        end
        MEMORY_OFF: begin
          state <= QUIET_AFTER;
          bist_en <= 1'b0;
        end
        QUIET_AFTER: begin
          state <= CLEAR;
          bist_clear <= 1'b1;
        end
        CLEAR: begin
          state <= FAIL_SETTLE;
          bist_clear <= 1'b0;
          bist_req <= 1'b0;
        end
        FAIL_SETTLE: begin
          state <= REPORT;
        end
        REPORT: begin
          state <= IDLE;
          running <= 1'b0;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // MACRO PORT
  logic window_men;
  logic table_men;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_men <= 1'b0;
      table_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else if (state == MARCH) begin
      window_men <= ~address[8];
      table_men <= 1'b1;
      bist_wen <= op_write;
      bist_ren <= ~op_write;
      bist_addr <= address;
      bist_data <= op_data;
    end else begin
      window_men <= 1'b0;
      table_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  assign bist_men = {{6{table_men}}, {6{window_men}}};

  // COMPARE PIPELINE
  // A read sampled by the macros at one edge is in the capture registers
  // after the next. The reductions are registered here once more because
  // they come from macros spread over the die.
  logic        read_sampled;     // macro output valid
  logic        read_captured;    // capture register valid
  logic        read_compare;     // registered reductions valid
  logic [1:0]  expect_pipe [3];
  logic [11:0] all0_seen;
  logic [11:0] all1_seen;
  logic [11:0] compare_mask;
  logic [11:0] mismatch;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      read_captured <= 1'b0;
      read_compare <= 1'b0;
    end else begin
      read_sampled <= bist_ren & table_men;
      read_captured <= read_sampled;
      read_compare <= read_captured;
    end
  end

  // bit 1 window macros read, bit 0 expected data
  // The pipe is reset because the closed gate would otherwise keep its
  // power-up value until the first run.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_pipe[0] <= '0;
      expect_pipe[1] <= '0;
      expect_pipe[2] <= '0;
    end else begin
      expect_pipe[0] <= {window_men, bist_data};
      expect_pipe[1] <= expect_pipe[0];
      expect_pipe[2] <= expect_pipe[1];
    end
  end

  // the capture registers also change on functional reads
  always_ff @(posedge clk) begin
    all0_seen <= q_all0;
    all1_seen <= q_all1;
  end

  assign compare_mask = {{6{1'b1}}, {6{expect_pipe[2][1]}}};
  assign mismatch = expect_pipe[2][0] ? ~all1_seen : ~all0_seen;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= (state == QUIET_BEFORE) ? '0 : fail | (mismatch & compare_mask & {12{read_compare}});
    end
  end

  // CHECKS
  // In IDLE without a start the controller keeps all its registers.
  controller_holds : assert property (@(posedge clk) disable iff (!rst_n)
    !controller_enable |-> state == IDLE && !start_rise
      && {element, address, second_op} == '0
      && {window_men, table_men, bist_wen, bist_ren} == '0
      && {read_sampled, read_captured, read_compare} == {bist_ren & table_men, read_sampled, read_captured}
      && expect_pipe[0] == {window_men, bist_data}
      && expect_pipe[1] == expect_pipe[0]
      && expect_pipe[2] == expect_pipe[1]
      && (read_compare ? fail | (mismatch & compare_mask) : fail) == fail);

  // A change of the fail bits and a change of done are two core edges apart
  // or more (STATUS ORDER).
  fail_apart_from_done : assert property (@(posedge clk) disable iff (!rst_n)
    $changed(fail) |-> $stable(done) && $past($stable(done)));

  done_apart_from_fail : assert property (@(posedge clk) disable iff (!rst_n)
    $changed(done) |-> $stable(fail) && $past($stable(fail)));

endmodule
