# Bangkok-DFR build

# Product: release 4.0 (sixteen 256 x 128 history macros) by default, or with
# VARIANT=m8 the derivative with eight 256 x 256 macros, built in a folder of
# its own from the same RTL. make m8-TARGET is make TARGET VARIANT=m8.
VARIANT ?=
ifeq ($(VARIANT),m8)
BUILD_DIR ?= build/m8
DESIGN_FILE = design_m8.json
FLOW_CONFIG = flow/config_m8.mk
HDL_DEFINES = HISTORY_PAIRED
HISTORY_MACRO = fakeram7_256x256
MACRO_MODEL = tests/models/fakeram7_256x256.sv
SIGNOFF_CONFIGS = signoff/dfr_m8_1g25.toml
DOC_SUFFIX = _m8
ACTIVITY_FAULT = tests/faults/paired_gate_always_open.patch
ACTIVITY_FAULT_MACRO = 2
ECO_FUNCTIONAL = 1
else ifeq ($(VARIANT),)
BUILD_DIR ?= build
DESIGN_FILE = design.json
FLOW_CONFIG = flow/config.mk
HDL_DEFINES =
HISTORY_MACRO = fakeram_256x128
MACRO_MODEL = tb/models/fakeram_256x128.sv
SIGNOFF_CONFIGS = signoff/dfr_1g25.toml signoff/dfr.toml
DOC_SUFFIX =
ACTIVITY_FAULT = tests/faults/macro_gate_always_open.patch
ACTIVITY_FAULT_MACRO = 5
else
$(error VARIANT is empty or m8, not $(VARIANT))
endif
export HISTORY_MACRO
LAYOUT_DIR ?= $(BUILD_DIR)/layout
PYTHON ?= python3

# clk_core period in ps that synthesis and layout close at (the 1.25 GHz grade).
# Sign-off times the same layout at 1.125 GHz as well (signoff/dfr.toml).
CLK_CORE_PERIOD ?= 800
export CLK_CORE_PERIOD

.PHONY: all synth floorplan place cts route eco final views ci-flow check-floorplan check-place congestion early

all: final

m8-%:
	$(MAKE) --no-print-directory $* VARIANT=m8

include tools/synth.mk
include tools/equiv.mk
include tools/sim.mk

FLOW_NETLIST ?= $(SYNTH_NETLIST)

# Content stamps
# A stamp holds the hash of its inputs' content and is rewritten only when that
# hash changes, so a stage is redone on a changed input and never on a new date.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ for file in $(2); do sha256sum < $$$$file || exit 1; done; echo '$(3)'; } > $$@.sums
	@sha256sum < $$@.sums > $$@.new && rm -f $$@.sums
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

FLOW_SETTINGS = $(NUM_CORES) $(CLK_CORE_PERIOD)

FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(sort flow/config.mk $(FLOW_CONFIG)) flow/dont_use.tcl flow/outline.tcl flow/scan_swap.tcl \
  flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl tools/flow.mk
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.stamp flow/scan_stitch.tcl flow/report_place.tcl
CTS_INPUTS = $(LAYOUT_DIR)/place.stamp flow/config_post_place.mk tools/cts.mk flow/spare_cells.tcl \
  $(sort $(wildcard flow/*cts*.tcl flow/route*.tcl))
ROUTE_INPUTS = $(LAYOUT_DIR)/cts.stamp
ECO_INPUTS = $(LAYOUT_DIR)/route.stamp $(sort $(wildcard flow/eco*.tcl)) constraints/capture.sdc
FINAL_INPUTS = $(LAYOUT_DIR)/eco.stamp $(sort $(wildcard flow/final*.tcl))

$(eval $(call content_stamp,$(SYNTH_DIR)/period.stamp,,$(CLK_CORE_PERIOD)))
$(SYNTH_RUN)/dfr_top.v: $(SYNTH_DIR)/period.stamp
$(eval $(call content_stamp,$(LAYOUT_DIR)/floorplan.stamp,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS)))
$(eval $(call content_stamp,$(LAYOUT_DIR)/place.stamp,$(PLACE_INPUTS),))
$(eval $(call content_stamp,$(LAYOUT_DIR)/cts.stamp,$(CTS_INPUTS),))
$(eval $(call content_stamp,$(LAYOUT_DIR)/route.stamp,$(ROUTE_INPUTS),))
$(eval $(call content_stamp,$(LAYOUT_DIR)/eco.stamp,$(ECO_INPUTS),))
$(eval $(call content_stamp,$(LAYOUT_DIR)/final.stamp,$(FINAL_INPUTS),))

$(LAYOUT_DIR)/floorplan.stamp: $(FLOW_NETLIST)
$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/floorplan.stamp
$(LAYOUT_DIR)/cts.stamp: $(LAYOUT_DIR)/place.stamp
$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/cts.stamp
$(LAYOUT_DIR)/eco.stamp: $(LAYOUT_DIR)/route.stamp
$(LAYOUT_DIR)/final.stamp: $(LAYOUT_DIR)/eco.stamp

include tools/flow.mk

# The derivative is made for the 1.25 GHz grade alone, so its views have one
# SDC per mode, at 800 ps.
BAD_VIEW_SDC = dfr_top_func.sdc
ifeq ($(VARIANT),m8)
VIEW_GRADES = 800:_1g25
BAD_VIEW_SDC = dfr_top_func_1g25.sdc
endif

floorplan: $(LAYOUT_DIR)/floorplan.done
place: $(LAYOUT_DIR)/place.done
cts: $(LAYOUT_DIR)/cts.done
route: $(LAYOUT_DIR)/route.done
eco: $(LAYOUT_DIR)/eco.done
final: $(LAYOUT_DIR)/final.done
views: $(LAYOUT_DIR)/views.done

# Checks on the placed design
check-floorplan: $(LAYOUT_DIR)/place.done
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/place/dfr_top.def --config $(FLOW_CONFIG) \
	  --report $(LAYOUT_DIR)/place/check_floorplan.txt

early: $(LAYOUT_DIR)/place.done
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --early $(LAYOUT_DIR)/place/dfr_top.def --out $(SIGNOFF_OUT)/early-$$(basename $$config .toml) || exit 1; \
	done

congestion: $(LAYOUT_DIR)/place/congestion.rpt

ci-flow: check-floorplan congestion check-place

# Continuous integration: the README's test command
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci test function-checks early-placed equiv-placed

test:
	$(PYTHON) -m pytest -q tests

function-checks:
	signoff run $(lastword $(SIGNOFF_CONFIGS)) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-function

equiv-placed: $(LAYOUT_DIR)/place.done
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(LAYOUT_DIR)/place/dfr_top.v

early-placed: $(LAYOUT_DIR)/place.done
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --early $(LAYOUT_DIR)/place/dfr_top.def --out $(SIGNOFF_OUT)/ci-early-$$(basename $$config .toml) || exit 1; \
	done

# The derivative's share: its design, bench and constraints, its gate
# activity and four-state checks, and its flow through placement
CI_M8 = xcheck gate-activity monitor-rules function-checks ci-flow early-placed

ci: test xcheck bench-tcm monitor-rules counters counters-sim gate-activity function-checks ci-flow equiv-placed early-placed
	$(MAKE) --no-print-directory VARIANT=m8 CI_FUNCTION_CHECKS=lock,design,bench $(CI_M8)

# Own checks on the final layout: what sign-off does not measure
CHECKS_DIR ?= $(BUILD_DIR)/checks
FINAL_DEF ?= $(LAYOUT_DIR)/final/dfr_top.def
FINAL_NETLIST ?= $(LAYOUT_DIR)/final/dfr_top.v

.PHONY: own-checks signoff

own-checks: $(LAYOUT_DIR)/final.done xcheck
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
	  LAYOUT_SPEF=$(abspath $(LAYOUT_DIR))/results/asap7/dfr/base/6_final.spef \
	  CLOCK_REPORT_OUT=$(abspath $(CHECKS_DIR))/clock.txt openroad -no_splash -exit scripts/clock_report.tcl
	$(PYTHON) scripts/cell_shares.py --def $(FINAL_DEF) --out $(CHECKS_DIR)/shares.txt
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/scan --out $(CHECKS_DIR)/scan.txt \
	  --macro-model $(MACRO_MODEL)
	$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --report $(CHECKS_DIR)/spares.txt $(SPARE_CHECK_ARGS)

# The spare check on a copy of the final layout without the spares of one
# region (the middle of the band, about two tiles wide), where it must fail.
SPARE_GAP_BOX = 50,115,110,155

.PHONY: check-spares-bad
check-spares-bad: $(LAYOUT_DIR)/final.done
	mkdir -p $(CHECKS_DIR)/spares_bad
	$(PYTHON) scripts/drop_spares.py --def $(FINAL_DEF) --box $(SPARE_GAP_BOX) --out $(CHECKS_DIR)/spares_bad/dfr_top.def
	if $(PYTHON) scripts/check_spares.py --def $(CHECKS_DIR)/spares_bad/dfr_top.def \
	  --report $(CHECKS_DIR)/spares_bad/report.txt; then \
	  echo "check_spares passed a layout with a region of spares removed"; exit 1; \
	fi
	grep -q "^check_spares: FAIL, registers farther" $(CHECKS_DIR)/spares_bad/report.txt
	@echo "check_spares failed on the layout with a gap, as it should"

# Scan description for test from the routed DEF (ports, flops in shift order,
# clock tree, polarity, test pins by mode), held against the shift simulation
# of the final netlist, which places every flop by the bits that pass its QN.
# Both read the final layout as it stands and never start a layout run.
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_VIEW = $(SCAN_DIR)/dfr_top$(DOC_SUFFIX)_scan.txt
SCAN_PRODUCT = $(if $(filter m8,$(VARIANT)),eight-macro derivative,release 4.0)
SCAN_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/$(HISTORY_MACRO).lef
SCAN_CHECK = $(PYTHON) scripts/check_scan_description.py check --observed $(SCAN_DIR)/observed.txt

.PHONY: scan-description check-scan-description-bad
scan-description: $(FINAL_DEF) $(FINAL_NETLIST)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_VIEW) $(SCAN_DIR)/summary.rst $(SCAN_DIR)/observed.txt $(SCAN_DIR)/check.txt
	$(PYTHON) scripts/scan_description.py --def $(FINAL_DEF) $(addprefix --lef ,$(SCAN_LEFS)) \
	  --func-sdc constraints/func.sdc --shift-sdc constraints/shift.sdc --capture-sdc constraints/capture.sdc \
	  --product "$(SCAN_PRODUCT)" --out $(SCAN_VIEW) --summary $(SCAN_DIR)/summary.rst
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --work $(SCAN_DIR)/sim --macro-model $(MACRO_MODEL) \
	  --out $(SCAN_DIR)/sim.txt --order $(SCAN_DIR)/observed.txt
	$(SCAN_CHECK) --description $(SCAN_VIEW) --report $(SCAN_DIR)/check.txt

# The same check on a copy of the description with two neighbours of chain 0
# exchanged, against the flop order of the last scan-description run
SCAN_SWAP = 0 100 101

check-scan-description-bad:
	test -s $(SCAN_VIEW) && test -s $(SCAN_DIR)/observed.txt
	$(SCAN_CHECK) --description $(SCAN_VIEW) --report $(SCAN_DIR)/check.txt
	$(PYTHON) scripts/check_scan_description.py swap --description $(SCAN_VIEW) --chain $(word 1,$(SCAN_SWAP)) \
	  --positions $(wordlist 2,3,$(SCAN_SWAP)) --out $(SCAN_DIR)/bad/$(notdir $(SCAN_VIEW))
	if $(SCAN_CHECK) --description $(SCAN_DIR)/bad/$(notdir $(SCAN_VIEW)) --report $(SCAN_DIR)/bad/check.txt; then \
	  echo "check_scan_description passed a description with two flops exchanged"; exit 1; \
	fi
	grep -q "^check_scan_description: FAIL, 2 differences" $(SCAN_DIR)/bad/check.txt
	grep -q "^  chain $(word 1,$(SCAN_SWAP)) position $(word 2,$(SCAN_SWAP)): description .*, simulation " \
	  $(SCAN_DIR)/bad/check.txt
	grep -q "^  chain $(word 1,$(SCAN_SWAP)) position $(word 3,$(SCAN_SWAP)): description .*, simulation " \
	  $(SCAN_DIR)/bad/check.txt
	@echo "check_scan_description failed on the description with two flops exchanged, as it should"

# Hand-off tables from the final layout: the offset table and pin positions
# (committed under doc/, named after RUN), and port timing by mode and corner
RUN ?= $(notdir $(abspath $(LAYOUT_DIR)))
PORT_CASES = func:SS func:TT func:FF shift:SS shift:FF
FINAL_SPEF ?= $(LAYOUT_DIR)/results/asap7/dfr/base/6_final.spef

.PHONY: tables port-report
tables: port-report
	$(PYTHON) scripts/offset_table.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) --run $(RUN) --out doc/offsets$(DOC_SUFFIX).rst
	$(PYTHON) scripts/pin_table.py --def $(FINAL_DEF) --run $(RUN) --out doc/pins$(DOC_SUFFIX).rst

port-report: $(LAYOUT_DIR)/final.done
	mkdir -p $(CHECKS_DIR)/ports
	pids=""; for case in $(PORT_CASES); do \
	  mode=$${case%:*}; corner=$${case#*:}; \
	  PORT_MODE=$$mode PORT_CORNER=$$corner LAYOUT_SDC=constraints/$$mode.sdc LAYOUT_DEF=$(abspath $(FINAL_DEF)) \
	    LAYOUT_SPEF=$(abspath $(FINAL_SPEF)) PORT_OUT=$(abspath $(CHECKS_DIR))/ports/$${mode}_$$corner.txt \
	    openroad -no_splash -threads 2 -exit scripts/port_timing.tcl > $(CHECKS_DIR)/ports/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	cat $(CHECKS_DIR)/ports/*.txt

# Hand-off views against the routed DEF, the block's own timing at each corner
# and a fresh reading of each mode's SDC
VIEW_CHECK_DIR ?= $(CHECKS_DIR)/views
flow_value = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) FLOW_VARIANT=base LAYOUT_AFTER_PLACE=1 print-$(1) | sed -n 's/^$(1): //p')
VIEW_CHECK = $(PYTHON) scripts/check_views.py --def $(FINAL_DEF) --final-netlist $(FINAL_NETLIST) \
  --final-gds $(LAYOUT_DIR)/final/dfr_top.gds --timing-sdc $(LAYOUT_DIR)/results/asap7/dfr/base/7_views.sdc \
  --accepted signoff/views.accepted --threads 4
VIEW_SLOW = --corner slow "$(call flow_value,SLOW_LIB_FILES)"
VIEW_CORNER_LIBS = $(VIEW_SLOW) --corner typical "$(call flow_value,TYPICAL_LIB_FILES)" \
  --corner fast "$(call flow_value,FAST_LIB_FILES)"

.PHONY: check-views check-views-bad

check-views: $(LAYOUT_DIR)/views.done
	$(VIEW_CHECK) $(VIEW_CORNER_LIBS) --views $(LAYOUT_DIR)/views --work $(VIEW_CHECK_DIR) \
	  --report $(VIEW_CHECK_DIR)/report.txt

# The same check on copies with one fault each: a moved pin in the LEF, a
# changed setup arc in the slow Liberty, a misspelled port in the func SDC.
# Each must fail on its fault. The Liberty case reuses the port timing of the
# last check-views run.
check-views-bad: $(LAYOUT_DIR)/views.done
	test -s $(VIEW_CHECK_DIR)/timing_slow.txt
	$(PYTHON) scripts/break_views.py --views $(LAYOUT_DIR)/views --out $(VIEW_CHECK_DIR)/bad \
	  --sdc $(BAD_VIEW_SDC)
	for fault in lef liberty sdc; do \
	  if $(VIEW_CHECK) $(VIEW_SLOW) --views $(VIEW_CHECK_DIR)/bad/$$fault --only $$fault \
	    --reuse-timing $(VIEW_CHECK_DIR) --work $(VIEW_CHECK_DIR)/bad/work_$$fault \
	    --report $(VIEW_CHECK_DIR)/bad/$$fault.txt; then \
	    echo "check-views passed the broken $$fault view"; exit 1; \
	  fi; \
	done
	grep -q "pin irq shapes differ" $(VIEW_CHECK_DIR)/bad/lef.txt
	grep -q "^  setup rx_valid clk_core" $(VIEW_CHECK_DIR)/bad/liberty.txt
	grep -q "irq_n" $(VIEW_CHECK_DIR)/bad/sdc.txt
	@echo "check-views failed on each broken view"

# Every stage from the netlist to GDS and the views, and the own checks, for
# release 4.0 and the derivative; then the full sign-off of release 4.0's
# layout at both speed grades (1.25 GHz first) and of the derivative's.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: layouts
layouts: views own-checks release-1.0-layout
	$(MAKE) --no-print-directory VARIANT=m8 views own-checks

signoff: layouts
	status=0; \
	for config in signoff/dfr_1g25.toml signoff/dfr.toml signoff/dfr_m8_1g25.toml; do \
	  signoff run $$config --out $(SIGNOFF_OUT)/$$(basename $$config .toml) $(SIGNOFF_ARGS) || status=1; \
	done; \
	exit $$status

# Release 1.0's final layout, built from its commit in a folder of its own, for
# sign-off's frozen check of outline, pins and pin order (tag release-1.0)
RELEASE_1_0 = c8b9c6106a1e11d715fb254442db5e2c0979cad1
RELEASE_1_0_DIR = $(BUILD_DIR)/release-1.0

.PHONY: release-1.0-layout
release-1.0-layout: $(RELEASE_1_0_DIR)/dfr_top.def

$(RELEASE_1_0_DIR)/dfr_top.def:
	rm -rf $(RELEASE_1_0_DIR) && mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/src final NUM_CORES=$(NUM_CORES) > $(RELEASE_1_0_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_1_0_DIR)/build.log; exit 1; }
	cp $(RELEASE_1_0_DIR)/src/build/layout/final/dfr_top.def $@

# Pictures under doc/: the routed layout and its spare cells
.PHONY: pictures
pictures: $(LAYOUT_DIR)/final.done
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PNG=doc/layout_routed$(DOC_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(CHECKS_DIR)/layout_picture.log 2>&1
	$$PYTHON_EXE scripts/spare_picture.py --def $(FINAL_DEF) --out doc/spare_cells$(DOC_SUFFIX).png --width 420

# Timing classes of the final layout at the grade's period: setup endpoints
# within 100 ps by unit and path kind at SS, and the feedback classes at SS
# and FF
.PHONY: timing-classes
timing-classes: $(LAYOUT_DIR)/final.done
	mkdir -p $(CHECKS_DIR)/classes
	LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_SPEF=$(abspath $(FINAL_SPEF)) LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
	  ENDPOINT_CORNER=SS ENDPOINT_SLACK_MAX=100 ENDPOINT_OUT=$(abspath $(CHECKS_DIR))/classes/endpoints.txt \
	  openroad -no_splash -exit scripts/setup_endpoints.tcl > $(CHECKS_DIR)/classes/endpoints.log 2>&1
	$(PYTHON) scripts/endpoint_classes.py $(CHECKS_DIR)/classes/endpoints.txt --slack-max 100 \
	  > $(CHECKS_DIR)/classes/endpoint_classes.txt
	for corner in SS FF; do \
	  LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_SPEF=$(abspath $(FINAL_SPEF)) LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
	    FEEDBACK_CORNER=$$corner FEEDBACK_OUT=$(abspath $(CHECKS_DIR))/classes/feedback_$$corner.txt \
	    openroad -no_splash -exit scripts/feedback_paths.tcl > $(CHECKS_DIR)/classes/feedback_$$corner.log 2>&1 || exit 1; \
	done
	cat $(CHECKS_DIR)/classes/endpoint_classes.txt $(CHECKS_DIR)/classes/feedback_SS.txt $(CHECKS_DIR)/classes/feedback_FF.txt

# Scan capture at SS, TT and FF: the two trees' insertion behind the clock
# muxes and the hold ends within 50 ps by trees, kind and unit. CAPTURE_SPEF_DIR
# names a folder of corner parasitics (SS.spef, TT.spef, FF.spef), such as a
# sign-off run's; without it the final extraction serves every corner.
CAPTURE_DIR ?= $(CHECKS_DIR)/capture
CAPTURE_SPEF_DIR ?=
CAPTURE_CORNERS = SS TT FF
# The ECO's capture step aims 25 ps on the flow's extraction; the ends between
# the trees must keep 20 ps on any parasitics.
CAPTURE_CROSS_MIN ?= 20

.PHONY: capture-classes
capture-classes: $(LAYOUT_DIR)/final.done
	mkdir -p $(CAPTURE_DIR)
	pids=""; for corner in $(CAPTURE_CORNERS); do \
	  spef=$(abspath $(FINAL_SPEF)); \
	  if [ -n "$(CAPTURE_SPEF_DIR)" ]; then spef=$(abspath $(CAPTURE_SPEF_DIR))/$$corner.spef; fi; \
	  test -s $$spef || { echo "no parasitics $$spef"; exit 1; }; \
	  LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_SPEF=$$spef LAYOUT_SDC=$(abspath constraints/capture.sdc) \
	    CAPTURE_CORNER=$$corner CAPTURE_OUT=$(abspath $(CAPTURE_DIR))/paths_$$corner.txt \
	    openroad -no_splash -threads 2 -exit scripts/capture_paths.tcl > $(CAPTURE_DIR)/paths_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(PYTHON) scripts/capture_classes.py --cross-min $(CAPTURE_CROSS_MIN) \
	  $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_DIR)/paths_$(corner).txt) > $(CAPTURE_DIR)/classes.txt; status=$$?; grep -v "scan link" $(CAPTURE_DIR)/classes.txt; exit $$status

# CSR read multiplexer, the worst functional path, at SS and FF
.PHONY: read-path
read-path: $(LAYOUT_DIR)/final.done
	mkdir -p $(CHECKS_DIR)
	for corner in SS FF; do \
	  LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_SPEF=$(abspath $(FINAL_SPEF)) LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
	    READ_PATH_CORNER=$$corner READ_PATH_OUT=$(abspath $(CHECKS_DIR))/read_path_$$corner.txt \
	    READ_PATH_BITS="$(READ_PATH_BITS)" READ_PATH_REGISTER="$(READ_PATH_REGISTER)" \
	    openroad -no_splash -exit scripts/read_path.tcl > $(CHECKS_DIR)/read_path_$$corner.log 2>&1 || exit 1; \
	done
	cat $(CHECKS_DIR)/read_path_SS.txt $(CHECKS_DIR)/read_path_FF.txt

# Unit testbenches, each built and run on its own
UNIT_DIR ?= $(BUILD_DIR)/unit
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_SOURCES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))") \
  $(MACRO_MODEL) tb/models/ICGx2_ASAP7_75t_L.sv
VERILATOR_DEFINES = $(addprefix +define+,$(addsuffix =1,$(HDL_DEFINES)))

.PHONY: unit
unit: $(addprefix $(UNIT_DIR)/,$(addsuffix .log,$(UNIT_BENCHES)))

$(UNIT_DIR)/%.log: tb/unit/%.sv $(UNIT_SOURCES)
	mkdir -p $(UNIT_DIR)/$*
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $* \
	  --Mdir $(UNIT_DIR)/$* -o $* $(UNIT_SOURCES) $< > $(UNIT_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/$*/build.log; exit 1; }
	$(UNIT_DIR)/$*/$* > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -q "BENCH PASS" $@.tmp || { tail -20 $@.tmp; exit 1; }
	! grep -q "BENCH FAIL" $@.tmp
	mv $@.tmp $@
	@echo "$*: BENCH PASS"

# Counter testbench, run on its own beside the sign-off bench
COUNTER_DIR ?= $(BUILD_DIR)/counters
COUNTER_BUILD = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module counter_tb -o counter_tb

.PHONY: counters counters-selftest
counters: $(COUNTER_DIR)/counter_tb.log

$(COUNTER_DIR)/counter_tb.log: tb/counter_tb.sv $(UNIT_SOURCES)
	rm -rf $(COUNTER_DIR)/rtl && mkdir -p $(COUNTER_DIR)/rtl
	$(COUNTER_BUILD) --Mdir $(COUNTER_DIR)/rtl $(UNIT_SOURCES) tb/counter_tb.sv > $(COUNTER_DIR)/rtl/build.log 2>&1 \
	  || { tail -20 $(COUNTER_DIR)/rtl/build.log; exit 1; }
	$(COUNTER_DIR)/rtl/counter_tb > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -qx "BENCH PASS" $@.tmp || { tail -40 $@.tmp; exit 1; }
	! grep -q "BENCH FAIL" $@.tmp
	mv $@.tmp $@
	@echo "counter_tb: BENCH PASS"

# Clock gate activity: each macro gate open exactly in the accesses that the
# bench's traffic and history readouts call for, as the check decodes them from
# rx_ and the APB bus, and the counter and local gates in at most 2% of the
# cycles. Sign-off's power workload reads no history, so a second run of the
# bench's history test adds readouts, and there every macro must see one.
ACTIVITY_DIR ?= $(BUILD_DIR)/activity
ACTIVITY_RTL ?= $(UNIT_SOURCES)
ACTIVITY_BUILD = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module gate_activity -Itb $(VERILATOR_DEFINES) \
  -o gate_activity
ACTIVITY_LINES = ^GATE ACTIVITY\|^macro\|^slice\|^u_\|^mismatch

.PHONY: gate-activity gate-activity-bad
gate-activity: $(ACTIVITY_DIR)/report.txt

$(ACTIVITY_DIR)/report.txt: tests/activity/gate_activity.sv tb/dfr_tb.sv tb/dfr_tb_tests.svh $(ACTIVITY_RTL)
	rm -rf $(ACTIVITY_DIR)/obj && mkdir -p $(ACTIVITY_DIR)
	$(ACTIVITY_BUILD) --Mdir $(ACTIVITY_DIR)/obj $(ACTIVITY_RTL) tb/dfr_tb.sv tests/activity/gate_activity.sv \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/build.log; exit 1; }
	$(ACTIVITY_DIR)/obj/gate_activity +test=workload > $(ACTIVITY_DIR)/workload.log 2>&1 \
	  || { tail -20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	$(ACTIVITY_DIR)/obj/gate_activity +test=history +readouts > $(ACTIVITY_DIR)/history.log 2>&1 \
	  || { tail -20 $(ACTIVITY_DIR)/history.log; exit 1; }
	for run in workload history; do \
	  grep -q "^BENCH PASS" $(ACTIVITY_DIR)/$$run.log || { tail -20 $(ACTIVITY_DIR)/$$run.log; exit 1; }; \
	done
	for run in workload history; do echo "run $$run"; grep "$(ACTIVITY_LINES)" $(ACTIVITY_DIR)/$$run.log; done > $@.tmp
	test "$$(grep -cx "GATE ACTIVITY PASS" $@.tmp)" = 2 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@cat $@

# The same check on copies with one macro gate fault each, where it must fail:
# the gate left open, and the macro enabled in more cycles than its accesses.
# Both faults are planted in macro ACTIVITY_FAULT_MACRO.
ACTIVITY_FAULTS = $(ACTIVITY_FAULT) $(subst always_open,widened,$(ACTIVITY_FAULT))

gate-activity-bad: $(UNIT_SOURCES) $(ACTIVITY_FAULTS)
	rm -rf $(ACTIVITY_DIR)/bad
	for fault in $(ACTIVITY_FAULTS); do \
	  folder=$(ACTIVITY_DIR)/bad/$$(basename $$fault .patch); \
	  mkdir -p $$folder/source && cp $(UNIT_SOURCES) $$folder/source/ || exit 1; \
	  patch -p2 --quiet -d $$folder/source < $$fault || exit 1; \
	  if $(MAKE) --no-print-directory gate-activity ACTIVITY_DIR=$$folder \
	    ACTIVITY_RTL="$(addprefix $$folder/source/,$(notdir $(UNIT_SOURCES)))" > $$folder/make.log 2>&1; then \
	    echo "gate-activity passed the copy with $$fault"; exit 1; \
	  fi; \
	  grep -q "^GATE ACTIVITY FAIL" $$folder/make.log \
	    && grep -q "^macro  *$(ACTIVITY_FAULT_MACRO) open.*open without access *[1-9]" $$folder/make.log \
	    || { tail -30 $$folder/make.log; exit 1; }; \
	  echo "gate-activity failed on the copy with $$fault at macro $(ACTIVITY_FAULT_MACRO), as it should"; \
	done

# Faulty copies of the RTL, one counter fault each, on which the bench must fail
COUNTER_MUTANTS := no_saturation snapshot_drops_increment aligner_no_saturation aligner_snapshot_drops_event
no_saturation_FILE := saturating_counter.sv
no_saturation_EDIT := s/count <= '1;/count <= sum[WIDTH-1:0];/
snapshot_drops_increment_FILE := saturating_counter.sv
snapshot_drops_increment_EDIT := s/count <= {{(WIDTH - INC_WIDTH){1'b0}}, increment_q};/count <= '0;/
aligner_no_saturation_FILE := csr_core.sv
aligner_no_saturation_EDIT := s/if (ev_fas_err && fas_err_count != 32'hFFFF_FFFF)/if (ev_fas_err)/
aligner_snapshot_drops_event_FILE := csr_core.sv
aligner_snapshot_drops_event_EDIT := s/fas_err_count <= {31'd0, ev_fas_err};/fas_err_count <= 32'd0;/

counters-selftest: $(foreach fault,$(COUNTER_MUTANTS),$(COUNTER_DIR)/faults/$(fault)/result.txt $(COUNTER_DIR)/faults/$(fault)/sim.txt) \
  $(COUNTER_DIR)/faults/fixed_lead.txt

# With the cycle correction off, the timed cases miss their cycles and the run must fail
$(COUNTER_DIR)/faults/fixed_lead.txt: $(COUNTER_DIR)/counter_tb.log
	mkdir -p $(@D)
	$(COUNTER_DIR)/rtl/counter_tb +fixed_lead=60 > $(@D)/fixed_lead.log 2>&1 || true
	grep -qx "BENCH FAIL" $(@D)/fixed_lead.log && grep -q "never hit" $(@D)/fixed_lead.log \
	  || { tail -20 $(@D)/fixed_lead.log; echo "counter_tb does not fail with a fixed lead"; exit 1; }
	grep -m 3 "never hit" $(@D)/fixed_lead.log > $@
	@echo "counter_tb fails with a fixed lead as it should:" && cat $@

.PRECIOUS: $(COUNTER_DIR)/faults/%/source.done

$(COUNTER_DIR)/faults/%/source.done: $(UNIT_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)/source
	cp $(UNIT_SOURCES) $(@D)/source/
	sed -i "$($*_EDIT)" $(@D)/source/$($*_FILE)
	! cmp -s $(@D)/source/$($*_FILE) rtl/$($*_FILE)
	touch $@

$(COUNTER_DIR)/faults/%/result.txt: $(COUNTER_DIR)/faults/%/source.done tb/counter_tb.sv
	rm -rf $(@D)/obj
	$(COUNTER_BUILD) --Mdir $(@D)/obj $(addprefix $(@D)/source/,$(notdir $(UNIT_SOURCES))) tb/counter_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	$(@D)/obj/counter_tb > $(@D)/run.log 2>&1 || true
	grep -qx "BENCH FAIL" $(@D)/run.log || { tail -20 $(@D)/run.log; echo "counter_tb does not fail on $*"; exit 1; }
	grep -m 3 "^MISMATCH" $(@D)/run.log > $@
	@echo "counter_tb fails on $* as it should:" && cat $@
