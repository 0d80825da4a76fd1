# gatesyn script for dfr_top at the slow corner (SS, 0.63 V, 100 C)
# Run from the project root: gatesyn tools/synth.tcl
# Environment: SYNTH_DIR, SYNTH_SDC, TCM_LEVELS (empty keeps the RTL default),
# SYNTH_RTL (default rtl/*.sv), SYNTH_VT (default "L R"), SYNTH_THREADS, FLOW_HOME,
# SYNTH_DEFINES (names for the RTL's `ifdef), SYNTH_MACRO (history macro cell).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set out_dir [setting SYNTH_DIR build/synth]
set tcm_levels [setting TCM_LEVELS ""]
set sdc_file [setting SYNTH_SDC constraints/func.sdc]
set rtl_files [setting SYNTH_RTL [lsort [glob rtl/*.sv]]]
set threshold_tags [setting SYNTH_VT "L R"]
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count [setting SYNTH_THREADS 4]

# Libraries
# LVT comes first, so it sets the units and gives the flops.
set vt_names {L LVT R RVT SL SLVT}
foreach tag $threshold_tags {
    set vt [dict get $vt_names $tag]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/[setting SYNTH_MACRO fakeram_256x128].lib

# Cells
# Flops must have an SDFH twin for the scan swap in layout, so only DFFHQN
# stays. DFFHQx4 has none, and neither do the falling-edge, set/reset and
# latch cells. Flops other than LVT are barred so the swap keeps one family.
# The platform's own exclusions (the xp sizes) are kept to match layout.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Constant outputs
# Each constant output gets a tie cell of its own, so layout can cut the
# scan_out ties and drive those ports from the chains.
set_tie_cells -per_port

# Design
set rtl_options {-top dfr_top -ignore_assertions}
if {$tcm_levels ne ""} {
    lappend rtl_options -parameter TCM_LEVELS=$tcm_levels
}
foreach name [setting SYNTH_DEFINES ""] {
    lappend rtl_options -define $name=1
}
read_rtl {*}$rtl_options $rtl_files

# Registers
# Every register of the RTL stays under its own name and polarity, equal ones
# included, so the replicated lock-offset registers are not merged and the
# sign-off register match can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Modules are kept only as groups for the per-unit count, and logic is still
# optimised across them. The clock muxes keep a real border, so the mux gates
# carry their instance name into the flat netlist.
set_keep_hierarchy -all -across
set_keep_hierarchy clock_mux

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/dfr_top.v
write_netlist $out_dir/dfr_top.units.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/electrical.txt

# Per-unit cell count
# Leaf cells are summed through the module tree of the grouped netlist, for
# each instance directly under dfr_top.
set modules {}
set module ""
set source [open $out_dir/dfr_top.units.v r]
while {[gets $source line] >= 0} {
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
        set module [string trimleft $name \\]
        dict set modules $module {}
    } elseif {$module ne "" && [regexp {^\s+(\\?\S+)\s+(\\?\S+)\s*\($} $line -> type instance]} {
        dict lappend modules $module [list [string trimleft $type \\] [string trimleft $instance \\]]
    }
}
close $source

proc leaf_cells {modules module} {
    set count 0
    foreach child [dict get $modules $module] {
        set type [lindex $child 0]
        incr count [expr {[dict exists $modules $type] ? [leaf_cells $modules $type] : 1}]
    }
    return $count
}

set units {}
set glue 0
foreach child [dict get $modules dfr_top] {
    lassign $child type instance
    if {[dict exists $modules $type]} {
        dict set units $instance [list $type [leaf_cells $modules $type]]
    } else {
        incr glue
    }
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report "TCM_LEVELS [expr {$tcm_levels eq "" ? "default" : $tcm_levels}]"
puts $report [format "%-28s %-20s %8s" instance module cells]
set total 0
foreach instance [lsort [dict keys $units]] {
    lassign [dict get $units $instance] type count
    puts $report [format "%-28s %-20s %8d" $instance $type $count]
    incr total $count
}
puts $report [format "%-28s %-20s %8d" "(dfr_top glue)" dfr_top $glue]
puts $report [format "%-28s %-20s %8d" total "" [expr {$total + $glue}]]
close $report
