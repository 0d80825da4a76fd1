# Equivalence targets, included by the top-level Makefile after tools/synth.mk

EQUIV_DIR ?= $(BUILD_DIR)/equiv
LAYOUT_NETLIST ?= $(BUILD_DIR)/layout/final/dfr_top.v
EQUIV_VARIANT = --macro $(HISTORY_MACRO) $(addprefix --define ,$(HDL_DEFINES))
PYTHON ?= python3

.PHONY: equiv equiv-layout

# Synthesized netlist against the RTL
equiv: $(SYNTH_NETLIST)
	$(PYTHON) tools/equiv.py --netlist $(SYNTH_NETLIST) --stages $(SYNTH_RUN)/stages \
	  --work $(EQUIV_DIR)/synth --rtl $(SYNTH_RTL) $(if $(TCM_LEVELS),--tcm-levels $(TCM_LEVELS)) $(EQUIV_VARIANT)

# Placed or routed netlist with stitched chains against the RTL, in functional mode
equiv-layout:
	$(PYTHON) tools/equiv.py --netlist $(LAYOUT_NETLIST) --stages $(SYNTH_RUN)/stages --scan \
	  --work $(EQUIV_DIR)/layout --rtl $(SYNTH_RTL) $(if $(TCM_LEVELS),--tcm-levels $(TCM_LEVELS)) $(EQUIV_VARIANT)
