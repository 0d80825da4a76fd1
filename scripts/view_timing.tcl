# Port timing of the routed block at one corner, for the check of its Liberty view

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design dfr_top
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set arcs [open $::env(VIEW_ARCS) w]

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Input constraints
# Each data input is timed like the view's writer does it: the worst margin
# over every check that the input reaches, per capture clock and input edge,
# with the derates of the SDC and without its clock uncertainty. Setup is
# data delay minus the capture clock's early latency plus the setup time, and
# hold is the late latency minus the early data delay plus the hold time.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst [dict create]
      set ends [find_timing_paths -${edge}_from $port -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {[$end is_output_delay]} {
          puts $arcs "through $name [get_full_name [$end pin]] $edge $side"
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          puts $arcs "unclocked $name [get_full_name [$end pin]] $edge $side"
          continue
        }
        set start [[[$end path] start_path] arrival]
        set data [expr {[$end data_arrival_time] - $start}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set margin [expr {$data - $latency + [$end margin]}]
        } else {
          set margin [expr {$latency - $data + [$end margin]}]
        }
        set clock_name [get_name $clock]
        if {![dict exists $worst $clock_name] || $margin > [dict get $worst $clock_name]} {
          dict set worst $clock_name $margin
        }
      }
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      dict for {clock_name margin} $worst {
        puts $arcs "$kind $name $clock_name $edge [ps $margin]"
      }
    }
  }
}

# Clock to output
# The view's delay arcs come without the derates, because the top derates a
# macro's delay arcs as it does any cell's. The late arc is compared with the
# latest arrival and the early one with the earliest.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set macros [get_lib_cells -quiet */fakeram*]
if {[llength $macros]} {
  set_timing_derate -cell_delay -early 1.0 $macros
  set_timing_derate -cell_delay -late 1.0 $macros
}
worst_slack -max
worst_slack -min

foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $arcs "load $name [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]"
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {max min} {
    set latest [dict create]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*Filter*" $tag]} continue
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } $tag -> clock_name clock_edge]} continue
        set clock [sta::find_clock $clock_name]
        if {$clock eq "NULL"} continue
        set delay [expr {[$path arrival] - [$clock time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]}]
        set key [list $clock_name $clock_edge $edge]
        if {![dict exists $latest $key]} {
          dict set latest $key $delay
        } elseif {$side eq "max"} {
          dict set latest $key [expr {max($delay, [dict get $latest $key])}]
        } else {
          dict set latest $key [expr {min($delay, [dict get $latest $key])}]
        }
      }
      $paths finish
    }
    set kind [expr {$side eq "max" ? "late" : "early"}]
    dict for {key delay} $latest {
      lassign $key clock_name clock_edge edge
      puts $arcs "$kind $name $clock_name $clock_edge $edge [ps $delay]"
    }
  }
}

close $arcs
