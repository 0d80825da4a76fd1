# clk_core tree at SS: insertion, skew, port registers and scheduled offsets

source [file join [file dirname [info script]] layout_timing.tcl]
source [setting LAYOUT_GROUPS [file join [file dirname [info script]] .. flow cts_groups.tcl]]

proc late {pin} { get_property $pin arrival_max_rise }
proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc measure {} {
  set clock clk_core

  # Scheduled sinks: macro clock pins by slice, and the register groups
  set groups [macro_clock_groups]
  set scheduled {}
  dict for {group pins} $groups {
    foreach pin $pins { dict set scheduled [get_full_name $pin] $pin }
  }
  set macro_count [dict size $scheduled]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $scheduled $name]} continue
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set group ""
    foreach {candidate offset pattern} $::scheduled_groups {
      if {[regexp $pattern $cell_name]} { set group $candidate }
    }
    if {$group ne ""} {
      dict lappend groups $group $pin
      dict set scheduled $name $pin
    } else {
      dict set registers $name $pin
    }
  }
  foreach {group offset pattern} $::scheduled_groups {
    if {![dict exists $groups $group]} { error "scheduled group $group matches no register" }
  }
  if {[dict size $registers] == 0} {
    error "$clock reaches no register"
  }

  # Port registers: clk_core registers that start or end a path at a data port
  set skipped [setting CLOCK_REPORT_SKIP_PORTS "core_rst_n presetn scan_mode scan_en"]
  set clock_sources {}
  foreach source [get_clocks *] {
    foreach port [get_property $source sources] { dict set clock_sources [get_full_name $port] 1 }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_sources $name] || $name in $skipped} continue
    lappend inputs $port
  }
  set ports {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      set name [get_full_name $clock_pin]
      if {[dict exists $registers $name]} { dict set ports $name [dict get $registers $name] }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} { dict set ports $name $pin }
  }

  # Through-bus flops
  set through {}
  dict for {name pin} $registers {
    if {[string match *u_through_bus* $name]} { dict set through $name $pin }
  }

  set late_times [lmap pin [dict values $registers] { late $pin }]
  set middle_times [lmap pin [dict values $registers] { middle $pin }]
  set result [dict create]
  dict set result registers [dict size $registers]
  dict set result port_registers [dict size $ports]
  dict set result through_bus_registers [dict size $through]
  dict set result macro_clock_pins $macro_count
  dict set result scheduled_sinks [dict size $scheduled]
  set all_late [concat $late_times [lmap pin [dict values $scheduled] { late $pin }]]
  dict set result insertion_max_ps [tcl::mathfunc::max {*}$all_late]
  dict set result insertion_min_ps [tcl::mathfunc::min {*}$all_late]
  dict set result register_late_min_ps [tcl::mathfunc::min {*}$late_times]
  dict set result register_late_max_ps [tcl::mathfunc::max {*}$late_times]
  dict set result skew_ps [expr {[tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$late_times]}]
  set nominal [mean $late_times]
  dict set result nominal_late_ps $nominal
  set mean_arrival [mean $middle_times]
  dict set result mean_arrival_ps $mean_arrival

  set spread 0.0
  set worst_port ""
  dict for {name pin} $ports {
    set gap [expr {[middle $pin] - $mean_arrival}]
    if {abs($gap) > abs($spread)} {
      set spread $gap
      set worst_port $name
    }
  }
  dict set result port_spread_ps $spread
  dict set result port_worst $worst_port
  if {[dict size $through]} {
    set through_late [lmap pin [dict values $through] { late $pin }]
    dict set result through_bus_late_min_ps [tcl::mathfunc::min {*}$through_late]
    dict set result through_bus_late_max_ps [tcl::mathfunc::max {*}$through_late]
  }

  # Clock gates ahead of the macro pins: stages of the tree, reported for
  # their lead on the nominal tree
  set gates {}
  dict for {group pins} [macro_clock_groups] {
    foreach pin $pins {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      if {![string match ICG* [get_property $cell ref_name]]} continue
      set gate_clock [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
      dict set gates [get_full_name $cell] [list [late $gate_clock] [expr {[late $gate_clock] - $nominal}]]
    }
  }
  dict set result macro_gates $gates

  set offsets {}
  foreach group [lsort [dict keys $groups]] {
    set times [lmap pin [dict get $groups $group] { late $pin }]
    dict set offsets $group [list [llength $times] [mean $times] \
      [expr {[mean $times] - $nominal}] [tcl::mathfunc::max {*}$times]]
  }
  dict set result groups $offsets
  return $result
}

