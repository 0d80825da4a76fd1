# Bangkok-DFR derivative with eight 256 x 256 history macros, at 1.25 GHz: flat, one level
include = ["signoff/dfr_m8_1g25.limits.toml", "signoff/dfr_block.toml"]
design = "design_m8.json"

# the derivative builds in a folder of its own
[files]
synth = "build/m8/synth/dfr_top.v"
def = "build/m8/layout/final/dfr_top.def"
gds = "build/m8/layout/final/dfr_top.gds"

# modes, with clk_core at 1.25 GHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "800" }

# scan capture: scan_clk on both trees with scan_en low
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_CORE_PERIOD = "800" }

# history macros: our model replaces the kit's OR-ing write
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

# Release 1.0's layout, the frozen check's start, holds the 256 x 128 macro,
# so its views are loaded to read that layout. The derivative has none.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# power at the workload
[power]
mode = "func"
workload = "test=workload"

# Power at the workload: at most 104 mW, the goal of the 1.25 GHz grade
[[goal]]
figure = "power_mw"
max = 104

# Deliberate faults of the paired history: a late or missing macro enable and
# a write that drops the other row's half are caught by the bench; a gate left
# open, or a macro enabled in more cycles than its accesses, changes no
# function and is caught by the gate activity check
[[fault]]
patch = "tests/faults/paired_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/paired_gate_no_readout.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/paired_gate_no_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/paired_write_loses_half.patch"
fails = "bench"

[[fault]]
name = "paired_gate_always_open"
patch = "tests/faults/paired_gate_always_open.patch"
command = "make m8-gate-activity"
says = "GATE ACTIVITY FAIL"

# A macro enabled in more cycles than its accesses, caught by the gate
# activity check against the accesses it counts from the bench's traffic
[[fault]]
name = "paired_gate_widened"
patch = "tests/faults/paired_gate_widened.patch"
command = "make m8-gate-activity"
says = "GATE ACTIVITY FAIL"

# The paired organization on its own: both rows of a macro written in one
# frame, readouts between them, and stale halves after lock
[[extra_bench]]
top = "history_pair_tb"
files = ["tests/benches/history_pair_tb.sv"]
plusargs = []
