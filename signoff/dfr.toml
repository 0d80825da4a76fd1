# Bangkok-DFR sign-off: flat, one level
include = ["signoff/dfr.limits.toml", "signoff/dfr_block.toml"]
design = "design.json"

[files]
synth = "build/synth/dfr_top.v"
def = "build/layout/final/dfr_top.def"
gds = "build/layout/final/dfr_top.gds"

# The chip's floorplan places sixteen of these blocks, so outline, pins and pin
# order are held to release 1.0's layout, built from its commit.
[frozen]
start = "build/release-1.0/dfr_top.def"
keep = ["outline", "pins", "pin_order"]
reason = "the chip floorplan places sixteen blocks of the release 1.0 outline and pins"

# Deliberate faults of the force_bdi logic (revision 3), each caught by the bench
[[fault]]
patch = "tests/faults/force_bdi_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_read_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_path_unforced.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_tcm_level0_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/force_bdi_outside_strobe.patch"
fails = "bench"

# Deliberate faults of the power-saving clock gates: a late or missing macro
# enable and a counter gate that closes too early are caught by the bench; a
# macro gate left open changes no function and is caught by the gate activity
# check on the workload
[[fault]]
patch = "tests/faults/macro_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/macro_gate_no_readout.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/macro_gate_no_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_gate_no_follow.patch"
fails = "bench"

[[fault]]
name = "macro_gate_always_open"
patch = "tests/faults/macro_gate_always_open.patch"
command = "make gate-activity"
says = "GATE ACTIVITY FAIL"

# Release 3.0 power at the workload: at most 100 mW, and outside the macros at
# least 10% below release 2.1's 36.239 mW (power_mw 150.727 less macro_power_mw
# 114.489 in its sign-off power check, run power-01)
[[goal]]
figure = "power_mw"
max = 100

[[goal]]
figure = "logic_power_to_release_2_1"
value = "(power_mw - macro_power_mw) / 36.239"
max = 0.90

# A history readout between the row 2 and row 3 overhead words, with row 3
# overhead that changes from one MFAS to the next: with the macros' clocks
# gated, a read at the wrong overhead word shows only there
[[extra_bench]]
top = "history_window_tb"
files = ["tests/benches/history_window_tb.sv"]
plusargs = []
