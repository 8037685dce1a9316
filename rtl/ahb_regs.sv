// AHB-Lite register slave with the gain and status handshakes to the core.
module ahb_regs (
  // FABRIC DOMAIN
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        test_enable,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [11:0] gains_a,
  output logic [11:0] gains_b,
  input  logic [15:0] seg_count,
  input  logic [15:0] frame_errors,
  input  logic [15:0] noise_scale,
  input  logic        locked,
  input  logic        bist_active,
  input  logic [15:0] seed_amp_a,
  input  logic [15:0] seed_amp_b
);

  localparam logic [31:0] ID_VALUE     = 32'h504A_0101;
  localparam logic [11:0] GAIN_DEFAULT = 12'h593;
  localparam int          STATUS_BITS  = 82;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_GAIN_A     = 10'h004;
  localparam logic [9:0] WORD_GAIN_B     = 10'h005;
  localparam logic [9:0] WORD_GAIN_STATE = 10'h006;
  localparam logic [9:0] WORD_STATUS0    = 10'h008;
  localparam logic [9:0] WORD_STATUS1    = 10'h009;
  localparam logic [9:0] WORD_SEED_A     = 10'h00A;
  localparam logic [9:0] WORD_SEED_B     = 10'h00B;

  // ADDRESS PHASE
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_word;
  logic       phase_in_reset;    // address phase sampled during the internal reset

  // The address phase is registered without reset. An access addressed in
  // the last cycles of the internal reset must survive it and complete
  // once the reset is released.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr[11:2];
      phase_in_reset <= ~fabric_rst_n;
    end
  end

  // ERROR RESPONSE
  logic word_mapped;
  logic error_first;
  logic error_second;              // second cycle of the ERROR response

  always_comb begin
    case (phase_word)
      WORD_ID, WORD_GAIN_A, WORD_GAIN_B, WORD_GAIN_STATE: word_mapped = 1'b1;
      WORD_STATUS0, WORD_STATUS1, WORD_SEED_A, WORD_SEED_B: word_mapped = 1'b1;
      default: word_mapped = 1'b0;
    endcase
  end

  // The response waits for the internal reset's release, as the hold term
  // does, so that the slave answers OKAY while it is in reset.
  assign error_first = phase_valid & ~word_mapped & fabric_rst_n & ~error_second;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~(phase_valid & phase_in_reset & ~fabric_rst_n) & ~error_first;
  assign ahb_hresp = error_first | error_second;

  // REGISTER WRITES
  logic        write_done;
  logic        gain_write;
  logic [11:0] gain_a;
  logic [11:0] gain_b;

  logic        gain_a_write;
  logic        gain_b_write;
  logic        gain_a_clk;
  logic        gain_b_clk;

  assign write_done = phase_valid & phase_write & fabric_rst_n;
  assign gain_a_write = write_done & (phase_word == WORD_GAIN_A);
  assign gain_b_write = write_done & (phase_word == WORD_GAIN_B);
  assign gain_write = gain_a_write | gain_b_write;

  // Gates of registers with a reset are also open during the reset. A
  // simulation that starts with the reset already low sees no reset edge, so
  // the reset takes effect only at clock edges.
  clock_gate u_gain_a_gate (
    .clk         (fabric_clk),
    .enable      (gain_a_write | ~fabric_rst_n),
    .test_enable (test_enable),
    .gated_clk   (gain_a_clk)
  );

  clock_gate u_gain_b_gate (
    .clk         (fabric_clk),
    .enable      (gain_b_write | ~fabric_rst_n),
    .test_enable (test_enable),
    .gated_clk   (gain_b_clk)
  );

  always_ff @(posedge gain_a_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      gain_a <= GAIN_DEFAULT;
    end else begin
      gain_a <= ahb_hwdata[11:0];
    end
  end

  always_ff @(posedge gain_b_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      gain_b <= GAIN_DEFAULT;
    end else begin
      gain_b <= ahb_hwdata[11:0];
    end
  end

  gain_a_holds : assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    !gain_a_write |-> ((write_done && phase_word == WORD_GAIN_A) ? ahb_hwdata[11:0] : gain_a) == gain_a);

  gain_b_holds : assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    !gain_b_write |-> ((write_done && phase_word == WORD_GAIN_B) ? ahb_hwdata[11:0] : gain_b) == gain_b);

  // GAIN HANDSHAKE, FABRIC SIDE
  logic        gain_req;
  logic        gain_ack_fabric;
  logic        resend_fabric;
  logic        gain_idle;
  logic        gain_start;
  logic        gain_pending;
  logic [11:0] send_a;           // held from request to acknowledge
  logic [11:0] send_b;

  assign gain_idle = ~gain_req & ~gain_ack_fabric;
  assign gain_start = gain_idle & gain_pending;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      gain_pending <= 1'b1;
    end else if (gain_write) begin
      gain_pending <= 1'b1;
    end else if (gain_start) begin
      gain_pending <= 1'b0;
    end else if (resend_fabric & gain_idle) begin
      gain_pending <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      gain_req <= 1'b0;
    end else if (gain_start) begin
      gain_req <= 1'b1;
    end else if (gain_ack_fabric) begin
      gain_req <= 1'b0;
    end
  end

  logic send_clk;

  clock_gate u_send_gate (
    .clk         (fabric_clk),
    .enable      (gain_start),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_a <= gain_a;
    send_b <= gain_b;
  end

  send_holds : assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    !gain_start |-> ((gain_idle && gain_pending) ? {gain_a, gain_b} : {send_a, send_b}) === {send_a, send_b});

  // GAIN HANDSHAKE, CORE SIDE
  logic gain_req_core;
  logic gain_ack;
  logic gain_take;
  logic resend;                  // core asks for the gains again

  sync_2ff u_gain_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (gain_req),
    .q     (gain_req_core)
  );

  assign gain_take = gain_req_core & ~gain_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gain_ack <= 1'b0;
      resend <= 1'b1;
    end else begin
      gain_ack <= gain_req_core;
      if (gain_take) begin
        resend <= 1'b0;
      end
    end
  end

  logic take_clk;

  clock_gate u_take_gate (
    .clk         (core_clk),
    .enable      (gain_take | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gains_a <= GAIN_DEFAULT;
      gains_b <= GAIN_DEFAULT;
    end else begin
      gains_a <= send_a;
      gains_b <= send_b;
    end
  end

  take_holds : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !gain_take |-> ((gain_req_core && !gain_ack) ? {send_a, send_b} : {gains_a, gains_b}) === {gains_a, gains_b});

  sync_2ff u_gain_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (gain_ack),
    .q     (gain_ack_fabric)
  );

  sync_2ff u_resend_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (resend),
    .q     (resend_fabric)
  );

  // STATUS HANDSHAKE
  logic                   status_req;
  logic                   status_req_core;
  logic                   status_ack;
  logic                   status_ack_fabric;
  logic                   status_take;
  logic [STATUS_BITS-1:0] status_snapshot;   // held from acknowledge to the next request
  logic [STATUS_BITS-1:0] status_copy;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_req <= 1'b0;
    end else begin
      status_req <= ~status_ack_fabric;
    end
  end

  sync_2ff u_status_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_req),
    .q     (status_req_core)
  );

  assign status_take = status_req_core & ~status_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_core;
    end
  end

  logic                   snapshot_clk;
  logic [STATUS_BITS-1:0] status_now;

  assign status_now = {bist_active, locked, seed_amp_b, seed_amp_a, noise_scale, frame_errors, seg_count};

  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (status_take),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= status_now;
  end

  snapshot_holds : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !status_take |-> ((status_req_core && !status_ack) ? status_now : status_snapshot) === status_snapshot);

  sync_2ff u_status_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (status_ack),
    .q     (status_ack_fabric)
  );

  logic status_copy_enable;
  logic copy_clk;

  assign status_copy_enable = status_req & status_ack_fabric;

  clock_gate u_copy_gate (
    .clk         (fabric_clk),
    .enable      (status_copy_enable | ~fabric_rst_n),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_snapshot;
    end
  end

  copy_holds : assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n)
    !status_copy_enable |-> ((status_req && status_ack_fabric) ? status_snapshot : status_copy) === status_copy);

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (phase_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_GAIN_A:     read_value = {20'd0, gain_a};
      WORD_GAIN_B:     read_value = {20'd0, gain_b};
      WORD_GAIN_STATE: read_value = {31'd0, gain_pending | gain_req | resend_fabric};
      WORD_STATUS0:    read_value = status_copy[31:0];
      WORD_STATUS1:    read_value = {14'd0, status_copy[81:80], status_copy[47:32]};
      WORD_SEED_A:     read_value = {16'd0, status_copy[63:48]};
      WORD_SEED_B:     read_value = {16'd0, status_copy[79:64]};
      default:         read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = (phase_valid & ~phase_write) ? read_value : 32'd0;

endmodule
