# Layout settings of the eight-macro derivative: release 4.0's, with the
# 256 x 256 history macros

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# history macros
export HISTORY_MACRO = fakeram7_256x256
export HISTORY_MACROS = 8

# Each macro holds two 128-bit rows, so the drop analysis takes 8 mW in each.
export MACRO_POWER_W = 0.008
