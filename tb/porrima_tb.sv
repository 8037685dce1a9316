`timescale 1ns / 1ps
// verilator lint_off ZERODLY

module porrima_tb;

  // CONSTANTS
  localparam real FABRIC_PERIOD = 13.333;
  localparam real FABRIC_SKEW = FABRIC_PERIOD / 10.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int PERIOD_LEN = 1476;
  localparam int DATA_LEN = 1440;
  localparam int PILOT_LEN = 36;
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_BEATS = 32768;
  localparam int MARCH_CYCLES = 5120;              // March C- needs ten accesses a word on 512 words
  localparam int BIST_IDLE_CYCLES = MARCH_CYCLES + 7;  // s_axis_tready low for a run with the function idle
  localparam int BEAT_TIMEOUT = 40000;             // core cycles without a beat before beats count as missing
  localparam int RESET_LEAD_FIRST = 1;             // core resets this many cycles before a first beat
  localparam int RESET_LEAD_LAST = 40;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] GAIN_A_ADDRESS = 16'h0010;
  localparam logic [15:0] GAIN_B_ADDRESS = 16'h0014;
  localparam logic [15:0] GAIN_STATE_ADDRESS = 16'h0018;
  localparam logic [15:0] STATUS0_ADDRESS = 16'h0020;
  localparam logic [15:0] STATUS1_ADDRESS = 16'h0024;
  localparam logic [15:0] SEED_A_ADDRESS = 16'h0028;
  localparam logic [15:0] SEED_B_ADDRESS = 16'h002C;
  localparam logic [15:0] DUMMY_BASE = 16'h1000;   // second slave on the bus
  localparam logic [31:0] ID_VALUE = 32'h504A0101;
  localparam logic [31:0] DEFAULT_GAIN = 32'h00000593;
  localparam logic [31:0] IDCODE_VALUE = 32'h2504A001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [47:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  wire  [5:0]  scan_out;

  logic [15:0] bus_haddr = 16'h0000;               // master address, bits 15:12 select the slave
  bit          fabric_stopped = 1'b0;
  bit          core_stopped = 1'b0;                // a stopped clock stays low
  bit          tck_stopped = 1'b0;
  bit          test_mode = 1'b0;                   // SCAN_MODE set, so the reset synchronizers are bypassed
  bit          bus_on_core = 1'b0;                 // test mode clocks the AHB registers from core_clk
  wire         bus_clock = bus_on_core ? core_clk : fabric_clk;

  porrima dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string       test_name = "";
  int unsigned seed = 1;
  real         core_period = 8.333;
  real         core_skew = 0.8333;
  int          checks_passed = 0;
  int          checks_failed = 0;
  bit          finished = 1'b0;

  int          core_cycle = 0;
  int          fabric_cycle = 0;
  bit          core_started = 1'b0;                // outputs are judged once the first reset has acted
  bit          fabric_started = 1'b0;
  bit          tap_started = 1'b0;

  function automatic void report_failure(input string message);
    checks_failed++;
    if (checks_failed <= 40)
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (checks_failed == 41)
      $display("ERROR further failures are counted but not printed");
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition)
      checks_passed++;
    else
      report_failure(message);
  endfunction

  function automatic void check_word(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s read 0x%08h, expected 0x%08h", what, seen, expected));
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (checks_passed == 0)
      report_failure("no check ran");
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("porrima_tb: %0d checks failed in run %s", checks_failed, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    #1.1;
    forever begin
      core_clk = !core_stopped;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      fabric_clk = !fabric_stopped;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  initial begin
    #11.3;
    forever begin
      tck = !tck_stopped;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge bus_clock)
    fabric_cycle <= fabric_cycle + 1;

  // Inputs are driven a tenth of a period after the rising edge and outputs are
  // sampled at the falling edge. The simulator can let a flop see a value written
  // at its own edge by a delayed process, so nothing is driven or read at an edge.

  // RESETS
  // A reset pulse starts just after an edge of its own clock and lasts exactly its
  // minimum length, so it ends just before the bench drives the first cycle after it.
  task automatic start_up_reset();
    #0.5;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    trst_n = 1'b0;
    core_started = 1'b1;
    fabric_started = 1'b1;
    tap_started = 1'b1;
    fork
      begin
        #(4.0 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        #(4.0 * FABRIC_PERIOD);
        fabric_rst_n = 1'b1;
      end
      begin
        #(TCK_PERIOD);
        trst_n = 1'b1;
      end
    join
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(core_skew / 2.0);
    core_rst_n = 1'b0;
    #(4.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(posedge bus_clock);
    #(bus_skew() / 2.0);
    fabric_rst_n = 1'b0;
    #(4.0 * (bus_on_core ? core_period : FABRIC_PERIOD));
    fabric_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset();
      begin
        @(negedge core_rst_n);
        pulse_fabric_reset();
      end
    join
  endtask

  // core ports during reset and up to the second rising edge after its release
  int core_sync_edges = 0;
  wire core_quiet = !core_rst_n || (!test_mode && core_sync_edges < 2);

  always @(posedge core_clk)
    if (!core_rst_n)
      core_sync_edges <= 0;
    else if (core_sync_edges < 2)
      core_sync_edges <= core_sync_edges + 1;

  always @(negedge core_clk) begin
    if (core_started && core_quiet) begin
      if (s_axis_tready !== 1'b0)
        report_failure("s_axis_tready is not low while the core is in reset");
      if (m_axis_tvalid !== 1'b0)
        report_failure("m_axis_tvalid is not low while the core is in reset");
    end
  end

  always @(negedge core_rst_n) begin
    #1;
    if (core_started && !core_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      report_failure("s_axis_tready or m_axis_tvalid stays high after core_rst_n falls");
  end

  // KNOWN OUTPUTS
  always @(negedge core_clk) begin
    if (core_started) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, scan_out}))
        report_failure("unknown value on s_axis_tready, m_axis_tvalid or scan_out");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata}))
        report_failure("unknown value on m_axis_tdata or m_axis_tlast in a valid beat");
    end
  end

  // CASE FILES
  logic [32:0] stream_words [MAX_SAMPLES];
  logic [48:0] expect_words [MAX_BEATS];
  logic [48:0] post_words [MAX_BEATS];
  logic [31:0] meta_words [8];
  int          sample_count = 0;
  int          expect_count = 0;
  int          post_count = 0;
  int          event_index = 0;
  logic [31:0] case_gain_a = DEFAULT_GAIN;
  logic [31:0] case_gain_b = DEFAULT_GAIN;
  int          markers[$];

  function automatic int count_last(input bit from_post, input int count);
    int total = 0;
    for (int index = 0; index < count; index++)
      if ((from_post ? post_words[index][48] : expect_words[index][48]) === 1'b1)
        total++;
    return total;
  endfunction

  task automatic load_case(input string name);
    string directory = {"tests/cases/", name, "/"};
    for (int index = 0; index < 8; index++)
      meta_words[index] = '0;
    $readmemh({directory, "meta.hex"}, meta_words);
    sample_count = meta_words[0];
    expect_count = meta_words[1];
    case_gain_a = meta_words[2];
    case_gain_b = meta_words[3];
    event_index = meta_words[4];
    post_count = meta_words[5];
    if (sample_count <= 0 || sample_count > MAX_SAMPLES || expect_count <= 0 || expect_count > MAX_BEATS
        || post_count < 0 || post_count > MAX_BEATS || event_index < 0 || event_index >= sample_count) begin
      report_failure($sformatf("case %s is missing or out of range: %0d samples, %0d beats, %0d after the event",
                               name, sample_count, expect_count, post_count));
      finish_run();
      return;
    end
    $readmemh({directory, "stream.hex"}, stream_words, 0, sample_count - 1);
    $readmemh({directory, "expect.hex"}, expect_words, 0, expect_count - 1);
    if (post_count > 0)
      $readmemh({directory, "post.hex"}, post_words, 0, post_count - 1);
    for (int index = 0; index < sample_count; index++)
      if (stream_words[index][32] === 1'b1)
        markers.push_back(index);
    check(markers.size() > 0 && expect_words[expect_count - 1][48] === 1'b1
          && (post_count == 0 || post_words[post_count - 1][48] === 1'b1),
          $sformatf("case %s: no marker in the stream, or a beat file does not end on tlast", name));
    $display("case %s: %0d samples, %0d pilot blocks, %0d beats, event at %0d, %0d beats after it",
             name, sample_count, markers.size(), expect_count, event_index, post_count);
  endtask

  // Framing errors, lock state and the first sample of the last complete window
  // that the marker rules give for samples [first, last) from unlocked.
  task automatic count_framing(input int first, input int last, output int errors, output bit locked,
                               output int last_window);
    int position = 0;
    int window_start = 0;
    errors = 0;
    locked = 1'b0;
    last_window = -1;
    for (int index = first; index < last; index++) begin
      if (!locked) begin
        if (stream_words[index][32]) begin
          locked = 1'b1;
          position = 1;
          window_start = index;
        end
      end else if (stream_words[index][32] && position != 0) begin
        errors++;
        position = 1;
        window_start = index;
      end else if (!stream_words[index][32] && position == 0) begin
        errors++;
        locked = 1'b0;
      end else begin
        position = (position + 1) % PERIOD_LEN;
        if (index - window_start == PERIOD_LEN + PILOT_LEN - 1) begin
          last_window = window_start;
          window_start += PERIOD_LEN;
        end
      end
    end
  endtask

  // Samples at position 0 without a marker while locked, each with the number of
  // samples up to the next marker.
  int missing_markers[$];
  int marker_slips[$];

  function automatic void find_missing_markers();
    int  position = 0;
    bit  locked = 1'b0;
    missing_markers.delete();
    marker_slips.delete();
    for (int index = 0; index < sample_count; index++) begin
      if (!locked) begin
        locked = stream_words[index][32];
        position = 1;
      end else if (stream_words[index][32]) begin
        position = 1;
      end else if (position == 0) begin
        locked = 1'b0;
        missing_markers.push_back(index);
      end else begin
        position = (position + 1) % PERIOD_LEN;
      end
    end
    foreach (missing_markers[slot]) begin
      int next = sample_count;
      foreach (markers[mark])
        if (markers[mark] > missing_markers[slot] && markers[mark] < next)
          next = markers[mark];
      marker_slips.push_back(next - missing_markers[slot]);
    end
  endfunction

  // SEED ESTIMATE
  function automatic int sample_component(input logic [15:0] raw);
    int value = (int'($signed(raw)) + 8) >>> 4;
    return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
  endfunction

  // Pilot amplitude of one carrier: pilot sum, vectoring CORDIC, gain correction.
  function automatic int pilot_amplitude(input int block, input bit carrier_b);
    int     x = 0;
    int     y = 0;
    int     next_x;
    longint scaled;
    for (int position = 0; position < PILOT_LEN; position++) begin
      int sign = carrier_b && position % 2 == 1 ? -1 : 1;
      x += sign * sample_component(stream_words[block + position][15:0]);
      y += sign * sample_component(stream_words[block + position][31:16]);
    end
    if (x < 0) begin
      x = -x;
      y = -y;
    end
    for (int step = 0; step < 14; step++) begin
      if (y >= 0) begin
        next_x = x + (y >>> step);
        y = y - (x >>> step);
      end else begin
        next_x = x - (y >>> step);
        y = y + (x >>> step);
      end
      x = next_x;
    end
    scaled = (longint'(x) * 35375) >>> 16;
    return scaled > 65535 ? 65535 : scaled < 0 ? 0 : int'(scaled);
  endfunction

  function automatic int seed_amplitude(input int window, input bit carrier_b);
    return (pilot_amplitude(window, carrier_b) + pilot_amplitude(window + PERIOD_LEN, carrier_b)) >> 1;
  endfunction

  // SAMPLE SOURCE
  int source_index = 0;
  int sample_spacing = 4;
  bit strict_input = 1'b0;                         // any hold of an offered sample fails
  int input_hold_cycles = 0;
  int accepted_samples = 0;
  int first_accept_cycle = -1;
  int last_accept_cycle = 0;
  int watch_first = -1;                            // samples whose hold cycles are counted
  int watch_last = -1;
  int watch_hold_cycles = 0;
  int first_held_index = -1;

  task automatic stream_range(input int first, input int last);
    bit offering = 1'b0;
    bit ready = 1'b0;
    int next_offer_cycle = 0;
    source_index = first;
    while (source_index < last) begin
      @(negedge core_clk);
      ready = s_axis_tready === 1'b1;
      @(posedge core_clk);
      #(core_skew);
      if (offering) begin
        if (ready) begin
          if (first_accept_cycle < 0)
            first_accept_cycle = core_cycle;
          last_accept_cycle = core_cycle;
          accepted_samples++;
          source_index++;
          offering = 1'b0;
        end else begin
          input_hold_cycles++;
          if (first_held_index < 0)
            first_held_index = source_index;
          if (source_index >= watch_first && source_index <= watch_last)
            watch_hold_cycles++;
          if (strict_input)
            report_failure($sformatf("sample %0d offered at full rate with the sink ready, s_axis_tready low",
                                     source_index));
        end
      end
      if (!offering && source_index < last && core_cycle >= next_offer_cycle) begin
        offering = 1'b1;
        next_offer_cycle = core_cycle + sample_spacing;
        s_axis_tdata = stream_words[source_index][31:0];
        s_axis_tuser = stream_words[source_index][32];
      end else if (!offering) begin
        s_axis_tdata = $urandom();
        s_axis_tuser = 1'($urandom_range(0, 1));
      end
      s_axis_tvalid = offering;
    end
  endtask

  // LLR SINK
  bit sink_hold = 1'b0;
  int sink_ready_permille = 1000;
  int sink_burst_chance = 0;                       // short stalls started per 10,000 cycles

  initial begin
    int burst_left;
    burst_left = 0;
    forever begin
      @(posedge core_clk);
      #(core_skew);
      if (burst_left > 0)
        burst_left--;
      else if (sink_burst_chance > 0 && $urandom_range(0, 9999) < sink_burst_chance)
        burst_left = $urandom_range(1, 40);
      m_axis_tready = !sink_hold && burst_left == 0 && $urandom_range(0, 999) < sink_ready_permille;
    end
  end

  // BEAT CHECK
  int beat_phase = 0;                              // 0 compares with expect.hex, 1 with post.hex
  int beats_expect = 0;
  int beats_post = 0;
  bit bist_stopped = 1'b0;
  int beats_after_stop = 0;

  function automatic void take_beat(input logic [48:0] beat);
    logic [48:0] expected;
    int          index;
    if (beat_phase == 2) begin
      report_failure($sformatf("beat %013h from a segment that a core reset cut short", beat));
      return;
    end
    if (bist_stopped && beat_phase == 0)
      beats_after_stop++;
    if (beat_phase == 0) begin
      index = beats_expect++;
      if (index >= expect_count) begin
        report_failure($sformatf("extra beat %0d (expect.hex has %0d): %013h", index, expect_count, beat));
        return;
      end
      expected = expect_words[index];
    end else begin
      index = beats_post++;
      if (index >= post_count) begin
        report_failure($sformatf("extra beat %0d after the event (post.hex has %0d): %013h", index, post_count, beat));
        return;
      end
      expected = post_words[index];
    end
    if (beat === expected) begin
      checks_passed++;
    end else begin
      report_failure($sformatf("beat %0d of %s: tlast %b tdata %012h, expected tlast %b tdata %012h",
                               index, beat_phase == 0 ? "expect.hex" : "post.hex",
                               beat[48], beat[47:0], expected[48], expected[47:0]));
    end
  endfunction

  always @(negedge core_clk)
    if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready)
      take_beat({m_axis_tlast, m_axis_tdata});

  int first_valid_cycle = -1;                      // set to -1 to catch the next valid beat

  always @(negedge core_clk)
    if (core_rst_n && m_axis_tvalid === 1'b1 && first_valid_cycle < 0)
      first_valid_cycle = core_cycle;

  // LLR STREAM RULES
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [48:0] last_beat = '0;

  always @(negedge core_clk) begin
    if (!core_quiet && last_valid && !last_ready) begin
      if (m_axis_tvalid !== 1'b1)
        report_failure("m_axis_tvalid dropped before the beat was accepted");
      else if ({m_axis_tlast, m_axis_tdata} !== last_beat)
        report_failure($sformatf("LLR beat changed before acceptance: %013h became %013h",
                                 last_beat, {m_axis_tlast, m_axis_tdata}));
    end
    last_valid <= core_rst_n && m_axis_tvalid === 1'b1;
    last_ready <= m_axis_tready;
    last_beat <= {m_axis_tlast, m_axis_tdata};
  end

  task automatic wait_for_beats(input int phase, input int count);
    int idle = 0;
    int seen = 0;
    forever begin
      seen = phase == 0 ? beats_expect : beats_post;
      if (seen >= count)
        break;
      @(posedge core_clk);
      if ((phase == 0 ? beats_expect : beats_post) == seen)
        idle++;
      else
        idle = 0;
      if (idle > BEAT_TIMEOUT)
        break;
    end
    check(seen >= count, $sformatf("missing beats: only %0d of %0d beats of %s received, none for %0d cycles",
                                   seen, count, phase == 0 ? "expect.hex" : "post.hex", BEAT_TIMEOUT));
    repeat (3000) @(posedge core_clk);
  endtask

  // AHB BUS
  // The master is pipelined. A second slave with random wait states sits at
  // 0x1000, so the block sees address phases while hready is held low by it.
  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [15:0] address;
    logic [31:0] data;
  } ahb_op_t;

  function automatic real bus_skew();
    return bus_on_core ? core_skew : FABRIC_SKEW;
  endfunction

  ahb_op_t     ahb_ops[$];
  logic [31:0] ahb_results[$];                     // per operation, in the order queued
  bit          ahb_errors[$];                      // ERROR response
  int          ahb_waits[$];                       // cycles with ahb_hready low in the data phase
  bit          ahb_cancelled[$];
  bit          cancel_on_error = 1'b0;             // the next transfer goes to IDLE in the second ERROR cycle
  logic [1:0]  data_owner = 2'd0;                  // 0 none, 1 block, 2 second slave
  int          dummy_wait = 0;
  logic [15:0] dummy_address = '0;
  int          first_op_waits = 0;                 // wait states of the first transfer of a sequence
  bit          ahb_immediate = 1'b0;               // first address phase in the current fabric cycle
  bit          idle_gaps = 1'b1;
  wire         dummy_hreadyout = dummy_wait == 0;
  wire  [31:0] dummy_hrdata = {16'hD0D0, dummy_address};

  assign ahb_hsel = bus_haddr[15:12] == 4'h0;
  assign ahb_haddr = bus_haddr[11:0];
  assign ahb_hready = data_owner == 2'd1 ? ahb_hreadyout : data_owner == 2'd2 ? dummy_hreadyout : 1'b1;

  initial begin
    bit          accept;
    logic [15:0] address;
    forever begin
      @(negedge bus_clock);
      accept = ahb_hready === 1'b1 && bus_haddr[15:12] == 4'h1 && ahb_htrans[1];
      address = bus_haddr;
      @(posedge bus_clock);
      #(bus_skew() / 2.0);
      if (!fabric_rst_n) begin
        dummy_wait = 0;
      end else if (accept) begin
        dummy_wait = $urandom_range(0, 3);
        dummy_address = address;
      end else if (dummy_wait != 0) begin
        dummy_wait--;
      end
    end
  end

  task automatic ahb_execute();
    int          issued = 0;
    int          completed = 0;
    int          cancelled = 0;
    int          waits = 0;
    bit          address_busy = 1'b0;
    bit          data_busy = 1'b0;
    ahb_op_t     address_op = '0;
    ahb_op_t     data_op = '0;
    int          address_index = 0;
    int          data_index = 0;
    bit          ready = 1'b1;
    bit          error = 1'b0;
    logic [31:0] read_value = '0;
    ahb_results.delete();
    ahb_errors.delete();
    ahb_waits.delete();
    ahb_cancelled.delete();
    foreach (ahb_ops[index]) begin
      ahb_results.push_back('0);
      ahb_errors.push_back(1'b0);
      ahb_waits.push_back(0);
      ahb_cancelled.push_back(1'b0);
    end

    // the bus is idle here, so the first address phase needs no ready
    if (ahb_immediate) begin
      #(bus_skew() / 2.0);
    end else begin
      @(posedge bus_clock);
      #(bus_skew());
    end
    ahb_immediate = 1'b0;

    forever begin
      if (!ready) begin
        if (completed == 0)
          waits++;
        if (data_busy)
          ahb_waits[data_index]++;

        // AHB-Lite lets the master cancel its next transfer in the second ERROR cycle
        if (cancel_on_error && error && address_busy) begin
          ahb_cancelled[address_index] = 1'b1;
          cancelled++;
          address_busy = 1'b0;
          ahb_htrans = 2'b00;
        end
      end else begin
        if (data_busy) begin
          if (data_op.address[15:12] == 4'h0 && !data_op.write && $isunknown(read_value))
            report_failure($sformatf("unknown ahb_hrdata reading 0x%03h", data_op.address[11:0]));
          ahb_results[data_index] = data_op.write ? 32'h0 : read_value;
          ahb_errors[data_index] = error;
          if (completed == 0)
            first_op_waits = waits;
          completed++;
        end
        data_busy = address_busy;
        data_op = address_op;
        data_index = address_index;
        data_owner = !address_busy ? 2'd0 : address_op.address[15:12] == 4'h0 ? 2'd1 : 2'd2;
        ahb_hwdata = address_busy && address_op.write ? address_op.data : $urandom();
        if (issued < ahb_ops.size() && !(idle_gaps && issued > 0 && $urandom_range(0, 4) == 0)) begin
          address_op = ahb_ops[issued];
          address_index = issued;
          issued++;
          address_busy = 1'b1;
          bus_haddr = address_op.address;
          ahb_htrans = 2'b10;
          ahb_hwrite = address_op.write;
          ahb_hsize = address_op.size;
        end else begin
          // idle cycles keep the next address on the bus, so the block sees hsel with IDLE
          address_busy = 1'b0;
          ahb_htrans = 2'b00;
          if (issued < ahb_ops.size()) begin
            bus_haddr = ahb_ops[issued].address;
            ahb_hwrite = ahb_ops[issued].write;
          end
        end
      end
      if (completed + cancelled == ahb_ops.size())
        break;
      @(negedge bus_clock);
      ready = ahb_hready === 1'b1;
      error = data_owner == 2'd1 && ahb_hresp === 1'b1;
      read_value = data_op.address[15:12] == 4'h0 ? ahb_hrdata : dummy_hrdata;
      @(posedge bus_clock);
      #(bus_skew());
    end
    ahb_ops.delete();
  endtask

  function automatic void queue_op(input bit write, input logic [15:0] address, input logic [31:0] data);
    ahb_ops.push_back('{write: write, size: 3'b010, address: address, data: data});
  endfunction

  // one access to the block, sometimes behind an access to the second slave
  function automatic void queue_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    if ($urandom_range(0, 2) == 0)
      queue_op(1'($urandom_range(0, 1)), DUMMY_BASE | 16'($urandom_range(0, 255) * 4), $urandom());
    queue_op(write, address, data);
  endfunction

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    queue_access(1'b1, address, data);
    ahb_execute();
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    queue_access(1'b0, address, '0);
    ahb_execute();
    data = ahb_results[ahb_results.size() - 1];
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    check_word(value, expected, what);
  endtask

  task automatic wait_gain_transfer(input string when);
    logic [31:0] value = '1;
    int start = fabric_cycle;
    while (value[0] !== 1'b0 && fabric_cycle - start < 400)
      ahb_read(GAIN_STATE_ADDRESS, value);
    check(value === 32'h0, $sformatf("GAIN_STATE still reads 0x%08h %0d fabric cycles %s", value, fabric_cycle - start, when));
  endtask

  task automatic write_case_gains();
    ahb_write(GAIN_A_ADDRESS, case_gain_a);
    ahb_write(GAIN_B_ADDRESS, case_gain_b);
    wait_gain_transfer("after the case gains were written");
    expect_read(GAIN_A_ADDRESS, case_gain_a, "GAIN_A after the case gains");
    expect_read(GAIN_B_ADDRESS, case_gain_b, "GAIN_B after the case gains");
  endtask

  // AHB RULES
  // The rules follow the block's own view of the bus. Its data phase is taken
  // from the address phase at each edge with ahb_hready high, and its internal
  // fabric reset ends at the second bus clock edge after fabric_rst_n rises, or
  // with fabric_rst_n in test mode, where the synchronizer is bypassed.
  int          release_edges = 0;
  bit          fabric_released = 1'b0;             // the first fabric reset has ended
  bit          phase_known = 1'b0;
  bit          phase_valid = 1'b0;
  bit          phase_mapped = 1'b0;
  bit          phase_held = 1'b0;                  // addressed while the internal reset was active
  logic [11:0] phase_address = '0;
  bit          first_error_seen = 1'b0;            // the last cycle was the first ERROR cycle
  bit          trace_on = 1'b0;
  string       response_trace = "";

  wire fabric_in_reset = !fabric_rst_n || (!bus_on_core && release_edges < 2);

  function automatic bit word_mapped(input logic [11:0] address);
    case (address[11:2])
      10'h000, 10'h004, 10'h005, 10'h006, 10'h008, 10'h009, 10'h00A, 10'h00B: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // O ready and OKAY, w wait, E first and e second ERROR cycle
  function automatic string response_letter(input logic hreadyout, input logic hresp);
    case ({hreadyout, hresp})
      2'b10: return "O";
      2'b00: return "w";
      2'b01: return "E";
      2'b11: return "e";
      default: return "x";
    endcase
  endfunction

  always @(posedge bus_clock or negedge fabric_rst_n)
    if (!fabric_rst_n)
      release_edges <= 0;
    else if (release_edges < 2)
      release_edges <= release_edges + 1;

  always @(posedge fabric_rst_n)
    if (fabric_started)
      fabric_released <= 1'b1;

  always @(negedge bus_clock) begin
    logic [1:0] response;
    response = {ahb_hreadyout, ahb_hresp};
    if (trace_on)
      response_trace = {response_trace, response_letter(ahb_hreadyout, ahb_hresp)};

    if (fabric_released && $isunknown(response)) begin
      report_failure("unknown value on ahb_hreadyout or ahb_hresp");
    end else if (phase_known && fabric_in_reset) begin
      if (ahb_hresp !== 1'b0)
        report_failure("ahb_hresp not OKAY in a fabric reset");
      if (ahb_hreadyout !== 1'b1 && !(phase_valid && phase_held))
        report_failure("ahb_hreadyout low in a fabric reset with no access held");
    end else if (phase_known) begin
      if (first_error_seen && response !== 2'b11)
        report_failure($sformatf("ERROR to 0x%03h not two cycles: hreadyout %b hresp %b after the first",
                                 phase_address, ahb_hreadyout, ahb_hresp));
      if (!first_error_seen && response === 2'b11)
        report_failure("ahb_hresp not OKAY with ahb_hreadyout high outside the second ERROR cycle");
      if (ahb_hresp === 1'b1 && !(phase_valid && !phase_mapped))
        report_failure(phase_valid ? $sformatf("ERROR for the mapped address 0x%03h", phase_address)
                                   : "ERROR with no transfer in the data phase");
      if (phase_valid && !phase_mapped && !first_error_seen && response !== 2'b01)
        report_failure($sformatf("unmapped address 0x%03h without ERROR: hreadyout %b hresp %b",
                                 phase_address, ahb_hreadyout, ahb_hresp));
      if (response === 2'b00)
        report_failure("wait state from the block outside a fabric reset");
    end
    first_error_seen = !fabric_in_reset && response === 2'b01;

    if (ahb_hready === 1'b1) begin
      phase_known = 1'b1;
      phase_valid = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
      phase_mapped = word_mapped(ahb_haddr);
      phase_held = fabric_in_reset;
      phase_address = ahb_haddr;
    end
  end

  task automatic start_trace();
    response_trace = "";
    trace_on = 1'b1;
  endtask

  task automatic check_trace(input string expected, input string what);
    trace_on = 1'b0;
    check(response_trace == expected, $sformatf("%s: responses %s, expected %s (O ready, w wait, E and e ERROR)",
                                                what, response_trace, expected));
  endtask

  function automatic string response_name(input bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // the response of operation index of the last sequence
  function automatic void check_response(input int index, input bit error, input string what);
    int waits = error ? 1 : 0;
    check(!ahb_cancelled[index] && ahb_errors[index] == error && ahb_waits[index] == waits,
          $sformatf("%s: %s after %0d wait cycles, expected %s after %0d", what,
                    ahb_cancelled[index] ? "cancelled" : response_name(ahb_errors[index]), ahb_waits[index],
                    response_name(error), waits));
  endfunction

  function automatic void check_last_response(input bit error, input string what);
    check_response(ahb_errors.size() - 1, error, what);
  endfunction

  // Status after the samples from first on, streamed since the last core reset.
  task automatic check_status(input int first, input int segments);
    logic [31:0] status0;
    logic [31:0] status1;
    logic [31:0] seed_a;
    logic [31:0] seed_b;
    int          errors;
    bit          locked;
    int          window;
    count_framing(first, sample_count, errors, locked, window);
    repeat (200) @(posedge bus_clock);
    ahb_read(STATUS0_ADDRESS, status0);
    ahb_read(STATUS1_ADDRESS, status1);
    ahb_read(SEED_A_ADDRESS, seed_a);
    ahb_read(SEED_B_ADDRESS, seed_b);
    check(window >= 0 && seed_a[15:0] === 16'(seed_amplitude(window, 1'b0)),
          $sformatf("SEED_A %0d, expected %0d from the pilots at sample %0d", seed_a[15:0],
                    window >= 0 ? seed_amplitude(window, 1'b0) : -1, window));
    check(window >= 0 && seed_b[15:0] === 16'(seed_amplitude(window, 1'b1)),
          $sformatf("SEED_B %0d, expected %0d from the pilots at sample %0d", seed_b[15:0],
                    window >= 0 ? seed_amplitude(window, 1'b1) : -1, window));
    check(status0[15:0] === 16'(segments),
          $sformatf("STATUS0 segments demodulated %0d, expected %0d", status0[15:0], segments));
    check(status0[31:16] === 16'(errors),
          $sformatf("STATUS0 framing errors %0d, expected %0d", status0[31:16], errors));
    check(status1[16] === locked, $sformatf("STATUS1 locked %b, expected %b", status1[16], locked));
    check(status1[17] === 1'b0, "STATUS1 shows BIST active with no BIST");
    check(status1[31:18] === '0, $sformatf("STATUS1 unused bits read 0x%08h", status1));
    check(status1[15:0] >= 16'd11, $sformatf("STATUS1 noise scale %0d after traffic, below the least value 11",
                                             status1[15:0]));
  endtask

  // JTAG
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  logic [3:0] current_instruction = IR_IDCODE;
  event       bist_requested;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, tms);

  // tdo follows the state at the falling edge
  always @(negedge tck) begin
    #2;
    if (tap_started && trst_n) begin
      if (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR) begin
        if ($isunknown(tdo))
          report_failure("unknown tdo in a shift state");
      end else if (tdo !== 1'b0) begin
        report_failure($sformatf("tdo is not low outside Shift-IR and Shift-DR (state %s)", tap_state.name()));
      end
    end
  end

  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2.0 - 2.0);
    sampled = tdo;
    @(posedge tck);
  endtask

  task automatic tap_go_idle();
    logic sampled;
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_reset_by_tms();
    logic sampled;
    repeat (5) tap_step(1'b1, 1'b0, sampled);
    current_instruction = IR_IDCODE;
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_reset_by_trst();
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    current_instruction = IR_IDCODE;
    tap_go_idle();
  endtask

  // From Run-Test/Idle through one scan and back; bits go in and come out LSB first.
  task automatic tap_shift(input bit instruction, input int length, input logic [63:0] value,
                           output logic [63:0] captured);
    logic sampled;
    captured = '0;
    tap_step(1'b1, 1'b0, sampled);
    if (instruction)
      tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], sampled);
      captured[index] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    if (instruction)
      current_instruction = value[length - 4 +: 4];
    else if (current_instruction == IR_MBIST_CTRL && value[0])
      -> bist_requested;
    tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic shift_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    check(captured[3:0] === 4'b0001, $sformatf("IR capture 0b%04b, expected 0b0001", captured[3:0]));
  endtask

  task automatic read_bist_status(output logic [13:0] status);
    logic [63:0] captured;
    tap_shift(1'b0, 14, '0, captured);
    status = captured[13:0];
  endtask

  task automatic start_bist();
    logic [63:0] captured;
    shift_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd0, captured);
    tap_shift(1'b0, 1, 64'd1, captured);
  endtask

  // BIST ENTRY
  int bist_low_until = 0;                          // core cycle up to which s_axis_tready must stay low

  always @(negedge core_clk)
    if (core_cycle < bist_low_until && s_axis_tready !== 1'b0)
      report_failure("s_axis_tready rose before a March C- run could have ended");

  // length of the last stretch with s_axis_tready low, outside core resets
  int   ready_fall_cycle = 0;
  int   ready_low_cycles = 0;
  logic ready_before = 1'b0;

  always @(negedge core_clk) begin
    if (core_started && !core_quiet) begin
      if (ready_before === 1'b1 && s_axis_tready === 1'b0)
        ready_fall_cycle = core_cycle;
      if (ready_before === 1'b0 && s_axis_tready === 1'b1)
        ready_low_cycles = core_cycle - ready_fall_cycle;
    end
    ready_before = core_quiet ? 1'b0 : s_axis_tready;
  end

  task automatic watch_bist_entry();
    bit found = 1'b0;
    @(bist_requested);
    for (int edges = 0; edges < 40 && !found; edges++) begin
      @(negedge core_clk);
      if (s_axis_tready === 1'b0) begin
        found = 1'b1;
        bist_stopped = 1'b1;
        beats_after_stop = 0;
        bist_low_until = core_cycle + MARCH_CYCLES;
      end
    end
    check(found, "s_axis_tready did not drop within 40 core cycles of the BIST start");
  endtask

  task automatic wait_bist_done(output logic [13:0] status, output bit running_seen);
    int polls = 0;
    running_seen = 1'b0;
    shift_instruction(IR_MBIST_STATUS);
    status = '0;
    while (status[0] !== 1'b1 && polls < 400) begin
      read_bist_status(status);
      running_seen |= status[1] === 1'b1;
      polls++;
    end
    check(status[0] === 1'b1, $sformatf("MBIST_STATUS not done after %0d polls (status 0x%04h)", polls, status));
    check(status[1] === 1'b0, "MBIST_STATUS running with done set");
    check(status[13:2] === '0, $sformatf("MBIST_STATUS fail bits 0x%03h after March C-", status[13:2]));
  endtask

  // RUNS
  task automatic run_workload();
    real symbol_cycles;
    write_case_gains();
    strict_input = 1'b1;
    stream_range(0, sample_count);
    strict_input = 1'b0;
    check(input_hold_cycles == 0, $sformatf("s_axis_tready held the full-rate input for %0d cycles", input_hold_cycles));
    check(accepted_samples == sample_count, $sformatf("only %0d of %0d samples accepted", accepted_samples, sample_count));
    symbol_cycles = real'(last_accept_cycle - first_accept_cycle) / real'(accepted_samples - 1);
    $display("FIGURE symbol_cycles %0.4f", symbol_cycles);
    check(accepted_samples > 1 && symbol_cycles <= 4.0,
          $sformatf("the full-rate input took %0.4f cycles a symbol, more than 4.0", symbol_cycles));
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
  endtask

  task automatic run_stalls();
    write_case_gains();
    sink_hold = 1'b1;
    sink_ready_permille = 800;
    sink_burst_chance = 30;
    fork
      stream_range(0, sample_count);
      begin
        wait (m_axis_tvalid === 1'b1);
        repeat (12500) @(posedge core_clk);
        sink_hold = 1'b0;
        wait (beats_expect >= 1500);
        sink_hold = 1'b1;
        repeat (4400) @(posedge core_clk);
        sink_hold = 1'b0;
        wait (beats_expect >= 3000);
        sink_hold = 1'b1;
        repeat (10400) @(posedge core_clk);
        sink_hold = 1'b0;
      end
    join
    $display("stalls: the input was held for %0d cycles", input_hold_cycles);
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
  endtask

  // At every sample that reaches position 0 without a marker the input is paused
  // while framing is unlocked, and the error count and lock state are read.
  task automatic run_framing();
    int          errors;
    bit          locked;
    int          window;
    int          first = 0;
    bit          short_slip = 1'b0;
    bit          long_slip = 1'b0;
    logic [31:0] status0;
    logic [31:0] status1;
    count_framing(0, sample_count, errors, locked, window);
    $display("framing: %0d marker faults in the stream, locked at the end %b", errors, locked);
    find_missing_markers();
    foreach (marker_slips[slot]) begin
      short_slip |= marker_slips[slot] >= 1 && marker_slips[slot] < PILOT_LEN;
      long_slip |= marker_slips[slot] > PILOT_LEN;
    end
    check(short_slip && long_slip, "the stream has no missing marker with a slip of 1 to 35 symbols and one of more than 36");
    write_case_gains();
    sink_ready_permille = 900;

    foreach (missing_markers[slot]) begin
      stream_range(first, missing_markers[slot] + 1);
      first = missing_markers[slot] + 1;
      repeat (40) @(posedge fabric_clk);
      ahb_read(STATUS0_ADDRESS, status0);
      ahb_read(STATUS1_ADDRESS, status1);
      count_framing(0, first, errors, locked, window);
      $display("framing: no marker at position 0 at sample %0d, next marker %0d samples later, window from sample %0d dropped",
               missing_markers[slot], marker_slips[slot], missing_markers[slot] - PERIOD_LEN);
      check(status0[31:16] === 16'(errors),
            $sformatf("STATUS0 framing errors %0d after the missing marker at sample %0d, expected %0d",
                      status0[31:16], missing_markers[slot], errors));
      check(status1[16] === 1'b0 && !locked,
            $sformatf("STATUS1 still locked after the missing marker at sample %0d", missing_markers[slot]));
    end

    stream_range(first, sample_count);
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
  endtask

  task automatic check_register_map();
    logic [31:0] value;
    logic [15:0] unmapped[$] = '{16'h004, 16'h008, 16'h00C, 16'h01C, 16'h030, 16'h03C, 16'h040, 16'h100,
                                 16'h400, 16'h7FC, 16'h800, 16'hFFC};
    logic [15:0] read_only[$] = '{ID_ADDRESS, GAIN_STATE_ADDRESS, STATUS0_ADDRESS, STATUS1_ADDRESS,
                                  SEED_A_ADDRESS, SEED_B_ADDRESS};

    // reset values, the first access in the first cycle after the fabric reset
    idle_gaps = 1'b0;
    queue_op(1'b0, GAIN_STATE_ADDRESS, '0);
    queue_op(1'b0, ID_ADDRESS, '0);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    queue_op(1'b0, GAIN_B_ADDRESS, '0);
    queue_op(1'b0, STATUS0_ADDRESS, '0);
    queue_op(1'b0, STATUS1_ADDRESS, '0);
    queue_op(1'b0, SEED_A_ADDRESS, '0);
    queue_op(1'b0, SEED_B_ADDRESS, '0);
    ahb_execute();
    idle_gaps = 1'b1;
    check_word(ahb_results[0], 32'h1, "GAIN_STATE at reset");
    check_word(ahb_results[1], ID_VALUE, "ID");
    check_word(ahb_results[2], DEFAULT_GAIN, "GAIN_A at reset");
    check_word(ahb_results[3], DEFAULT_GAIN, "GAIN_B at reset");
    check_word(ahb_results[4], 32'h0, "STATUS0 at reset");
    check_word(ahb_results[5], 32'h0, "STATUS1 at reset");
    check_word(ahb_results[6], 32'h0, "SEED_A at reset");
    check_word(ahb_results[7], 32'h0, "SEED_B at reset");
    wait_gain_transfer("after reset");

    // write and read back, the read in the data phase of the write
    queue_op(1'b1, GAIN_A_ADDRESS, 32'hFFFFF0C7);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    queue_op(1'b1, GAIN_B_ADDRESS, 32'hA5A55A3C);
    queue_op(1'b0, GAIN_B_ADDRESS, '0);
    queue_op(1'b0, GAIN_STATE_ADDRESS, '0);
    ahb_execute();
    check_word(ahb_results[1], 32'h0C7, "GAIN_A after writing 0xFFFFF0C7");
    check_word(ahb_results[3], 32'hA3C, "GAIN_B after writing 0xA5A55A3C");
    check_word(ahb_results[4], 32'h1, "GAIN_STATE right after a gain write");
    wait_gain_transfer("after a gain write");

    // accesses whose address phase waits behind the second slave
    for (int round = 0; round < 8; round++) begin
      value = 32'h800 | 32'(round * 37);
      queue_op(1'b1, DUMMY_BASE | 16'(round * 4), $urandom());
      queue_op(1'b1, GAIN_A_ADDRESS, value);
      queue_op(1'b0, DUMMY_BASE | 16'(round * 4), '0);
      queue_op(1'b0, GAIN_A_ADDRESS, '0);
      ahb_execute();
      check_word(ahb_results[3], value, "GAIN_A written behind a wait state of the second slave");
      check_word(ahb_results[2], {16'hD0D0, DUMMY_BASE | 16'(round * 4)}, "second slave");
    end
    wait_gain_transfer("after writes behind the second slave");

    // size and the low address bits are ignored
    ahb_ops.push_back('{write: 1'b1, size: 3'b000, address: GAIN_A_ADDRESS | 16'h3, data: 32'h00000E1F});
    ahb_ops.push_back('{write: 1'b0, size: 3'b001, address: GAIN_A_ADDRESS | 16'h2, data: '0});
    ahb_execute();
    check_word(ahb_results[1], 32'hE1F, "GAIN_A after a byte write to 0x013");
    wait_gain_transfer("after a byte-sized gain write");

    // read-only and unmapped addresses
    foreach (read_only[index]) begin
      ahb_write(read_only[index], 32'hFFFFFFFF);
      check_last_response(1'b0, $sformatf("write to the read-only 0x%03h", read_only[index]));
    end
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hFFFFFFFF);
      check_last_response(1'b1, $sformatf("write to the unmapped 0x%03h", unmapped[index]));
    end
    expect_read(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_read(GAIN_STATE_ADDRESS, 32'h0, "GAIN_STATE after writes to read-only and unmapped addresses");
    expect_read(STATUS0_ADDRESS, 32'h0, "STATUS0 after a write");
    expect_read(STATUS1_ADDRESS, 32'h0, "STATUS1 after a write");
    expect_read(SEED_A_ADDRESS, 32'h0, "SEED_A after a write");
    expect_read(SEED_B_ADDRESS, 32'h0, "SEED_B after a write");
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, $sformatf("unmapped 0x%03h", unmapped[index]));
      check_last_response(1'b1, $sformatf("read of the unmapped 0x%03h", unmapped[index]));
    end
    expect_read(GAIN_A_ADDRESS, 32'hE1F, "GAIN_A after writes elsewhere");
    expect_read(GAIN_B_ADDRESS, 32'hA3C, "GAIN_B after writes elsewhere");

    // writes while a transfer is in flight, the last values win
    idle_gaps = 1'b0;
    queue_op(1'b1, GAIN_A_ADDRESS, 32'h111);
    queue_op(1'b1, GAIN_B_ADDRESS, 32'h222);
    queue_op(1'b1, GAIN_A_ADDRESS, 32'h333);
    ahb_execute();
    idle_gaps = 1'b1;
    repeat ($urandom_range(2, 6)) @(posedge fabric_clk);
    ahb_write(GAIN_A_ADDRESS, case_gain_a);
    repeat ($urandom_range(0, 4)) @(posedge fabric_clk);
    ahb_write(GAIN_B_ADDRESS, case_gain_b);
    wait_gain_transfer("after writes in flight");
    expect_read(GAIN_A_ADDRESS, case_gain_a, "GAIN_A after writes in flight");
    expect_read(GAIN_B_ADDRESS, case_gain_b, "GAIN_B after writes in flight");
  endtask

  task automatic run_gains();
    check_register_map();
    stream_range(0, sample_count);
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
    expect_read(ID_ADDRESS, ID_VALUE, "ID after traffic");
    expect_read(GAIN_A_ADDRESS, case_gain_a, "GAIN_A after traffic");
    expect_read(GAIN_B_ADDRESS, case_gain_b, "GAIN_B after traffic");
  endtask

  task automatic run_core_reset();
    int beats_before;
    write_case_gains();
    late_resets();
    sink_ready_permille = 900;
    stream_range(0, event_index);
    beats_before = beats_expect;
    check(beats_before > 0, "no beat before the core reset, so it did not fall in mid-traffic");

    // the next sample is offered in the last cycle of the reset and stays offered through the release
    @(posedge core_clk);
    #(core_skew / 2.0);
    core_rst_n = 1'b0;
    beat_phase = 1;
    fork
      begin
        #(4.0 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge core_clk);
        stream_range(event_index, sample_count);
      end
      begin
        @(posedge core_rst_n);
        idle_gaps = 1'b0;
        queue_op(1'b0, GAIN_A_ADDRESS, '0);
        ahb_execute();
        idle_gaps = 1'b1;
        check_word(ahb_results[0], case_gain_a, "GAIN_A in the first fabric cycle after the core reset");
        wait_gain_transfer("after the core reset");
        expect_read(GAIN_B_ADDRESS, case_gain_b, "GAIN_B after the core reset");
      end
    join
    $display("core_reset: %0d beats before the reset", beats_before);
    wait_for_beats(1, post_count);
    check_status(event_index, count_last(1, post_count));
  endtask

  task automatic run_fabric_reset();
    write_case_gains();
    stream_range(0, event_index);

    // The access held through the reset writes a read-only register, because a
    // gain write would start a transfer and hide a missing resend of the defaults.
    pulse_fabric_reset();
    idle_gaps = 1'b0;
    ahb_immediate = 1'b1;
    queue_op(1'b1, ID_ADDRESS, 32'h0);
    queue_op(1'b0, ID_ADDRESS, '0);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    queue_op(1'b0, GAIN_B_ADDRESS, '0);
    ahb_execute();
    idle_gaps = 1'b1;
    check(first_op_waits > 0, "the write in the first cycle after the fabric reset was not held");
    check_word(ahb_results[1], ID_VALUE, "ID after a write held through the fabric reset");
    check_word(ahb_results[2], DEFAULT_GAIN, "GAIN_A after the fabric reset");
    check_word(ahb_results[3], DEFAULT_GAIN, "GAIN_B after the fabric reset");
    wait_gain_transfer("after the fabric reset");

    stream_range(event_index, sample_count);
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
  endtask

  // Gain registers after a reset: the access comes in the first fabric cycle.
  task automatic check_gains_after_reset(input bit fabric, input logic [31:0] gain_a, input logic [31:0] gain_b,
                                         input string what);
    logic [31:0] held = 32'h400 | 32'($urandom_range(0, 1023));
    idle_gaps = 1'b0;
    if (fabric) begin
      ahb_immediate = 1'b1;
      queue_op(1'b1, GAIN_B_ADDRESS, held);
      queue_op(1'b0, GAIN_A_ADDRESS, '0);
      queue_op(1'b0, GAIN_B_ADDRESS, '0);
    end else begin
      queue_op(1'b0, GAIN_A_ADDRESS, '0);
      queue_op(1'b0, GAIN_B_ADDRESS, '0);
    end
    ahb_execute();
    idle_gaps = 1'b1;
    if (fabric) begin
      check(first_op_waits > 0, {"the write in the first cycle after ", what, " was not held"});
      check_word(ahb_results[1], gain_a, {"GAIN_A after ", what});
      check_word(ahb_results[2], held, {"GAIN_B written in the first cycle after ", what});
    end else begin
      check_word(ahb_results[0], gain_a, {"GAIN_A after ", what});
      check_word(ahb_results[1], gain_b, {"GAIN_B after ", what});
    end
    wait_gain_transfer({"after ", what});
  endtask

  // The block takes the address phase at one edge and the reset falls just after
  // the next, in the data phase, once the master has gone idle. The transfer was
  // not recorded in reset, so it completes at once and the write is lost.
  task automatic write_into_fabric_reset(input logic [31:0] value);
    bit low_seen = 1'b0;
    bit held_low = 1'b0;
    wait_gain_transfer("before a write into a fabric reset");
    idle_gaps = 1'b0;
    queue_op(1'b1, GAIN_A_ADDRESS, value);
    fork
      ahb_execute();
      begin
        repeat (2) @(posedge fabric_clk);
        #(1.5 * FABRIC_SKEW);
        fabric_rst_n = 1'b0;
        fork
          #(4.0 * FABRIC_PERIOD) fabric_rst_n = 1'b1;
          repeat (3) begin
            @(negedge fabric_clk);
            low_seen = 1'b1;
            held_low |= ahb_hreadyout !== 1'b1;
          end
        join
      end
    join
    idle_gaps = 1'b1;
    check(first_op_waits == 0, $sformatf("a write whose data phase met the fabric reset was held for %0d cycles",
                                         first_op_waits));
    check(low_seen && !held_low, "ahb_hreadyout low during a fabric reset with no transfer recorded in it");
    wait (fabric_rst_n === 1'b1);
    repeat (6) @(posedge fabric_clk);
    expect_read(GAIN_A_ADDRESS, DEFAULT_GAIN, "GAIN_A after a write whose data phase met the fabric reset");
    wait_gain_transfer("after a write into a fabric reset");
  endtask

  task automatic run_resets();
    logic [31:0] gain_a = 32'h1A5;
    logic [31:0] gain_b = 32'h2B6;
    logic [31:0] value;
    logic [63:0] captured;
    int window;
    int start;

    wait_gain_transfer("after reset");
    ahb_write(GAIN_A_ADDRESS, gain_a);
    ahb_write(GAIN_B_ADDRESS, gain_b);
    wait_gain_transfer("after the first gain writes");

    // minimum lengths, alone and together
    pulse_core_reset();
    check_gains_after_reset(1'b0, gain_a, gain_b, "a core reset");
    pulse_fabric_reset();
    check_gains_after_reset(1'b1, DEFAULT_GAIN, DEFAULT_GAIN, "a fabric reset");
    ahb_write(GAIN_A_ADDRESS, gain_a);
    ahb_write(GAIN_B_ADDRESS, gain_b);
    wait_gain_transfer("after rewriting the gains");
    pulse_both_resets();
    check_gains_after_reset(1'b1, DEFAULT_GAIN, DEFAULT_GAIN, "core and fabric resets together");

    // a write whose data phase meets the fabric reset is lost
    for (int round = 0; round < 3; round++)
      write_into_fabric_reset(32'h400 | 32'(round * 91));

    // length of a gain transfer seen from AHB
    ahb_write(GAIN_A_ADDRESS, gain_a);
    start = fabric_cycle;
    value = '1;
    while (value[0] !== 1'b0 && fabric_cycle - start < 400) begin
      idle_gaps = 1'b0;
      queue_op(1'b0, GAIN_STATE_ADDRESS, '0);
      ahb_execute();
      idle_gaps = 1'b1;
      value = ahb_results[0];
    end
    window = fabric_cycle - start + 6;
    check(value[0] === 1'b0, "gain transfer did not complete");
    $display("resets: a gain transfer takes %0d fabric cycles, resets swept over %0d fabric and %0d core cycles",
             window - 6, window, int'(window * FABRIC_PERIOD / core_period) + 6);

    // a fabric reset at every fabric cycle of a transfer
    for (int offset = 0; offset < window; offset++) begin
      gain_a = 32'h100 | 32'(offset);
      ahb_write(GAIN_A_ADDRESS, gain_a);
      repeat (offset) @(posedge fabric_clk);
      pulse_fabric_reset();
      check_gains_after_reset(1'b1, DEFAULT_GAIN, DEFAULT_GAIN,
                              $sformatf("a fabric reset %0d fabric cycles into a transfer", offset));
    end

    // a core reset at every core cycle of a transfer
    gain_b = 32'h2C3;
    ahb_write(GAIN_B_ADDRESS, gain_b);
    for (int offset = 0; offset < int'(window * FABRIC_PERIOD / core_period) + 6; offset++) begin
      gain_a = 32'h200 | 32'(offset);
      ahb_write(GAIN_A_ADDRESS, gain_a);
      repeat (offset) @(posedge core_clk);
      pulse_core_reset();
      check_gains_after_reset(1'b0, gain_a, gain_b,
                              $sformatf("a core reset %0d core cycles into a transfer", offset));
    end

    // both together at a few points of a transfer
    for (int offset = 0; offset < window; offset += 3) begin
      ahb_write(GAIN_A_ADDRESS, 32'h300 | 32'(offset));
      repeat (offset) @(posedge fabric_clk);
      pulse_both_resets();
      check_gains_after_reset(1'b1, DEFAULT_GAIN, DEFAULT_GAIN,
                              $sformatf("both resets %0d fabric cycles into a transfer", offset));
    end

    // trst_n in the middle of a scan leaves the gains alone
    gain_a = 32'h1A5;
    gain_b = 32'h2B6;
    ahb_write(GAIN_A_ADDRESS, gain_a);
    ahb_write(GAIN_B_ADDRESS, gain_b);
    wait_gain_transfer("before trst_n");
    tap_go_idle();
    shift_instruction(IR_BYPASS);
    fork
      tap_shift(1'b0, 24, 64'hA5A5A5, captured);
      begin
        repeat (14) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b0;
        #(TCK_PERIOD);
        trst_n = 1'b1;
      end
    join
    current_instruction = IR_IDCODE;
    tap_reset_by_tms();
    tap_shift(1'b0, 32, '0, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after trst_n");
    wait_gain_transfer("after trst_n");
    expect_read(GAIN_A_ADDRESS, gain_a, "GAIN_A after trst_n");
    expect_read(GAIN_B_ADDRESS, gain_b, "GAIN_B after trst_n");

    // traffic with the case gains
    write_case_gains();
    stream_range(0, sample_count);
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
  endtask

  task automatic run_bist();
    logic [13:0] status;
    logic [63:0] captured;
    logic [31:0] value;
    bit          running_seen;
    bit          active_seen = 1'b0;
    bit          done = 1'b0;
    int          beats_before;
    write_case_gains();
    sink_ready_permille = 333;
    tap_go_idle();
    stream_range(0, event_index);
    fork
      start_bist();
      watch_bist_entry();
    join
    beats_before = beats_expect;
    fork
      begin
        wait_bist_done(status, running_seen);
        done = 1'b1;
      end
      while (!done) begin
        ahb_read(STATUS1_ADDRESS, value);
        active_seen |= value[17] === 1'b1;
        repeat (20) @(posedge fabric_clk);
      end
    join
    check(running_seen, "MBIST_STATUS never showed the run");
    check(active_seen, "STATUS1 never showed BIST active during the run");
    check(beats_after_stop <= 1, $sformatf("%0d beats followed the BIST start, at most the one in progress may",
                                           beats_after_stop));
    $display("bist: %0d beats before BIST, %0d completed after the stop", beats_before, beats_after_stop);
    bist_stopped = 1'b0;
    beat_phase = 1;
    stream_range(event_index, sample_count);
    wait_for_beats(1, post_count);
    ahb_read(STATUS1_ADDRESS, value);
    check(value[17] === 1'b0, "STATUS1 shows BIST active after the run");
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "SCAN_MODE set during BIST");
  endtask

  // The first window is streamed at one sample a cycle to time its first beat
  // from its last sample. It is then streamed again after a core reset, and
  // reset once more at one of the cycles before that beat, which covers the
  // last symbols, the noise divider and the readout start. No beat may follow.
  task automatic late_resets();
    int window_end;
    int first_beat;
    window_end = markers[1] + PILOT_LEN;
    sample_spacing = 1;
    first_valid_cycle = -1;
    stream_range(0, window_end);
    wait_for_beats(0, DATA_LEN);
    first_beat = first_valid_cycle - last_accept_cycle;
    $display("core_reset: first beat %0d core cycles after the last sample of the window", first_beat);

    beat_phase = 2;
    for (int lead = RESET_LEAD_FIRST; lead <= RESET_LEAD_LAST; lead++) begin
      pulse_core_reset();
      stream_range(0, window_end);
      while (core_cycle < last_accept_cycle + first_beat - lead - 1)
        @(posedge core_clk);
      pulse_core_reset();
    end
    repeat (200) @(posedge core_clk);
    beat_phase = 0;
    beats_expect = 0;
    sample_spacing = 4;
  endtask

  // The sink stays stalled until the demodulator is held at the start of segment 2
  // by a full table bank, and is released so that bank empties as the pilot block
  // of period 4 arrives, which must wait for the reads of window macro 0.
  task automatic run_pilot_hold();
    int release_index;
    write_case_gains();
    if (markers.size() < 5) begin
      report_failure($sformatf("pilot_hold needs five pilot blocks in its stream, the case has %0d", markers.size()));
      return;
    end
    release_index = markers[4] - DATA_LEN / 4 + $urandom_range(0, 48) - 24;

    // The block may take the first pilot sample into an input register before
    // it holds, so a hold on any sample of the pilot block or the next one counts.
    watch_first = markers[4];
    watch_last = markers[4] + PILOT_LEN;
    sink_hold = 1'b1;
    fork
      stream_range(0, sample_count);
      begin
        wait (source_index >= release_index);
        sink_hold = 1'b0;
      end
    join
    $display("pilot_hold: sink released at sample %0d, input held %0d cycles from sample %0d, %0d of them in the pilot block at %0d",
             release_index, input_hold_cycles, first_held_index, watch_hold_cycles, markers[4]);
    check(watch_hold_cycles > 0, "the leading pilots of period 4 were written while segment 2 had not left macro 0");
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
  endtask

  // Segment 2 is held by a full table bank and starts after the stall; segment 3
  // completes while it runs and has a free table bank, so it starts right after.
  task automatic run_queued();
    int release_index;
    write_case_gains();
    if (markers.size() < 5) begin
      report_failure($sformatf("queued needs five pilot blocks in its stream, the case has %0d", markers.size()));
      return;
    end
    release_index = markers[3] + 160 + $urandom_range(0, 128) - 64;
    sink_hold = 1'b1;
    fork
      stream_range(0, sample_count);
      begin
        wait (source_index >= release_index);
        sink_hold = 1'b0;
      end
    join
    $display("queued: sink released at sample %0d, input held %0d cycles", release_index, input_hold_cycles);
    check(input_hold_cycles == 0, $sformatf("input held %0d cycles though every window macro had been read",
                                            input_hold_cycles));
    wait_for_beats(0, expect_count);
    check_status(0, count_last(0, expect_count));
  endtask

  task automatic run_jtag();
    logic [63:0] captured;
    logic [13:0] status;
    logic [3:0]  others[$] = '{4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
                               4'b1100, 4'b1101, 4'b1110, 4'b1111};
    logic        sampled;
    bit          running_seen;

    // IDCODE selected by trst_n, 32 bits long
    tap_go_idle();
    tap_shift(1'b0, 40, 64'h00C3_0000_0000, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after trst_n");
    check(captured[39:32] === 8'h00, $sformatf("IDCODE is not 32 bits long, bits 39:32 0x%02h", captured[39:32]));

    // instruction register: capture 0001, 4 bits long
    tap_shift(1'b1, 8, {56'h0, IR_BYPASS, 4'b1010}, captured);
    check(captured[7:0] === 8'hA1, $sformatf("IR scan of 8 bits returned 0x%02h, expected 0xA1", captured[7:0]));

    // BYPASS for every unused code
    foreach (others[index]) begin
      shift_instruction(others[index]);
      tap_shift(1'b0, 12, 64'hB59, captured);
      check(captured[11:0] === 12'h6B2, $sformatf("BYPASS with IR 0b%04b returned 0x%03h, expected 0x6B2",
                                                  others[index], captured[11:0]));
    end

    // IDCODE by instruction, with a pause in the middle of the scan
    shift_instruction(IR_IDCODE);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    captured = '0;
    for (int index = 0; index < 32; index++) begin
      if (index == 16) begin
        tap_step(1'b0, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
        tap_step(1'b1, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
      end
      tap_step(index == 15 || index == 31, 1'b0, sampled);
      captured[index] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE read across Pause-DR");

    // SCAN_MODE set and cleared
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd1, captured);
    check(captured[0] === 1'b0, "SCAN_MODE not clear after reset");
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b1, "SCAN_MODE does not read back 1");
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "SCAN_MODE does not read back 0");

    // BIST registers at reset
    shift_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "MBIST_CTRL not clear after reset");
    shift_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 20, 64'h2B, captured);
    check(captured[13:0] === '0, $sformatf("MBIST_STATUS 0x%04h after reset, expected 0", captured[13:0]));
    check(captured[19:14] === 6'h2B, $sformatf("MBIST_STATUS is not 14 bits long, bits 19:14 0x%02h", captured[19:14]));

    // BIST with the function idle
    fork
      start_bist();
      watch_bist_entry();
    join
    shift_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd1, captured);
    check(captured[0] === 1'b1, "MBIST_CTRL does not read back 1");
    wait_bist_done(status, running_seen);
    check(running_seen, "MBIST_STATUS never showed the run");
    check(m_axis_tvalid === 1'b0 && beats_expect == 0, "LLR beats during BIST with no input");
    check(ready_low_cycles == BIST_IDLE_CYCLES,
          $sformatf("s_axis_tready low for %0d core cycles in a BIST run with the function idle, expected %0d",
                    ready_low_cycles, BIST_IDLE_CYCLES));

    // a core reset clears the BIST controller and its result
    pulse_core_reset();
    shift_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    check(status === '0, $sformatf("MBIST_STATUS 0x%04h after a core reset, expected 0", status));

    // a core reset in the middle of a run ends it with no result
    start_bist();
    shift_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    check(status[1:0] === 2'b10, $sformatf("MBIST_STATUS 0x%04h right after the start, expected running", status));
    pulse_core_reset();
    repeat (MARCH_CYCLES + 200) @(posedge core_clk);
    check(s_axis_tready === 1'b1, "s_axis_tready low after a core reset in the middle of a BIST run");
    read_bist_status(status);
    check(status === '0, $sformatf("MBIST_STATUS 0x%04h after a core reset in the middle of a run, expected 0",
                                   status));

    // TAP reset during BIST: the run completes and stays readable
    start_bist();
    repeat (20) @(posedge tck);
    tap_reset_by_tms();
    shift_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "MBIST_CTRL not cleared by Test-Logic-Reset");
    wait_bist_done(status, running_seen);

    // SCAN_MODE and MBIST_CTRL cleared by trst_n and by Test-Logic-Reset
    shift_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd1, captured);
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd1, captured);
    tap_reset_by_trst();
    tap_shift(1'b0, 32, '0, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after trst_n");
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "SCAN_MODE not cleared by trst_n");
    shift_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "MBIST_CTRL not cleared by trst_n");
    wait_bist_done(status, running_seen);
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd1, captured);
    tap_reset_by_tms();
    tap_shift(1'b0, 32, '0, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after Test-Logic-Reset");
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "SCAN_MODE not cleared by Test-Logic-Reset");

    // Test mode runs the AHB registers on core_clk with fabric_clk stopped. The
    // clock select changes under a running clock, so the fabric domain is reset
    // before it is used in either mode.
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd1, captured);
    @(negedge fabric_clk);
    fabric_stopped = 1'b1;
    bus_on_core = 1'b1;
    pulse_fabric_reset();
    expect_read(ID_ADDRESS, ID_VALUE, "ID in test mode");
    expect_read(GAIN_A_ADDRESS, DEFAULT_GAIN, "GAIN_A after a fabric reset in test mode");
    ahb_write(GAIN_A_ADDRESS, 32'h2A7);
    expect_read(GAIN_A_ADDRESS, 32'h2A7, "GAIN_A written in test mode");
    wait_gain_transfer("in test mode");
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b1, "SCAN_MODE lost during the test-mode accesses");
    bus_on_core = 1'b0;
    fabric_stopped = 1'b0;
    pulse_fabric_reset();
    ahb_immediate = 1'b1;
    expect_read(ID_ADDRESS, ID_VALUE, "ID back on fabric_clk");
    expect_read(GAIN_A_ADDRESS, DEFAULT_GAIN, "GAIN_A after leaving test mode");
    wait_gain_transfer("after leaving test mode");
  endtask

  // CLOCK STOPS
  // A clock is stopped low just after one of its rising edges. The reset is then
  // asserted, and the outputs are read after STOP_WAIT with no edge in between.
  localparam real STOP_WAIT = 100.0;

  task automatic stop_core_clock();
    @(posedge core_clk);
    #(core_skew);
    core_stopped = 1'b1;
    #(core_period);
  endtask

  task automatic stop_fabric_clock();
    @(posedge fabric_clk);
    #(FABRIC_SKEW);
    fabric_stopped = 1'b1;
    #(FABRIC_PERIOD);
  endtask

  function automatic void check_core_outputs_in_reset(input string when);
    check(s_axis_tready === 1'b0, {"s_axis_tready not low ", when});
    check(m_axis_tvalid === 1'b0, {"m_axis_tvalid not low ", when});
    check(m_axis_tlast === 1'b0, {"m_axis_tlast not low ", when});
  endfunction

  // Test mode clocks the fabric domain from core_clk, so fabric_clk is stopped
  // and the fabric domain is reset after each change of the clock select.
  task automatic enter_test_mode();
    logic [63:0] captured;
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd1, captured);
    @(negedge fabric_clk);
    fabric_stopped = 1'b1;
    bus_on_core = 1'b1;
    test_mode = 1'b1;
    pulse_fabric_reset();
  endtask

  task automatic leave_test_mode();
    logic [63:0] captured;
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b1, "SCAN_MODE lost in test mode");
    test_mode = 1'b0;
    bus_on_core = 1'b0;
    fabric_stopped = 1'b0;
    pulse_fabric_reset();
  endtask

  task automatic run_clock_stop();
    logic [63:0] captured;
    logic        sampled;
    int          window_end;

    // TRST_N WITH TCK STOPPED
    // Shift-DR of IDCODE drives bit 0, a one, on tdo. Test mode is set, and the
    // core reset that follows must go through its synchronizer again.
    tap_go_idle();
    enter_test_mode();
    shift_instruction(IR_IDCODE);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    @(negedge tck);
    #2;
    check(tdo === 1'b1, "tdo does not drive bit 0 of IDCODE in Shift-DR");
    tck_stopped = 1'b1;
    #(TCK_PERIOD);
    trst_n = 1'b0;
    #(STOP_WAIT);
    check(tdo === 1'b0, "tdo not low with trst_n asserted and TCK stopped");
    test_mode = 1'b0;
    bus_on_core = 1'b0;
    fabric_stopped = 1'b0;
    pulse_core_reset();
    pulse_fabric_reset();
    tms = 1'b1;
    tck_stopped = 1'b0;
    @(negedge tck);
    #(TCK_PERIOD);
    trst_n = 1'b1;
    current_instruction = IR_IDCODE;
    tap_go_idle();
    tap_shift(1'b0, 32, '0, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after trst_n with TCK stopped");
    shift_instruction(IR_SCAN_MODE);
    tap_shift(1'b0, 1, 64'd0, captured);
    check(captured[0] === 1'b0, "SCAN_MODE not cleared by trst_n with TCK stopped");
    wait_gain_transfer("after trst_n with TCK stopped");

    // CORE RESET WITH CORE_CLK STOPPED, TEST MODE
    // The second window is framed into bank 0 and the clock stops one edge after
    // its last trailing pilot, before the pilot estimator takes it. The reset is
    // released with the clock stopped, as the bypass allows. Any pilot state left
    // from here would seed the first window below.
    enter_test_mode();
    window_end = markers[2] + PILOT_LEN;
    stream_range(markers[1], window_end);
    stop_core_clock();
    core_rst_n = 1'b0;
    #(STOP_WAIT);
    check_core_outputs_in_reset("with core_rst_n asserted and core_clk stopped in test mode");
    core_rst_n = 1'b1;
    #(STOP_WAIT);
    core_stopped = 1'b0;
    repeat (40) @(posedge core_clk);
    check(m_axis_tvalid === 1'b0 && beats_expect == 0, "LLR beats from a window cut off by a core reset");
    leave_test_mode();

    // FABRIC RESET WITH FABRIC_CLK STOPPED
    // Gains differ from the defaults and a transfer is in flight.
    write_case_gains();
    ahb_write(GAIN_B_ADDRESS, case_gain_a);
    stop_fabric_clock();
    fabric_rst_n = 1'b0;
    #(STOP_WAIT);
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          "ahb_hreadyout not high or ahb_hresp not OKAY with fabric_rst_n asserted and fabric_clk stopped");
    fabric_stopped = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #(FABRIC_SKEW / 2.0);
    fabric_rst_n = 1'b1;
    check_gains_after_reset(1'b1, DEFAULT_GAIN, DEFAULT_GAIN, "a fabric reset with fabric_clk stopped");
    write_case_gains();

    // CORE RESET WITH CORE_CLK STOPPED
    // The clock stops while the last beat of the first segment waits for the
    // sink, and the input is ready.
    sink_ready_permille = 900;
    stream_range(0, event_index);
    check(beats_expect > 0 && beats_expect < DATA_LEN - 1,
          $sformatf("%0d beats before the core reset, so it did not fall in the first readout", beats_expect));
    wait (beats_expect == DATA_LEN - 1);
    sink_hold = 1'b1;
    repeat (2) @(posedge core_clk);
    stop_core_clock();
    check(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && s_axis_tready === 1'b1,
          "the last beat of the segment not waiting, or the input not ready, when core_clk stopped");
    core_rst_n = 1'b0;
    beat_phase = 1;
    #(STOP_WAIT);
    check_core_outputs_in_reset("with core_rst_n asserted and core_clk stopped");
    core_stopped = 1'b0;
    repeat (4) @(posedge core_clk);
    #(core_skew / 2.0);
    core_rst_n = 1'b1;
    sink_hold = 1'b0;
    $display("clock_stop: %0d beats before the core reset", beats_expect);
    wait_gain_transfer("after the core reset with core_clk stopped");
    expect_read(GAIN_A_ADDRESS, case_gain_a, "GAIN_A after the core reset with core_clk stopped");
    stream_range(event_index, sample_count);
    wait_for_beats(1, post_count);
    check_status(event_index, count_last(1, post_count));
  endtask

  // UNMAPPED ADDRESSES
  // A sequence with no idle cycle gives each transfer of the block one cycle,
  // or two for an ERROR, and the first letter is its first address phase.
  function automatic string planned_responses();
    string letters = "O";
    foreach (ahb_ops[index])
      if (word_mapped(ahb_ops[index].address[11:0]))
        letters = {letters, "O"};
      else
        letters = {letters, "Ee"};
    return {letters, "OO"};
  endfunction

  task automatic execute_traced(input string expected, input string what);
    @(posedge bus_clock);
    #(bus_skew() / 2.0);
    ahb_immediate = 1'b1;
    start_trace();
    ahb_execute();
    repeat (2) @(negedge bus_clock);
    #(bus_skew());
    check_trace(expected, what);
  endtask

  function automatic logic [15:0] word_address(input int word);
    return 16'(word * 4);
  endfunction

  task automatic run_unmapped();
    logic [31:0] gain_a = 32'h2A7;
    logic [31:0] gain_b = 32'h5C1;
    logic [31:0] status[4];
    logic [31:0] expected;
    logic [15:0] status_addresses[4] = '{STATUS0_ADDRESS, STATUS1_ADDRESS, SEED_A_ADDRESS, SEED_B_ADDRESS};
    logic [15:0] read_only[$] = '{ID_ADDRESS, GAIN_STATE_ADDRESS, STATUS0_ADDRESS, STATUS1_ADDRESS,
                                  SEED_A_ADDRESS, SEED_B_ADDRESS};
    int          unmapped_words[$];

    pulse_fabric_reset();
    wait_gain_transfer("after the fabric reset");
    ahb_write(GAIN_A_ADDRESS, gain_a);
    ahb_write(GAIN_B_ADDRESS, gain_b);
    wait_gain_transfer("after the gain writes");
    repeat (200) @(posedge bus_clock);
    foreach (status[index])
      ahb_read(status_addresses[index], status[index]);
    for (int word = 0; word < 1024; word++)
      if (!word_mapped(12'(word * 4)))
        unmapped_words.push_back(word);
    check(unmapped_words.size() == 1016, $sformatf("%0d unmapped words, expected 1016", unmapped_words.size()));

    // ID
    expect_read(ID_ADDRESS, ID_VALUE, "ID");
    check_last_response(1'b0, "read of ID");
    ahb_ops.push_back('{write: 1'b0, size: 3'b000, address: ID_ADDRESS | 16'h3, data: '0});
    ahb_execute();
    check_word(ahb_results[0], ID_VALUE, "ID by a byte read of 0x003");

    // every word read, back to back
    idle_gaps = 1'b0;
    for (int word = 0; word < 1024; word++)
      ahb_ops.push_back('{write: 1'b0, size: 3'($urandom_range(0, 2)), address: word_address(word) | 16'(word % 4),
                          data: '0});
    ahb_execute();
    idle_gaps = 1'b1;
    for (int word = 0; word < 1024; word++) begin
      case (word)
        0:              expected = ID_VALUE;
        4:              expected = gain_a;
        5:              expected = gain_b;
        8, 9, 10, 11:   expected = status[word - 8];
        default:        expected = 32'h0;
      endcase
      check_word(ahb_results[word], expected, $sformatf("0x%03h in the read of every word", word * 4));
      check_response(word, !word_mapped(12'(word * 4)),
                     $sformatf("read of 0x%03h in the read of every word", word * 4));
    end

    // every unmapped word written, each followed by a read of GAIN_STATE
    idle_gaps = 1'b0;
    foreach (unmapped_words[index]) begin
      queue_op(1'b1, word_address(unmapped_words[index]), 32'hFFFFFFFF);
      queue_op(1'b0, GAIN_STATE_ADDRESS, '0);
    end
    ahb_execute();
    idle_gaps = 1'b1;
    foreach (unmapped_words[index]) begin
      check_response(2 * index, 1'b1, $sformatf("write to the unmapped 0x%03h", unmapped_words[index] * 4));
      check_response(2 * index + 1, 1'b0, "read of GAIN_STATE behind an unmapped write");
      check_word(ahb_results[2 * index + 1], 32'h0,
                 $sformatf("GAIN_STATE right after a write to the unmapped 0x%03h", unmapped_words[index] * 4));
    end
    expect_read(GAIN_A_ADDRESS, gain_a, "GAIN_A after writes to every unmapped word");
    expect_read(GAIN_B_ADDRESS, gain_b, "GAIN_B after writes to every unmapped word");
    expect_read(ID_ADDRESS, ID_VALUE, "ID after writes to every unmapped word");

    // read-only registers written: OKAY and ignored
    foreach (read_only[index]) begin
      ahb_write(read_only[index], 32'hFFFFFFFF);
      check_last_response(1'b0, $sformatf("write to the read-only 0x%03h", read_only[index]));
    end
    expect_read(ID_ADDRESS, ID_VALUE, "ID after a write to it");
    expect_read(GAIN_STATE_ADDRESS, 32'h0, "GAIN_STATE after writes to the read-only registers");
    foreach (status[index])
      expect_read(status_addresses[index], status[index],
                  $sformatf("0x%03h after writes to the read-only registers", status_addresses[index]));

    // back to back: mapped and unmapped in every order
    idle_gaps = 1'b0;
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    queue_op(1'b0, 16'h030, '0);
    queue_op(1'b1, 16'h034, 32'hFFFFFFFF);
    queue_op(1'b1, GAIN_A_ADDRESS, 32'h3D9);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    queue_op(1'b1, 16'h7F0, 32'hFFFFFFFF);
    queue_op(1'b0, 16'hFFC, '0);
    queue_op(1'b0, ID_ADDRESS, '0);
    queue_op(1'b1, GAIN_B_ADDRESS, 32'h6E2);
    queue_op(1'b0, 16'h410, '0);                   // GAIN_A's word with bit 8 set
    queue_op(1'b0, GAIN_B_ADDRESS, '0);
    execute_traced(planned_responses(), "mapped and unmapped back to back");
    idle_gaps = 1'b1;
    check_word(ahb_results[0], gain_a, "GAIN_A before an unmapped read");
    check_word(ahb_results[1], 32'h0, "unmapped 0x030 after a mapped read");
    check_word(ahb_results[4], 32'h3D9, "GAIN_A written right after an unmapped write");
    check_word(ahb_results[6], 32'h0, "unmapped 0xFFC after an unmapped write");
    check_word(ahb_results[7], ID_VALUE, "ID right after an unmapped read");
    check_word(ahb_results[9], 32'h0, "unmapped 0x410 after a GAIN_B write");
    check_word(ahb_results[10], 32'h6E2, "GAIN_B after an unmapped read");
    foreach (ahb_errors[index])
      check_response(index, index inside {1, 2, 5, 6, 9}, $sformatf("transfer %0d of the back-to-back sequence", index));
    wait_gain_transfer("after the back-to-back sequence");

    // behind wait states of the second slave
    for (int round = 0; round < 8; round++) begin
      queue_op(1'b1, DUMMY_BASE | 16'(round * 4), $urandom());
      queue_op(1'b0, 16'h0C0 | 16'(round * 4), '0);
      queue_op(1'b0, DUMMY_BASE | 16'(round * 4), '0);
      queue_op(1'b1, 16'h800 | 16'(round * 20), 32'hFFFFFFFF);
      queue_op(1'b0, GAIN_B_ADDRESS, '0);
      ahb_execute();
      check_response(1, 1'b1, "unmapped read behind the second slave");
      check_word(ahb_results[1], 32'h0, "unmapped read behind the second slave");
      check_word(ahb_results[2], {16'hD0D0, DUMMY_BASE | 16'(round * 4)}, "second slave after an unmapped read");
      check_response(3, 1'b1, "unmapped write behind the second slave");
      check_response(4, 1'b0, "GAIN_B read behind the second slave");
      check_word(ahb_results[4], 32'h6E2, "GAIN_B after unmapped accesses behind the second slave");
    end

    // the next transfer cancelled to IDLE in the second ERROR cycle
    idle_gaps = 1'b0;
    cancel_on_error = 1'b1;
    queue_op(1'b0, 16'h040, '0);
    queue_op(1'b1, GAIN_A_ADDRESS, 32'h1B4);
    execute_traced("OEeOO", "an unmapped read with the write behind it cancelled");
    check_response(0, 1'b1, "unmapped read before a cancelled write");
    check(ahb_cancelled[1], "the write behind an unmapped read was not cancelled");
    queue_op(1'b0, 16'h044, '0);
    queue_op(1'b0, 16'h048, '0);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    execute_traced("OEeOOOO", "an unmapped read with the unmapped read behind it cancelled");
    check(ahb_cancelled[1], "the unmapped read behind an unmapped read was not cancelled");
    check_response(2, 1'b0, "GAIN_A read after a cancelled transfer");
    check_word(ahb_results[2], 32'h3D9, "GAIN_A after its write was cancelled");
    cancel_on_error = 1'b0;

    // the same transfers not cancelled
    queue_op(1'b0, 16'h040, '0);
    queue_op(1'b1, GAIN_A_ADDRESS, 32'h1B4);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    execute_traced(planned_responses(), "an unmapped read with the write behind it kept");
    idle_gaps = 1'b1;
    check_response(1, 1'b0, "write kept in the second ERROR cycle");
    check_word(ahb_results[2], 32'h1B4, "GAIN_A written in the second ERROR cycle");
    wait_gain_transfer("after the write in the second ERROR cycle");
  endtask

  // ERROR RESPONSE IN A FABRIC RESET
  // A reset is asserted half a skew after an edge, as pulse_fabric_reset does,
  // and the response is read just before and just after it.
  task automatic reset_in_error(input int error_cycle, input bit write, input logic [15:0] address);
    string      what = $sformatf("a fabric reset in ERROR cycle %0d of an unmapped %s", error_cycle,
                                 access_name(write));
    logic [1:0] response_before = '0;
    logic [1:0] response_after = '0;

    idle_gaps = 1'b0;
    queue_op(write, address, 32'hFFFFFFFF);
    @(posedge fabric_clk);
    #(FABRIC_SKEW / 2.0);
    ahb_immediate = 1'b1;
    fork
      ahb_execute();
      begin
        repeat (error_cycle) @(posedge fabric_clk);
        #(FABRIC_SKEW / 4.0);
        response_before = {ahb_hreadyout, ahb_hresp};
        #(FABRIC_SKEW / 4.0);
        fabric_rst_n = 1'b0;
        #(FABRIC_SKEW / 8.0);
        response_after = {ahb_hreadyout, ahb_hresp};
        #(4.0 * FABRIC_PERIOD - FABRIC_SKEW / 8.0);
        fabric_rst_n = 1'b1;
      end
    join
    idle_gaps = 1'b1;
    check(response_before === (error_cycle == 1 ? 2'b01 : 2'b11),
          $sformatf("%s: hreadyout %b hresp %b before the reset", what, response_before[1], response_before[0]));
    check(response_after === 2'b10, $sformatf("%s: hreadyout %b hresp %b right after it, expected high and OKAY",
                                     what, response_after[1], response_after[0]));
    check(!ahb_errors[0] && ahb_waits[0] == error_cycle - 1,
          $sformatf("%s: the master saw %s after %0d wait cycles, expected OKAY after %0d", what,
                    response_name(ahb_errors[0]), ahb_waits[0], error_cycle - 1));
    wait_gain_transfer({"after ", what});

    // the next unmapped access has its whole response
    idle_gaps = 1'b0;
    queue_op(write, address, 32'hFFFFFFFF);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    execute_traced(planned_responses(), {"the first unmapped access after ", what});
    idle_gaps = 1'b1;
    check_response(0, 1'b1, {"the first unmapped access after ", what});
    check_word(ahb_results[1], DEFAULT_GAIN, {"GAIN_A after ", what});
  endtask

  // An access addressed at edge 1 to 4 of pulse_fabric_reset falls in the
  // reset, at edge 5 in the first cycle after fabric_rst_n rises, and at edge 6
  // at the release of the internal reset. Up to edge 5 it is held with OKAY
  // waits until that release.
  task automatic unmapped_through_reset(input int edge_index, input bit write, input logic [15:0] address);
    string what = $sformatf("unmapped %s addressed at edge %0d of a fabric reset", access_name(write), edge_index);
    string expected = "O";
    int    waits = edge_index < 6 ? 7 - edge_index : 1;

    for (int cycle = edge_index; cycle < 6; cycle++)
      expected = {expected, "w"};
    expected = {expected, "EeOOO"};
    idle_gaps = 1'b0;
    queue_op(write, address, 32'hFFFFFFFF);
    queue_op(1'b0, GAIN_A_ADDRESS, '0);
    fork
      pulse_fabric_reset();
      begin
        @(posedge fabric_clk);
        repeat (edge_index - 1) @(posedge fabric_clk);
        #(FABRIC_SKEW / 2.0);
        ahb_immediate = 1'b1;
        start_trace();
        ahb_execute();
        repeat (2) @(negedge fabric_clk);
        #(FABRIC_SKEW);
      end
    join
    idle_gaps = 1'b1;
    check_trace(expected, what);
    check(ahb_errors[0] && ahb_waits[0] == waits,
          $sformatf("%s: %s after %0d wait cycles, expected ERROR after %0d", what,
                    response_name(ahb_errors[0]), ahb_waits[0], waits));
    check_word(ahb_results[0], 32'h0, what);
    check_response(1, 1'b0, {"GAIN_A read behind an ", what});
    check_word(ahb_results[1], DEFAULT_GAIN, {"GAIN_A behind an ", what});
    wait_gain_transfer({"after an ", what});
  endtask

  task automatic run_error_reset();
    pulse_fabric_reset();
    wait_gain_transfer("after the fabric reset");

    // a reset in either ERROR cycle ends the response at once
    reset_in_error(1, 1'b0, 16'h030);
    reset_in_error(2, 1'b0, 16'h7FC);
    reset_in_error(1, 1'b1, 16'h410);
    reset_in_error(2, 1'b1, 16'h414);

    // an unmapped access held through the reset's tail, and just after it
    for (int edge_index = 1; edge_index <= 7; edge_index++)
      unmapped_through_reset(edge_index, edge_index % 2 == 1, edge_index % 2 == 1 ? 16'h410 : 16'h03C);
  endtask

  // IDCODE
  task automatic run_idcode();
    logic [63:0] captured;
    logic        sampled;
    logic [3:0]  others[$] = '{IR_SCAN_MODE, IR_MBIST_CTRL, IR_MBIST_STATUS, IR_BYPASS, 4'b0000, 4'b1010};

    // after Test-Logic-Reset, from Run-Test/Idle and from the middle of a scan
    tap_go_idle();
    shift_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_shift(1'b0, 40, 64'h5A, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after Test-Logic-Reset");
    check(captured[39:32] === 8'h5A, $sformatf("IDCODE after Test-Logic-Reset is not 32 bits long, bits 39:32 0x%02h",
                                               captured[39:32]));
    tap_shift(1'b0, 32, 64'hFFFF_FFFF, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE captured again at the next scan");
    shift_instruction(IR_MBIST_STATUS);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    repeat (6) tap_step(1'b0, 1'b0, sampled);
    tap_reset_by_tms();
    tap_shift(1'b0, 32, '0, captured);
    check_word(captured[31:0], IDCODE_VALUE, "IDCODE after Test-Logic-Reset from Shift-DR");

    // after an IR scan, from each other instruction
    foreach (others[index]) begin
      shift_instruction(others[index]);
      shift_instruction(IR_IDCODE);
      tap_shift(1'b0, 40, 64'hC3, captured);
      check_word(captured[31:0], IDCODE_VALUE, $sformatf("IDCODE after an IR scan from 0b%04b", others[index]));
      check(captured[39:32] === 8'hC3, $sformatf("IDCODE after an IR scan from 0b%04b is not 32 bits long",
                                                 others[index]));
    end
  endtask

  // MAIN
  // +test=gains,unmapped runs gains and then unmapped in one simulation. The
  // runs of release 1.0 start from the first reset, so only one of them may
  // come first, and the others follow from the state that it leaves.
  int    watchdog_cycles = 400000;
  string run_names[$];

  // STATUS REFRESH AT A CORE RESET RELEASE
  // The core reset is held for more than eight fabric cycles, so the fabric
  // waits with its request raised and the core takes its first snapshot at
  // the fifth core edge after the release. The release is placed so that no
  // fabric edge lies within 1 ns of that core edge, since equal edge times
  // would leave the synchronizer's first sample to the simulator.
  task automatic run_status_refresh();
    logic [31:0] old_copy;
    real         core_step;
    real         fabric_step;
    real         fabric_edge;
    real         snapshot_edge;
    real         refresh_edge = 0.0;
    real         sample_times[$];
    logic [31:0] sample_values[$];
    bit          reads_done = 1'b0;
    int          early = 0;
    int          late = 0;
    ahb_read(STATUS0_ADDRESS, old_copy);
    check(old_copy !== 32'h0 && !$isunknown(old_copy),
          $sformatf("STATUS0 reads 0x%08h ahead of the refresh case, which needs a count to clear", old_copy));

    @(posedge core_clk);
    #(core_skew / 2.0);
    core_rst_n = 1'b0;
    fork
      begin
        @(posedge core_clk);
        core_step = $realtime;
        @(posedge core_clk);
        core_step = $realtime - core_step;
      end
      begin
        @(posedge fabric_clk);
        fabric_step = $realtime;
        @(posedge fabric_clk);
        fabric_edge = $realtime;
        fabric_step = fabric_edge - fabric_step;
      end
    join
    repeat (16) @(posedge core_clk);

    // release edge
    forever begin
      @(posedge core_clk);
      snapshot_edge = $realtime + 5.0 * core_step;
      while (fabric_edge < snapshot_edge)
        fabric_edge += fabric_step;
      if (fabric_edge - snapshot_edge >= 1.0 && snapshot_edge - (fabric_edge - fabric_step) >= 1.0)
        break;
    end
    #(core_skew / 2.0);
    core_rst_n = 1'b1;

    fork
      begin
        repeat (5) @(posedge core_clk);
        snapshot_edge = $realtime;
        repeat (3) @(posedge fabric_clk);
        refresh_edge = $realtime;
      end
      begin
        idle_gaps = 1'b0;
        repeat (14)
          queue_op(1'b0, STATUS0_ADDRESS, '0);
        ahb_execute();
        idle_gaps = 1'b1;
        reads_done = 1'b1;
      end
      while (!reads_done) begin
        @(negedge fabric_clk);
        if (data_owner == 2'd1 && ahb_hready === 1'b1) begin
          sample_times.push_back($realtime);
          sample_values.push_back(ahb_hrdata);
        end
      end
    join

    check(refresh_edge - snapshot_edge - 2.0 * fabric_step >= 1.0 && refresh_edge - snapshot_edge - 3.0 * fabric_step <= -1.0,
          $sformatf("fabric edge within 1 ns of the snapshot edge at %0.3f ns, the case is not decided", snapshot_edge));
    foreach (sample_times[index]) begin
      if (sample_times[index] < refresh_edge) begin
        early++;
        check(sample_values[index] === old_copy,
              $sformatf("STATUS0 read 0x%08h at %0.3f ns, before the refresh at %0.3f ns, expected the old copy 0x%08h",
                        sample_values[index], sample_times[index], refresh_edge, old_copy));
      end else begin
        late++;
        check(sample_values[index] === 32'h0,
              $sformatf("STATUS0 read 0x%08h at %0.3f ns, after the refresh at %0.3f ns, expected the reset copy 0",
                        sample_values[index], sample_times[index], refresh_edge));
      end
    end
    check(early > 0 && late > 0, $sformatf("%0d reads before and %0d after the refresh at %0.3f ns, need both",
                                           early, late, refresh_edge));
    $display("status_refresh: snapshot at %0.3f ns, copy at %0.3f ns, %0d reads before and %0d after",
             snapshot_edge, refresh_edge, early, late);
  endtask

  function automatic bit first_only(input string name);
    return name == "workload" || name == "stalls" || name == "framing" || name == "gains" || name == "core_reset"
        || name == "fabric_reset" || name == "resets" || name == "bist" || name == "pilot_hold" || name == "queued"
        || name == "jtag" || name == "clock_stop";
  endfunction

  function automatic bit needs_case(input string name);
    return first_only(name) && name != "jtag";
  endfunction

  function automatic void split_run_names(input string text);
    int start = 0;
    run_names.delete();
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text.getc(index) == ",") begin
        run_names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  task automatic run_one(input string name);
    $display("run %s from %0.3f ns", name, $realtime);
    if (name == "workload")
      run_workload();
    else if (name == "stalls")
      run_stalls();
    else if (name == "framing")
      run_framing();
    else if (name == "gains")
      run_gains();
    else if (name == "core_reset")
      run_core_reset();
    else if (name == "fabric_reset")
      run_fabric_reset();
    else if (name == "resets")
      run_resets();
    else if (name == "bist")
      run_bist();
    else if (name == "pilot_hold")
      run_pilot_hold();
    else if (name == "queued")
      run_queued();
    else if (name == "jtag")
      run_jtag();
    else if (name == "clock_stop")
      run_clock_stop();
    else if (name == "unmapped")
      run_unmapped();
    else if (name == "error_reset")
      run_error_reset();
    else if (name == "idcode")
      run_idcode();
    else if (name == "status_refresh")
      run_status_refresh();
    else
      report_failure($sformatf("unknown run %s", name));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_skew = core_period / 10.0;
    void'($urandom(seed));
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    split_run_names(test_name);
    if (needs_case(run_names[0])) begin
      load_case(run_names[0]);
      watchdog_cycles = 12 * sample_count + 120000;
      if (run_names[0] == "core_reset")
        watchdog_cycles += (RESET_LEAD_LAST - RESET_LEAD_FIRST + 1) * 8000;
    end
    watchdog_cycles += 60000 * (run_names.size() - 1);
    start_up_reset();

    foreach (run_names[index]) begin
      if (index > 0 && first_only(run_names[index]))
        report_failure($sformatf("run %s can only come first", run_names[index]));
      else
        run_one(run_names[index]);
    end

    finish_run();
  end

  initial begin
    #1;
    #(real'(watchdog_cycles) * core_period);
    report_failure($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
    finish_run();
  end

endmodule