proc judge {result} {
  set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
  set skew_limit [setting CLOCK_SKEW_LIMIT 80]
  set spread_limit [setting CLOCK_PORT_SPREAD_LIMIT 30]
  set offset_limit [setting CLOCK_OFFSET_LIMIT 120]
  set checks {}

  set value [dict get $result insertion_max_ps]
  lappend checks [list insertion [expr {$value <= $insertion_limit}] \
    [format "insertion max %.1f ps, limit %s (every sink, macro clock pins included)" $value $insertion_limit]]
  set value [dict get $result skew_ps]
  lappend checks [list skew [expr {$value <= $skew_limit}] \
    [format "skew %.1f ps over %d unscheduled registers, limit %s" $value [dict get $result registers] $skew_limit]]
  set value [dict get $result port_spread_ps]
  lappend checks [list port_spread [expr {[dict get $result port_registers] > 0 && abs($value) <= $spread_limit}] \
    [format "port registers %d, farthest %+.1f ps from the mean arrival %.1f ps, limit %s (%s)" \
      [dict get $result port_registers] $value [dict get $result mean_arrival_ps] $spread_limit \
      [dict get $result port_worst]]]
  dict for {group figures} [dict get $result groups] {
    lassign $figures count arrival offset latest
    lappend checks [list offset_$group [expr {abs($offset) <= $offset_limit}] \
      [format "%s: %d pins at %.1f ps, offset %+.1f ps against the nominal %.1f ps, limit +-%s" \
        $group $count $arrival $offset [dict get $result nominal_late_ps] $offset_limit]]
  }
  return $checks
}

proc write_summary {result checks channel} {
  foreach key {registers port_registers through_bus_registers macro_clock_pins scheduled_sinks insertion_max_ps
    insertion_min_ps register_late_min_ps register_late_max_ps skew_ps nominal_late_ps mean_arrival_ps
    port_spread_ps through_bus_late_min_ps through_bus_late_max_ps} {
    if {[dict exists $result $key]} {
      set value [dict get $result $key]
      if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.1f $value]
      }
      puts $channel "$key $value"
    }
  }
  dict for {gate figures} [dict get $result macro_gates] {
    lassign $figures arrival lead
    puts $channel [format "macro_gate %s arrival_ps %.1f against_nominal_ps %+.1f" $gate $arrival $lead]
  }
  dict for {group figures} [dict get $result groups] {
    lassign $figures count arrival offset latest
    puts $channel [format "offset_%s_ps %.1f" $group $offset]
  }
  set failed 0
  foreach check $checks {
    lassign $check name pass text
    puts $channel "check_$name [expr {$pass ? "pass" : "fail"}]"
    if {!$pass} { incr failed }
  }
  puts $channel "clock_report [expr {$failed ? "fail" : "pass"}]"
  return $failed
}

if {[catch {
  load_layout SS
  set result [measure]
  set checks [judge $result]
} message]} {
  puts "clock_report: FAIL, could not measure: $message"
  exit 2
}

puts "clk_core tree at SS, late arrivals with derates"
foreach check $checks {
  lassign $check name pass text
  puts [format "%-4s %s" [expr {$pass ? "PASS" : "FAIL"}] $text]
}
set failed [write_summary $result $checks stdout]
if {[setting CLOCK_REPORT_OUT ""] ne ""} {
  set channel [open $::env(CLOCK_REPORT_OUT) w]
  write_summary $result $checks $channel
  close $channel
}
exit [expr {$failed ? 1 : 0}]
