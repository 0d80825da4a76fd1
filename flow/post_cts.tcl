# After the tree: port budgets, macro clock schedule, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare flops
# They are clocked sinks now, so repair may leave them alone like the other spares.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port side of the mux
# The tree builder buffers clk_core to the mux's two clock inputs, a run of a
# few microns, at the cost of two buffer levels. Those buffers are taken out.
set port_buffers {}
set pending [list [get_nets -of_objects [get_ports clk_core]]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend port_buffers [get_full_name $cell]
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}
puts "Clock tree: [llength $port_buffers] buffers taken off the clk_core port"

# Port buffer
# One small buffer stays between the clk_core pin and the mux, so that the
# port drives a single known load.
set mux_clock_pins [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"]
set mux_location [[$block findInst [get_full_name [get_cells -of_objects [lindex $mux_clock_pins 0]]]] getLocation]
insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $mux_clock_pins \
  -location [list [expr {double([lindex $mux_location 0]) / $dbu}] [expr {double([lindex $mux_location 1]) / $dbu + 0.27}]] \
  -buffer_name clock_port -net_name clock_port
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"]]

# Constraints against the built tree
# The port delays count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# Global routes for the schedule
# Against global routes the placement estimate puts the register tree about
# 20 ps early and leaves the macro branches as they are, so the macro schedule
# is timed on global routes, which are redone incrementally after each edit.
# The upper tree keeps to CTS_CLOCK_LAYERS from here on.
set_routing_layers -clock $::env(CTS_CLOCK_LAYERS)
global_route
estimate_parasitics -global_routing

# Nominal tree
set ::scheduled_cells {}
set ::macro_names {}
foreach cell [get_cells -filter "ref_name == $::env(HISTORY_MACRO)"] {
  dict set ::macro_names [get_full_name $cell] 1
}

proc nominal_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::macro_names $cell_name] || [dict exists $::scheduled_cells $cell_name]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

puts [format "Clock tree: nominal arrival %.1f ps on global routes before the macros" [nominal_arrival]]

# Ungated levels of the tree
# The mux is found by name: its output cell is the one whose loads lie outside
# the mux. Every net from there down through buffers alone carries the
# free-running clock.
set root_pin {}
foreach cell [get_cells *u_core_clock_mux*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![string match *u_core_clock_mux* [get_full_name $load]]} { set root_pin $output }
  }
}
if {$root_pin eq ""} {
  utl::error FLW 942 "no output of the core clock mux found"
}

proc ungated_taps {root_pin} {
  set block [ord::get_db_block]
  set taps {}
  set pending [list $root_pin]
  while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -of_objects $driver]
    if {[regexp {^(macro|sched)_} [get_full_name $net]]} continue
    set bbox [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
    lappend taps [list [get_full_name $net] [get_property $driver arrival_max_rise] \
      [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend pending [get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $taps
}

# Register group schedule
# The groups are hung before the macros, whose passes then check the macro
# slices against the nominal tree as these groups leave it.
# Each group in cts_groups.tcl is split by the leaf net that clocks it now, so
# every cluster stays local. An early cluster gets a buffer of its own beside
# its registers, fed from the ungated tap that brings it closest to the
# target, with the same prediction as the macros. A late cluster gets delay
# buffers in series on its own branch until it reaches the target. No late
# sink may pass CTS_GROUP_INSERTION_LIMIT.
source [file join [file dirname [info script]] cts_groups.tcl]
set group_tolerance $::env(CTS_GROUP_TOLERANCE)
set insertion_limit $::env(CTS_GROUP_INSERTION_LIMIT)
set register_pins [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
set group_pins {}
foreach {group offset pattern} $::scheduled_groups {
  foreach pin $register_pins {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp $pattern $cell_name]} {
      dict lappend group_pins $group $pin
      dict set ::scheduled_cells $cell_name $group
    }
  }
  if {![dict exists $group_pins $group]} {
    utl::error FLW 943 "clock group $group matches no register"
  }
}

proc pin_centroid {pins} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / [llength $pins]}]
    set y [expr {$y + double($pin_y) / [llength $pins]}]
  }
  list $x $y
}

