// Backward report to the egress framer, held between frame strobes.
// Each slice monitor hands over its fields with res_valid once a frame, and we strobe
// them out one cycle later. On loss of frame, and once after reset while unlocked, we
// strobe every BDI = 1 and every BEI = 0 at once and hold that until the first frame
// results after the next lock. While force_bdi is set, every BDI we store from the
// frame results is 1 as well.
module backward_report #(
  parameter  int TCM_LEVELS = 1,
  localparam int TW = (TCM_LEVELS > 0) ? TCM_LEVELS : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ev_lof,
  input  logic             tag_lock,
  input  logic             force_bdi,
  input  logic [3:0]       res_valid,
  input  logic [15:0]      res_sm_bei,
  input  logic [3:0]       res_sm_bdi,
  input  logic [15:0]      res_pm_bei,
  input  logic [3:0]       res_pm_bdi,
  input  logic [3:0]       res_dmp,
  input  logic [16*TW-1:0] res_tcm_bei,
  input  logic [4*TW-1:0]  res_tcm_bdi,
  input  logic [4*TW-1:0]  res_dmt,
  output logic             bwd_strobe,
  output logic [15:0]      bwd_sm_bei,
  output logic [3:0]       bwd_sm_bdi,
  output logic [15:0]      bwd_pm_bei,
  output logic [3:0]       bwd_pm_bdi,
  output logic [3:0]       bwd_dmp,
  output logic [16*TW-1:0] bwd_tcm_bei,
  output logic [4*TW-1:0]  bwd_tcm_bdi,
  output logic [4*TW-1:0]  bwd_dmt
);

  logic started;
  logic loss;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Loss of frame has priority over results arriving in the same cycle.
  assign loss = ev_lof || (!started && !tag_lock);

  always_ff @(posedge clk) begin
    if (rst) begin
      bwd_strobe <= 1'b0;
      bwd_sm_bei <= '0;
      bwd_sm_bdi <= '0;
      bwd_pm_bei <= '0;
      bwd_pm_bdi <= '0;
      bwd_dmp <= '0;
    end else if (loss) begin
      bwd_strobe <= 1'b1;
      bwd_sm_bei <= '0;
      bwd_sm_bdi <= '1;
      bwd_pm_bei <= '0;
      bwd_pm_bdi <= '1;
    end else begin
      bwd_strobe <= |res_valid;
      for (int s = 0; s < 4; s++) begin
        if (res_valid[s]) begin
          bwd_sm_bei[4*s +: 4] <= res_sm_bei[4*s +: 4];
          bwd_sm_bdi[s] <= res_sm_bdi[s] | force_bdi;
          bwd_pm_bei[4*s +: 4] <= res_pm_bei[4*s +: 4];
          bwd_pm_bdi[s] <= res_pm_bdi[s] | force_bdi;
          bwd_dmp[s] <= res_dmp[s];
        end
      end
    end
  end

  if (TCM_LEVELS > 0) begin : g_tcm
    always_ff @(posedge clk) begin
      if (rst) begin
        bwd_tcm_bei <= '0;
        bwd_tcm_bdi <= '0;
        bwd_dmt <= '0;
      end else if (loss) begin
        bwd_tcm_bei <= '0;
        bwd_tcm_bdi <= '1;
      end else begin
        for (int l = 0; l < TW; l++) begin
          for (int s = 0; s < 4; s++) begin
            if (res_valid[s]) begin
              bwd_tcm_bei[16*l + 4*s +: 4] <= res_tcm_bei[16*l + 4*s +: 4];
              bwd_tcm_bdi[4*l + s] <= res_tcm_bdi[4*l + s] | force_bdi;
              bwd_dmt[4*l + s] <= res_dmt[4*l + s];
            end
          end
        end
      end
    end
  end else begin : g_no_tcm
    logic unused_tcm;
    assign unused_tcm = ^{res_tcm_bei, res_tcm_bdi, res_dmt};
    assign bwd_tcm_bei = '0;
    assign bwd_tcm_bdi = '0;
    assign bwd_dmt = '0;
  end

endmodule
