# Scan capture mode of dfr_top (ps, fF)
#
# The capture cycle of the full-scan test: the tester loads the chains in
# shift mode, drops scan_en, pulses scan_clk once so that every flop takes its
# functional D input, raises scan_en and unloads. scan_clk reaches both clock
# trees through the clock muxes, so every path between a clk_core register and
# a pclk register, which is a crossing in functional mode, is a path inside
# scan_clk here, launched and captured on trees of different insertion.

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode selection. Holding scan_mode at 1 puts scan_clk on both clock trees
# through u_core_clock_mux and u_apb_clock_mux and holds the reset_sync
# outputs inactive. Holding scan_en at 0 selects the functional D input of
# every scan flop and leaves every clock gate on its functional enable, so
# the macro and counter gates are timed (gating checks) and the history
# macros are clocked through them as in functional mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The history macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Ports during capture
# The tester drives and strobes every pin on scan_clk with the same 4 ns
# budget as in shift mode. The chain ports stay timed: scan_in reaches only
# the SI pins, which scan_en deselects, and scan_out carries the last flop of
# each chain, which capture loads.
set chain_in [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -max 4000 $chain_in
set_input_delay {*}$scan_edge -min 0 $chain_in
set chain_out [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -max 4000 $chain_out
set_output_delay {*}$scan_edge -min 0 $chain_out
set functional_in [get_ports {rx_data[*] rx_valid thru_in[*] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$scan_edge -max 4000 $functional_in
set_input_delay {*}$scan_edge -min 0 $functional_in
set functional_out [get_ports {pl_* thru_out[*] bwd_* apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$scan_edge -max 4000 $functional_out
set_output_delay {*}$scan_edge -min 0 $functional_out
# The tester holds clk_core and pclk low during capture, and the clock muxes
# select away from them in any case.
set_case_analysis 0 [get_ports {clk_core pclk}]

# Raw resets
# core_rst_n and presetn still reach the first stage of the reset_sync
# chains, whose outputs scan_mode holds inactive, so they reset nothing in
# capture. They stay bounded to one clk_core period as in the other modes,
# without a hold check, because the tester holds them steady through the
# capture cycle, so no edge of theirs meets a scan_clk edge there.
if {![info exists ::env(CLK_CORE_PERIOD)]} {
  error "CLK_CORE_PERIOD (clk_core period in ps) is not set"
}
set raw_resets [get_ports {core_rst_n presetn}]
set_max_delay -ignore_clock_latency -from $raw_resets $::env(CLK_CORE_PERIOD)
set_false_path -hold -from $raw_resets

# No other exception: the paths between the two trees, synchronizer first
# stages included, keep their setup and hold checks on scan_clk.
