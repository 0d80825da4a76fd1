# Layout: OpenROAD-flow-scripts with laypnr as its OpenROAD executable

PNR_EXE ?= /usr/local/bin/laypnr
NUM_CORES ?= 8
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/dfr/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(LAYOUT_DIR)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  STAGE_OUTPUT_DIR=$(abspath $(LAYOUT_DIR))

# The flow starts from the synthesized netlist, copied in as its own synthesis result.
$(LAYOUT_DIR)/floorplan.done: $(LAYOUT_DIR)/floorplan.stamp
	mkdir -p $(LAYOUT_RESULTS)
	cp $(FLOW_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

$(LAYOUT_DIR)/place.done: $(LAYOUT_DIR)/place.stamp $(LAYOUT_DIR)/floorplan.done
	mkdir -p $(LAYOUT_DIR)/place
	$(ORFS) do-place do-3_6_place_repair_timing
	touch $@

$(LAYOUT_DIR)/cts.done: $(LAYOUT_DIR)/cts.stamp $(LAYOUT_DIR)/place.done
	cp $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_RESULTS)/3_place.odb
	$(ORFS) LAYOUT_AFTER_PLACE=1 do-cts
	touch $@

$(LAYOUT_DIR)/route.done: $(LAYOUT_DIR)/route.stamp $(LAYOUT_DIR)/cts.done
	$(ORFS) LAYOUT_AFTER_PLACE=1 do-route
	touch $@

# ECO on the routed and filled database (flow/eco.tcl), one corner a session:
# the slow corner mends the clock trees in shift mode and repairs hold, then
# the fast corner repairs what is left. Each session times the parasitics
# extracted from its input. laypnr's runs go through the flow's run target,
# whose pipe hides the exit code, so each step is judged by the file that it
# must leave. laypnr's hold repair moves no placed cell (-skip_cell_moves) and
# aims the ends that miss 10 ps past zero (-hold_beyond). With a margin of 0
# it also pads every end that meets hold narrowly (RSZ-9495: 2,500 ends and
# 1,450 buffers here), so eco.tcl gives a margin just under 0.
ECO_STEP = $(ORFS) LAYOUT_AFTER_PLACE=1 ECO_REPAIR_ARGS="-skip_cell_moves -hold_beyond 10" run
ECO_TIMING = $(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco_timing.tcl)
ECO_REPAIR = $(ECO_STEP) RUN_SCRIPT=$(abspath flow/eco.tcl)
ECO_REPORTS = $(LAYOUT_DIR)/reports/asap7/dfr/base

# With ECO_FUNCTIONAL set (the derivative), a functional step at SS comes
# first: slews within ECO_SLEW_MARGIN percent of their limit and setup ends
# under ECO_SETUP_MARGIN ps are repaired on the extracted wires, and the
# functional setup is timed again at the end.
ECO_FUNCTIONAL ?=
ECO_FUNCTION_SDC = ECO_SDC_FILE=$(abspath constraints/func.sdc)
ECO_START = $(if $(ECO_FUNCTIONAL),5_4_eco_f,5_3_fillcell)
ECO_START_SPEF = $(if $(ECO_FUNCTIONAL),5_4_eco_f.spef,5_4_eco_0.spef)
ECO_REPORT_LINES = $(if $(ECO_FUNCTIONAL),11,9)

# Last, capture hold between the two trees at FF, with the capture
# constraints; then capture and shift are timed again at SS and FF.
ECO_CAPTURE_SDC = ECO_SDC_FILE=$(abspath constraints/capture.sdc)

$(LAYOUT_DIR)/eco.done: $(LAYOUT_DIR)/eco.stamp $(LAYOUT_DIR)/route.done
	rm -f $(LAYOUT_RESULTS)/5_4_eco* $(ECO_REPORTS)/5_4_eco*
	ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_0.spef $(ECO_TIMING) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_0_slow
	ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_0.spef $(ECO_TIMING) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_0_fast
	test -s $(LAYOUT_RESULTS)/5_4_eco_0.spef
