# Revision 2 as an ECO on the routed release 1.0 layout
#
# The sources of revision 2 are the release's, with eco/revision2.patch
# applied to a copy. That copy is synthesized only as the reference for
# equivalence. The layout is flow/revision2_eco.tcl on the release's final
# database, then the release's own final, view and check rules with
# LAYOUT_DIR pointed at the ECO's folder.

ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCH = eco/revision2.patch
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_RESULTS = $(ECO_LAYOUT_DIR)/results/asap7/dfr/base
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_CHECKS_DIR = $(ECO_DIR)/checks
RELEASE_LAYOUT_DIR = $(BUILD_DIR)/layout
RELEASE_RESULTS = $(RELEASE_LAYOUT_DIR)/results/asap7/dfr/base
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SOURCE_FILES = $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py tests/*.py tests/cases/errors/*)

.PHONY: eco-source eco-synth eco-layout eco-final eco-views eco-checks eco-tables eco-check-views eco-equiv \
  eco-bench signoff-revision2

# Patched copy of the sources
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCH) $(ECO_SOURCE_FILES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# Reference netlist for equivalence
eco-synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL_FILES)"

# ECO stage on the release's final database
# The stamp holds the release's final stamp, so the ECO is redone when the
# release layout or the script changes, and only then.
REVISION_SETTINGS = REVISION_HOLD_MARGIN=$(REVISION_HOLD_MARGIN) REVISION_DELAY_CELL=$(REVISION_DELAY_CELL)
REVISION_HOLD_MARGIN = 8
REVISION_DELAY_CELL = BUFx2_ASAP7_75t_L
ECO_STAGE_INPUTS = $(RELEASE_LAYOUT_DIR)/final.stamp flow/revision2_eco.tcl constraints/func.sdc

$(eval $(call content_stamp,$(ECO_LAYOUT_DIR)/revision2.stamp,$(ECO_STAGE_INPUTS),$(REVISION_SETTINGS)))
$(ECO_LAYOUT_DIR)/revision2.stamp: $(RELEASE_LAYOUT_DIR)/final.stamp

eco-layout: $(ECO_LAYOUT_DIR)/revision2.done

# eco.stamp and eco.done stand where the release's final rule looks for them.
$(ECO_LAYOUT_DIR)/revision2.done: $(ECO_LAYOUT_DIR)/revision2.stamp $(RELEASE_LAYOUT_DIR)/final.done
	rm -rf $(ECO_LAYOUT_DIR)/results $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports $(ECO_LAYOUT_DIR)/objects \
	  $(ECO_LAYOUT_DIR)/final $(ECO_LAYOUT_DIR)/views $(ECO_LAYOUT_DIR)/*.done
	mkdir -p $(ECO_RESULTS)
	cp $(RELEASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_DIR)) STAGE_OUTPUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) LAYOUT_AFTER_PLACE=1 \
	  REVISION_START_DB=$(abspath $(RELEASE_RESULTS))/6_final.odb REVISION_START_SPEF=$(abspath $(RELEASE_RESULTS))/6_final.spef \
	  REVISION_SDC=$(abspath $(FLOW_SDC)) $(REVISION_SETTINGS) \
	  run RUN_SCRIPT=$(abspath flow/revision2_eco.tcl) RUN_LOG_NAME_STEM=5_5_revision2
	test -s $(ECO_RESULTS)/5_route.odb
	cp $(ECO_LAYOUT_DIR)/revision2.stamp $(ECO_LAYOUT_DIR)/eco.stamp
	touch $(ECO_LAYOUT_DIR)/eco.done $@

# The release's rules from here on, in the ECO's folder
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
  -o $(ECO_LAYOUT_DIR)/eco.stamp -o $(ECO_LAYOUT_DIR)/eco.done

eco-final: $(ECO_LAYOUT_DIR)/revision2.done
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.done

eco-views: eco-final
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/views.done

# Own checks on the ECO layout, with the four-state reset check on revision 2
eco-checks: eco-final $(ECO_SOURCE)/applied
	$(ECO_MAKE) own-checks RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_DIR)/xcheck

eco-check-views: eco-views
	$(ECO_MAKE) check-views

eco-tables: eco-final
	$(PYTHON) scripts/offset_table.py --def $(ECO_LAYOUT_DIR)/final/dfr_top.def --spef $(ECO_RESULTS)/6_final.spef \
	  --run $(RUN) --out doc/offsets_revision2.rst

# The hints are the release synthesis's, because the ECO netlist descends from
# it and not from the reference synthesis.
eco-equiv: eco-final $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(ECO_LAYOUT_DIR)/final/dfr_top.v \
	  SYNTH_RTL="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_DIR)/equiv

# Bench and model of revision 2, on the patched copy
eco-bench: $(ECO_SOURCE)/applied
	cd $(ECO_SOURCE) && $(PYTHON) -m pytest -q tests/test_model.py
	signoff run signoff/dfr_revision2.toml --only design,bench --out $(SIGNOFF_OUT)/revision2-bench

signoff-revision2: eco-views eco-checks eco-synth
	signoff run signoff/dfr_revision2.toml --out $(SIGNOFF_OUT)/dfr_revision2 $(SIGNOFF_ARGS)

# CSR read multiplexer before and after: make read-path on the release layout,
# make eco-read-path on the ECO layout
.PHONY: read-path eco-read-path
read-path: $(LAYOUT_DIR)/final.done
	mkdir -p $(CHECKS_DIR)
	for corner in SS FF; do \
	  LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_SPEF=$(abspath $(FINAL_SPEF)) LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
	    READ_PATH_CORNER=$$corner READ_PATH_OUT=$(abspath $(CHECKS_DIR))/read_path_$$corner.txt \
	    openroad -no_splash -exit scripts/read_path.tcl > $(CHECKS_DIR)/read_path_$$corner.log 2>&1 || exit 1; \
	done
	cat $(CHECKS_DIR)/read_path_SS.txt $(CHECKS_DIR)/read_path_FF.txt

eco-read-path: eco-final
	$(ECO_MAKE) read-path

# Where the ECO's cells stand (doc/eco_cells.png, committed)
.PHONY: eco-picture
eco-picture: eco-final
	$(PYTHON) scripts/eco_picture.py --def $(ECO_LAYOUT_DIR)/final/dfr_top.def --start $(RELEASE_LAYOUT_DIR)/final/dfr_top.def \
	  --out doc/eco_cells.png