set nominal [nominal_arrival]
set group_results {}
set outside {}
set stage_delay 30.0
foreach {group offset pattern} $::scheduled_groups {
  set target [expr {$nominal + $offset}]
  set clusters {}
  foreach pin [dict get $group_pins $group] {
    dict lappend clusters [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {leaf pins} $clusters {
    incr index
    lassign [pin_centroid $pins] x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set name sched_${group}_$index
    if {$offset < 0} {
      global_route -start_incremental
      insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins -location $location \
        -buffer_name $name -net_name $name
      global_route -end_incremental
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
        -filter "direction == output"]]
      set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
      set stage 25.0
      set per_micron 0.3
      set tried {}
      set best {}
      for {set try 1} {$try <= 6} {incr try} {
        set choice {}
        foreach tap [ungated_taps $root_pin] {
          lassign $tap net arrival tap_x tap_y
          if {[dict exists $tried $net]} continue
          set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
          set predicted [expr {$arrival + $stage + $per_micron * $distance}]
          if {$choice eq "" || abs($predicted - $target) < abs([lindex $choice 1] - $target)} {
            set choice [list $net $predicted $arrival $distance]
          }
        }
        if {$choice eq ""} break
        lassign $choice net predicted arrival distance
        dict set tried $net 1
        global_route -start_incremental
        disconnect_pin [get_nets -of_objects $buffer_input] $buffer_input
        connect_pin [get_nets $net] $buffer_input
        global_route -end_incremental
        estimate_parasitics -global_routing
        set error [expr {[mean_arrival $pins] - $target}]
        puts [format "Clock tree: group %s cluster %d (%d pins) from %s reaches %+.1f against the target" \
          $group $index [llength $pins] $net $error]
        if {$best eq "" || abs($error) < abs([lindex $best 1])} { set best [list $net $error] }
        if {abs($error) <= $group_tolerance} break
        set stage [expr {[mean_arrival $pins] - $arrival - $per_micron * $distance}]
      }
      if {[get_full_name [get_nets -of_objects $buffer_input]] ne [lindex $best 0]} {
        global_route -start_incremental
        disconnect_pin [get_nets -of_objects $buffer_input] $buffer_input
        connect_pin [get_nets [lindex $best 0]] $buffer_input
        global_route -end_incremental
        estimate_parasitics -global_routing
      }
      set_dont_touch $buffer
      set_dont_touch [get_nets -of_objects [lindex $pins 0]]
    } else {
      set stages 0
      while {$stages < 4 && [mean_arrival $pins] + $stage_delay / 2 < $target} {
        set latest 0.0
        foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
        if {$latest + $stage_delay > $insertion_limit} break
        set before [mean_arrival $pins]
        incr stages
        global_route -start_incremental
        insert_buffer -buffer_cell $::env(CTS_GROUP_DELAY_CELL) -load_pins $pins -location $location \
          -buffer_name ${name}_$stages -net_name ${name}_$stages
        global_route -end_incremental
        estimate_parasitics -global_routing
        set stage_delay [expr {[mean_arrival $pins] - $before}]
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
          -filter "direction == output"]]
        set buffer_name [get_full_name $buffer]
        set latest 0.0
        foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
        # A stage that takes a sink past the limit is taken out again.
        if {$latest > $insertion_limit} {
          if {![string match sched_* $buffer_name]} {
            utl::error FLW 944 "clock group $group: $buffer_name is not a delay stage of the schedule"
          }
          global_route -start_incremental
          remove_buffers $buffer_name
          global_route -end_incremental
          estimate_parasitics -global_routing
          incr stages -1
          break
        }
        set_dont_touch $buffer
      }
      # The cluster's own net is held only once its last stage is in, since a
      # held net takes no further stage.
      if {$stages > 0} {
        set_dont_touch [get_nets -of_objects [lindex $pins 0]]
      }
      puts [format "Clock tree: group %s cluster %d (%d pins) gets %d delay stages, %+.1f against the target" \
        $group $index [llength $pins] $stages [expr {[mean_arrival $pins] - $target}]]
    }
    set error [expr {[mean_arrival $pins] - $target}]
    if {abs($error) > $group_tolerance} {
      dict lappend outside $group [format "%d:%+.1f" $index $error]
      utl::warn FLW 945 [format "clock group %s cluster %d ends %+.1f ps from its target" $group $index $error]
    }
  }
  dict set group_results $group [list [llength [dict get $group_pins $group]] [dict size $clusters] $target]
}