ifneq ($(ECO_FUNCTIONAL),)
	ECO_DB=5_3_fillcell.odb ECO_SPEF=5_4_eco_0.spef ECO_OUTPUT=5_4_eco_f ECO_CLOCKS=0 ECO_SETUP=1 \
	  $(ECO_REPAIR) $(ECO_FUNCTION_SDC) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_f
	test -s $(LAYOUT_RESULTS)/5_4_eco_f.odb
	ECO_DB=5_4_eco_f.odb ECO_SPEF=5_4_eco_f.spef $(ECO_TIMING) $(ECO_FUNCTION_SDC) CORNERS=slow \
	  RUN_LOG_NAME_STEM=5_4_eco_f_slow
	test -s $(LAYOUT_RESULTS)/5_4_eco_f.spef
endif
	ECO_DB=$(ECO_START).odb ECO_SPEF=$(ECO_START_SPEF) ECO_OUTPUT=5_4_eco_1 ECO_CLOCKS=1 \
	  $(ECO_REPAIR) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_1
	test -s $(LAYOUT_RESULTS)/5_4_eco_1.odb
	ECO_DB=5_4_eco_1.odb ECO_SPEF=5_4_eco_1.spef $(ECO_TIMING) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_1_fast
	test -s $(LAYOUT_RESULTS)/5_4_eco_1.spef
	ECO_DB=5_4_eco_1.odb ECO_SPEF=5_4_eco_1.spef ECO_OUTPUT=5_4_eco_2 ECO_CLOCKS=0 \
	  $(ECO_REPAIR) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_2
	test -s $(LAYOUT_RESULTS)/5_4_eco_2.odb
	ECO_DB=5_4_eco_2.odb ECO_SPEF=5_4_eco_2.spef $(ECO_TIMING) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_2_slow
	ECO_DB=5_4_eco_2.odb ECO_SPEF=5_4_eco_2.spef $(ECO_TIMING) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_2_fast
	ECO_DB=5_4_eco_2.odb ECO_SPEF=5_4_eco_2.spef ECO_OUTPUT=5_4_eco_c ECO_CLOCKS=0 ECO_CAPTURE=1 \
	  $(ECO_REPAIR) $(ECO_CAPTURE_SDC) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_c
	test -s $(LAYOUT_RESULTS)/5_4_eco_c.odb
	ECO_DB=5_4_eco_c.odb ECO_SPEF=5_4_eco_c.spef $(ECO_TIMING) $(ECO_CAPTURE_SDC) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_c_slow
	ECO_DB=5_4_eco_c.odb ECO_SPEF=5_4_eco_c.spef $(ECO_TIMING) $(ECO_CAPTURE_SDC) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_c_fast
	ECO_DB=5_4_eco_c.odb ECO_SPEF=5_4_eco_4.spef $(ECO_TIMING) CORNERS=slow RUN_LOG_NAME_STEM=5_4_eco_4_slow
	ECO_DB=5_4_eco_c.odb ECO_SPEF=5_4_eco_4.spef $(ECO_TIMING) CORNERS=fast RUN_LOG_NAME_STEM=5_4_eco_4_fast
ifneq ($(ECO_FUNCTIONAL),)
	ECO_DB=5_4_eco_c.odb ECO_SPEF=5_4_eco_3.spef $(ECO_TIMING) $(ECO_FUNCTION_SDC) CORNERS=slow \
	  RUN_LOG_NAME_STEM=5_4_eco_3_slow
endif
	cat $(ECO_REPORTS)/5_4_eco_*_slow.rpt $(ECO_REPORTS)/5_4_eco_*_fast.rpt
	test $$(cat $(ECO_REPORTS)/5_4_eco_*_slow.rpt $(ECO_REPORTS)/5_4_eco_*_fast.rpt | wc -l) -eq $(ECO_REPORT_LINES)
	cp $(LAYOUT_RESULTS)/5_4_eco_c.odb $(LAYOUT_RESULTS)/5_route.odb
	touch $@

$(LAYOUT_DIR)/final.done: $(LAYOUT_DIR)/final.stamp $(LAYOUT_DIR)/eco.done
	mkdir -p $(LAYOUT_DIR)/final
	$(ORFS) LAYOUT_AFTER_PLACE=1 do-finish do-gds
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/final/dfr_top.gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final/dfr_top.def
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/final/dfr_top.v
	touch $@

