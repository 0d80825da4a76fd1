# Simulator targets: the four-state reset check

SIMULATOR ?= poppy
XCHECK_DIR := $(BUILD_DIR)/xcheck
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
SIM_MODELS := $(MACRO_MODEL) tb/models/ICGx2_ASAP7_75t_L.sv
SIM_DEFINES := $(addprefix +define+,$(addsuffix =1,$(HDL_DEFINES)))

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/xcheck.log

$(XCHECK_DIR)/xcheck.log: tb/xcheck_tb.sv $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(XCHECK_DIR)
	$(SIMULATOR) sim --top xcheck_tb --seed 1 $(SIM_DEFINES) tb/xcheck_tb.sv $(RTL_FILES) $(SIM_MODELS) > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	grep -q "^XCHECK PASS" $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	tail -n 1 $@

# The check must fail on a design whose pl_sof keeps its power-up value through reset
.PHONY: xcheck-selftest
xcheck-selftest:
	rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	cp $(RTL_FILES) $(XCHECK_DIR)/bad/
	sed -i 's/      pl_sof <= 1.b0;/      pl_sof <= pl_sof;/' $(XCHECK_DIR)/bad/payload_stage.sv
	grep -q "pl_sof <= pl_sof" $(XCHECK_DIR)/bad/payload_stage.sv
	if $(SIMULATOR) sim --top xcheck_tb --seed 1 tb/xcheck_tb.sv $(addprefix $(XCHECK_DIR)/bad/,$(notdir $(RTL_FILES))) $(SIM_MODELS) > $(XCHECK_DIR)/bad/log 2>&1; then \
	  echo "xcheck passed a design with an unreset control output"; exit 1; fi
	grep -q "XCHECK FAIL" $(XCHECK_DIR)/bad/log
	echo "xcheck-selftest: the check fails on the faulty design as it should"

