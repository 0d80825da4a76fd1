# History macro banks, pin channels and port pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::floorplan_dbu $dbu
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  return [expr {$value / double($::floorplan_dbu)}]
}

# history macros
set macro_master $::env(HISTORY_MACRO)
set macro_count $::env(HISTORY_MACROS)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {u_ram_s([0-3])_[rp]([0-3])} [$inst getName] -> slice row]} {
    utl::error FLW 921 "history macro [$inst getName] has no slice and row in its name"
  }
  dict set macros $slice,$row $inst
}
if {[dict size $macros] != $macro_count} {
  utl::error FLW 922 "found [dict size $macros] of the $macro_count history macros"
}

set master [[dict get $macros 0,0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set north_top [expr {[$core yMax] - $macro_height}]
set south_bottom [$core yMin]

if {$macro_count == 16} {
  set channel [expr {($core_width - 8 * $macro_width) / 4}]
  set channel [expr {$channel - $channel % 2}]
  set pair_pitch [expr {2 * $macro_width + $channel}]
  puts "Floorplan: pin channels [microns $channel] um"

  # Banks: slices 0 and 1 north, 2 and 3 south, four adjacent macros a slice. Each pair
  # faces its pins into one channel, pairs stand back to back, and clock, address and
  # control pins (top of the LEF) face the band.
  dict for {key inst} $macros {
    lassign [split $key ,] slice row
    set position [expr {4 * ($slice % 2) + $row}]
    set pair [expr {$position / 2}]
    set member [expr {$position % 2}]
    set x [expr {[$core xMin] + $pair * $pair_pitch + $member * ($macro_width + $channel)}]
    if {$slice < 2} {
      set y $north_top
      set orientation [expr {$member == 0 ? "R180" : "MX"}]
    } else {
      set y $south_bottom
      set orientation [expr {$member == 0 ? "MY" : "R0"}]
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orientation -exact
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      utl::error FLW 923 "[$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
    }
  }
  foreach inst [dict values $macros] {
    $inst setPlacementStatus LOCKED
  }

  # Channels carry pin access only, so no cell is placed in them.
  foreach bottom [list $south_bottom $north_top] {
    for {set pair 0} {$pair < 4} {incr pair} {
      set left [expr {[$core xMin] + $pair * $pair_pitch + $macro_width}]
      odb::dbBlockage_create $block $left $bottom [expr {$left + $channel}] \
        [expr {$bottom + $macro_height}]
    }
  }
} else {
  # Four wide macros a bank, each with its pins west into a channel of its
  # own, so no two pin edges share a channel: slices 0 and 1 north, 2 and 3
  # south, pair 0 of a slice west of pair 1. Clock, address and control pins
  # face the band (R0 south, MX north).
  set channel [expr {($core_width - 4 * $macro_width) / 4}]
  set channel [expr {$channel - $channel % 2}]
  set column_pitch [expr {$macro_width + $channel}]
  puts "Floorplan: pin channels [microns $channel] um"

  dict for {key inst} $macros {
    lassign [split $key ,] slice pair
    set column [expr {2 * ($slice % 2) + $pair}]
    set x [expr {[$core xMin] + $column * $column_pitch + $channel}]
    if {$slice < 2} {
      set y $north_top
      set orientation MX
    } else {
      set y $south_bottom
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orientation -exact
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      utl::error FLW 923 "[$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
    }
  }
  foreach inst [dict values $macros] {
    $inst setPlacementStatus LOCKED
  }

  foreach bottom [list $south_bottom $north_top] {
    for {set column 0} {$column < 4} {incr column} {
      set left [expr {[$core xMin] + $column * $column_pitch}]
      odb::dbBlockage_create $block $left $bottom [expr {$left + $channel}] \
        [expr {$bottom + $macro_height}]
    }
  }
}

# Port pins
# West and east pins stay within the band's height on M4 and M6, at two tracks or
# more apart. Data bits are ordered by bit plane (bit j of all 64 bytes together),
# the way the rotator moves them, and rx_data[k] faces pl_data[k] across the band.
# thru_in[k] faces thru_out[k] on M6.
set band_bottom [expr {$south_bottom + $macro_height + $dbu}]
set band_top [expr {$north_top - $dbu}]

set ::port_bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ::port_bits $base $index
  } else {
    dict set ::port_bits $name {}
  }
}
set ::placed_pins {}

proc bits {base} {
  if {![dict exists $::port_bits $base]} {
    utl::error FLW 924 "port $base is missing"
  }
  set indexes [lsort -integer [dict get $::port_bits $base]]
  if {[llength $indexes] == 0} {
    return [list $base]
  }
  return [lmap index $indexes {format "%s\[%d\]" $base $index}]
}

proc bit_plane_order {base} {
  set names {}
  for {set plane 0} {$plane < 8} {incr plane} {
    for {set byte 0} {$byte < 64} {incr byte} {
      lappend names [format "%s\[%d\]" $base [expr {8 * $byte + $plane}]]
    }
  }
  return $names
}

