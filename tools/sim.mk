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
