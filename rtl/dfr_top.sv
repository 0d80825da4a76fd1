// Bangkok-DFR: OTUC4 deframer and ODUCn path monitor for one 400G line port.
module dfr_top #(
  parameter  int TCM_LEVELS = 2,
  localparam int TW = (TCM_LEVELS > 0) ? TCM_LEVELS : 1
) (
  input  logic           clk_core,
  input  logic           core_rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           scan_clk,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,
  input  logic [511:0]   rx_data,
  input  logic           rx_valid,
  output logic [511:0]   pl_data,
  output logic           pl_valid,
  output logic           pl_sof,
  output logic [1:0]     pl_row,
  output logic [31:0]    pl_mfas,
  output logic           pl_lock,
  input  logic [527:0]   thru_in,
  output logic [527:0]   thru_out,
  output logic           bwd_strobe,
  output logic [15:0]    bwd_sm_bei,
  output logic [3:0]     bwd_sm_bdi,
  output logic [15:0]    bwd_pm_bei,
  output logic [3:0]     bwd_pm_bdi,
  output logic [3:0]     bwd_dmp,
  output logic [16*TW-1:0] bwd_tcm_bei,
  output logic [4*TW-1:0]  bwd_tcm_bdi,
  output logic [4*TW-1:0]  bwd_dmt,
  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  input  logic [3:0]     apb_pstrb,
  input  logic [2:0]     apb_pprot,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  output logic           irq
);

  localparam int COUNTERS = 7 + 4 * TCM_LEVELS;

  // clocks and resets
  logic core_clock;
  logic apb_clock;
  logic core_rst;
  logic apb_rst;
  logic core_reset_in_apb;
  logic apb_reset_in_core;

  // ingress and aligner
  logic [511:0] word_data;
  logic         word_valid;
  logic [511:0] aligned_data;
  logic         aligned_valid;
  logic         aligned_lock;
  logic         aligned_sof;
  logic         aligned_first;
  logic         aligned_lof;
  logic         aligned_oof;
  logic         aligned_fas_err;
  logic [1:0]   aligned_state;
  logic [5:0]   aligned_offset;

  // tag bus
  logic         tag_valid;
  logic [511:0] tag_data;
  logic         tag_lock;
  logic         tag_sof;
  logic         tag_oh;
  logic [1:0]   tag_row;
  logic         tag_eof;
  logic [31:0]  tag_mfas;
  logic [3:0]   tag_mfas_err;
  logic [3:0]   tag_resync;
  logic [3:0]   tag_relearn;
  logic         ev_lock;
  logic         ev_lof;
  logic         ev_oof;
  logic         ev_fas_err;
  logic [1:0]   aligner_state;
  logic [5:0]   aligner_offset;

  // register interface
  logic         cfg_rehunt;
  logic         force_bdi;
  logic         cnt_snap;
  logic         monitor_snap;
  logic         req;
  logic         req_write;
  logic [9:0]   req_address;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strobe;
  logic         ack;
  logic         core_ready;
  logic [31:0]  rsp_rdata;
  logic         rsp_error;
  logic         irq_level;

  // monitors
  logic [3:0]                 dm_path_originate;
  logic [3:0]                 dm_path_start;
  logic [4*TW-1:0]            dm_tcm_originate;
  logic [4*TW-1:0]            dm_tcm_start;
  logic [4*32*COUNTERS-1:0]   cnt_snapshot;
  logic [63:0]                dm_path_delay;
  logic [3:0]                 dm_path_done;
  logic [4*16*TW-1:0]         dm_tcm_delay;
  logic [4*TW-1:0]            dm_tcm_done;
  logic [31:0]                defects;
  logic [3:0]                 ev_dm_done;
  logic [3:0]                 ev_defect_change;
  logic [3:0]                 res_valid;
  logic [15:0]                res_sm_bei;
  logic [3:0]                 res_sm_bdi;
  logic [15:0]                res_pm_bei;
  logic [3:0]                 res_pm_bdi;
  logic [3:0]                 res_dmp;
  logic [16*TW-1:0]           res_tcm_bei;
  logic [4*TW-1:0]            res_tcm_bdi;
  logic [4*TW-1:0]            res_dmt;

  // overhead history
  logic         hist_request;
  logic [3:0]   hist_macro;
  logic [7:0]   hist_mfas;
  logic         hist_busy;
  logic [127:0] hist_data;
  logic [255:0] change_clear;
  logic [255:0] change_map;
  logic [15:0]  tti_accepted;
  logic [3:0]   primed;
  logic [3:0]   ev_change;
  logic [3:0]   ev_tti_accepted;

  // Scan chains are stitched in layout, which drives scan_out and reads scan_in.
  // apb_pprot and the byte address bits are ignored.
  logic unused_inputs;

  assign scan_out = 16'd0;
  assign unused_inputs = ^{scan_in, apb_pprot, apb_paddr[1:0]};

  // clock selection
  clock_mux u_core_clock_mux (
    .clk_a   (clk_core),
    .clk_b   (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_clock)
  );

  clock_mux u_apb_clock_mux (
    .clk_a   (pclk),
    .clk_b   (scan_clk),
    .sel     (scan_mode),
    .clk_out (apb_clock)
  );

  // reset synchronizers, each domain with a copy of the other's reset
  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_out   (apb_rst)
  );

  reset_sync u_core_to_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_reset_in_apb)
  );

  reset_sync u_apb_to_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_out   (apb_reset_in_core)
  );

  // datapath
  rx_stage u_rx_stage (
    .clk        (core_clock),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .word_data  (word_data),
    .word_valid (word_valid)
  );

  frame_aligner u_frame_aligner (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cfg_rehunt      (cfg_rehunt),
    .word_data       (word_data),
    .word_valid      (word_valid),
    .aligned_data    (aligned_data),
    .aligned_valid   (aligned_valid),
    .aligned_lock    (aligned_lock),
    .aligned_sof     (aligned_sof),
    .aligned_first   (aligned_first),
    .aligned_lof     (aligned_lof),
    .aligned_oof     (aligned_oof),
    .aligned_fas_err (aligned_fas_err),
    .aligned_state   (aligned_state),
    .aligned_offset  (aligned_offset)
  );

  slice_tracker u_slice_tracker (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .aligned_data    (aligned_data),
    .aligned_valid   (aligned_valid),
    .aligned_lock    (aligned_lock),
    .aligned_sof     (aligned_sof),
    .aligned_first   (aligned_first),
    .aligned_lof     (aligned_lof),
    .aligned_oof     (aligned_oof),
    .aligned_fas_err (aligned_fas_err),
    .aligned_state   (aligned_state),
    .aligned_offset  (aligned_offset),
    .tag_valid       (tag_valid),
    .tag_data        (tag_data),
    .tag_lock        (tag_lock),
    .tag_sof         (tag_sof),
    .tag_oh          (tag_oh),
    .tag_row         (tag_row),
    .tag_eof         (tag_eof),
    .tag_mfas        (tag_mfas),
    .tag_mfas_err    (tag_mfas_err),
    .tag_resync      (tag_resync),
    .tag_relearn     (tag_relearn),
    .ev_lock         (ev_lock),
    .ev_lof          (ev_lof),
    .ev_oof          (ev_oof),
    .ev_fas_err      (ev_fas_err),
    .aligner_state   (aligner_state),
    .aligner_offset  (aligner_offset)
  );

  payload_stage u_payload_stage (
    .clk       (core_clock),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .tag_valid (tag_valid),
    .tag_data  (tag_data),
    .tag_lock  (tag_lock),
    .tag_sof   (tag_sof),
    .tag_row   (tag_row),
    .tag_mfas  (tag_mfas),
    .pl_data   (pl_data),
    .pl_valid  (pl_valid),
    .pl_sof    (pl_sof),
    .pl_row    (pl_row),
    .pl_mfas   (pl_mfas),
    .pl_lock   (pl_lock)
  );

  through_bus u_through_bus (
    .clk      (core_clock),
    .thru_in  (thru_in),
    .thru_out (thru_out)
  );

  // slice monitors
  // The monitors' counter clock gate takes the snapshot strobe at its test enable, so
  // the strobe is forced high in shift mode, when the counters must shift.
  assign monitor_snap = cnt_snap | scan_en;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [4*TW-1:0] tcm_bei;
    logic [TW-1:0]   tcm_bdi;
    logic [TW-1:0]   dmt;

    slice_monitor #(.TCM_LEVELS(TCM_LEVELS)) u_slice_monitor (
      .clk               (core_clock),
      .rst               (core_rst),
      .tag_valid         (tag_valid),
      .tag_lock          (tag_lock),
      .tag_sof           (tag_sof),
      .tag_oh            (tag_oh),
      .tag_eof           (tag_eof),
      .tag_row           (tag_row),
      .tag_lane          (tag_data[128*s +: 128]),
      .tag_mfas_err      (tag_mfas_err[s]),
      .tag_resync        (tag_resync[s]),
      .tag_relearn       (tag_relearn[s]),
      .ev_lof            (ev_lof),
      .cnt_snap          (monitor_snap),
      .dm_path_originate (dm_path_originate[s]),
      .dm_path_start     (dm_path_start[s]),
      .dm_tcm_originate  (dm_tcm_originate[TW*s +: TW]),
      .dm_tcm_start      (dm_tcm_start[TW*s +: TW]),
      .cnt_snapshot      (cnt_snapshot[32*COUNTERS*s +: 32*COUNTERS]),
      .dm_path_delay     (dm_path_delay[16*s +: 16]),
      .dm_path_done      (dm_path_done[s]),
      .dm_tcm_delay      (dm_tcm_delay[16*TW*s +: 16*TW]),
      .dm_tcm_done       (dm_tcm_done[TW*s +: TW]),
      .defects           (defects[8*s +: 8]),
      .ev_dm_done        (ev_dm_done[s]),
      .ev_defect_change  (ev_defect_change[s]),
      .res_valid         (res_valid[s]),
      .res_sm_bei        (res_sm_bei[4*s +: 4]),
      .res_sm_bdi        (res_sm_bdi[s]),
      .res_pm_bei        (res_pm_bei[4*s +: 4]),
      .res_pm_bdi        (res_pm_bdi[s]),
      .res_dmp           (res_dmp[s]),
      .res_tcm_bei       (tcm_bei),
      .res_tcm_bdi       (tcm_bdi),
      .res_dmt           (dmt)
    );

    // backward report packs the TCM fields level first
    for (genvar l = 0; l < TW; l++) begin : g_level
      if (l < TCM_LEVELS) begin : g_present
        assign res_tcm_bei[16*l + 4*s +: 4] = tcm_bei[4*l +: 4];
        assign res_tcm_bdi[4*l + s] = tcm_bdi[l];
        assign res_dmt[4*l + s] = dmt[l];
      end else begin : g_absent
        logic unused_fields;

        assign unused_fields = ^{tcm_bei[4*l +: 4], tcm_bdi[l], dmt[l]};
        assign res_tcm_bei[16*l + 4*s +: 4] = 4'd0;
        assign res_tcm_bdi[4*l + s] = 1'b0;
        assign res_dmt[4*l + s] = 1'b0;
      end
    end
  end

  backward_report #(.TCM_LEVELS(TCM_LEVELS)) u_backward_report (
    .clk         (core_clock),
    .rst         (core_rst),
    .ev_lof      (ev_lof),
    .tag_lock    (tag_lock),
    .force_bdi   (force_bdi),
    .res_valid   (res_valid),
    .res_sm_bei  (res_sm_bei),
    .res_sm_bdi  (res_sm_bdi),
    .res_pm_bei  (res_pm_bei),
    .res_pm_bdi  (res_pm_bdi),
    .res_dmp     (res_dmp),
    .res_tcm_bei (res_tcm_bei),
    .res_tcm_bdi (res_tcm_bdi),
    .res_dmt     (res_dmt),
    .bwd_strobe  (bwd_strobe),
    .bwd_sm_bei  (bwd_sm_bei),
    .bwd_sm_bdi  (bwd_sm_bdi),
    .bwd_pm_bei  (bwd_pm_bei),
    .bwd_pm_bdi  (bwd_pm_bdi),
    .bwd_dmp     (bwd_dmp),
    .bwd_tcm_bei (bwd_tcm_bei),
    .bwd_tcm_bdi (bwd_tcm_bdi),
    .bwd_dmt     (bwd_dmt)
  );

  // overhead history
  oh_history #(.TCM_LEVELS(TCM_LEVELS)) u_history (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .tag_valid       (tag_valid),
    .tag_lock        (tag_lock),
    .tag_oh          (tag_oh),
    .tag_sof         (tag_sof),
    .tag_eof         (tag_eof),
    .tag_row         (tag_row),
    .tag_data        (tag_data),
    .tag_mfas        (tag_mfas),
    .tag_resync      (tag_resync),
    .ev_lof          (ev_lof),
    .hist_request    (hist_request),
    .hist_macro      (hist_macro),
    .hist_mfas       (hist_mfas),
    .hist_busy       (hist_busy),
    .hist_data       (hist_data),
    .change_clear    (change_clear),
    .change_map      (change_map),
    .tti_accepted    (tti_accepted),
    .primed          (primed),
    .ev_change       (ev_change),
    .ev_tti_accepted (ev_tti_accepted)
  );

  // register interface
  apb_bridge u_apb_bridge (
    .clk         (apb_clock),
    .rst         (apb_rst),
    .scan_en     (scan_en),
    .core_reset  (core_reset_in_apb),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req         (req),
    .req_write   (req_write),
    .req_address (req_address),
    .req_wdata   (req_wdata),
    .req_strobe  (req_strobe),
    .ack         (ack),
    .core_ready  (core_ready),
    .rsp_rdata   (rsp_rdata),
    .rsp_error   (rsp_error),
    .irq_level   (irq_level)
  );

  csr_core #(.TCM_LEVELS(TCM_LEVELS)) u_csr_core (
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .apb_reset         (apb_reset_in_core),
    .req               (req),
    .req_write         (req_write),
    .req_address       (req_address),
    .req_wdata         (req_wdata),
    .req_strobe        (req_strobe),
    .ack               (ack),
    .core_ready        (core_ready),
    .rsp_rdata         (rsp_rdata),
    .rsp_error         (rsp_error),
    .irq_level         (irq_level),
    .ev_lock           (ev_lock),
    .ev_lof            (ev_lof),
    .ev_oof            (ev_oof),
    .ev_fas_err        (ev_fas_err),
    .aligner_state     (aligner_state),
    .aligner_offset    (aligner_offset),
    .cfg_rehunt        (cfg_rehunt),
    .force_bdi         (force_bdi),
    .cnt_snap          (cnt_snap),
    .dm_path_originate (dm_path_originate),
    .dm_path_start     (dm_path_start),
    .dm_tcm_originate  (dm_tcm_originate),
    .dm_tcm_start      (dm_tcm_start),
    .cnt_snapshot      (cnt_snapshot),
    .dm_path_delay     (dm_path_delay),
    .dm_path_done      (dm_path_done),
    .dm_tcm_delay      (dm_tcm_delay),
    .dm_tcm_done       (dm_tcm_done),
    .defects           (defects),
    .ev_dm_done        (ev_dm_done),
    .ev_defect_change  (ev_defect_change),
    .hist_request      (hist_request),
    .hist_macro        (hist_macro),
    .hist_mfas         (hist_mfas),
    .hist_busy         (hist_busy),
    .hist_data         (hist_data),
    .change_clear      (change_clear),
    .change_map        (change_map),
    .tti_accepted      (tti_accepted),
    .primed            (primed),
    .ev_change         (ev_change),
    .ev_tti_accepted   (ev_tti_accepted),
    .relearn           (tag_relearn)
  );

endmodule