# Slice of a backward-report bit: 16-bit groups hold four bits a slice, 4-bit groups
# one bit a slice.
proc report_slice {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    return 0
  }
  set width [llength [dict get $::port_bits $base]]
  if {$base eq "pl_mfas"} {
    return [expr {$index / 8}]
  }
  if {$width % 16 == 0} {
    return [expr {($index % 16) / 4}]
  }
  return [expr {$index % 4}]
}

proc pad {names length where} {
  set missing [expr {$length - [llength $names]}]
  set blanks [lrepeat $missing ""]
  if {$where eq "front"} {
    return [concat $blanks $names]
  }
  if {$where eq "back"} {
    return [concat $names $blanks]
  }
  set front [lrepeat [expr {$missing / 2}] ""]
  set back [lrepeat [expr {$missing - $missing / 2}] ""]
  return [concat $front $names $back]
}

proc track_coordinates {layer_name axis low high} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set coordinates [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [lsort -integer [lmap value $coordinates {
    expr {$value >= $low && $value <= $high ? $value : [continue]}
  }]]
}

# Spreads the names evenly over the tracks, the first name at the high end, with
# the same spacing for any list of the same length.
proc place_row {names layer axis edge low high} {
  set tracks [lreverse [track_coordinates $layer $axis $low $high]]
  set count [llength $names]
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    utl::error FLW 925 "$count pins need [expr {2 * $count}] tracks on $layer, found [llength $tracks]"
  }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set slot 0
  foreach name $names {
    if {$name ne ""} {
      set along [microns [lindex $tracks [expr {$first + $slot * $step}]]]
      set location [expr {$axis eq "y" ? [list $edge $along] : [list $along $edge]}]
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      dict set ::placed_pins $name 1
    }
    incr slot
  }
}

set report_north {}
set report_south {}
foreach base [lsort [dict keys $::port_bits]] {
  if {![string match bwd_* $base]} {
    continue
  }
  foreach name [bits $base] {
    if {$base eq "bwd_strobe" || [report_slice $name] < 2} {
      lappend report_north $name
    } else {
      lappend report_south $name
    }
  }
}
set mfas_north {}
set mfas_south {}
foreach name [bits pl_mfas] {
  if {[report_slice $name] < 2} {
    lappend mfas_north $name
  } else {
    lappend mfas_south $name
  }
}

set west_middle [concat [bits rx_valid] [bits clk_core]]
set east_middle [concat [bits pl_valid] [bits pl_sof] [bits pl_row] [bits pl_lock]]
set head [expr {max([llength $report_north], [llength $mfas_north])}]
set middle [expr {max([llength $west_middle], [llength $east_middle])}]
set tail [expr {max([llength $report_south], [llength $mfas_south])}]

set rx_order [bit_plane_order rx_data]
set pl_order [bit_plane_order pl_data]
set west_m4 [concat [pad $report_north $head front] [lrange $rx_order 0 255] \
  [pad $west_middle $middle center] [lrange $rx_order 256 end] [pad $report_south $tail back]]
set east_m4 [concat [pad $mfas_north $head front] [lrange $pl_order 0 255] \
  [pad $east_middle $middle center] [lrange $pl_order 256 end] [pad $mfas_south $tail back]]

set west_edge [microns [$die xMin]]
set east_edge [microns [$die xMax]]
place_row $west_m4 M4 y $west_edge $band_bottom $band_top
place_row $east_m4 M4 y $east_edge $band_bottom $band_top
place_row [lreverse [bits thru_out]] M6 y $west_edge $band_bottom $band_top
place_row [lreverse [bits thru_in]] M6 y $east_edge $band_bottom $band_top

# South edge on M7, which runs over the south bank: APB and its clock and reset west
# of the middle, core reset and scan east of it.
set apb_side {}
foreach base [lsort [dict keys $::port_bits]] {
  if {[string match apb_* $base]} {
    set apb_side [concat $apb_side [bits $base]]
  }
}
set apb_side [concat $apb_side [bits irq] [bits pclk] [bits presetn]]
set scan_side [concat [bits core_rst_n] [bits scan_clk] [bits scan_mode] [bits scan_en]]
foreach scan_input [bits scan_in] scan_output [bits scan_out] {
  lappend scan_side $scan_input $scan_output
}
set south [concat $apb_side $scan_side]
set south_edge [microns [$die yMin]]
place_row [lreverse $south] M7 x $south_edge [$core xMin] [$core xMax]

set unplaced {}
foreach base [dict keys $::port_bits] {
  foreach name [bits $base] {
    if {![dict exists $::placed_pins $name]} {
      lappend unplaced $name
    }
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 926 "ports without a side: [lrange $unplaced 0 19]"
}
puts "Floorplan: [dict size $::placed_pins] pins placed, macros fixed, [expr {2 * 4}] channels blocked"
