# Extracted timing of a routed database in one mode, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)

# The extraction drops the router's patches from the database in memory, so
# this session writes nothing but the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# The SDC is read after the parasitics, because its port delays take their
# reference register from the mean clock arrival at the time it is read.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set report [open $::env(REPORTS_DIR)/[file rootname $::env(ECO_SPEF)]_$corner.rpt w]
puts $report [format "%s %s %s setup_wns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f hold_misses %d" \
  [file rootname [file tail $::env(ECO_SDC_FILE)]] $::env(ECO_DB) $corner [worst_slack -max] [worst_slack -min] [total_negative_slack -min] $misses]
close $report
report_checks -path_delay min -group_path_count 3 -digits 1
