# Port timing for the chip team, one corner and mode: mean clock arrival at the
# registers behind the ports, and the worst setup and hold slack of each port group
source [file join [file dirname [info script]] layout_timing.tcl]

set corner [setting PORT_CORNER SS]
set mode [setting PORT_MODE func]
load_layout $corner

proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return none }
  format %.1f [get_property [lindex $paths 0] slack]
}

set clock_ports {}
foreach clock [get_clocks *] {
  foreach port [get_property $clock sources] { dict set clock_ports [get_full_name $port] 1 }
}

set out [open [setting PORT_OUT ports_${mode}_$corner.txt] w]
puts $out "# $mode $corner"

# Mean arrival by clock: every register, and the registers at the ports
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set registers {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq [setting HISTORY_MACRO fakeram_256x128]} continue
    # A register that this clock reaches only through a disabled path has no arrival.
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  if {[dict size $registers] == 0} continue
  set inputs {}
  foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]]} { lappend inputs $port }
  }
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
    [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} { dict set port_registers $cell [dict get $registers $cell] }
  }
  puts $out [format "arrival %s registers %d mean_ps %.1f" $name [dict size $registers] \
    [mean [lmap pin [dict values $registers] { middle $pin }]]]
  if {[dict size $port_registers] > 0} {
    set times [lmap pin [dict values $port_registers] { middle $pin }]
    puts $out [format "arrival %s port_registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" $name \
      [dict size $port_registers] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Port groups
set groups {
  input rx {rx_data[*] rx_valid}
  input thru_in {thru_in[*]}
  input apb {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
  input scan_in {scan_in[*]}
  output pl {pl_*}
  output thru_out {thru_out[*]}
  output bwd {bwd_*}
  output apb {apb_prdata[*] apb_pready apb_pslverr irq}
  output scan_out {scan_out[*]}
}
foreach {direction group patterns} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} { error "no port matches $patterns" }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $out [format "slack %s %s ports %d setup_ps %s hold_ps %s" $direction $group [llength $ports] \
    [worst max $side $ports] [worst min $side $ports]]
}
close $out
puts "port_timing: $mode at $corner"
exit
