# Synthesis targets, included by the top-level Makefile

SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/dfr_top.v
FLOW_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SYNTH_RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_THREADS ?= 4
# Empty keeps the default of dfr_top, which is the chosen size
TCM_LEVELS ?=

SYNTH_RUN = $(SYNTH_DIR)/run

.PHONY: synth cells cells-sweep

synth: $(SYNTH_NETLIST)

$(SYNTH_RUN)/dfr_top.v: tools/synth.tcl $(FLOW_SDC) $(SYNTH_RTL)
	@mkdir -p $(SYNTH_RUN)
	SYNTH_DIR=$(SYNTH_RUN) SYNTH_SDC=$(FLOW_SDC) TCM_LEVELS=$(TCM_LEVELS) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_DEFINES="$(HDL_DEFINES)" SYNTH_MACRO=$(HISTORY_MACRO) \
	  gatesyn --run-record $(SYNTH_RUN)/run.json tools/synth.tcl > $(SYNTH_RUN)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_RUN)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_RUN)/synth.log

# The copy keeps its date while the content is unchanged, so layout is not redone
$(SYNTH_NETLIST): $(SYNTH_RUN)/dfr_top.v
	cmp -s $< $@ || cp $< $@

cells: $(SYNTH_NETLIST)
	@cat $(SYNTH_RUN)/cells_by_unit.txt

# One synthesis for each accepted TCM_LEVELS, for choosing the default
cells-sweep:
	for levels in 0 1 2; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(SYNTH_DIR)/tcm$$levels/run/dfr_top.v \
	    SYNTH_DIR=$(SYNTH_DIR)/tcm$$levels TCM_LEVELS=$$levels || exit 1; \
	done
	@for levels in 0 1 2; do cat $(SYNTH_DIR)/tcm$$levels/run/cells_by_unit.txt; echo; done
