# Setup endpoints of clk_core below a slack bound, with their data paths, at one corner
source [file join [file dirname [info script]] layout_timing.tcl]

set corner [setting ENDPOINT_CORNER SS]
set slack_bound [setting ENDPOINT_SLACK_MAX 0]
set out_file [setting ENDPOINT_OUT endpoints.txt]
load_layout $corner

# One line per endpoint, then one line per point of its worst path
set out [open $out_file w]
puts $out "period $::env(CLK_CORE_PERIOD) corner $corner"
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_bound -sort_by_slack]
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out "endpoint [format %.2f [get_property $path_end slack]] $start $end"
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    puts $out "point [format %.2f [get_property $point arrival]] [get_property $pin direction] $cell [get_full_name $pin]"
  }
}
close $out
puts "[llength $path_ends] endpoints at or below $slack_bound ps written to $out_file"
