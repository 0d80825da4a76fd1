# Revision 2 on the routed release 1.0 database: MFAS re-learn status and interrupt

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REVISION_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REVISION_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REVISION_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Objects by query
# Registers keep their RTL names through synthesis and layout, so the edit
# finds them by name, and every other object through their pins.
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${pattern}\$" [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 960 "register pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set added {}
set anchored {}

# New cells stand at the mean position of the cells that they connect to.
# Placement legalizes them later without moving anything else.
proc place_near {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 962 "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# A gate from its master, name and input nets, with a new output net
proc gate {master name inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "cannot create $name of $master"
  }
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set output [new_net ${name}_y]
  connect $inst Y $output
  lappend ::added $inst
  return $output
}

# Puts a gate between a register's D pin and its old next-state net. The
# old net becomes the gate's input named by old_pin.
proc patch_next_state {register master name old_pin inputs} {
  set d_pin [$register findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  set output [gate $master $name [concat [list $old_pin $old] $inputs]]
  connect $register D $output
  dict set ::anchored [driver_of $output] $register
  return $output
}

# Cells
# The read data gates are SLVT, because they extend the read multiplexer's
# longest paths.
set tech_cells {
  and4 AND4x1_ASAP7_75t_R and3 AND3x1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R inv INVx1_ASAP7_75t_R
  nand3 NAND3x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R ao21 AO21x1_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R read_or2 OR2x2_ASAP7_75t_SL read_and2 AND2x2_ASAP7_75t_SL
}
proc cell {kind} { dict get $::tech_cells $kind }

# Registers of revision 1 that the change reads or edits
for {set bit 0} {$bit < 10} {incr bit} {
  set word_reg($bit) [register "u_csr_core.access_word\\\[$bit\\\]\\\$_DFF_P_"]
}
set write_n [pin_net [register {u_csr_core.access_write\$_DFF_P_}] QN]
set execute_n [pin_net [register {u_csr_core.execute\$_DFF_P_}] QN]
set strobe2_n [pin_net [register {u_csr_core.access_strobe\[2\]\$_DFF_P_}] QN]
for {set slice 0} {$slice < 4} {incr slice} {
  set bit [expr {20 + $slice}]
  set relearn_n($slice) [pin_net [register "u_slice_tracker.tag_relearn\\\[$slice\\\]\\\$_DFFE_PP_"] QN]
  set wdata_n($bit) [pin_net [register "u_csr_core.access_wdata\\\[$bit\\\]\\\$_DFF_P_"] QN]
  set status_reg($bit) [register "u_csr_core.int_status\\\[$bit\\\]\\\$_DFFE_PP_"]
  set enable_reg($bit) [register "u_csr_core.int_enable\\\[$bit\\\]\\\$_DFFE_PP_"]
}
foreach bit {0 1 17 18 19 20} {
  set rdata_reg($bit) [register "u_csr_core.rsp_rdata\\\[$bit\\\]\\\$_DFF_P_"]
}

# Core reset
# The domain's reset is the AND of the second synchronizer stage and the
# inverted scan_mode, buffered to its loads. The new gates take the net of
# that tree whose driver stands nearest the interrupt registers.
set sync_stage [register {u_core_reset_sync.sample_second\$_DFF_P_}]
set reset_root NULL
foreach iterm [[pin_net $sync_stage QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    foreach load [[pin_net $inst Y] getITerms] {
      if {[string match AND2* [[[$load getInst] getMaster] getName]]} {
        set reset_root [pin_net [$load getInst] Y]
      }
    }
  }
}
if {$reset_root eq "NULL"} {
  utl::error FLW 964 "no reset AND gate behind [$sync_stage getName]"
}
set reset_nets [list $reset_root]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_nets [pin_net $inst Y]
    }
  }
}
lassign [$status_reg(20) getLocation] target_x target_y
set best_distance inf
foreach net $reset_nets {
  lassign [[driver_of $net] getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set reset $net
  }
}
puts [format "ECO: core reset taken from %s, %.1f um from the interrupt registers (%d nets in its tree)" \
  [$reset getName] [expr {$best_distance / double($dbu)}] [llength $reset_nets]]

