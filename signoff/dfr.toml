# Bangkok-DFR sign-off: flat, one level, release 1.0
include = ["signoff/dfr.limits.toml", "signoff/dfr_block.toml"]
design = "design.json"

[files]
synth = "build/synth/dfr_top.v"
def = "build/layout/final/dfr_top.def"
gds = "build/layout/final/dfr_top.gds"
