// IEEE 1149.1 test access port with the scan mode and memory BIST registers.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        scan_mode,      // static through a test, used without synchronizer
  output logic        mbist_start,    // synchronized into the core by the top
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [11:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h2504_A001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // BIST STATUS FROM THE CORE
  // Each bit has a two-flop synchronizer of its own. done and running are
  // single bits. The BIST controller changes the fail bits only while done
  // is low and two core edges or more away from a change of done, and the
  // constraints bound each bit's path by one core period, so every TCK edge
  // that takes done high takes the run's final fail bits with it.
  logic [13:0] status_tck;

  sync_2ff #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_fail, mbist_running, mbist_done}),
    .q     (status_tck)
  );

  // DATA REGISTERS
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  always_comb begin
    case (ir)
      IR_IDCODE:       dr_capture = IDCODE_VALUE;
      IR_SCAN_MODE:    dr_capture = {31'd0, scan_mode};
      IR_MBIST_CTRL:   dr_capture = {31'd0, mbist_start};
      IR_MBIST_STATUS: dr_capture = {18'd0, status_tck};
      default:         dr_capture = 32'd0;
    endcase
  end

  always_comb begin
    case (ir)
      IR_IDCODE:       dr_shifted = {tdi, dr_shift[31:1]};
      IR_MBIST_STATUS: dr_shifted = {18'd0, tdi, dr_shift[13:1]};
      default:         dr_shifted = {31'd0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MODE REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_SCAN_MODE) begin
        scan_mode <= dr_shift[0];
      end
      if (ir == IR_MBIST_CTRL) begin
        mbist_start <= dr_shift[0];
      end
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
