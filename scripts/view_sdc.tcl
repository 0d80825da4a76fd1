# One mode's SDC read on the final netlist, for the check of the hand-off views

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design dfr_top

# The port budgets follow the built tree, as at sign-off.
set ::clock_tree_built 1

puts "== read_sdc"
read_sdc $::env(VIEW_SDC)
puts "== end read_sdc"

proc unconstrained_endpoints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set count 0
  set names {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } else {
      set listing 0
    }
  }
  if {[llength $names] != $count} {
    error "check_setup listed [llength $names] of $count unconstrained endpoints"
  }
  return $names
}

puts "unconstrained_as_read [llength [unconstrained_endpoints]]"

# Clock gates held open
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a clock gate reads as unconstrained, while
# sign-off times them. The constant moves from the scan_en port onto the SE
# pins of the flops, so the gates pass the clock and the flops stay in shift.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
set held_as_read [dict create]
foreach pin $gate_enables {
  dict set held_as_read [get_full_name $pin] [sta::pin_sim_logic_value $pin]
}
if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] \
    -filter "lib_pin_name == SE"]
}

# What is left must be held constant by the mode or bounded by set_max_delay.
set left [unconstrained_endpoints]
puts "unconstrained_gates_open [llength $left]"
foreach name $left {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[dict exists $held_as_read $name]} {
    set value [dict get $held_as_read $name]
  } else {
    set value [sta::pin_sim_logic_value $pin]
  }
  if {$value in {0 1}} {
    puts "endpoint $name held"
    continue
  }
  set bounded 0
  foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      set bounded 1
    }
  }
  puts "endpoint $name [expr {$bounded ? "bounded" : "free"}]"
}
puts "== end classification"
