# Die and core, and the row utilization they give

source $::env(FLOW_DIR)/dont_use.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_width $width
    set macro_height $height
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$macro_count != $::env(HISTORY_MACROS)} {
  utl::error FLW 901 "expected $::env(HISTORY_MACROS) history macros, found $macro_count"
}

set utilization $::env(FLOORPLAN_ROW_UTILIZATION)
set margin $::env(FLOORPLAN_MARGIN)
set halo $::env(MACRO_ROWS_HALO_Y)
set row_height 0.27
set site_width 0.054

# Held outline
# The die is release 1.0's, derived then from its cell area so that cells fill
# 48% of the rows outside the halos. The chip's floorplan places sixteen blocks
# of it, so a grown netlist fills the band a little more instead.
lassign $::env(FLOORPLAN_DIE_UM) die_width die_height
set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $margin - $die_width) > 0.0005 || abs($core_height + 2 * $margin - $die_height) > 0.0005} {
  utl::error FLW 903 "die $die_width x $die_height um is not a whole number of sites and rows"
}

# The north bank is mirrored, so its M4 pins sit on tracks (pitch 0.048, offset 0.012)
# only when the core top lies 0.072 um above a multiple of 0.048.
if {(round(($margin + $core_height) * 1000) - 72) % 48 != 0} {
  utl::error FLW 904 "core top [expr {$margin + $core_height}] um puts the north bank's pins off the M4 tracks"
}

# A bank of half the macros and four pin channels must fit across the core.
set bank_width [expr {$macro_count / 2 * $macro_width + 4 * $::env(FLOORPLAN_MIN_CHANNEL)}]
if {$core_width < $bank_width} {
  utl::error FLW 902 [format "the banks need a %.1f um core, the die gives %.1f um" $bank_width $core_width]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set band_rows [expr {$core_width * ($core_height - 2 * $macro_height - 2 * $halo)}]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $report [format "band_row_area_um2 %.1f" $band_rows]
puts $report [format "row_utilization_pct %.1f" [expr {100 * $cell_area / $band_rows}]]
puts $report [format "planned_utilization_pct %.1f" [expr {100 * $utilization}]]
close $report
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA), cells [format %.1f $cell_area] um2"
