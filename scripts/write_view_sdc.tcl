# A mode's SDC for the hand-off, with the port budgets resolved on the layout
# The mode SDC places its port delays with a helper of the sign-off tool that
# picks the register nearest the mean clock arrival. The chip team has no such
# helper, so the constraints are read on the final layout and written back out
# with that register named as each delay's reference pin.
source [file join [file dirname [info script]] layout_timing.tcl]

load_layout SS
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
puts "write_view_sdc: wrote $::env(VIEW_SDC_OUT)"
exit
