# Bangkok-DFR sign-off: revision 2, an ECO on the routed release 1.0 layout
include = ["signoff/dfr.limits.toml", "signoff/dfr_block.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/dfr_top.v"
def = "build/eco/layout/final/dfr_top.def"
gds = "build/eco/layout/final/dfr_top.gds"

# The release 1.0 layout is the start, and the ECO adds cells but moves none.
# Fill and decap cells give way where the new cells stand, and the check
# leaves them out.
[frozen]
start = "build/layout/final/dfr_top.def"
keep = ["pins", "pin_order", "outline", "placement"]

# ECO size: nothing moved, and at most about twice the script's own counts
# (57 cells added, 106 nets routed again)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 114

[[goal]]
figure = "nets_rerouted"
max = 212
