# Bangkok-DFR layout settings for OpenROAD-flow-scripts, by stage

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design
export PLATFORM = asap7
export DESIGN_NAME = dfr_top
export DESIGN_NICKNAME = dfr
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# netlist and constraints from synthesis
SYNTH_NETLIST ?= $(PROJECT_DIR)/build/synth/dfr_top.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# history macros
export HISTORY_MACRO = fakeram_256x128
export HISTORY_MACROS = 16
MACRO_VIEWS = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/lef/$(HISTORY_MACRO).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/lib/NLDM/$(HISTORY_MACRO).lib

# corners: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The die is release 1.0's, whose cell area at 48% of the band's rows gave it.
# outline.tcl holds it and reports the utilization that the netlist now gets.
export FLOORPLAN_DIE_UM = 161.298 268.920
export FLOORPLAN_ROW_UTILIZATION = 0.48
export FLOORPLAN_MARGIN = 2.16
export FLOORPLAN_MIN_CHANNEL = 4.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAP_DISTANCE = 25
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M1
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
export SCAN_CHAINS = 16
export SCAN_CHAINS_APB = 1
export SCAN_SYNC_PATTERN = *sync*

# reports
export SKIP_REPORT_METRICS = 0

# Later stages have settings of their own. They are read only after placement,
# because some names (SETUP_SLACK_MARGIN, MIN_CLK_ROUTING_LAYER) mean something
# to placement as well.
ifeq ($(LAYOUT_AFTER_PLACE),1)
include $(FLOW_DIR)/config_post_place.mk
endif
