# Scheduled clock groups on the layout at one corner: offsets and the slack of
# the paths that start and end at their sinks, as built and on the nominal tree
source [file join [file dirname [info script]] layout_timing.tcl]
source [setting LAYOUT_GROUPS [file join [file dirname [info script]] .. flow cts_groups.tcl]]

set corner [setting OFFSET_CORNER SS]
load_layout $corner

proc worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { error "no $delay path between the given pins" }
  get_property [lindex $paths 0] slack
}

# Read side starts at the clock pin, write side ends at address, data and enables.
proc macro_slack {clock_pin} {
  set data {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend data $pin }
  }
  list [worst max -from $clock_pin] [worst min -from $clock_pin] [worst max -to $data] [worst min -to $data]
}

set groups [macro_clock_groups]
set scheduled {}
dict for {group pins} $groups {
  foreach pin $pins { dict set scheduled [get_full_name $pin] $group }
}

# Register groups, and the nominal tree of the unscheduled clk_core registers
set register_groups {}
set late {}
set early {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[dict exists $scheduled [get_full_name $pin]]} continue
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set group ""
  foreach {candidate offset pattern} $::scheduled_groups {
    if {[regexp $pattern $cell_name]} { set group $candidate }
  }
  if {$group ne ""} {
    dict lappend register_groups $group $pin
    continue
  }
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set nominal_late [mean $late]
set nominal_early [mean $early]
foreach {group offset pattern} $::scheduled_groups {
  if {![dict exists $register_groups $group]} { error "scheduled group $group matches no register" }
}

# Sinks behind each slice's scheduled buffers
# Every clock pin that the buffers named macro_feed_sN drive, through the
# macros' clock gates, must be one of that slice's macro clock pins, so the
# table accounts for every scheduled sink.
proc clock_sinks {output} {
  set found {}
  foreach pin [get_fanout -from $output -flat -endpoints_only] {
    if {![get_property $pin is_clock]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend found {*}[clock_sinks [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

set sinks {}
foreach cell [get_cells macro_feed_s*] {
  if {![regexp {macro_feed_s(\d)} [get_full_name $cell] -> slice]} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [clock_sinks $output] {
    set name [get_full_name $pin]
    if {![dict exists $scheduled $name] || [dict get $scheduled $name] ne "macro_s$slice"} {
      error "scheduled buffer [get_full_name $cell] drives $name, which is not a clock pin of macro_s$slice"
    }
    dict set sinks $name $slice
  }
}
if {[dict size $sinks] != [dict size $scheduled]} {
  error "[dict size $sinks] of [dict size $scheduled] macro clock pins hang on the scheduled buffers"
}

# Scheduled tree as built, and the same macros on the nominal tree
# Sign-off times propagated clocks, where a latency set on a pin is not used,
# so the nominal case is derived per macro. Moving a clock pin from its own
# arrival to the registers' mean arrival shifts the launch of its read paths
# and the capture of its write paths by that difference, late arrivals for
# read setup and write hold and early ones for read hold and write setup.
# Common-path pessimism is taken as unchanged.
set rows {}
dict for {group pins} $groups {
  set late_times {}
  set figures {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend late_times $late
    lassign [macro_slack $pin] read_setup read_hold write_setup write_hold
    set late_shift [expr {$nominal_late - $late}]
    set early_shift [expr {$nominal_early - $early}]
    lappend figures [list $read_setup $read_hold $write_setup $write_hold \
      [expr {$read_setup - $late_shift}] [expr {$read_hold + $early_shift}] \
      [expr {$write_setup + $early_shift}] [expr {$write_hold - $late_shift}]]
  }
  set offset [expr {[mean $late_times] - $nominal_late}]
  set spread [expr {[tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$late_times]}]
  set worst_figures {}
  for {set index 0} {$index < 8} {incr index} {
    lappend worst_figures [tcl::mathfunc::min {*}[lmap row $figures { lindex $row $index }]]
  }
  dict set rows $group [list [llength $pins] $offset $spread {*}$worst_figures]
}

# Register groups as built, and on the nominal tree
# The group's mean arrival stands for each of its registers, so the nominal
# figures are good to the group's spread. Paths inside the group do not move
# with its offset and are left out.
set all_clock [all_inputs]
set all_data [all_outputs]
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  lappend all_clock $pin
  foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {![get_property $data is_clock]} { lappend all_data $data }
  }
}
dict for {group pins} $register_groups {
  set own {}
  set own_data {}
  foreach pin $pins {
    dict set own [get_full_name $pin] 1
    foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $data is_clock]} continue
      dict set own [get_full_name $data] 1
      lappend own_data $data
    }
  }
  set other_clock {}
  foreach pin $all_clock {
    if {![dict exists $own [get_full_name $pin]]} { lappend other_clock $pin }
  }
  set other_data {}
  foreach pin $all_data {
    if {![dict exists $own [get_full_name $pin]]} { lappend other_data $pin }
  }
  set late_times [lmap pin $pins { get_property $pin arrival_max_rise }]
  set late_shift [expr {$nominal_late - [mean $late_times]}]
  set early_shift [expr {$nominal_early - [mean [lmap pin $pins { get_property $pin arrival_min_rise }]]}]
  set start_setup [worst max -from $pins -to $other_data]
  set start_hold [worst min -from $pins -to $other_data]
  set end_setup [worst max -from $other_clock -to $own_data]
  set end_hold [worst min -from $other_clock -to $own_data]
  set offset [expr {[mean $late_times] - $nominal_late}]
  set spread [expr {[tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$late_times]}]
  dict set rows $group [list [llength $pins] $offset $spread $start_setup $start_hold $end_setup $end_hold \
    [expr {$start_setup - $late_shift}] [expr {$start_hold + $early_shift}] \
    [expr {$end_setup + $early_shift}] [expr {$end_hold - $late_shift}]]
}

set out [open [setting OFFSET_OUT offset_table_$corner.txt] w]
puts $out [format "# nominal_late_ps %.1f nominal_early_ps %.1f" $nominal_late $nominal_early]
puts $out "# corner group sinks offset_ps spread_ps read_setup read_hold write_setup write_hold\
  read_setup_nominal read_hold_nominal write_setup_nominal write_hold_nominal"
dict for {group row} $rows {
  puts $out [format "%s %s %d %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $corner $group {*}$row]
}
close $out
puts "offset_table: [dict size $rows] groups, [dict size $sinks] macro sinks at $corner"
exit