# Timing before the change
proc report_read_path {file} {
  sta::redirect_file_begin $file
  report_checks -path_delay max -from [get_pins u_csr_core.access_word*/QN] -to [get_pins u_csr_core.rsp_rdata*/D] \
    -format full_clock_expanded -digits 1
  sta::redirect_file_end
}
report_read_path $::env(REPORTS_DIR)/eco_read_path_before.rpt

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# Address taps
# The address registers start the read multiplexer's longest paths, and their
# QN pins are weak, so the new decode hangs on one buffer beside each of them.
foreach bit [lsort -integer [array names word_reg]] {
  set word_n($bit) [gate [cell buf] eco_word_tap_$bit [list A [pin_net $word_reg($bit) QN]]]
  dict set anchored [driver_of $word_n($bit)] $word_reg($bit)
}

# Address decode of the executed access
# Bits 9:3 and 0 are zero for ID (word 0), STATUS (word 2) and INT_ENABLE (word 4).
set high_a [gate [cell and4] eco_word_high_a [list A $word_n(9) B $word_n(8) C $word_n(7) D $word_n(6)]]
set high_b [gate [cell and4] eco_word_high_b [list A $word_n(5) B $word_n(4) C $word_n(3) D $word_n(0)]]
set word_base [gate [cell and2] eco_word_base [list A $high_a B $high_b]]
set read_base [gate [cell and2] eco_read_base [list A $word_base B $write_n]]
set word_1 [gate [cell inv] eco_word_bit1 [list A $word_n(1)]]
set word_2 [gate [cell inv] eco_word_bit2 [list A $word_n(2)]]
set read_id_n [gate [cell nand3] eco_read_id_n [list A $read_base B $word_n(2) C $word_n(1)]]
set read_id [gate [cell inv] eco_read_id [list A $read_id_n]]
set read_status_n [gate [cell nand3] eco_read_status_n [list A $read_base B $word_n(2) C $word_1]]

# INT_ENABLE write, executed and out of reset
set enable_word [gate [cell and3] eco_enable_word [list A $word_base B $word_2 C $word_n(1)]]
set write_live [gate [cell nor3] eco_write_live [list A $write_n B $execute_n C $reset]]
set enable_write_n [gate [cell nand2] eco_enable_write_n [list A $enable_word B $write_live]]
set strobe2 [gate [cell inv] eco_strobe2 [list A $strobe2_n]]

# Re-learn entry and the new INT_STATUS and INT_ENABLE bits
# relearn_last follows tag_relearn with the reset, and an entry is tag_relearn
# high while relearn_last is low. A set wins over a W1C, as for every other
# INT_STATUS bit, so the set is ORed after the old next state.
foreach slice {0 1 2 3} {
  set bit [expr {20 + $slice}]
  set last_next [gate [cell nor2] eco_relearn_last_next_$slice [list A $reset B $relearn_n($slice)]]
  set last [odb::dbInst_create $block [$db findMaster [cell flop]] "u_csr_core.relearn_last\\\[$slice\\\]\$_DFF_P_"]
  lappend added $last
  connect $last D $last_next
  connect $last CLK [pin_net $status_reg($bit) CLK]
  connect $last SE [pin_net $status_reg($bit) SE]
  set last_n [new_net eco_relearn_last_n_$slice]
  connect $last QN $last_n
  set new_flop($slice) $last

  patch_next_state $status_reg($bit) [cell ao21] eco_status_next_$bit B [list A1 $last_n A2 $last_next]

  # The written value takes the data bit where strobe 2 is set, else keeps
  # the register. Both come inverted from QN, so the mux gives the inverse.
  set kept_n [gate [cell ao22] eco_enable_mux_$bit \
    [list A1 $strobe2 A2 $wdata_n($bit) B1 $strobe2_n B2 [pin_net $enable_reg($bit) QN]]]
  set written [gate [cell nor2] eco_enable_set_$bit [list A $enable_write_n B $kept_n]]
  patch_next_state $enable_reg($bit) [cell or2] eco_enable_next_$bit A [list B $written]
}

