# Scan capture at one corner: the two trees' insertion behind the clock muxes
# and every hold end below a bound, with the tree of its launch and capture
source [file join [file dirname [info script]] layout_timing.tcl]

set corner [setting CAPTURE_CORNER SS]
set hold_bound [setting CAPTURE_HOLD_MAX 50]
set out_file [setting CAPTURE_OUT capture_paths.txt]
load_layout $corner
# The port delays refer to the registers' mean arrival, which is right only
# once the parasitics are read, so the SDC is read a second time.
read_sdc [setting LAYOUT_SDC constraints/capture.sdc]

# Tree of each clock pin
# Every register, clock gate and macro clock pin lies behind exactly one of
# the two muxes, through buffers and clock gates.
set tree_of {}
foreach {tree mux} {core u_core_clock_mux apb u_apb_clock_mux} {
  # The mux proper, as the flow's ECO step names it; its select inverter is
  # the other cell of the instance.
  set mux_output [get_pins -of_objects [get_cells $mux._03_] -filter "direction == output"]
  if {[llength $mux_output] != 1} {
    error "$mux._03_ has [llength $mux_output] outputs"
  }
  dict set mux_pin $tree [get_full_name $mux_output]
  foreach pin [get_fanout -from $mux_output -endpoints_only -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $tree_of $name]} { error "$name lies behind both muxes" }
    dict set tree_of $name $tree
  }
}

set out [open $out_file w]
puts $out "corner $corner hold_bound $hold_bound"

# Insertion behind the muxes
# Arrival at the clock pins of flops (not clock gates or macros), from the
# scan_clk port and from the mux output, latest rising edge.
foreach tree {core apb} {
  set port_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $tree_of $name] || [dict get $tree_of $name] ne $tree} continue
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    lappend port_arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $port_arrivals] == 0} { error "no flop behind the $tree mux" }
  set mux_arrival [get_property [get_pins [dict get $mux_pin $tree]] arrival_max_rise]
  puts $out [format "tree %s flops %d mux %.2f min %.2f mean %.2f max %.2f" $tree [llength $port_arrivals] \
    $mux_arrival [tcl::mathfunc::min {*}$port_arrivals] [mean $port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]
}

proc tree_name {pin_name} {
  if {[dict exists $::tree_of $pin_name]} { return [dict get $::tree_of $pin_name] }
  return none
}

proc describe_end {path_end check} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_kind [expr {[get_property $start_pin is_port] ? "port" : [get_property [get_cells -of_objects $start_pin] ref_name]}]
  set end_kind [expr {[get_property $end_pin is_port] ? "port" : [get_property [get_cells -of_objects $end_pin] ref_name]}]
  # A register start is its data output; its clock pin is the path's first point.
  set points [get_property $path_end points]
  set launch_tree none
  if {![get_property $start_pin is_port]} {
    set launch_cell [get_full_name [get_cells -of_objects $start_pin]]
    foreach pin [get_pins -of_objects [get_cells $launch_cell] -filter "direction == input"] {
      if {[dict exists $::tree_of [get_full_name $pin]]} { set launch_tree [dict get $::tree_of [get_full_name $pin]] }
    }
  }
  set capture_tree none
  if {![get_property $end_pin is_port]} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "direction == input"] {
      if {[dict exists $::tree_of [get_full_name $pin]]} { set capture_tree [dict get $::tree_of [get_full_name $pin]] }
    }
  }
  set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  format "%s %.2f %s %s %s %s %s %s %.2f" $check [get_property $path_end slack] $launch_tree $capture_tree \
    $start_kind $end_kind $start $end $data_delay
}

# Hold ends below the bound, and the worst setup end of every start-end tree pair
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_bound -sort_by_slack]
foreach path_end $hold_ends {
  puts $out [describe_end $path_end hold]
}
set setup_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path_end $setup_ends {
  puts $out [describe_end $path_end setup]
}
close $out
puts "capture at $corner: [llength $hold_ends] hold ends at or below $hold_bound ps, [llength $setup_ends] setup ends, in $out_file"
