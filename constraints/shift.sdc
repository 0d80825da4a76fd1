# Scan shift mode of dfr_top (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode selection. Holding scan_mode at 1 puts scan_clk on both clock trees
# through u_core_clock_mux and u_apb_clock_mux and holds the reset_sync
# outputs inactive, and holding scan_en at 1 opens every clock gate and
# selects the scan inputs of the flops.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# South edge: scan chains
set chain_in [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -max 4000 $chain_in
set_input_delay {*}$scan_edge -min 0 $chain_in
set chain_out [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -max 4000 $chain_out
set_output_delay {*}$scan_edge -min 0 $chain_out

# Functional ports during shift
# The tester drives and strobes every pin on scan_clk, with the same 4 ns
# budget as the chains.
set functional_in [get_ports {rx_data[*] rx_valid thru_in[*] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$scan_edge -max 4000 $functional_in
set_input_delay {*}$scan_edge -min 0 $functional_in
set functional_out [get_ports {pl_* thru_out[*] bwd_* apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$scan_edge -max 4000 $functional_out
set_output_delay {*}$scan_edge -min 0 $functional_out
# The tester holds clk_core and pclk low during shift, and the clock muxes
# select away from them in any case.
set_case_analysis 0 [get_ports {clk_core pclk}]

# Raw resets
# core_rst_n and presetn still reach the first stage of the reset_sync
# chains, whose outputs scan_mode holds inactive. They stay bounded to one
# clk_core period as in functional mode, without a hold check.
if {![info exists ::env(CLK_CORE_PERIOD)]} {
  error "CLK_CORE_PERIOD (clk_core period in ps) is not set"
}
set raw_resets [get_ports {core_rst_n presetn}]
set_max_delay -ignore_clock_latency -from $raw_resets $::env(CLK_CORE_PERIOD)
set_false_path -hold -from $raw_resets
