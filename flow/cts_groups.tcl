# Scheduled register groups of clk_core
# Each entry is a group name, its target offset against the nominal tree (ps
# at SS on global routes, negative for early) and the pattern of its register
# instances. The figures that choose them are in the specification's clock
# section: each group is the side of a one-cycle feedback class whose paths
# into it and out of it are unequal.
set ::scheduled_groups {
  offset_copies   -50 {^u_frame_aligner\.u_byte_rotator\.g_(coarse|fine)\[}
  compare_control -40 {^u_history\.(compare_row|compare_valid|primed|priming)(\[|\$)}
}