# Macro clock schedule
# Each slice's four macro clock gates get a buffer of their own at the mouth of
# the macros' pin channels, and a second buffer next to the ungated net that feeds them, so
# the tree sees one short stub wherever the feed is taken. The feed net is
# chosen to bring the clock pins CTS_MACRO_EARLY ps ahead of the nominal tree.
# A try predicts the pins' arrival as the net's own plus a stage delay and a
# wire delay per micron, and each timed try corrects the stage delay. Hanging
# the macros loads the tree a little, so the slices are checked again against
# the new nominal arrival until all lie in the window.
set early $::env(CTS_MACRO_EARLY)
set tolerance $::env(CTS_MACRO_TOLERANCE)
set buffer_cell [lindex $::env(CTS_BUF_LIST) end]
set center_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set slices {}
set sinks {}
foreach name $::macro_clock_pins gate_pin $::macro_gate_pins {
  if {![regexp {u_ram_s(\d)_[rp](\d)} $name -> slice row]} {
    utl::error FLW 941 "history macro $name has no slice and row in its name"
  }
  dict lappend slices $slice $gate_pin
  dict lappend sinks $slice $name
}

proc place_near {inst_name tap_x tap_y x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {5.0 * $dbu}]
  set distance [expr {max(1.0, abs($x - $tap_x) + abs($y - $tap_y))}]
  set share [expr {min(1.0, $step / $distance)}]
  set inst [$block findInst $inst_name]
  $inst setLocation [expr {round($tap_x + $share * ($x - $tap_x))}] \
    [expr {round($tap_y + $share * ($y - $tap_y))}]
  $inst setPlacementStatus PLACED
}

proc hang_feed {feed_name net tap_x tap_y x y} {
  set buffer_input [get_pins -of_objects [get_cells $feed_name] -filter "direction == input"]
  set current [get_nets -of_objects $buffer_input]
  if {$current ne "" && [get_full_name $current] ne $net} {
    disconnect_pin $current $buffer_input
  }
  if {$current eq "" || [get_full_name $current] ne $net} {
    connect_pin [get_nets $net] $buffer_input
  }
  place_near $feed_name $tap_x $tap_y $x $y
}

