# Clock tree preparation for clk_core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The platform prices clock wires at about 51 ohm/um. The tree's upper levels
# run on M5 to M7 (CTS_CLOCK_LAYERS), so M5's figure is used instead.
set_wire_rc -clock -layer M5

# Clock mux at the clk_core pin
# The mux cell that drives the core clock is moved next to the clk_core pin
# (middle of the west edge), so the trunk starts there and runs east along the band.
set clock_port [$block findBTerm clk_core]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set inset [expr {$dbu}]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set mux_x [expr {min(max($port_x, [$core xMin] + $inset), [$core xMax] - 4 * $inset)}]
set mux_y [expr {min(max($port_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
set mux_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] \
  -filter "direction == input"] 0]
set mux_cell [get_cells -of_objects $mux_pin]
if {![string match *u_core_clock_mux* [get_full_name $mux_cell]]} {
  utl::error FLW 931 "clk_core drives [get_full_name $mux_cell], not the core clock mux"
}
set mux_inst [$block findInst [get_full_name $mux_cell]]
$mux_inst setLocation $mux_x $mux_y
$mux_inst setPlacementStatus PLACED

# Select inverter of the mux
# The mux's select inverter stays beside the select logic, far from the pin.
# Its output gets a repeater a third of the way along, because the select is
# held constant in both modes, so timing repair never sees that net's slew.
foreach cell [get_cells *u_core_clock_mux*] {
  if {[get_full_name $cell] eq [get_full_name $mux_cell]} continue
  set select_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set select_location [[$block findInst [get_full_name $cell]] getLocation]
  set repeater_x [expr {([lindex $select_location 0] * 2.0 + $mux_x) / 3.0 / $dbu}]
  set repeater_y [expr {([lindex $select_location 1] * 2.0 + $mux_y) / 3.0 / $dbu}]
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -net $select_net \
    -location [list $repeater_x $repeater_y] -buffer_name clock_select -net_name clock_select
}

# Root buffer
# The mux cell (OA222x2) is too weak for the trunk, so a strong buffer beside
# it drives the run east to the tree's first level.
set mux_output [get_pins -of_objects $mux_cell -filter "direction == output"]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [get_nets -of_objects $mux_output] \
  -location [list [expr {double($mux_x) / $dbu + 1.0}] [expr {double($mux_y) / $dbu}]] \
  -buffer_name clock_root -net_name clock_root
set root_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $mux_output] \
  -filter "direction == input"]]
set_dont_touch $root_buffer
detailed_placement

# History macro clock gates
# Each macro is clocked through its own clock gate. The tree builder would
# balance the gates with the registers, so each gate's clock pin is taken off
# the net here and hung on an earlier level of the built tree in post_cts.tcl,
# where the macro pin behind the gate is what the schedule times.
set macro_names {}
foreach cell [get_cells -filter "ref_name == $::env(HISTORY_MACRO)"] {
  dict set macro_names [get_full_name $cell] 1
}
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend macro_clock_pins $pin
  }
}
if {[llength $macro_clock_pins] != $::env(HISTORY_MACROS)} {
  utl::error FLW 932 "expected $::env(HISTORY_MACROS) history macro clock pins, found [llength $macro_clock_pins]"
}
set ::macro_clock_pins {}
set ::macro_gate_pins {}
foreach pin $macro_clock_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  if {[llength $driver] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
    utl::error FLW 933 "history macro clock pin [get_full_name $pin] is not driven by a clock gate"
  }
  set gate_clock [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
  lappend ::macro_clock_pins [get_full_name $pin]
  lappend ::macro_gate_pins [get_full_name $gate_clock]
  disconnect_pin [get_nets -of_objects $gate_clock] $gate_clock
}
puts "Clock tree: [llength $::macro_gate_pins] macro clock gates held off the tree"

# Gates of the macros and the counters
# The wrapper's ICGx2 LVT takes 90 to 130 ps at SS to a macro pin, too slow
# for the macro schedule, and behind it the counters' branches came out 10 ps
# later than the rest of the tree, which the builder then followed. These
# gates get a stronger SLVT cell of the same function.
set resized 0
foreach pattern $::env(CTS_FAST_GATE_PATTERNS) {
  foreach cell [get_cells $pattern -filter "ref_name =~ ICG*"] {
    replace_cell $cell [lindex [get_lib_cells */$::env(CTS_FAST_GATE_CELL)] 0]
    incr resized
  }
}
if {$resized != $::env(HISTORY_MACROS) + 4} {
  utl::error FLW 934 "expected [expr {$::env(HISTORY_MACROS) + 4}] macro and counter clock gates, found $resized"
}
detailed_placement

# Spare cells
source [file join [file dirname [info script]] spare_cells.tcl]
