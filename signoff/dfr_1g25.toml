# Bangkok-DFR sign-off at 1.25 GHz: flat, one level
include = ["signoff/dfr_1g25.limits.toml", "signoff/dfr_block.toml", "signoff/dfr_sixteen.toml"]
design = "design.json"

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

# power at the workload, run at this grade's period
[power]
mode = "func"
workload = "test=workload +period_ns=0.8"

# Power at the workload at 1.25 GHz: at most 104 mW, the 64 mW that sign-off
# adds for the macros plus the 36 mW that release 3.0's 100 mW budget leaves
# for the rest, scaled by 1.25/1.125
[[goal]]
figure = "power_mw"
max = 104
