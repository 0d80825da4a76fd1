# Spare cell clusters, placed before the clock tree

# The flow sources hooks inside a procedure, and the procedures below share these.
global row_spans occupied band_y_min row_height site_width

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Band rows and the site grid
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set band_x_min 1e12
set band_x_max -1e12
set band_y_min 1e12
set band_y_max -1e12
set row_spans {}
foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend row_spans $y [list [$box xMin] [$box xMax] [$row getOrient]]
  set band_x_min [expr {min($band_x_min, [$box xMin])}]
  set band_x_max [expr {max($band_x_max, [$box xMax])}]
  set band_y_min [expr {min($band_y_min, $y)}]
  set band_y_max [expr {max($band_y_max, [$box yMax])}]
}

# Occupied sites, row by row
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Control region
# The CSR and APB bridge cells hold the register map and the interrupt logic,
# where most fixes land. The middle 80% of them in x and in y makes the box.
set control_x {}
set control_y {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_csr_core.* $name] && ![string match u_apb_bridge.* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend control_x $x
  lappend control_y $y
}
if {[llength $control_x] < 100} {
  utl::error FLW 941 "found only [llength $control_x] CSR and APB bridge cells"
}
proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set control_box [list [percentile $control_x 0.1] [percentile $control_y 0.1] \
  [percentile $control_x 0.9] [percentile $control_y 0.9]]

# Cluster points
# One cluster at the centre of each tile of the band, and one on each of the
# SPARE_CONTROL_CLUSTERS inner tile corners nearest the centre of the control
# region. A fixed count keeps 950 spares whatever the placement: taking the
# corners inside the box gave 10 in release 2.0 and 9 in the first layout of
# release 3.0.
lassign $::env(SPARE_TILES) columns tile_rows
set tile_width [expr {double($band_x_max - $band_x_min) / $columns}]
set tile_height [expr {double($band_y_max - $band_y_min) / $tile_rows}]
set points {}
for {set j 0} {$j < $tile_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend points [list [expr {$band_x_min + ($i + 0.5) * $tile_width}] \
      [expr {$band_y_min + ($j + 0.5) * $tile_height}]]
  }
}
lassign $control_box control_x_min control_y_min control_x_max control_y_max
set control_centre_x [expr {($control_x_min + $control_x_max) / 2.0}]
set control_centre_y [expr {($control_y_min + $control_y_max) / 2.0}]
set corners {}
for {set j 1} {$j < $tile_rows} {incr j} {
  for {set i 1} {$i < $columns} {incr i} {
    set x [expr {$band_x_min + $i * $tile_width}]
    set y [expr {$band_y_min + $j * $tile_height}]
    lappend corners [list [expr {hypot($x - $control_centre_x, $y - $control_centre_y)}] $x $y]
  }
}
foreach corner [lrange [lsort -real -index 0 $corners] 0 [expr {$::env(SPARE_CONTROL_CLUSTERS) - 1}]] {
  lappend points [lrange $corner 1 2]
}

# Free sites
# The site nearest to the point within SPARE_SEARCH_ROWS rows either side,
# in a gap of the row wide enough for the cell.
proc free_gaps {y} {
  set gaps {}
  foreach span [dict get $::row_spans $y] {
    lassign $span low high
    set busy {}
    if {[dict exists $::occupied $y]} {
      set busy [lsort -integer -index 0 [dict get $::occupied $y]]
    }
    set start $low
    foreach interval $busy {
      lassign $interval busy_low busy_high
      if {$busy_high <= $start || $busy_low >= $high} {
        continue
      }
      if {$busy_low > $start} {
        lappend gaps [list $start $busy_low $span]
      }
      set start [expr {max($start, $busy_high)}]
    }
    if {$start < $high} {
      lappend gaps [list $start $high $span]
    }
  }
  return $gaps
}

proc nearest_site {target_x target_y width} {
  set best {}
  set best_distance 1e12
  set target_row [expr {int(($target_y - $::band_y_min) / $::row_height)}]
  for {set step -$::env(SPARE_SEARCH_ROWS)} {$step <= $::env(SPARE_SEARCH_ROWS)} {incr step} {
    set y [expr {$::band_y_min + ($target_row + $step) * $::row_height}]
    if {![dict exists $::row_spans $y]} {
      continue
    }
    foreach gap [free_gaps $y] {
      lassign $gap low high span
      set row_x [lindex $span 0]
      set x [expr {max($low, min($high - $width, round($target_x - $width / 2.0)))}]
      set x [expr {$row_x + int(ceil(double($x - $row_x) / $::site_width)) * $::site_width}]
      if {$x + $width > $high} {
        continue
      }
      set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y [lindex $span 2]]
      }
    }
  }
  return $best
}

# Clock root of the free-running tree
# The spare flops join the registers there before the tree is built, so the
# builder balances them with their neighbours.
set root_net [$block findNet [get_full_name [get_nets -of_objects \
  [get_pins -of_objects $root_buffer -filter "direction == output"]]]]
if {$root_net eq "NULL"} {
  utl::error FLW 942 "no clock root net for the spare flops"
}

# Clusters
set cluster 0
set spare_count 0
foreach point $points {
  lassign $point target_x target_y
  set tie_nets {}
  foreach tie_index {0 1} {
    lappend tie_nets [odb::dbNet_create $block [format "spare_c%02d_tie_net%d" $cluster $tie_index]]
  }
  set pin_count 0
  foreach {kind master_name count} $::env(SPARE_CLUSTER) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 943 "spare master $master_name not found"
    }
    set width [$master getWidth]
    for {set index 0} {$index < $count} {incr index} {
      set site [nearest_site $target_x $target_y $width]
      if {$site eq {}} {
        utl::error FLW 944 "no free site for $master_name near cluster $cluster"
      }
      lassign $site x y orient
      set inst [odb::dbInst_create $block $master [format "spare_c%02d_%s_%d" $cluster $kind $index]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      incr spare_count

      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie"} {
          $iterm connect [lindex $tie_nets $index]
        } elseif {$pin eq "CLK"} {
          $iterm connect $root_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [lindex $tie_nets [expr {$pin_count % 2}]]
          incr pin_count
        }
      }
    }
  }
  incr cluster
}
global_connect

# Left alone from here on
# The tie nets and every spare but the flops are kept from repair and resizing
# now. The flops are marked once the tree is built, because the tree builder
# stops on a sink that it may not touch.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] == 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "clusters %d" $cluster]
puts $report [format "spare_cells %d" $spare_count]
puts $report [format "band_um %.3f %.3f %.3f %.3f" [expr {double($band_x_min) / $dbu}] [expr {double($band_y_min) / $dbu}] \
  [expr {double($band_x_max) / $dbu}] [expr {double($band_y_max) / $dbu}]]
puts $report [format "control_box_um %.3f %.3f %.3f %.3f" {*}[lmap value $control_box {expr {double($value) / $dbu}}]]
close $report
puts "Spare cells: $spare_count in $cluster clusters"
