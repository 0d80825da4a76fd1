# Layout settings of the eight-macro derivative: release 4.0's, with the
# 256 x 256 history macros

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# history macros
export HISTORY_MACRO = fakeram7_256x256
export HISTORY_MACROS = 8

# Each macro holds two 128-bit rows, so the drop analysis takes 8 mW in each.
export MACRO_POWER_W = 0.008

# functional ECO step at SS
# The first routed layout missed setup by 3.3 ps at the scan_out[1] port (a
# chain end in the north half of the band, driving its pin across the south
# bank), and passed the slew limit by 0.14 ps on a net of the scan enable tree,
# which the modes' case analysis hides from the flow's repair. The ECO repairs
# such ends and slews on the extracted wires with this much in hand (ps, and
# percent of the slew limit).
export ECO_SETUP_MARGIN = 5
export ECO_SLEW_MARGIN = 5