# Read data: STATUS[20:17] and the ID revision
foreach slice {0 1 2 3} {
  set bit [expr {17 + $slice}]
  set status_bit [gate [cell nor2] eco_read_relearn_$slice [list A $read_status_n B $relearn_n($slice)]]
  patch_next_state $rdata_reg($bit) [cell read_or2] eco_rdata_next_$bit A [list B $status_bit]
}
patch_next_state $rdata_reg(0) [cell read_and2] eco_rdata_next_0 A [list B $read_id_n]
patch_next_state $rdata_reg(1) [cell read_or2] eco_rdata_next_1 A [list B $read_id]

# Scan
# Each new register goes into the chain of the INT_STATUS register of its
# slice, just ahead of it, on the same clock leaf and scan enable. Its scan
# input takes the net that fed that register, and the register then shifts
# from the new one.
foreach slice {0 1 2 3} {
  set next_in_chain $status_reg([expr {20 + $slice}])
  set si_pin [$next_in_chain findITerm SI]
  set chain_net [$si_pin getNet]
  $si_pin disconnect
  connect $new_flop($slice) SI $chain_net
  connect $next_in_chain SI [pin_net $new_flop($slice) QN]
}

# Placement
# A gate in front of a D pin stands at its register, so that the old
# next-state path, the register's own and often its critical one, gains one
# gate and no wire. The other gates are placed in the order made, so that each
# sees its placed drivers.
dict for {inst register} $anchored {
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  if {![dict exists $anchored $inst]} {
    place_near $inst
  }
}

# Hold on the changed paths
# The new and edited next-state pins are the only functional ends whose paths
# changed. Each is padded with delay buffers beside its pin until its hold
# slack on the placement estimate clears the margin. The moved scan inputs
# are judged in shift mode after routing.
estimate_parasitics -placement
set ends {}
foreach slice {0 1 2 3} {
  lappend ends $new_flop($slice) $status_reg([expr {20 + $slice}]) $enable_reg([expr {20 + $slice}])
}
foreach bit {0 1 17 18 19 20} {
  lappend ends $rdata_reg($bit)
}
set margin $::env(REVISION_HOLD_MARGIN)
set pad_count 0
set hold_report [open $::env(REPORTS_DIR)/eco_hold_pads.rpt w]
foreach register $ends {
  set pin [get_pins "[string map {\\ {}} [$register getName]]/D"]
  set slack [get_property $pin slack_min]
  set pads 0
  while {$slack < $margin && $pads < 8} {
    lassign [$register getLocation] x y
    insert_buffer -buffer_cell $::env(REVISION_DELAY_CELL) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold
    incr pads
    incr pad_count
    set slack [get_property $pin slack_min]
  }
  puts $hold_report [format "%-50s pads %d hold_slack_ps %.1f" [get_full_name $pin] $pads $slack]
}
close $hold_report
puts "ECO: $pad_count hold pads"

# Only the new cells are legalized, into the gaps that the fill left.
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name]} {
    $inst setPlacementStatus [dict get $existing $name]
  } else {
    lappend changed $inst
  }
}
global_connect

set summary [open $::env(REPORTS_DIR)/eco_cells.rpt w]
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts $summary [format "%-44s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $summary
puts "ECO: [llength $changed] cells added, [llength $added] of them for the function"

# Routing
# Nets on the new cells are routed again from their guides.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} continue
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: [llength $rerouted] nets to route"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/5_route.odb
