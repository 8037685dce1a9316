// Joint two-carrier 8PSK demodulator with its sample windows, pair tables and test access.
module porrima
  import porrima_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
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
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // CLOCKS AND RESETS
  logic scan_mode;
  logic fabric_clock;
  logic core_reset_n;
  logic fabric_reset_n;

  clock_mux u_fabric_clk_mux (
    .clk0    (fabric_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (fabric_clock)
  );

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fabric_rst (
    .clk       (fabric_clock),
    .rst_n     (fabric_rst_n),
    .test_mode (scan_mode),
    .rst_n_out (fabric_reset_n)
  );

  // Chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

  // TEST ACCESS
  logic        mbist_start_tck;
  logic        mbist_start;
  logic        bist_req;
  logic        bist_clear;
  logic        bist_done;
  logic        bist_running;
  logic [11:0] bist_fail;
  logic        bist_en;
  logic [11:0] bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic [11:0] q_all0;
  logic [11:0] q_all1;
  logic        func_idle;

  jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_mode     (scan_mode),
    .mbist_start   (mbist_start_tck),
    .mbist_done    (bist_done),
    .mbist_running (bist_running),
    .mbist_fail    (bist_fail)
  );

  // BIST START
  // A run starts on a rise of MBIST_CTRL only. The synchronizer and the edge
  // register keep their values through a core reset, so a start bit that
  // stays set across the reset is not taken for a new rise.
  logic bist_start_level;
  logic bist_start_seen;

  sync_2ff #(.WIDTH(1)) u_bist_start_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (mbist_start_tck),
    .q     (bist_start_level)
  );

  always_ff @(posedge core_clk) begin
    bist_start_seen <= bist_start_level;
  end

  assign mbist_start = bist_start_level & ~bist_start_seen;

  mbist u_mbist (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_enable(scan_en),
    .start      (mbist_start),
    .bist_req   (bist_req),
    .func_idle  (func_idle),
    .bist_clear (bist_clear),
    .done       (bist_done),
    .running    (bist_running),
    .fail       (bist_fail),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .q_all0     (q_all0),
    .q_all1     (q_all1)
  );

  // REGISTERS
  logic [11:0] gains_a_reg;
  logic [11:0] gains_b_reg;
  logic [15:0] segment_count;
  logic [15:0] frame_errors;
  logic [15:0] noise_scale;
  logic        locked;
  logic [15:0] status_amp_a;
  logic [15:0] status_amp_b;

  ahb_regs u_ahb (
    .fabric_clk    (fabric_clock),
    .fabric_rst_n  (fabric_reset_n),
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
    .test_enable   (scan_en),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .gains_a       (gains_a_reg),
    .gains_b       (gains_b_reg),
    .seg_count     (segment_count),
    .frame_errors  (frame_errors),
    .noise_scale   (noise_scale),
    .locked        (locked),
    .bist_active   (bist_running),
    .seed_amp_a    (status_amp_a),
    .seed_amp_b    (status_amp_b)
  );

  // SAMPLE INPUT AND WINDOWS
  logic            input_idle;
  logic [5:0]      write_allowed;
  logic [5:0]      window_wr_en;
  logic [5:0][7:0] window_wr_addr;
  logic            window_wr_half;
  logic [23:0]     window_wr_data;
  logic            pilot_valid;
  logic [5:0]      pilot_index;
  logic [23:0]     pilot_data;
  logic            pilot_trailing;
  logic            pilot_bank;
  logic            window_done;
  logic            window_bank;

  sample_in u_sample_in (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .stop           (bist_req),
    .clear          (bist_clear),
    .write_allowed  (write_allowed),
    .idle           (input_idle),
    .wr_en          (window_wr_en),
    .wr_addr        (window_wr_addr),
    .wr_half        (window_wr_half),
    .wr_data        (window_wr_data),
    .pilot_valid    (pilot_valid),
    .pilot_index    (pilot_index),
    .pilot_data     (pilot_data),
    .pilot_trailing (pilot_trailing),
    .pilot_bank     (pilot_bank),
    .window_done    (window_done),
    .window_bank    (window_bank),
    .locked         (locked),
    .frame_errors   (frame_errors),
    .test_enable    (scan_en)
  );

  logic [5:0]  window_rd_en;
  logic [7:0]  window_rd_addr;
  logic        window_rd_half;
  logic [23:0] sample;

  sample_window u_window (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .wr_en       (window_wr_en),
    .wr_addr     (window_wr_addr),
    .wr_half     (window_wr_half),
    .wr_data     (window_wr_data),
    .rd_en       (window_rd_en),
    .rd_addr     (window_rd_addr),
    .rd_half     (window_rd_half),
    .sample      (sample),
    .bist_en     (bist_en),
    .bist_men    (bist_men[5:0]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_data   (bist_data),
    .q_all0      (q_all0[5:0]),
    .q_all1      (q_all1[5:0]),
    .test_enable (scan_en)
  );

  // PILOTS AND SEGMENTS
  logic [1:0]  seeds_ready;
  logic        seed_load;
  logic        segment_bank;
  logic [23:0] seed_phi_a;
  logic [19:0] seed_w_a;
  logic [15:0] seed_amp_a;
  logic [23:0] seed_phi_b;
  logic [19:0] seed_w_b;
  logic [15:0] seed_amp_b;

  pilot_estimator u_pilot (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .clear          (bist_clear),
    .pilot_valid    (pilot_valid),
    .pilot_index    (pilot_index),
    .pilot_data     (pilot_data),
    .pilot_trailing (pilot_trailing),
    .pilot_bank     (pilot_bank),
    .seed_load      (seed_load),
    .segment_bank   (segment_bank),
    .seeds_ready    (seeds_ready),
    .seed_phi_a     (seed_phi_a),
    .seed_w_a       (seed_w_a),
    .seed_amp_a     (seed_amp_a),
    .seed_phi_b     (seed_phi_b),
    .seed_w_b       (seed_w_b),
    .seed_amp_b     (seed_amp_b),
    .status_amp_a   (status_amp_a),
    .status_amp_b   (status_amp_b)
  );

  logic        segment_idle;
  logic [11:0] gains_a;
  logic [11:0] gains_b;
  logic        table_bank;
  logic        release_valid;
  logic        release_bank;
  logic        sym_next;
  logic [10:0] read_symbol;

  segment_ctrl u_segment (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .stop          (bist_req),
    .clear         (bist_clear),
    .idle          (segment_idle),
    .window_done   (window_done),
    .window_bank   (window_bank),
    .write_allowed (write_allowed),
    .seeds_ready   (seeds_ready),
    .seed_load     (seed_load),
    .segment_bank  (segment_bank),
    .gains_a_in    (gains_a_reg),
    .gains_b_in    (gains_b_reg),
    .gains_a       (gains_a),
    .gains_b       (gains_b),
    .table_bank    (table_bank),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .rd_en         (window_rd_en),
    .rd_addr       (window_rd_addr),
    .rd_half       (window_rd_half),
    .sym_next      (sym_next),
    .rd_symbol     (read_symbol),
    .segment_count (segment_count)
  );

  // DEMODULATOR LOOP
  logic [23:0]          phi_a;
  logic [15:0]          amp_a;
  logic [23:0]          phi_b;
  logic [15:0]          amp_b;
  logic [191:0]         points_a;
  logic [191:0]         points_b;
  logic [2:0]           octant_a;
  logic [47:0]          table_a;
  logic [2:0]           octant_b;
  logic [47:0]          table_b;
  logic                 cand_load;
  logic [LANES*16-1:0]  metric;
  logic [LANES*28-1:0]  residual;
  logic                 metric_valid;
  logic [1:0]           metric_group;
  logic                 lane_last;
  logic                 merge_last;
  logic                 dec_valid;
  logic [5:0]           dec_label;
  logic [53:0]          dec_gap;
  logic [15:0]          dec_metric;
  logic [2:0]           dec_point_a;
  logic [2:0]           dec_point_b;
  logic [27:0]          dec_residual;
  logic                 trk_apply_a;
  logic                 trk_apply_b;

  candidate_gen u_candidate (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .seed_load   (seed_load),
    .sym_next    (sym_next),
    .phi_a       (phi_a),
    .amp_a       (amp_a),
    .phi_b       (phi_b),
    .amp_b       (amp_b),
    .points_a    (points_a),
    .points_b    (points_b),
    .octant_a    (octant_a),
    .table_a     (table_a),
    .octant_b    (octant_b),
    .table_b     (table_b),
    .cand_load   (cand_load)
  );

  metric_array u_metric (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .sym_next     (sym_next),
    .sample       (sample),
    .points_a     (points_a),
    .points_b     (points_b),
    .metric       (metric),
    .residual     (residual),
    .metric_valid (metric_valid),
    .metric_group (metric_group),
    .lane_last    (lane_last)
  );

  pair_search u_search (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .metric       (metric),
    .residual     (residual),
    .metric_valid (metric_valid),
    .metric_group (metric_group),
    .merge_last   (merge_last),
    .dec_valid    (dec_valid),
    .dec_label    (dec_label),
    .dec_gap      (dec_gap),
    .dec_metric   (dec_metric),
    .dec_point_a  (dec_point_a),
    .dec_point_b  (dec_point_b),
    .dec_residual (dec_residual),
    .test_enable  (scan_en)
  );

  carrier_tracker u_tracker_a (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .seed_load    (seed_load),
    .seed_phi     (seed_phi_a),
    .seed_w       (seed_w_a),
    .seed_amp     (seed_amp_a),
    .gains        (gains_a),
    .sym_next     (sym_next),
    .est_octant   (octant_a),
    .est_table    (table_a),
    .est_capture  (lane_last),
    .est_advance  (merge_last),
    .dec_valid    (dec_valid),
    .dec_point    (dec_point_a),
    .dec_residual (dec_residual),
    .phi          (phi_a),
    .amp          (amp_a),
    .trk_apply    (trk_apply_a)
  );

  carrier_tracker u_tracker_b (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .seed_load    (seed_load),
    .seed_phi     (seed_phi_b),
    .seed_w       (seed_w_b),
    .seed_amp     (seed_amp_b),
    .gains        (gains_b),
    .sym_next     (sym_next),
    .est_octant   (octant_b),
    .est_table    (table_b),
    .est_capture  (lane_last),
    .est_advance  (merge_last),
    .dec_valid    (dec_valid),
    .dec_point    (dec_point_b),
    .dec_residual (dec_residual),
    .phi          (phi_b),
    .amp          (amp_b),
    .trk_apply    (trk_apply_b)
  );

  // PAIR TABLES AND READOUT
  logic             table_idle;
  logic             table_rd_en;
  logic             table_rd_bank;
  logic [10:0]      table_rd_index;
  logic [63:0]      table_rd_word;
  logic [1:0]       scale_ready;
  logic [1:0][15:0] scale;
  logic             take_valid;
  logic             take_bank;
  logic             readout_idle;

  pair_table u_table (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .seed_load  (seed_load),
    .table_bank (table_bank),
    .dec_valid  (dec_valid),
    .dec_label  (dec_label),
    .dec_gap    (dec_gap),
    .rd_en      (table_rd_en),
    .rd_bank    (table_rd_bank),
    .rd_index   (table_rd_index),
    .rd_word    (table_rd_word),
    .idle       (table_idle),
    .bist_en    (bist_en),
    .bist_men   (bist_men[11:6]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .q_all0     (q_all0[11:6]),
    .q_all1     (q_all1[11:6]),
    .test_enable(scan_en)
  );

  noise_estimator u_noise (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .clear       (bist_clear),
    .seed_load   (seed_load),
    .table_bank  (table_bank),
    .dec_valid   (dec_valid),
    .dec_metric  (dec_metric),
    .ready       (scale_ready),
    .scale       (scale),
    .take_valid  (take_valid),
    .take_bank   (take_bank),
    .noise_scale (noise_scale)
  );

  llr_out u_llr (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .stop          (bist_req),
    .clear         (bist_clear),
    .idle          (readout_idle),
    .ready         (scale_ready),
    .scale         (scale),
    .take_valid    (take_valid),
    .take_bank     (take_bank),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .rd_en         (table_rd_en),
    .rd_bank       (table_rd_bank),
    .rd_index      (table_rd_index),
    .rd_word       (table_rd_word),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  assign func_idle = input_idle & segment_idle & table_idle & readout_idle;

  // LOOP INTERVAL
  // A symbol read at edge 0 has its detector output applied by both trackers at
  // edge 13 and candidates built from it loaded at edge 17, whenever the
  // segment still reads symbol t + 4. A core reset lasts four cycles or more,
  // so one of the reset samples below shows a reset that cleared the pipeline.
  logic read_issued;
  logic interval_checked;

  assign read_issued = window_rd_en != '0;
  assign interval_checked = read_issued && read_symbol < 11'(DATA_LEN - 4);

  loop_apply : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || bist_req)
    $past(interval_checked, 13) && $past(core_reset_n, 4) && $past(core_reset_n, 8) && $past(core_reset_n, 12)
    |-> trk_apply_a && trk_apply_b
  ) else $error("detector output of the symbol read 13 cycles ago not applied");

  loop_load : assert property (
    @(posedge core_clk) disable iff (!core_reset_n || bist_req)
    $past(interval_checked, 17) && $past(core_reset_n, 4) && $past(core_reset_n, 8) && $past(core_reset_n, 12)
      && $past(core_reset_n, 16)
    |-> cand_load
  ) else $error("candidates of the symbol read 17 cycles ago not loaded");

endmodule
