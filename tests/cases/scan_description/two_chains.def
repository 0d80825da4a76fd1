# Connectivity of two_chains.v as the router writes it, with made-up placement and wires
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 23 ;
    - u_core_clock_mux._02_ INVx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - u_core_clock_mux._03_ OA222x2_ASAP7_75t_L + PLACED ( 1620 2160 ) N ;
    - clock_root BUFx4_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - clock_leaf BUFx4_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
    - u_window_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - u_apb_clock_mux._02_ INVx1_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
    - u_apb_clock_mux._03_ OA222x2_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - apb_root BUFx4_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
    - u_rx.word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - u_rx.word\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5940 2160 ) N ;
    - link_invert INVx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - u_rx.word\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 7020 2160 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - u_apb.state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1620 2430 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2160 2430 ) N ;
    - u_apb.ready$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 2430 ) N ;
    - hold2 INVx1_ASAP7_75t_L + PLACED ( 3240 2430 ) N ;
    - hold3 INVx1_ASAP7_75t_L + PLACED ( 3780 2430 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 4320 2430 ) N ;
    - out_invert INVx1_ASAP7_75t_L + PLACED ( 4860 2430 ) N ;
    - spare_c00_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - spare_c00_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 5940 2430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 6480 2430 ) N ;
END COMPONENTS
PINS 11 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2000 0 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 4000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 6000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 7000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 8000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 9000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 0 ) N ;
END PINS
NETS 29 ;
    - clk_core ( PIN clk_core ) ( u_core_clock_mux._03_ B2 ) ( u_core_clock_mux._03_ C2 )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - pclk ( PIN pclk ) ( u_apb_clock_mux._03_ B2 ) ( u_apb_clock_mux._03_ C2 )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - scan_clk ( PIN scan_clk ) ( u_core_clock_mux._03_ A2 ) ( u_core_clock_mux._03_ C1 )
      ( u_apb_clock_mux._03_ A2 ) ( u_apb_clock_mux._03_ C1 )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - scan_mode ( PIN scan_mode ) ( u_core_clock_mux._02_ A ) ( u_core_clock_mux._03_ B1 )
      ( u_apb_clock_mux._02_ A ) ( u_apb_clock_mux._03_ B1 )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - scan_en ( PIN scan_en ) ( u_window_gate.u_icg SE ) ( u_rx.word\[0\]$_DFF_P_ SE )
      ( u_rx.word\[1\]$_DFF_P_ SE ) ( u_rx.word\[2\]$_DFF_P_ SE ) ( u_apb.state$_DFF_P_ SE ) ( u_apb.ready$_DFF_P_ SE )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - din ( PIN din ) ( u_window_gate.u_icg ENA ) ( u_rx.word\[0\]$_DFF_P_ D )
      ( u_rx.word\[1\]$_DFF_P_ D ) ( u_rx.word\[2\]$_DFF_P_ D ) ( u_apb.state$_DFF_P_ D ) ( u_apb.ready$_DFF_P_ D )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_rx.word\[0\]$_DFF_P_ SI )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_apb.state$_DFF_P_ SI )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - dout ( PIN dout ) ( out_invert Y )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - core_select_n ( u_core_clock_mux._02_ Y ) ( u_core_clock_mux._03_ A1 )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - apb_select_n ( u_apb_clock_mux._02_ Y ) ( u_apb_clock_mux._03_ A1 )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - clk ( u_core_clock_mux._03_ Y ) ( clock_root A )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - clk_a ( clock_root Y ) ( clock_leaf A ) ( u_window_gate.u_icg CLK )
      ( u_rx.word\[0\]$_DFF_P_ CLK ) ( spare_c00_sdfh_0 CLK )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - clk_b ( clock_leaf Y ) ( u_rx.word\[1\]$_DFF_P_ CLK )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - gated_clk ( u_window_gate.u_icg GCLK ) ( u_rx.word\[2\]$_DFF_P_ CLK )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - apb_clk ( u_apb_clock_mux._03_ Y ) ( apb_root A ) ( u_apb.ready$_DFF_P_ CLK )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - apb_clk_a ( apb_root Y ) ( u_apb.state$_DFF_P_ CLK )
      + USE CLOCK
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - f0_qn ( u_rx.word\[0\]$_DFF_P_ QN ) ( u_rx.word\[1\]$_DFF_P_ SI ) ( out_invert A )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - f1_qn ( u_rx.word\[1\]$_DFF_P_ QN ) ( link_invert A )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - f1_inverted ( link_invert Y ) ( u_rx.word\[2\]$_DFF_P_ SI )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - f2_qn ( u_rx.word\[2\]$_DFF_P_ QN ) ( scan_out_buffer_0 A )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - g0_qn ( u_apb.state$_DFF_P_ QN ) ( hold1 A )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - g0_held ( hold1 Y ) ( u_apb.ready$_DFF_P_ SI )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - g1_qn ( u_apb.ready$_DFF_P_ QN ) ( hold2 A )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - g1_inverted ( hold2 Y ) ( hold3 A )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - g1_restored ( hold3 Y ) ( scan_out_buffer_1 A )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - spare_tie ( spare_c00_tie_0 L ) ( spare_c00_sdfh_0 D ) ( spare_c00_sdfh_0 SE )
      ( spare_c00_sdfh_0 SI )
      + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
END NETS
END DESIGN
