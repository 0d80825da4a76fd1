# Clock tree, routing and finishing settings, by stage

POST_PLACE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# clock tree
# An SLVT BUFx12 tree keeps the nominal tree near 280 ps at SS at placement
# (LVT gave 318 ps, and 341 ps once globally routed). The smaller sizes let the
# builder match loads on the short leaf nets.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(POST_PLACE_DIR)/cts.tcl
export POST_CTS_TCL = $(POST_PLACE_DIR)/post_cts.tcl
export CTS_SDC_FILE = $(abspath $(FLOW_SDC))

# The macro clock pins are hung on the tree this much ahead of the nominal
# tree (ps, on global routes), within the tolerance. The routed layout puts
# them up to 6 ps less early than global routes do, so the aim sits a little
# above the middle of the planned 60 to 80 ps, with a tolerance that keeps
# both ends inside it.
export CTS_MACRO_EARLY = 73
export CTS_MACRO_TOLERANCE = 5

# The sixteen macro clock gates and the four counter gates are given this
# cell before the tree is built (cts.tcl).
export CTS_FAST_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_FAST_GATE_PATTERNS = *u_ram_gate* *u_counter_gate*

# Register groups of cts_groups.tcl are brought within this tolerance of
# their targets (ps). A delay stage that takes a late group's sink past the
# insertion limit is taken out again. The limit is the specification's 350 ps,
# read on global routes, which put the tree about 14 ps later than the routed
# layout does (route-05: nominal 309.4 ps against 295.8 ps).
export CTS_GROUP_TOLERANCE = 8
export CTS_GROUP_DELAY_CELL = BUFx2_ASAP7_75t_L
export CTS_GROUP_INSERTION_LIMIT = 350

# A clock gate whose registers' mean arrival lies this far after the nominal
# arrival (ps) once the schedule is in is hung on an earlier level of the
# tree: twice the groups' tolerance, since the gated branches that reached
# past the insertion limit lay 27 ps after it.
export CTS_GATE_LATE = 16

# spare cells
# spare_cells.tcl puts a cluster at the centre of each of 8 x 5 tiles of the
# band and on the 10 tile corners nearest the CSR and APB bridge region, on free
# sites within SPARE_SEARCH_ROWS rows of the point. A cluster is kind, cell
# and count, ties last.
export SPARE_TILES = 8 5
export SPARE_CONTROL_CLUSTERS = 10
export SPARE_SEARCH_ROWS = 10
export SPARE_CLUSTER = sdfh SDFHx1_ASAP7_75t_R 1 ao22 AO22x1_ASAP7_75t_R 2 ao21 AO21x1_ASAP7_75t_R 4 \
  nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 4 buf BUFx2_ASAP7_75t_R 2 inv INVx1_ASAP7_75t_R 2 \
  tie TIELOx1_ASAP7_75t_R 2

# repair after the tree
# The tree is repaired in POST_CTS_TCL, once the port budgets follow it.
# Hold is repaired at SS and FF with 12 ps in hand for the routed wires. A
# scan link from one flop's QN to the next SI with no wire to speak of holds
# about 13 ps at FF, so 15 ps in hand padded nearly every such link once the
# gated counter branches had deepened the tree: 11.3% of the cell area went
# to hold buffers, against 8.8% at 12 ps (cts-04).
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

# global route
# The upper tree (nets that reach no register or macro pin) keeps to M5 to
# M7, so its east-west trunk runs on M6. post_cts.tcl sets the range, which
# the database carries into the routing stages.
export CTS_CLOCK_LAYERS = M5-M7

# detailed route and antennas
# The router gets its layer range explicitly, M2 to M7, so that M8 and M9 are
# left to the grid. M1 is left to the pins: the router's short M1 jumpers
# between two pin vias broke the rule deck's V0.M1.AUX.3 inside two OR2x2
# cells, and wires from M2 up reach every pin without them.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_ARGS = -bottom_routing_layer M2 -top_routing_layer $(MAX_ROUTING_LAYER) \
  -drc_report_iter_step 5 -verbose 1
export POST_DETAIL_ROUTE_TCL = $(POST_PLACE_DIR)/route_finish.tcl

# ECO on the routed database
# Hold in scan shift mode is repaired there, with the shift constraints. The
# core mux's scan_clk pins first get a strong buffer, and delay buffers on the
# APB mux's scan_clk pins leave the APB tree at most 30 ps ahead of the core
# tree's mean arrival. Only ends that still miss are padded.
export ECO_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export ECO_TREE_LEAD = 30
export ECO_DELAY_CELL = BUFx2_ASAP7_75t_L
export ECO_SCAN_CLOCK_CELL = BUFx12_ASAP7_75t_SL

# In scan capture, the ends launched on one tree and captured on the other
# get delay cells (ECO_DELAY_CELL) at FF until each holds this margin (ps).
# Their launch and capture clocks share no cell after the scan_clk port, so
# no common path is credited, and the pclk side runs through about 165 ps
# (FF) of LVT delay buffers against the core tree's SLVT, a difference that
# the flat 5% derate does not cover.
export ECO_CAPTURE_MARGIN = 25
export ECO_CAPTURE_ROUNDS = 4

# fill
# The kit has no metal fill rules, so only filler and decap cells are placed.
export USE_FILL = 0

# final report
# The drop analysis of the final report takes the history macros at 4 mW.
export PRE_FINAL_REPORT_TCL = $(POST_PLACE_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(POST_PLACE_DIR)/final_timing.tcl
export MACRO_POWER_W = 0.004

# hand-off views
# The views are written one corner a session, the typical one included.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# reports
# The clock mux selects clk_core with an input, and timing reports from its
# reference pin do not end, so the stage metrics are left out.
export SKIP_REPORT_METRICS = 1

# tree builder options of the place-and-route tool
-include $(POST_PLACE_DIR)/../tools/cts.mk
