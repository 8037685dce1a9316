`timescale 1ns / 1ps

// BIST status order at the end and at the start of a run.
//
// A coupling fault is planted in table macro 6 (bank 0, macro 0): once the
// controller has entered the last March C- element, r0, bit 0 of word 511
// is set in the macro model, so that only the last read of the run, r0 at
// address 511, mismatches. MBIST_STATUS must then end with done set and
// fail = 0x040, and the fail bits must hold that value for two core edges
// before done rises, so that the one-period bound on each bit's path to
// the TAP orders them (the interface's JTAG TAP section). A second run
// without the fault checks the start: done falls two core edges or more
// before the fail bits clear.
//
// Two views of the same order:
// - in the core domain, the controller's done and fail after every core
//   edge of both runs: a change of fail is two core edges or more away
//   from a change of done;
// - at the ports, near the end of the first run and at the start of the
//   second, the core clock is stopped and stepped one edge at a time, and
//   MBIST_STATUS is captured through the TAP after every edge.
module bist_status_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real FABRIC_PERIOD = 13.333;
  localparam real TCK_PERIOD = 50.0;
  localparam logic [11:0] PLANTED_FAIL = 12'h040;  // table macro 6
  localparam int ORDER_EDGES = 2;                  // core edges between a fail change and a done change
  localparam int START_STEPS = 12;                 // core edges stepped after the second start
  localparam int WATCHDOG_NS = 400_000;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  porrima dut (.*);

  `include "jtag_driver.svh"

  // CLOCKS
  // The core clock runs free, or, while core_free is low, gives one pulse
  // for each one requested and stays low in between.
  logic core_free = 1'b1;
  int   core_pulses = 0;

  always begin
    if (core_free || core_pulses > 0) begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
      if (!core_free && core_pulses > 0) core_pulses--;
    end else begin
      @(core_free or core_pulses);
    end
  end

  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("BIST_STATUS FAIL %s", message);
    end
  endtask

  // CORE DOMAIN
  // The controller's done and fail after every core edge. A change of one
  // at edge n and of the other at edge m needs |n - m| >= ORDER_EDGES.
  int          core_edge = 0;
  int          last_fail_change = -1000;
  int          last_done_change = -1000;
  logic        done_before = 1'b0;
  logic [11:0] fail_before = '0;
  int          order_faults = 0;

  always @(negedge core_clk) begin
    logic        done_now;
    logic [11:0] fail_now;
    core_edge++;
    done_now = dut.u_mbist.done;
    fail_now = dut.u_mbist.fail;
    if (core_rst_n) begin
      if (fail_now !== fail_before) begin
        last_fail_change = core_edge;
        if (core_edge - last_done_change < ORDER_EDGES) begin
          order_faults++;
          $display("BIST_STATUS FAIL core edge %0d: fail %03h to %03h, %0d core edges after done changed to %0b",
                   core_edge, fail_before, fail_now, core_edge - last_done_change, done_before);
        end
      end
      if (done_now !== done_before) begin
        last_done_change = core_edge;
        if (core_edge - last_fail_change < ORDER_EDGES) begin
          order_faults++;
          $display("BIST_STATUS FAIL core edge %0d: done %0b to %0b, %0d core edges after fail changed to %03h",
                   core_edge, done_before, done_now, core_edge - last_fail_change, fail_now);
        end
      end
    end
    done_before = done_now;
    fail_before = fail_now;
  end

  // FAULT
  // Word 511 of table macro 6 gains a 1 in bit 0 once the last element, r0,
  // has begun: element 4 wrote the word to 0 and r0 reads it last.
  bit planting = 1'b0;
  bit planted = 1'b0;

  always @(negedge core_clk) begin
    if (planting && !planted && dut.u_mbist.element == 3'd5) begin
      dut.u_table.u_tab_b0_m0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511][0] = 1'b1;
      planted = 1'b1;
      $display("bist_status: planted bit 0 of word 511 in table macro 6 at core edge %0d", core_edge);
    end
  end

  // TAP
  task automatic capture_status(output logic [13:0] status);
    logic [31:0] data;
    logic unused;
    // two TCK edges in Run-Test/Idle fill the status synchronizers
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_dr(32'd0, 14, data);
    status = data[13:0];
  endtask

  task automatic write_ctrl(input logic value);
    logic [31:0] data;
    tap_ir(IR_MBIST_CTRL);
    tap_dr({31'd0, value}, 1, data);
  endtask

  // Stops the core clock after a falling edge.
  task automatic stop_core();
    @(negedge core_clk);
    core_free = 1'b0;
  endtask

  task automatic step_core();
    core_pulses = 1;
    wait (core_pulses == 0);
    #1;
  endtask

  task automatic run_core();
    core_free = 1'b1;
  endtask

  // RUNS
  logic [13:0] end_steps[$];
  logic [13:0] start_steps[$];

  initial begin
    logic [13:0] status;
    int first_done;
    int first_low;

    #250;
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge fabric_clk) fabric_rst_n = 1'b1;
    tap_reset();

    // FIRST RUN, with the fault
    planting = 1'b1;
    write_ctrl(1'b0);
    write_ctrl(1'b1);
    tap_ir(IR_MBIST_STATUS);
    wait (dut.u_mbist.element == 3'd5 && dut.u_mbist.address >= 9'd504);
    stop_core();
    // step until done has been captured high on four captures
    first_done = -1;
    for (int step = 0; step < 40; step++) begin
      step_core();
      capture_status(status);
      end_steps.push_back(status);
      if (first_done < 0 && status[0] === 1'b1) first_done = end_steps.size() - 1;
      if (first_done >= 0 && end_steps.size() - 1 >= first_done + 3) break;
    end
    run_core();
    check(planted, "the fault was never planted");
    check(first_done >= 0, "MBIST_STATUS never read done within 40 core edges of the last reads");
    if (first_done >= 0) begin
      for (int k = 0; k < end_steps.size(); k++) begin
        $display("bist_status: end step %0d done %0b running %0b fail %03h", k, end_steps[k][0], end_steps[k][1],
                 end_steps[k][13:2]);
        if (end_steps[k][0] === 1'b1)
          check(end_steps[k][13:2] === PLANTED_FAIL && end_steps[k][1] === 1'b0,
                $sformatf("capture after core edge %0d reads done with fail %03h running %0b, expected fail %03h",
                          k, end_steps[k][13:2], end_steps[k][1], PLANTED_FAIL));
      end
      for (int k = first_done - ORDER_EDGES; k < first_done; k++) begin
        check(k >= 0 && end_steps[k][13:2] === PLANTED_FAIL && end_steps[k][0] === 1'b0,
              $sformatf("fail bits not final %0d core edges before done rises (capture %0d: done %0b fail %03h)",
                        first_done - k, k, k >= 0 ? end_steps[k][0] : 1'bx, k >= 0 ? end_steps[k][13:2] : 12'hxxx));
      end
    end

    // SECOND RUN, without the fault: the start
    planting = 1'b0;
    repeat (4) @(negedge core_clk);
    write_ctrl(1'b0);
    stop_core();
    write_ctrl(1'b1);
    tap_ir(IR_MBIST_STATUS);
    for (int step = 0; step < START_STEPS; step++) begin
      step_core();
      capture_status(status);
      start_steps.push_back(status);
    end
    run_core();
    first_low = -1;
    for (int k = 0; k < start_steps.size(); k++) begin
      $display("bist_status: start step %0d done %0b running %0b fail %03h", k, start_steps[k][0], start_steps[k][1],
               start_steps[k][13:2]);
      if (first_low < 0 && start_steps[k][0] === 1'b0) first_low = k;
      if (start_steps[k][0] === 1'b1)
        check(start_steps[k][13:2] === PLANTED_FAIL,
              $sformatf("capture after core edge %0d of the start reads done with fail %03h", k,
                        start_steps[k][13:2]));
    end
    check(first_low >= 0, $sformatf("done did not fall within %0d core edges of the start", START_STEPS));
    if (first_low >= 0) begin
      for (int k = first_low; k < first_low + ORDER_EDGES; k++) begin
        check(k < start_steps.size() && start_steps[k][13:2] === PLANTED_FAIL,
              $sformatf("fail bits cleared %0d core edges after done fell", k - first_low));
      end
      check(start_steps[start_steps.size() - 1][13:2] === '0,
            $sformatf("fail bits %03h %0d core edges after the start, expected clear",
                      start_steps[start_steps.size() - 1][13:2], START_STEPS));
    end
    wait (dut.u_mbist.done === 1'b1);
    capture_status(status);
    check(status === 14'b1, $sformatf("MBIST_STATUS 0x%04h after the second run, expected done alone", status));

    check(order_faults == 0, $sformatf("%0d changes of fail and done closer than %0d core edges", order_faults,
                                       ORDER_EDGES));
    if (errors == 0)
      $display("BIST_STATUS PASS %0d end captures, %0d start captures", end_steps.size(), start_steps.size());
    else
      $error("BIST_STATUS FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("BIST_STATUS FAIL watchdog at %0d ns", WATCHDOG_NS);
    $finish;
  end

endmodule
