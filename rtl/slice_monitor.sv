// Section, path and TCM monitor of one OTUC slice, fed from the tag stage.
// The slice's overhead bytes are taken from its lane on the overhead words of rows 0 to 2
// and held for the frame. The section check runs the cycle after row 0's word, and the
// path and TCM checks, defect filters and delay measurement the cycle after row 2's word,
// which is when res_valid pulses with the frame's backward report fields. A loss of frame
// in that cycle drops only res_valid, and the checks still take the last locked word.
module slice_monitor #(
  parameter  int TCM_LEVELS = 1,
  localparam int TW = (TCM_LEVELS > 0) ? TCM_LEVELS : 1,
  localparam int COUNTERS = 7 + 4 * TCM_LEVELS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tag_valid,
  input  logic                  tag_lock,
  input  logic                  tag_sof,
  input  logic                  tag_oh,
  input  logic                  tag_eof,
  input  logic [1:0]            tag_row,
  input  logic [127:0]          tag_lane,
  input  logic                  tag_mfas_err,
  input  logic                  tag_resync,
  input  logic                  tag_relearn,
  input  logic                  ev_lof,
  input  logic                  cnt_snap,
  input  logic                  dm_path_originate,
  input  logic                  dm_path_start,
  input  logic [TW-1:0]         dm_tcm_originate,
  input  logic [TW-1:0]         dm_tcm_start,
  output logic [32*COUNTERS-1:0] cnt_snapshot,
  output logic [15:0]           dm_path_delay,
  output logic                  dm_path_done,
  output logic [16*TW-1:0]      dm_tcm_delay,
  output logic [TW-1:0]         dm_tcm_done,
  output logic [7:0]            defects,
  output logic                  ev_dm_done,
  output logic                  ev_defect_change,
  output logic                  res_valid,
  output logic [3:0]            res_sm_bei,
  output logic                  res_sm_bdi,
  output logic [3:0]            res_pm_bei,
  output logic                  res_pm_bdi,
  output logic                  res_dmp,
  output logic [4*TW-1:0]       res_tcm_bei,
  output logic [TW-1:0]         res_tcm_bdi,
  output logic [TW-1:0]         res_dmt
);

  logic       clear;
  logic       check_sm;
  logic       check_frame;
  logic       frame_tick;

  logic [7:0] parity;
  logic       parity_valid;

  logic [7:0] sm_bip_received;
  logic [7:2] sm_status_received;
  logic       dmp_received;
  logic [TW-1:0] dmt_received;
  logic [7:0] pm_bip_received;
  logic [7:0] pm_status_received;
  logic [7:0] tcm_bip_received [TW];
  logic [7:0] tcm_status_received [TW];
  logic       section_bdi;

  logic [3:0] sm_bei;
  logic [3:0] sm_errors;
  logic [3:0] sm_bei_frame;
  logic [3:0] pm_bei;
  logic [3:0] pm_errors;

  logic [3:0] sm_bip_increment;
  logic [3:0] sm_bei_increment;
  logic [3:0] sm_biae_increment;
  logic [3:0] sm_iae_increment;
  logic [3:0] pm_bip_increment;
  logic [3:0] pm_bei_increment;
  logic [3:0] mfas_increment;

  logic       sm_bdi_defect;
  logic       sm_iae_defect;
  logic       pm_bdi_defect;
  logic       pm_maintenance_defect;
  logic       pm_maintenance_next;
  logic       pm_maintenance;
  logic       unused_sm_bdi_next;
  logic       unused_sm_iae_next;
  logic       unused_pm_bdi_next;

  logic       dmp_send;
  logic       path_dm_event;
  logic [TW-1:0] tcm_dm_event;
  logic [3:0]    tcm_bei [TW];
  logic [TW-1:0] tcm_bdi;
  logic [TW-1:0] tcm_dm_send;
  logic [2:0]    tcm_defects [TW];

  logic [9:0] defect_state;
  logic [9:0] defect_state_last;

  logic       counter_event;
  logic       counter_event_last;
  logic       counter_clk;

  // Clears of the parity history, defects and delay measurement
  assign clear = ev_lof || (tag_sof && tag_resync);

  // Overhead capture
  always_ff @(posedge clk) begin
    if (tag_oh && tag_row == 2'd0) begin
      sm_bip_received <= tag_lane[8*8 +: 8];
      sm_status_received <= tag_lane[9*8+2 +: 6];
    end
    if (tag_oh && tag_row == 2'd1) begin
      dmp_received <= tag_lane[2*8+1];
    end
    if (tag_oh && tag_row == 2'd2) begin
      pm_bip_received <= tag_lane[10*8 +: 8];
      pm_status_received <= tag_lane[11*8 +: 8];
      section_bdi <= tag_relearn;
    end
  end

  for (genvar l = 0; l < TW; l++) begin : g_tcm_capture
    always_ff @(posedge clk) begin
      if (tag_oh && tag_row == 2'd2) begin
        tcm_bip_received[l] <= tag_lane[(7-3*l)*8 +: 8];
        tcm_status_received[l] <= tag_lane[(8-3*l)*8 +: 8];
      end
      if (tag_oh && tag_row == 2'd1) begin
        dmt_received[l] <= tag_lane[2*8+7-l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_sm <= 1'b0;
      check_frame <= 1'b0;
    end else begin
      check_sm <= tag_oh && tag_row == 2'd0 && !ev_lof;
      check_frame <= tag_oh && tag_row == 2'd2 && !ev_lof;
    end
  end

  // A loss of frame in the check cycle drops the frame's results, so that no stale strobe
  // can follow the loss strobe of the backward report. The checks themselves run on
  // check_frame, because the row 2 word left pl_ while still locked.
  assign frame_tick = check_frame && !ev_lof;

  bip8_accumulator u_bip8_accumulator (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .tag_valid    (tag_valid),
    .tag_lock     (tag_lock),
    .tag_sof      (tag_sof),
    .tag_oh       (tag_oh),
    .tag_eof      (tag_eof),
    .tag_lane     (tag_lane),
    .parity       (parity),
    .parity_valid (parity_valid)
  );

  // Section check
  bip8_check u_sm_check (
    .received     (sm_bip_received),
    .parity       (parity),
    .parity_valid (parity_valid),
    .iae          (sm_status_received[2]),
    .bei          (sm_bei),
    .errors       (sm_errors)
  );

  always_ff @(posedge clk) begin
    if (check_sm) begin
      sm_bei_frame <= sm_bei;
    end
  end

  // Path check
  bip8_check u_pm_check (
    .received     (pm_bip_received),
    .parity       (parity),
    .parity_valid (parity_valid),
    .iae          (1'b0),
    .bei          (pm_bei),
    .errors       (pm_errors)
  );

  assign pm_maintenance = pm_status_received[2:0] >= 3'b101;

  // Counter increments
  always_comb begin
    sm_bip_increment = check_sm ? sm_errors : 4'd0;
    sm_bei_increment = '0;
    if (check_sm && sm_status_received[7:4] >= 4'd1 && sm_status_received[7:4] <= 4'd8) begin
      sm_bei_increment = sm_status_received[7:4];
    end
    sm_biae_increment = {3'b000, check_sm && (sm_status_received[7:4] == 4'b1011)};
    sm_iae_increment = {3'b000, check_sm && sm_status_received[2]};

    pm_bip_increment = check_frame ? pm_errors : 4'd0;
    pm_bei_increment = '0;
    if (check_frame && pm_status_received[7:4] >= 4'd1 && pm_status_received[7:4] <= 4'd8) begin
      pm_bei_increment = pm_status_received[7:4];
    end

    mfas_increment = {3'b000, tag_sof && tag_mfas_err};
  end

  // Counter clock
  // Every increment is zero outside the event cycles, so the counters need an edge only
  // there, in the cycle after each (to add the registered increment), on a snapshot and
  // in reset. This module has no scan enable, so the top drives cnt_snap high in shift
  // mode and the gate takes it at its test enable.
  assign counter_event = check_sm | check_frame | tag_sof;

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_event_last <= 1'b0;
    end else begin
      counter_event_last <= counter_event;
    end
  end

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_event | counter_event_last | rst),
    .test_enable (cnt_snap),
    .gated_clk   (counter_clk)
  );

  // Counters in register map order
  saturating_counter u_sm_bip_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (sm_bip_increment),
    .snap      (cnt_snap),
    .snapshot  (cnt_snapshot[0*32 +: 32])
  );

  saturating_counter u_sm_bei_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (sm_bei_increment),
    .snap      (cnt_snap),
    .snapshot  (cnt_snapshot[1*32 +: 32])
  );

  saturating_counter u_sm_biae_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (sm_biae_increment),
    .snap      (cnt_snap),
    .snapshot  (cnt_snapshot[2*32 +: 32])
  );

  saturating_counter u_sm_iae_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (sm_iae_increment),
    .snap      (cnt_snap),
    .snapshot  (cnt_snapshot[3*32 +: 32])
  );

  saturating_counter u_pm_bip_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (pm_bip_increment),
    .snap      (cnt_snap),
    .snapshot  (cnt_snapshot[4*32 +: 32])
  );

  saturating_counter u_pm_bei_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (pm_bei_increment),
    .snap      (cnt_snap),
    .snapshot  (cnt_snapshot[5*32 +: 32])
  );

  saturating_counter u_mfas_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (mfas_increment),
    .snap      (cnt_snap),
    .snapshot  (cnt_snapshot[6*32 +: 32])
  );

  // Section and path defects
  defect_filter #(.FRAMES(5)) u_sm_bdi_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .update      (check_frame),
    .sample      (sm_status_received[3]),
    .defect      (sm_bdi_defect),
    .defect_next (unused_sm_bdi_next)
  );

  defect_filter #(.FRAMES(5)) u_sm_iae_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .update      (check_frame),
    .sample      (sm_status_received[2]),
    .defect      (sm_iae_defect),
    .defect_next (unused_sm_iae_next)
  );

  defect_filter #(.FRAMES(5)) u_pm_bdi_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .update      (check_frame),
    .sample      (pm_status_received[3]),
    .defect      (pm_bdi_defect),
    .defect_next (unused_pm_bdi_next)
  );

  defect_filter #(.FRAMES(3)) u_pm_maintenance_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .update      (check_frame),
    .sample      (pm_maintenance),
    .defect      (pm_maintenance_defect),
    .defect_next (pm_maintenance_next)
  );

  // Path delay measurement
  delay_measure u_path_delay (
    .clk        (clk),
    .rst        (rst),
    .abort      (clear),
    .strobe     (check_frame),
    .originate  (dm_path_originate),
    .start      (dm_path_start),
    .received   (dmp_received),
    .send       (dmp_send),
    .delay      (dm_path_delay),
    .done       (dm_path_done),
    .done_event (path_dm_event)
  );

  // TCM levels
  for (genvar l = 0; l < TCM_LEVELS; l++) begin : g_tcm
    tcm_monitor u_tcm_monitor (
      .clk             (clk),
      .counter_clk     (counter_clk),
      .rst             (rst),
      .clear           (clear),
      .check           (check_frame),
      .bip_received    (tcm_bip_received[l]),
      .status_received (tcm_status_received[l]),
      .parity          (parity),
      .parity_valid    (parity_valid),
      .section_bdi     (section_bdi),
      .dm_received     (dmt_received[l]),
      .dm_originate    (dm_tcm_originate[l]),
      .dm_start        (dm_tcm_start[l]),
      .snap            (cnt_snap),
      .snapshot        (cnt_snapshot[(7+4*l)*32 +: 128]),
      .bei             (tcm_bei[l]),
      .bdi             (tcm_bdi[l]),
      .dm_send         (tcm_dm_send[l]),
      .defects         (tcm_defects[l]),
      .dm_delay        (dm_tcm_delay[16*l +: 16]),
      .dm_done         (dm_tcm_done[l]),
      .ev_dm_done      (tcm_dm_event[l])
    );
  end

  if (TCM_LEVELS == 0) begin : g_no_tcm
    logic unused_tcm;
    assign unused_tcm = ^{dm_tcm_originate, dm_tcm_start, dmt_received,
                          tcm_bip_received[0], tcm_status_received[0]};
    assign tcm_bei[0] = '0;
    assign tcm_bdi = '0;
    assign tcm_dm_send = '0;
    assign tcm_defects[0] = '0;
    assign tcm_dm_event = '0;
    assign dm_tcm_delay = '0;
    assign dm_tcm_done = '0;
  end

  // Frame results
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_sm_bei <= '0;
      res_sm_bdi <= 1'b0;
      res_pm_bei <= '0;
      res_pm_bdi <= 1'b0;
      res_dmp <= 1'b0;
      res_tcm_bei <= '0;
      res_tcm_bdi <= '0;
      res_dmt <= '0;
    end else begin
      res_valid <= frame_tick;
      if (frame_tick) begin
        res_sm_bei <= sm_bei_frame;
        res_sm_bdi <= section_bdi;
        res_pm_bei <= pm_bei;
        res_pm_bdi <= section_bdi || pm_maintenance_next;
        res_dmp <= dmp_send;
        for (int l = 0; l < TW; l++) begin
          res_tcm_bei[4*l +: 4] <= tcm_bei[l];
        end
        res_tcm_bdi <= tcm_bdi;
        res_dmt <= tcm_dm_send;
      end
    end
  end

  // Defects byte and change event
  always_comb begin
    defect_state = '0;
    defect_state[0] = sm_bdi_defect;
    defect_state[1] = sm_iae_defect;
    defect_state[2] = pm_bdi_defect;
    defect_state[3] = pm_maintenance_defect;
    for (int l = 0; l < TCM_LEVELS; l++) begin
      defect_state[4 + 3*l +: 3] = tcm_defects[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      defect_state_last <= '0;
    end else begin
      defect_state_last <= defect_state;
    end
  end

  always_comb begin
    defects = {4'h0, defect_state[3:0]};
    for (int l = 0; l < TCM_LEVELS; l++) begin
      defects[4 + 2*l] = tcm_defects[l][0];
      defects[5 + 2*l] = tcm_defects[l][1] || tcm_defects[l][2];
    end
  end

  assign ev_defect_change = (defect_state != defect_state_last);
  assign ev_dm_done = path_dm_event || (|tcm_dm_event);

endmodule
