# One-cycle feedback paths of clk_core on the layout, at one corner
source [file join [file dirname [info script]] layout_timing.tcl]

set corner [setting FEEDBACK_CORNER SS]
load_layout $corner

# Register groups by instance name; the first pattern that matches wins
set patterns {
  tag_stage         {^u_slice_tracker\.tag_}
  bip_word          {u_bip8_accumulator\.word_parity}
  bip_control       {u_bip8_accumulator\.word_(locked|first|last)}
  bip_accumulator   {u_bip8_accumulator\.accumulator}
  bip_history       {u_bip8_accumulator\.}
  lock_state        {^u_frame_aligner\.(state|offset|misses)(\[|\$|$)}
  rotator_pending   {^u_frame_aligner\.u_byte_rotator\.fine_pending}
  offset_copies     {^u_frame_aligner\.u_byte_rotator\.g_(coarse|fine)\[}
  window            {^u_frame_aligner\.window_(newer|older)}
  rotator_coarse    {^u_frame_aligner\.u_byte_rotator\.coarse\[}
  rotator_fine      {^u_frame_aligner\.u_byte_rotator\.aligned\[}
  new_word          {^u_history\.g_slice\[\d+\]\.new_word_held}
  compare_control   {^u_history\.(compare_row|compare_valid|primed|priming)}
  change_map        {^u_history\.(change_map|ev_change)}
  tti               {^u_history\.(tti_|ev_tti_accepted)}
  counter_increment {_counter\.increment_q}
  counter_count     {(_counter\.count|^u_csr_core\.(fas_err|oof|lof)_count)\[}
  counter_snapshot  {(_counter\.snapshot|^u_csr_core\.(fas_err|oof|lof)_snapshot)\[}
}

# Classes: the pairs of launch and capture groups that make up each loop
set classes {
  bip {
    {tag_stage bip_word} {bip_word bip_accumulator} {bip_control bip_accumulator}
    {bip_accumulator bip_accumulator} {bip_accumulator bip_history} {bip_word bip_history}
  }
  lock {
    {lock_state lock_state} {lock_state rotator_pending} {lock_state offset_copies}
    {rotator_pending offset_copies} {offset_copies rotator_coarse} {offset_copies rotator_fine}
    {window rotator_coarse} {rotator_coarse rotator_fine}
  }
  history {
    {macros change_map} {macros tti} {new_word change_map} {new_word tti}
    {compare_control change_map} {compare_control tti} {change_map change_map} {tti tti}
  }
  counters {
    {counter_increment counter_count} {counter_count counter_count} {counter_count counter_snapshot}
  }
}

set clock_pins {}
set data_pins {}
set counts {}
foreach cell [all_registers -cells -rise_clock clk_core] {
  if {[get_property $cell ref_name] eq [setting HISTORY_MACRO fakeram_256x128]} continue
  set name [get_full_name $cell]
  set group rest
  foreach {candidate pattern} $patterns {
    if {[regexp $pattern $name]} {
      set group $candidate
      break
    }
  }
  dict incr counts $group
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend clock_pins $group $pin
    } else {
      dict lappend data_pins $group $pin
    }
  }
}
foreach {group pattern} $patterns {
  if {![dict exists $counts $group]} { error "no register matches group $group ($pattern)" }
}

# The macros launch as one group: read data leaves every macro clock pin
set macro_cells [get_cells -filter "ref_name == [setting HISTORY_MACRO fakeram_256x128]"]
dict set counts macros [llength $macro_cells]
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend clock_pins macros $pin
    } else {
      dict lappend data_pins macros $pin
    }
  }
}

proc worst {from to delay} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return none }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open [setting FEEDBACK_OUT feedback_$corner.txt] w]
puts $out "# corner class launch capture launch_count capture_count setup_ps hold_ps worst_setup_start worst_setup_end"
dict for {class pairs} $classes {
  foreach pair $pairs {
    lassign $pair launch capture
    set setup [worst [dict get $clock_pins $launch] [dict get $data_pins $capture] max]
    set hold [worst [dict get $clock_pins $launch] [dict get $data_pins $capture] min]
    if {$setup eq "none" || $hold eq "none"} { error "no path from $launch to $capture" }
    puts $out [format "%s %s %s %s %d %d %s %s %s %s" $corner $class $launch $capture \
      [dict get $counts $launch] [dict get $counts $capture] [lindex $setup 0] [lindex $hold 0] \
      [lindex $setup 1] [lindex $setup 2]]
  }
}

# Every capture group against the rest of the design: an offset d on the group
# moves its incoming paths by +d and its outgoing paths by -d, and its own
# loop not at all.
set all_clock [concat {*}[dict values $clock_pins] [all_inputs]]
set all_data [concat {*}[dict values $data_pins] [all_outputs]]
puts $out "# corner group - - count - in_setup_ps out_setup_ps self_setup_ps in_hold_ps out_hold_ps self_hold_ps"
foreach group [dict keys $patterns] {
  set own_clock [dict get $clock_pins $group]
  set own_data [dict get $data_pins $group]
  set own [dict create]
  foreach pin [concat $own_clock $own_data] { dict set own [get_full_name $pin] 1 }
  set other_clock {}
  foreach pin $all_clock {
    if {![dict exists $own [get_full_name $pin]]} { lappend other_clock $pin }
  }
  set other_data {}
  foreach pin $all_data {
    if {![dict exists $own [get_full_name $pin]]} { lappend other_data $pin }
  }
  set row [list $corner $group - - [dict get $counts $group] -]
  foreach delay {max min} {
    foreach {from to} [list $other_clock $own_data $own_clock $other_data $own_clock $own_data] {
      set result [worst $from $to $delay]
      lappend row [expr {$result eq "none" ? "none" : [lindex $result 0]}]
    }
  }
  puts $out [join $row " "]
}
close $out
puts "feedback_paths: [dict size $classes] classes at $corner"
exit
