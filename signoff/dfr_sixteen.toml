# Release 4.0: sixteen 256 x 128 history macros, one layout for both grades

# one final layout for both grades
[files]
synth = "build/synth/dfr_top.v"
def = "build/layout/final/dfr_top.def"
gds = "build/layout/final/dfr_top.gds"

# history macros: our model replaces the kit's OR-ing write
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Deliberate faults of the macro clock gates: a late or missing enable is
# caught by the bench; a gate left open, or a macro enabled in more cycles
# than its accesses, changes no function and is caught by the gate activity
# check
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
name = "macro_gate_always_open"
patch = "tests/faults/macro_gate_always_open.patch"
command = "make gate-activity"
says = "GATE ACTIVITY FAIL"

[[fault]]
name = "macro_gate_widened"
patch = "tests/faults/macro_gate_widened.patch"
command = "make gate-activity"
says = "GATE ACTIVITY FAIL"

