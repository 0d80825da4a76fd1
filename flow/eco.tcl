# ECO on the routed database: one mode at one corner

# Each corner is repaired in a session of its own, as sign-off times them,
# because the port delays' reference register is chosen for the corners that
# are loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed parasitics, extracted in a session of their own
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# Scan shift constraints, or the functional ones for a setup step
# The flow repairs the functional mode only. The SDC comes after the
# parasitics, which set its port delays' reference register.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's dont-use list holds for the ECO too, and no cell is made
# smaller for hold, because shift mode does not see the functional paths'
# setup slack that that would spend.
set_dont_use $::env(DONT_USE_CELLS)

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Mean clock arrival at the registers behind a clock mux
proc mean_register_arrival {mux_output} {
  set total 0.0
  set count 0
  foreach pin [get_fanout -from $mux_output -endpoints_only -trace_arcs all] {
    if {![string match */CLK [get_full_name $pin]]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {$::env(ECO_CLOCKS)} {
  # Scan clock into the core tree
  # scan_clk reaches the core clock mux through a placement repair buffer at
  # the far end of a long wire, with a slow edge. The mux's two scan_clk pins
  # then differ by up to 50 ps at SS, which the timer counts against every port
  # path in shift mode. A strong buffer beside the mux restores the edge.
  set core_mux [get_cells u_core_clock_mux._03_]
  set core_scan_pins {}
  foreach pin [get_pins -of_objects [get_cells u_core_clock_mux._03_] -filter "direction == input"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} { set driver_input [get_ports scan_clk] } else {
      set driver_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    if {[get_full_name [get_nets -of_objects $driver_input]] eq "scan_clk"} { lappend core_scan_pins $pin }
  }
  if {[llength $core_scan_pins] != 2} {
    utl::error FLW 952 "found [llength $core_scan_pins] scan_clk pins on u_core_clock_mux, not 2"
  }
  lassign [[$block findInst [get_full_name $core_mux]] getLocation] mux_x mux_y
  insert_buffer -buffer_cell $::env(ECO_SCAN_CLOCK_CELL) -load_pins $core_scan_pins \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 0.27}]] \
    -buffer_name scan_clock_port -net_name scan_clock_port

  # APB tree in shift mode
  # In shift mode scan_clk reaches the APB registers through u_apb_clock_mux
  # about 240 ps (SS) before the core registers, which breaks hold from the
  # APB registers into the core and at the APB output ports. Buffers are strung
  # on the mux's scan_clk pins, beside the mux, until the APB tree leads the
  # core tree by ECO_TREE_LEAD at most. pclk does not pass them. A small lead
  # is kept, because a fully balanced tree needs hold padding from scan_in into
  # the APB chain that the functional bound on that path does not allow.
  set apb_mux [get_cells u_apb_clock_mux._03_]
  set apb_output [get_pins -of_objects $apb_mux -filter "direction == output"]
  set core_output [get_pins -of_objects [get_cells u_core_clock_mux._03_] -filter "direction == output"]
  set scan_pins [get_pins -of_objects [get_nets -of_objects [get_ports scan_clk]] -filter "direction == input"]
  set apb_scan_pins {}
  foreach pin $scan_pins {
    if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $apb_mux]} { lappend apb_scan_pins $pin }
  }
  if {[llength $apb_scan_pins] == 0} {
    utl::error FLW 951 "scan_clk reaches no pin of u_apb_clock_mux directly"
  }
  lassign [[$block findInst [get_full_name $apb_mux]] getLocation] mux_x mux_y
  for {set count 0} {$count < 40} {incr count} {
    set gap [expr {[mean_register_arrival $core_output] - [mean_register_arrival $apb_output]}]
    puts [format "ECO: APB tree %.1f ps ahead of the core tree after %d buffers" $gap $count]
    if {$gap <= $::env(ECO_TREE_LEAD)} break
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $apb_scan_pins \
      -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu + 0.27 * ($count + 1)}]] \
      -buffer_name scan_clock_delay -net_name scan_clock_delay
  }
}

