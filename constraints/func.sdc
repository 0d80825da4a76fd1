# Functional mode of dfr_top (ps, fF)

# clk_core
# The speed grade sets the period: 888.889 ps at 1.125 GHz, 800 ps at 1.25 GHz.
if {![info exists ::env(CLK_CORE_PERIOD)]} {
  error "CLK_CORE_PERIOD (clk_core period in ps) is not set"
}
set clk_core_period $::env(CLK_CORE_PERIOD)
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Mode selection. Holding scan_mode at 0 resolves u_core_clock_mux and
# u_apb_clock_mux to clk_core and pclk, and holding scan_en at 0 keeps the
# clock gates on their functional enables.
set_case_analysis 0 [get_ports scan_mode]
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
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# West edge: ingress from the FEC block
set ingress [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$core_edge -max 355 $ingress
set_input_delay {*}$core_edge -min 0 $ingress

# West edge: through-bus out and backward report
set through_out [get_ports {thru_out[*]}]
set_output_delay {*}$core_edge -max 400 $through_out
set_output_delay {*}$core_edge -min 0 $through_out
set backward [get_ports {bwd_*}]
set_output_delay {*}$core_edge -max 355 $backward
set_output_delay {*}$core_edge -min 0 $backward

# East edge: payload to the ODU switch and through-bus in
set payload [get_ports {pl_*}]
set_output_delay {*}$core_edge -max 445 $payload
set_output_delay {*}$core_edge -min 0 $payload
set through_in [get_ports {thru_in[*]}]
set_input_delay {*}$core_edge -max 400 $through_in
set_input_delay {*}$core_edge -min 0 $through_in

# South edge: APB and interrupt
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# South edge: scan chains, idle in this mode
# scan_en holds every SE pin low, so the chain ports carry nothing here. They
# are timed so that no port is left without a budget once the chains are
# stitched: the clk_core chains like the west edge ports, and chain 15, whose
# flops are all on pclk, like the APB ports.
set core_chain_in [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set apb_chain_in [get_ports {scan_in[15]}]
set_input_delay {*}$core_edge -max 355 $core_chain_in
set_input_delay {*}$core_edge -min 0 $core_chain_in
set_input_delay {*}$apb_edge -max 4000 $apb_chain_in
set_input_delay {*}$apb_edge -min 0 $apb_chain_in
set core_chain_out [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set apb_chain_out [get_ports {scan_out[15]}]
set_output_delay {*}$core_edge -max 355 $core_chain_out
set_output_delay {*}$core_edge -min 0 $core_chain_out
set_output_delay {*}$apb_edge -max 4000 $apb_chain_out
set_output_delay {*}$apb_edge -min 0 $apb_chain_out
# The tester holds scan_clk low in functional operation, and the clock muxes
# select away from it in any case.
set_case_analysis 0 [get_ports scan_clk]

# Raw resets
# core_rst_n and presetn are asynchronous and reach only the first stage of
# the reset_sync chains in both domains. Each is bounded to one clk_core
# period, so both domains see an edge within one fast cycle of each other,
# and is left without a hold check, because the chains resolve the sampling.
set raw_resets [get_ports {core_rst_n presetn}]
set_max_delay -ignore_clock_latency -from $raw_resets $clk_core_period
set_false_path -hold -from $raw_resets

# Crossings between pclk and clk_core
# Every crossing is a two-stage synchronizer or data held stable behind one
# (request, acknowledge, interrupt level and the access words). Bounding the
# wire and logic delay to one clk_core period keeps the held words settled
# before their qualifier leaves its synchronizer, and hold has no meaning
# between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] $clk_core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] $clk_core_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
