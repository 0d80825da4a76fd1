# Scheduled register groups of clk_core
# Each entry is a group name, its target offset against the nominal tree (ps
# at SS on global routes, negative for early) and the pattern of its register
# instances. The specification's clock section gives the feedback classes that
# chose it: the lock offset's copies feed the 512 rotator selects, and the
# paths that load them have slack to give.
set ::scheduled_groups {
  offset_copies   -50 {^u_frame_aligner\.u_byte_rotator\.g_(coarse|fine)\[}
}