if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  # Functional setup and slew on the extracted wires
  # Routed wires can leave a long port net a few ps short of its estimate,
  # or a slew just past its limit. Only those nets and ends are repaired:
  # slews within ECO_SLEW_MARGIN percent of the limit, and setup ends under
  # ECO_SETUP_MARGIN ps, with no cell moved.
  # The scan enable tree is constant under the mode's case analysis, so the
  # timer gives it no slew and its repair skipped it, but sign-off holds its
  # slews to the limit as well. Its slews are repaired with the case lifted.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -few_cells -verbose
} elseif {[info exists ::env(ECO_CAPTURE)] && $::env(ECO_CAPTURE)} {
  # Capture hold between the two trees
  # In scan capture scan_clk reaches the core registers through
  # u_core_clock_mux and the APB registers through u_apb_clock_mux, and the
  # two trees' offset moves by 11 to 12 ps between SS and FF. The ends
  # launched on one tree and captured on the other (synchronizer first stages,
  # access and response words) get delay cells on their data pins until each
  # holds ECO_CAPTURE_MARGIN at this corner. No other end is touched.
  set ::tree_of {}
  foreach {tree mux} {core u_core_clock_mux._03_ apb u_apb_clock_mux._03_} {
    set mux_output [get_pins -of_objects [get_cells $mux] -filter "direction == output"]
    if {[llength $mux_output] != 1} {
      utl::error FLW 953 "clock mux $mux not found"
    }
    foreach pin [get_fanout -from $mux_output -endpoints_only -trace_arcs all] {
      dict set ::tree_of [get_full_name [get_cells -of_objects $pin]] $tree
    }
  }
  proc cell_tree {pin} {
    if {[get_property $pin is_port]} { return none }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::tree_of $name]} { return [dict get $::tree_of $name] }
    return none
  }
  set padded 0
  for {set round 1} {1} {incr round} {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                        -slack_max $::env(ECO_CAPTURE_MARGIN)] {
      set start_pin [get_property $path_end startpoint]
      set launch [cell_tree $start_pin]
      set end_pin [get_property $path_end endpoint]
      set capture [cell_tree $end_pin]
      # A register end that lies behind neither mux would escape the step.
      if {($launch eq "none" && ![get_property $start_pin is_port])
          || ($capture eq "none" && ![get_property $end_pin is_port])} {
        utl::error FLW 955 "[get_full_name $end_pin] is below $::env(ECO_CAPTURE_MARGIN) ps on no known clock tree"
      }
      if {$launch eq "none" || $capture eq "none" || $launch eq $capture} continue
      lappend short $end_pin
    }
    puts [format "ECO: capture round %d, %d ends between the trees below %s ps" $round [llength $short] \
      $::env(ECO_CAPTURE_MARGIN)]
    if {[llength $short] == 0} break
    if {$round > $::env(ECO_CAPTURE_ROUNDS)} {
      utl::error FLW 954 "[llength $short] capture ends between the trees still below $::env(ECO_CAPTURE_MARGIN) ps"
    }
    foreach end_pin $short {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $end_pin]]] getLocation] end_x end_y
      insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $end_pin] \
        -location [list [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}]] \
        -buffer_name capture_hold -net_name capture_hold
      incr padded
    }
  }
  puts "ECO: $padded capture delay cells"
} else {
  # Hold repair of the ends that still miss
  # The margin is set just under zero, so that ends that meet hold are left as
  # they are.
  repair_timing -hold -hold_margin -0.001 -skip_size_down {*}$::env(ECO_REPAIR_ARGS) -verbose
}

# Only new and resized cells are legalized, so routed neighbours stay where
# they are.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [lindex [dict get $existing $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name]} {
    $inst setPlacementStatus [lindex [dict get $existing $name] 0]
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Nets on those cells are routed again from their guides.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "ECO: wires of $rerouted nets taken up"
global_route -end_incremental

# Fill, detailed route, supplies
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
