// Two scan chains on two clock trees. Chain 0 is on clk_core, behind a buffered
// tree and a clock gate, with an inverter on one link. Chain 1 is on pclk, with
// a hold buffer and an inverter pair on its links. A spare flop stays off both.
module dfr_top (clk_core, pclk, scan_clk, scan_mode, scan_en, din, scan_in, scan_out, dout);
  input clk_core;
  input pclk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input din;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output dout;

  wire core_select_n;
  wire apb_select_n;
  wire clk;
  wire clk_a;
  wire clk_b;
  wire gated_clk;
  wire apb_clk;
  wire apb_clk_a;
  wire f0_qn;
  wire f1_qn;
  wire f1_inverted;
  wire f2_qn;
  wire g0_qn;
  wire g0_held;
  wire g1_qn;
  wire g1_inverted;
  wire g1_restored;
  wire spare_tie;

  INVx1_ASAP7_75t_L \u_core_clock_mux._02_ (.A(scan_mode), .Y(core_select_n));
  OA222x2_ASAP7_75t_L \u_core_clock_mux._03_ (.A1(core_select_n), .A2(scan_clk), .B1(scan_mode), .B2(clk_core),
    .C1(scan_clk), .C2(clk_core), .Y(clk));
  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_a));
  BUFx4_ASAP7_75t_L clock_leaf (.A(clk_a), .Y(clk_b));
  ICGx2_ASAP7_75t_L \u_window_gate.u_icg (.CLK(clk_a), .ENA(din), .SE(scan_en), .GCLK(gated_clk));

  INVx1_ASAP7_75t_L \u_apb_clock_mux._02_ (.A(scan_mode), .Y(apb_select_n));
  OA222x2_ASAP7_75t_L \u_apb_clock_mux._03_ (.A1(apb_select_n), .A2(scan_clk), .B1(scan_mode), .B2(pclk),
    .C1(scan_clk), .C2(pclk), .Y(apb_clk));
  BUFx4_ASAP7_75t_L apb_root (.A(apb_clk), .Y(apb_clk_a));

  SDFHx1_ASAP7_75t_L \u_rx.word[0]$_DFF_P_ (.CLK(clk_a), .D(din), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
  SDFHx1_ASAP7_75t_L \u_rx.word[1]$_DFF_P_ (.CLK(clk_b), .D(din), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
  INVx1_ASAP7_75t_L link_invert (.A(f1_qn), .Y(f1_inverted));
  SDFHx1_ASAP7_75t_SL \u_rx.word[2]$_DFF_P_ (.CLK(gated_clk), .D(din), .SE(scan_en), .SI(f1_inverted), .QN(f2_qn));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(f2_qn), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L \u_apb.state$_DFF_P_ (.CLK(apb_clk_a), .D(din), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
  BUFx2_ASAP7_75t_L hold1 (.A(g0_qn), .Y(g0_held));
  SDFHx1_ASAP7_75t_L \u_apb.ready$_DFF_P_ (.CLK(apb_clk), .D(din), .SE(scan_en), .SI(g0_held), .QN(g1_qn));
  INVx1_ASAP7_75t_L hold2 (.A(g1_qn), .Y(g1_inverted));
  INVx1_ASAP7_75t_L hold3 (.A(g1_inverted), .Y(g1_restored));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(g1_restored), .Y(scan_out[1]));

  INVx1_ASAP7_75t_L out_invert (.A(f0_qn), .Y(dout));

  TIELOx1_ASAP7_75t_R spare_c00_tie_0 (.L(spare_tie));
  SDFHx1_ASAP7_75t_R spare_c00_sdfh_0 (.CLK(clk_a), .D(spare_tie), .SE(spare_tie), .SI(spare_tie), .QN());
endmodule
