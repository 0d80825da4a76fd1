# Bangkok-DFR sign-off at 1.125 GHz: flat, one level
include = ["signoff/dfr.limits.toml", "signoff/dfr_block.toml", "signoff/dfr_sixteen.toml"]
design = "design.json"

# modes, with clk_core at 1.125 GHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "888.889" }

# scan capture: scan_clk on both trees with scan_en low
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_CORE_PERIOD = "888.889" }

# power at the workload, run at this grade's period
[power]
mode = "func"
workload = "test=workload"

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