set buffers {}
set results {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set nominal [nominal_arrival]
  set taps [ungated_taps $root_pin]
  set moved 0
  foreach slice [lsort [dict keys $slices]] {
    set pins [get_pins [dict get $slices $slice]]
    set macro_pins [get_pins [dict get $sinks $slice]]
    set target [expr {$nominal - $early}]
    if {[dict exists $buffers $slice] && abs([mean_arrival $macro_pins] - $target) <= $tolerance} continue
    incr moved

    set x 0
    set y 0
    foreach pin $pins {
      lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }

    set stage 25.0
    set per_micron 0.3
    set tried {}
    set timed {}
    for {set try 1} {$try <= 8} {incr try} {
      set choice {}
      foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if {[dict exists $tried $net]} continue
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set predicted [expr {$arrival + $stage + $per_micron * $distance}]
        if {$choice eq "" || abs($predicted - $target) < abs([lindex $choice 1] - $target)} {
          set choice [list $net $predicted $arrival $distance $tap_x $tap_y]
        }
      }
      if {$choice eq ""} break
      lassign $choice net predicted arrival distance tap_x tap_y
      dict set tried $net 1

      global_route -start_incremental
      if {![dict exists $buffers $slice]} {
        foreach pin $pins { connect_pin [get_nets $net] $pin }
        set inward [expr {$y < $center_y ? 3 * $dbu : -3 * $dbu}]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y + $inward) / $dbu}]] \
          -buffer_name macro_clock_s$slice -net_name macro_clock_s$slice
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
        set channel_buffer [get_cells -of_objects $driver]
        set channel_input [get_pins -of_objects $channel_buffer -filter "direction == input"]
        insert_buffer -buffer_cell $buffer_cell -load_pins $channel_input \
          -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
          -buffer_name macro_feed_s$slice -net_name macro_feed_s$slice
        set feed_driver [get_pins -of_objects [get_nets -of_objects $channel_input] -filter "direction == output"]
        dict set buffers $slice [list [get_full_name [get_cells -of_objects $feed_driver]] \
          [get_full_name $channel_buffer]]
      }
      set feed_name [lindex [dict get $buffers $slice] 0]
      hang_feed $feed_name $net $tap_x $tap_y $x $y
      global_route -end_incremental
      estimate_parasitics -global_routing

      set reached [mean_arrival $macro_pins]
      set error [expr {$reached - $target}]
      puts [format "Clock tree: pass %d slice %s try %d from %s reaches %.1f (%+.1f)" \
        $pass $slice $try $net $reached $error]
      lappend timed [list $net [expr {abs($error)}] $tap_x $tap_y]
      if {abs($error) <= $tolerance} break
      set stage [expr {$reached - $arrival - $per_micron * $distance}]
    }

    # Between two levels of the tree the two buffers' sizes set the rest.
    set channel_name [lindex [dict get $buffers $slice] 1]
    set sizes [list [get_property [get_cells $feed_name] ref_name] [get_property [get_cells $channel_name] ref_name]]
    set best [list [lindex [lsort -real -index 1 $timed] 0] $sizes]
    if {[lindex $best 0 1] > $tolerance} {
      foreach tap [lrange [lsort -real -index 1 $timed] 0 1] {
        lassign $tap net gap tap_x tap_y
        foreach feed_cell $::env(CTS_BUF_LIST) {
          foreach channel_cell $::env(CTS_BUF_LIST) {
            global_route -start_incremental
            hang_feed $feed_name $net $tap_x $tap_y $x $y
            replace_cell [get_cells $feed_name] [lindex [get_lib_cells */$feed_cell] 0]
            replace_cell [get_cells $channel_name] [lindex [get_lib_cells */$channel_cell] 0]
            global_route -end_incremental
            estimate_parasitics -global_routing
            set error [expr {[mean_arrival $macro_pins] - $target}]
            puts [format "Clock tree: pass %d slice %s from %s through %s and %s (%+.1f)" \
              $pass $slice $net $feed_cell $channel_cell $error]
            if {abs($error) < [lindex $best 0 1]} {
              set best [list [list $net [expr {abs($error)}] $tap_x $tap_y] [list $feed_cell $channel_cell]]
            }
            if {abs($error) <= $tolerance} break
          }
          if {abs([lindex $best 0 1]) <= $tolerance} break
        }
        if {abs([lindex $best 0 1]) <= $tolerance} break
      }
    }
    lassign $best tap sizes
    lassign $tap net gap tap_x tap_y
    global_route -start_incremental
    hang_feed $feed_name $net $tap_x $tap_y $x $y
    replace_cell [get_cells $feed_name] [lindex [get_lib_cells */[lindex $sizes 0]] 0]
    replace_cell [get_cells $channel_name] [lindex [get_lib_cells */[lindex $sizes 1]] 0]
    global_route -end_incremental
    estimate_parasitics -global_routing
    dict set results $slice $net
  }
  if {$moved == 0} break
}