# Top-level testbench at one and zero TCM levels
# The bench never sets dut's parameter, so each setting runs on a copy of dfr_top.sv
# whose default is changed, with the bench's own TCM_LEVELS set to match.
BENCH_TCM_DIR := build/bench-tcm
BENCH_TCM_INPUTS := tb/dfr_tb.sv tb/dfr_tb_tests.svh design.json $(RTL_FILES) $(SIM_MODELS) \
  $(wildcard model/*.py) scripts/tcm_variant.py tools/bench_runs.sh

.PHONY: bench-tcm bench-tcm-selftest
bench-tcm: $(BENCH_TCM_DIR)/tcm0/summary.txt $(BENCH_TCM_DIR)/tcm1/summary.txt

$(BENCH_TCM_DIR)/tcm%/summary.txt: $(BENCH_TCM_INPUTS)
	python3 scripts/tcm_variant.py --levels $* --out $(@D)
	SIMULATOR=$(SIMULATOR) tools/bench_runs.sh $(@D) $* > $(@D)/summary.tmp; status=$$?; cat $(@D)/summary.tmp; exit $$status
	mv $(@D)/summary.tmp $@

# The runs must fail on a TCM BDI bit taken from the BEI field, and on a bench
# built for zero levels around a design with one
bench-tcm-selftest:
	python3 scripts/tcm_variant.py --levels 1 --out $(BENCH_TCM_DIR)/bad-field --break rtl/backward_report.sv \
	  'bwd_tcm_bdi[4*l + s] <= res_tcm_bdi[4*l + s] | force_bdi;' 'bwd_tcm_bdi[4*l + s] <= res_tcm_bei[4*l + s] | force_bdi;'
	if SIMULATOR=$(SIMULATOR) tools/bench_runs.sh $(BENCH_TCM_DIR)/bad-field 1; then \
	  echo "bench-tcm passed a design with a miswired TCM BDI"; exit 1; fi
	grep -l "^BENCH FAIL" $(BENCH_TCM_DIR)/bad-field/*.log
	python3 scripts/tcm_variant.py --levels 1 --out $(BENCH_TCM_DIR)/bad-level
	if SIMULATOR=$(SIMULATOR) tools/bench_runs.sh $(BENCH_TCM_DIR)/bad-level 0; then \
	  echo "bench-tcm passed a bench built for another TCM_LEVELS"; exit 1; fi
	grep -l "^BENCH FAIL" $(BENCH_TCM_DIR)/bad-level/*.log
	echo "bench-tcm-selftest: both faulty inputs fail as they should"

# The monitor rules bench at 2, 1 and 0 TCM levels, one run a test. The bench takes its level
# from ID, so each setting runs on a copy of dfr_top.sv with that default.
MONITOR_RULES_DIR := $(BUILD_DIR)/monitor-rules
MONITOR_RULES_BENCH := tests/benches/monitor_rules_tb.sv
MONITOR_RULES_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['period_ns'])")

.PHONY: monitor-rules
monitor-rules: $(foreach level,2 1 0,$(MONITOR_RULES_DIR)/tcm$(level)/summary.txt)
	@cat $^

$(MONITOR_RULES_DIR)/tcm%/summary.txt: $(MONITOR_RULES_BENCH) $(DESIGN_FILE) $(RTL_FILES) $(SIM_MODELS) scripts/tcm_variant.py
	python3 scripts/tcm_variant.py --levels $* --out $(@D)
	cd $(@D) && failed=0; for test in restart constant rehunt after_done core_reset; do \
	  $(SIMULATOR) sim --top monitor_rules_tb --seed 1 --threads 1 $(SIM_DEFINES) $(abspath $(MONITOR_RULES_BENCH)) \
	    -f sources.f $(abspath $(SIM_MODELS)) +test=$$test +period_ns=$(MONITOR_RULES_PERIOD) > $$test.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$test.log)" = "BENCH PASS" ]; then \
	    echo "$$test at TCM_LEVELS = $*: BENCH PASS"; \
	  else \
	    echo "$$test at TCM_LEVELS = $*: FAILED, exit $$status, $$(grep -m 1 '^error' $$test.log || tail -n 1 $$test.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done > summary.tmp; cat summary.tmp; [ $$failed -eq 0 ]
	mv $(@D)/summary.tmp $@

# The counter testbench, also built with Verilator by the Makefile's counters target
COUNTER_SIM_DIR := $(BUILD_DIR)/counters/sim

.PHONY: counters-sim
counters-sim: $(COUNTER_SIM_DIR)/counter_tb.log

$(COUNTER_SIM_DIR)/counter_tb.log: tb/counter_tb.sv $(RTL_FILES) $(SIM_MODELS)
	mkdir -p $(COUNTER_SIM_DIR)
	$(SIMULATOR) sim --top counter_tb --seed 1 tb/counter_tb.sv $(RTL_FILES) $(SIM_MODELS) > $@.tmp 2>&1 \
	  || (tail -20 $@.tmp; exit 1)
	grep -qx "BENCH PASS" $@.tmp || (tail -40 $@.tmp; exit 1)
	! grep -q "BENCH FAIL" $@.tmp
	mv $@.tmp $@
	tail -n 1 $@

# The same bench on a faulty copy of the RTL made by the Makefile's counters-selftest rules
$(BUILD_DIR)/counters/faults/%/sim.txt: $(BUILD_DIR)/counters/faults/%/source.done tb/counter_tb.sv
	$(SIMULATOR) sim --top counter_tb --seed 1 tb/counter_tb.sv \
	  $(addprefix $(@D)/source/,$(notdir $(RTL_FILES) $(SIM_MODELS))) > $(@D)/sim.log 2>&1 || true
	grep -qx "BENCH FAIL" $(@D)/sim.log || (tail -20 $(@D)/sim.log; echo "counter_tb does not fail on $*"; exit 1)
	grep -m 3 "^MISMATCH" $(@D)/sim.log > $@
	@echo "counter_tb fails on $* in the simulator as it should:" && cat $@

# Bench revision 4: the lock's patch on a copy of tb/, with the design's runs and the history
# window test, alone and behind the history run, at 0, 1 and 2 TCM levels
BENCH_REV4_PATCH := tests/lock/bench_revision4.patch
BENCH_REV4_DIR := build/bench-rev4/$(or $(VARIANT),default)
BENCH_REV4_TB = $(abspath $(BENCH_REV4_DIR))/source/tb
BENCH_REV4_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['period_ns'])")
BENCH_REV4_NEW_RUNS := '+test=history_window' '+test=history +then=history_window'
BENCH_REV4_NETLISTS := synth-tcm0 synth-tcm1 synth-tcm2 routed-tcm2

.PHONY: bench-revision4 bench-revision4-bad bench-revision4-netlists

bench-revision4: $(foreach level,0 1 2,$(BENCH_REV4_DIR)/rtl-tcm$(level)/summary.txt)
	@cat $^

$(BENCH_REV4_DIR)/source/patched: $(BENCH_REV4_PATCH) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -a tb $(@D)/tb
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(BENCH_REV4_PATCH)
	touch $@

# Every run in the simulator, one a line. $(1) is TCM_LEVELS, $(2) the design and its models.
# A run passes only on exit 0 and a last line BENCH PASS, because the simulator exits 0 on a
# bench that reports mismatches.
define bench_rev4_runs
	{ $(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN_FILE)'))['bench']['plusargs']))" \
	  && printf '%s\n' $(BENCH_REV4_NEW_RUNS); } > $(@D)/runs.txt
	cd $(@D) && count=0; failed=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$${run#+test=}" | sed 's/ +/_/g; s/=/-/g'); count=$$((count + 1)); start=$$(date +%s); \
	  timeout 1800 $(SIMULATOR) sim --top dfr_tb -GTCM_LEVELS=$(1) --seed 1 --threads 1 $(SIM_DEFINES) -I$(BENCH_REV4_TB) \
	    $(BENCH_REV4_TB)/dfr_tb.sv $(2) $$run +period_ns=$(BENCH_REV4_PERIOD) > $$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$name.log)" = "BENCH PASS" ]; then result="BENCH PASS"; \
	  else result="FAILED, exit $$status, $$(grep -m 1 MISMATCH $$name.log || tail -n 1 $$name.log)"; failed=$$((failed + 1)); fi; \
	  echo "$$name at TCM_LEVELS = $(1): $$result in $$(($$(date +%s) - start)) s"; \
	done < runs.txt > summary.tmp; \
	echo "$(patsubst $(BENCH_REV4_DIR)/%,%,$(@D)): $$((count - failed)) of $$count runs pass" >> summary.tmp; \
	cat summary.tmp; [ $$count -gt 0 ] && [ $$failed -eq 0 ]
	mv $(@D)/summary.tmp $@
endef

$(BENCH_REV4_DIR)/rtl-tcm%/summary.txt: $(BENCH_REV4_DIR)/source/patched $(DESIGN_FILE) $(RTL_FILES) $(SIM_MODELS) \
  $(wildcard model/*.py) scripts/tcm_variant.py
	$(PYTHON) scripts/tcm_variant.py --levels $* --out $(@D)
	$(call bench_rev4_runs,$*,-f sources.f $(abspath $(SIM_MODELS)))

# The patched test must fail on the sign-off survivor: the row 3 macro of slice 0 read at the
# row 2 word, from bit 0 of its row constant inverted. The survivor is in the sixteen-macro
# organization, so this runs without HISTORY_PAIRED in either product.
BENCH_REV4_BAD_MODELS := $(abspath tb/models/fakeram_256x128.sv tb/models/ICGx2_ASAP7_75t_L.sv)

bench-revision4-bad: $(BENCH_REV4_DIR)/source/patched
	$(PYTHON) scripts/tcm_variant.py --levels 2 --out $(BENCH_REV4_DIR)/bad --break rtl/oh_history.sv \
	  'assign rmw_read = tag_oh & (tag_row == ROW);' "assign rmw_read = tag_oh & (tag_row == ((m == 3) ? (ROW ^ 2'b01) : ROW));"
	cd $(BENCH_REV4_DIR)/bad && $(SIMULATOR) sim --top dfr_tb -GTCM_LEVELS=2 --seed 1 --threads 1 \
	  -I$(BENCH_REV4_TB) $(BENCH_REV4_TB)/dfr_tb.sv -f sources.f $(BENCH_REV4_BAD_MODELS) +test=history_window \
	  +period_ns=$(BENCH_REV4_PERIOD) > history_window.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 history_window.log)" = "BENCH PASS" ]; then \
	    echo "history_window passed a design whose row 3 macro is read at the row 2 word"; exit 1; fi
	tail -n 1 $(BENCH_REV4_DIR)/bad/history_window.log | grep -qx "BENCH FAIL"
	grep -q "^MISMATCH.*after a readout of macro 3 at" $(BENCH_REV4_DIR)/bad/history_window.log
	grep -m 2 "^MISMATCH" $(BENCH_REV4_DIR)/bad/history_window.log
	@echo "bench-revision4-bad: history_window fails on the survivor as it should"

# The same runs on netlists with the kit's cell models: the product's own synthesized and
# routed netlists at 2 levels, and netlists synthesized here at 0 and 1. Routed netlists exist
# only at 2.
BENCH_REV4_ROUTED ?= $(LAYOUT_DIR)/final/dfr_top.v

bench-revision4-netlists: $(foreach name,$(BENCH_REV4_NETLISTS),$(BENCH_REV4_DIR)/$(name)/runs/summary.txt)
	@cat $^

$(BENCH_REV4_DIR)/synth-tcm%/dfr_top.v: $(RTL_FILES) tools/synth.tcl $(FLOW_SDC)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(@D) TCM_LEVELS=$* SYNTH_THREADS=1

$(BENCH_REV4_DIR)/%/runs/summary.txt: BENCH_REV4_NETLIST = $(BENCH_REV4_DIR)/$*/dfr_top.v
$(BENCH_REV4_DIR)/synth-tcm2/runs/summary.txt: BENCH_REV4_NETLIST = $(SYNTH_NETLIST)
$(BENCH_REV4_DIR)/routed-tcm2/runs/summary.txt: BENCH_REV4_NETLIST = $(BENCH_REV4_ROUTED)
$(BENCH_REV4_DIR)/synth-tcm0/runs/summary.txt: $(BENCH_REV4_DIR)/synth-tcm0/dfr_top.v
$(BENCH_REV4_DIR)/synth-tcm1/runs/summary.txt: $(BENCH_REV4_DIR)/synth-tcm1/dfr_top.v

$(BENCH_REV4_DIR)/%/runs/summary.txt: $(BENCH_REV4_DIR)/source/patched $(DESIGN_FILE) $(MACRO_MODEL) \
  scripts/kit_cell_models.py scripts/tcm_variant.py
	test -s $(BENCH_REV4_NETLIST) || { echo "no netlist $(BENCH_REV4_NETLIST)"; exit 1; }
	$(PYTHON) scripts/tcm_variant.py --levels $(lastword $(subst -tcm, ,$*)) --out $(@D)
	$(PYTHON) scripts/kit_cell_models.py --netlist $(BENCH_REV4_NETLIST) --out $(@D)/cells.v
	$(call bench_rev4_runs,$(lastword $(subst -tcm, ,$*)),-nospecify $(abspath $(@D))/cells.v \
	  $(abspath $(BENCH_REV4_NETLIST)) $(abspath $(MACRO_MODEL)))