# Hand-off views, one session a corner, so that each Liberty view holds its own
# corner's delays. Their SDC leaves out set_driving_cell, which would count the
# clock port's driver into every arc of the model. The flow's abstract step
# ends in a pipe, so each view is checked by its file.
# The platform has one set of extraction rules (rcx_patterns.rules, a single
# process corner), and laypnr extracts once in the final report. Each corner's
# SPEF is therefore that one extraction under the corner's name.
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS = slow typical fast
# One SDC per mode for each speed grade: clk_core period (ps) and file suffix
VIEW_GRADES = 888.889: 800:_1g25

$(LAYOUT_DIR)/views.done: $(LAYOUT_DIR)/final.done
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/* $(LAYOUT_RESULTS)/dfr_top.lef $(LAYOUT_RESULTS)/dfr_top_*.lib
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/7_views.odb
	awk '/^set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' \
	  $(LAYOUT_RESULTS)/6_final.sdc > $(LAYOUT_RESULTS)/7_views.sdc
	cp $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_RESULTS)/7_views.spef
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) LAYOUT_AFTER_PLACE=1 CORNERS=$$corner ABSTRACT_SOURCE=7_views do-generate_abstract || exit 1; \
	  test -s $(LAYOUT_RESULTS)/dfr_top_$$corner.lib || exit 1; \
	  cp $(LAYOUT_RESULTS)/dfr_top_$$corner.lib $(VIEWS_DIR)/; \
	done
	cp $(LAYOUT_RESULTS)/dfr_top.lef $(VIEWS_DIR)/
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS_DIR)/dfr_top.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS_DIR)/dfr_top.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(LAYOUT_RESULTS)/6_final.spef $(VIEWS_DIR)/dfr_top_$$corner.spef || exit 1; \
	done
	for grade in $(VIEW_GRADES); do \
	  period=$${grade%%:*}; suffix=$${grade#*:}; \
	  for mode in func shift capture; do \
	    CLK_CORE_PERIOD=$$period LAYOUT_DEF=$(abspath $(LAYOUT_DIR))/final/dfr_top.def \
	      LAYOUT_SPEF=$(abspath $(LAYOUT_RESULTS))/6_final.spef LAYOUT_SDC=$(abspath constraints)/$$mode.sdc \
	      VIEW_SDC_OUT=$(abspath $(VIEWS_DIR))/dfr_top_$$mode$$suffix.sdc \
	      openroad -no_splash -exit scripts/write_view_sdc.tcl > $(VIEWS_DIR)/sdc_$$mode$$suffix.log 2>&1 || exit 1; \
	    test -s $(VIEWS_DIR)/dfr_top_$$mode$$suffix.sdc || exit 1; \
	  done; \
	done
	touch $@

# Global route of the placement, for its congestion (the log holds the table by layer)
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

$(LAYOUT_DIR)/place/congestion.rpt: $(LAYOUT_DIR)/place.done flow/congestion.tcl
	PLACED_ODB=$(LAYOUT_RESULTS)/3_6_place_repair_timing.odb CONGESTION_REPORT=$@ \
	  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call config_value,MIN_CLK_ROUTING_LAYER) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit flow/congestion.tcl > $(LAYOUT_DIR)/place/global_route.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/place/global_route.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(LAYOUT_DIR)/place/global_route.log

# Flow faults that stop CI: unconstrained endpoints, constraints that match nothing
# (warnings STA-0363, STA-0366 and STA-0473 while the netlist and SDC are read),
# placement faults, open supply pins and a broken grid.
check-place: $(LAYOUT_DIR)/place.done
	@test -s $(LAYOUT_DIR)/place/summary.txt || { echo "no placement summary"; exit 1; }
	@unmatched=$$(grep -c "STA-0363\|STA-0366\|STA-0473" $(LAYOUT_DIR)/logs/asap7/dfr/base/1_synth.log); \
	  echo "unmatched_constraints $$unmatched"; \
	  awk '/^(unconstrained_endpoints|placement_faults|open_supply_pins|grid_faults) / { print; if ($$2 != 0) bad = 1 } \
	    END { exit bad }' $(LAYOUT_DIR)/place/summary.txt && test $$unmatched -eq 0