# Late gated branches
# The tree builder hangs a clock gate on the level where its registers would
# sit and builds the gate's own branch of two levels below it, so a gate's
# registers can land a level later than the rest, and the schedule's buffers
# then load the levels above. Once the schedule is in, a gate whose registers'
# mean arrival lies more than CTS_GATE_LATE after the nominal arrival has its
# clock pin moved to the ungated tap that brings them back to the nominal, by
# the same prediction as the groups. One pass only, since every move loads a
# tap that other sinks share. Macro gates belong to the macro schedule.
set gate_late $::env(CTS_GATE_LATE)
set nominal [nominal_arrival]
set late_gates {}
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  set gate_clock [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
  if {[get_full_name $gate_clock] in $::macro_gate_pins} continue
  set gated [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -flat -endpoints_only]
  if {[llength $gated] == 0} continue
  if {[mean_arrival $gated] - $nominal > $gate_late} { lappend late_gates [list $gate_clock $gated] }
}
foreach entry $late_gates {
  lassign $entry gate_clock gated
  set name [get_full_name [get_cells -of_objects $gate_clock]]
  lassign [[$block findITerm [get_full_name $gate_clock]] getAvgXY] found x y
  set branch [expr {[mean_arrival $gated] - [get_property $gate_clock arrival_max_rise]}]
  set per_micron 0.3
  set current [get_full_name [get_nets -of_objects $gate_clock]]
  set tried [list $current]
  set best [list $current [expr {[mean_arrival $gated] - $nominal}]]
  puts [format "Clock tree: gate %s registers %+.1f against the nominal arrival" $name [lindex $best 1]]
  for {set try 1} {$try <= 6} {incr try} {
    set choice {}
    foreach tap [ungated_taps $root_pin] {
      lassign $tap net arrival tap_x tap_y
      if {$net in $tried} continue
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set predicted [expr {$arrival + $per_micron * $distance + $branch}]
      if {$choice eq "" || abs($predicted - $nominal) < abs([lindex $choice 1] - $nominal)} {
        set choice [list $net $predicted $arrival $distance]
      }
    }
    if {$choice eq ""} break
    lassign $choice net predicted arrival distance
    lappend tried $net
    global_route -start_incremental
    disconnect_pin [get_nets -of_objects $gate_clock] $gate_clock
    connect_pin [get_nets $net] $gate_clock
    global_route -end_incremental
    estimate_parasitics -global_routing
    set error [expr {[mean_arrival $gated] - $nominal}]
    puts [format "Clock tree: gate %s from %s, registers %+.1f" $name $net $error]
    if {abs($error) < abs([lindex $best 1])} { set best [list $net $error] }
    if {abs($error) <= $group_tolerance} break
    set branch [expr {[mean_arrival $gated] - $arrival - $per_micron * $distance}]
  }
  if {[get_full_name [get_nets -of_objects $gate_clock]] ne [lindex $best 0]} {
    global_route -start_incremental
    disconnect_pin [get_nets -of_objects $gate_clock] $gate_clock
    connect_pin [get_nets [lindex $best 0]] $gate_clock
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

set nominal [nominal_arrival]
set group_report [open $::env(REPORTS_DIR)/register_clock.rpt w]
puts $group_report [format "nominal_ps %.1f" $nominal]
puts $group_report "group registers clusters arrival_ps offset_ps latest_ps outside_tolerance"
dict for {group figures} $group_results {
  lassign $figures count cluster_count target
  set pins [dict get $group_pins $group]
  set latest 0.0
  foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
  set missed [expr {[dict exists $outside $group] ? [join [dict get $outside $group] ,] : "none"}]
  puts $group_report [format "%s %d %d %.1f %+.1f %.1f %s" $group $count $cluster_count [mean_arrival $pins] \
    [expr {[mean_arrival $pins] - $nominal}] $latest $missed]
}
close $group_report

set nominal [nominal_arrival]
set schedule [open $::env(REPORTS_DIR)/macro_clock.rpt w]
puts $schedule [format "nominal_ps %.1f" $nominal]
puts $schedule "slice buffer net arrival_ps offset_ps"
foreach slice [lsort [dict keys $slices]] {
  foreach name [dict get $buffers $slice] {
    set buffer [get_cells $name]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  set reached [mean_arrival [get_pins [dict get $sinks $slice]]]
  puts $schedule [format "%s %s %s %.1f %+.1f" $slice [join [dict get $buffers $slice] ,] \
    [dict get $results $slice] $reached [expr {$reached - $nominal}]]
}
close $schedule
global_route -start_incremental
detailed_placement
global_route -end_incremental
write_db $::env(RESULTS_DIR)/4_1_scheduled.odb

# Repair goes by placement estimates, as in the rest of the clock tree stage.
estimate_parasitics -placement

# Constraints again, against the scheduled tree
# The port delays name the register nearest the mean arrival. Chosen before
# the schedule, it can be one that a group then hangs early, and hold repair
# pads every input port for the difference (an offset copy 46 ps early cost
# about 2,600 buffers on the rx and thru_in inputs in route-08). So the SDC is
# read again now, and a scheduled reference stops the stage.
source $::env(CTS_SDC_FILE)
set reference_cell [get_full_name [get_cells -of_objects [lindex [at_mean_arrival clk_core] 3]]]
if {[dict exists $::scheduled_cells $reference_cell] || [dict exists $::macro_names $reference_cell]} {
  utl::error FLW 951 "port budgets reference $reference_cell, a scheduled sink"
}
puts "Clock tree: port budgets reference $reference_cell"

# Timing repair
# Setup and hold are repaired at both corners, hold with HOLD_SLACK_MARGIN.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
