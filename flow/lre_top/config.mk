# Core top layout settings, read by OpenROAD-flow-scripts through flow/flow.mk

LRE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LRE_BUILD_DIR ?= $(abspath $(LRE_FLOW_DIR)/../build)
SLICE_VIEWS = $(LRE_BUILD_DIR)/lre_slice/views

export DESIGN_NAME = lre_top
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(LRE_BUILD_DIR)/lre_top/pnr

# Views: cells and the slice as a hardened block, slow and fast corners
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/lre_slice.lef
export ADDITIONAL_GDS = $(LRE_BUILD_DIR)/lre_slice/pnr/results/ihp-sg13g2/lre_slice/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SLICE_VIEWS)/lre_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SLICE_VIEWS)/lre_slice_fast.lib
export CORNERS = slow fast

# Approved cell list, on top of the platform's own exclusions
export DONT_USE_CELLS := $(shell $(PYTHON_EXE) $(LRE_FLOW_DIR)/scripts/approved_cells.py --dont-use)

# Outline: two rows of two slices with a plain channel between the slices of a
# row, and the spine for the top logic between the rows. The slice's size comes
# from its abstract. The spine is sized by its east-west wiring rather than by its
# cells (0.47 mm2 with scan and repair, about 51 % of its rows): at 190 um global
# routing needed 111 % of Metal3, at 260 um it needs 68 %, and at 220 um it
# overflowed 37,834 tracks (r16). A strip along the north and south edges holds
# the ring ports' buffers. At 16 um it keeps one or two rows clear of the slices'
# halo (the row grid starts at the south edge); at 12 um the north strip had none.
SLICE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(SLICE_VIEWS)/lre_slice.lef 2>/dev/null)
export LRE_SLICE_WIDTH = $(or $(word 1,$(SLICE_SIZE)),1830)
export LRE_SLICE_HEIGHT = $(or $(word 2,$(SLICE_SIZE)),1140)
export LRE_SLICE_CHANNEL = 30
export LRE_SPINE = 260
export LRE_RING_MARGIN = 16
export LRE_WIDTH = $(shell awk "BEGIN {print 2 * $(LRE_SLICE_WIDTH) + $(LRE_SLICE_CHANNEL)}")
export LRE_HEIGHT = $(shell awk "BEGIN {print 2 * $(LRE_SLICE_HEIGHT) + $(LRE_SPINE) + 2 * $(LRE_RING_MARGIN)}")
export DIE_AREA = 0 0 $(LRE_WIDTH) $(LRE_HEIGHT)
export CORE_AREA = 4.8 3.78 $(shell awk "BEGIN {print $(LRE_WIDTH) - 4.8, $(LRE_HEIGHT) - 3.78}")
export LRE_TOP_PLAN = $(LRE_FLOW_DIR)/scripts/top_plan.tcl
export LRE_HALO_X = 2
export LRE_HALO_Y = 4
export MACRO_PLACE_HALO = $(LRE_HALO_X) $(LRE_HALO_Y)

# Floorplan steps
export MAKE_TRACKS = $(LRE_FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(LRE_FLOW_DIR)/scripts/fastroute.tcl
export FOOTPRINT_TCL = $(LRE_FLOW_DIR)/scripts/pins_top.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(LRE_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LRE_FLOW_DIR)/scripts/macros_top.tcl
export TAPCELL_TCL = $(LRE_FLOW_DIR)/scripts/tapless.tcl
export PDN_TCL = $(LRE_FLOW_DIR)/scripts/pdn_top.tcl
export POST_PDN_TCL = $(LRE_FLOW_DIR)/scripts/pdn_check.tcl

# Routing layers: signals on Metal2 to TopMetal1, TopMetal2 for the chip grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement: chains 0 to 2 on clk, chain 3 on hclk
export LRE_SCAN_CHAINS = clk:0-2 hclk:3
export LRE_SYNC_PATTERN = (^|[./])(stage[12]|sync_assert)(_reg)?([^A-Za-z0-9_]|$$)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LRE_FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LRE_FLOW_DIR)/scripts/top_post_place.tcl
export LRE_SCAN_ENABLE_TCL = $(LRE_FLOW_DIR)/scripts/scan_enable_tree.tcl
export LRE_RING_BUFFERS_TCL = $(LRE_FLOW_DIR)/scripts/ring_buffers.tcl
export LRE_SPARE_CELLS_TCL = $(LRE_FLOW_DIR)/scripts/spare_cells.tcl
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Spare cells: groups within 150 um of every cell, full groups in the spine and
# groups without the flop, mux and wide gates in the ring strips, which hold only
# the ring ports' buffers (specification, Spare cells)
export LRE_SPARE_RADIUS = 150
export LRE_SPARE_MARGIN = 5
export LRE_SPARE_TIE = sg13g2_tielo
export LRE_SPARE_KINDS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
	sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_tiehi
export LRE_SPARE_EDGE_KINDS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_tiehi

# Clock tree: buffers of drive 4 and up, Liberty's fanout limit of 8 at the leaves,
# and the router's own options (a skew bound). The slices' clock pins are balanced
# with the insertion delay that their timing views give.
export CTS_BUF_LIST := $(shell $(PYTHON_EXE) $(LRE_FLOW_DIR)/scripts/approved_cells.py --clock-buffers)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-buf_list {$(CTS_BUF_LIST)} $(PNR_CTS_OPTIONS)
export HOLD_SLACK_MARGIN = 0.1
# The flow's parasitics are nominal, where sign-off's slow corner takes 1.12 times
# the capacitance: repair keeps that much slack in hand on the spine's long wires
export SETUP_SLACK_MARGIN = 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LRE_FLOW_DIR)/scripts/post_cts.tcl

# Routing. Repair after global routing is left out: its estimate of the fast
# corner's tree put the ring outputs 0.3 ns short on hold, and the 2,400 buffers
# that it strung there stood 0.3 ns over once the routed top was extracted.
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna diodes at the slice edges go in before global routing, since the slice's
# abstract gives the antenna check nothing to see behind its pins
export PRE_GLOBAL_ROUTE_TCL = $(LRE_FLOW_DIR)/scripts/top_global_route.tcl
export LRE_SLICE_DIODES_TCL = $(LRE_FLOW_DIR)/scripts/slice_diodes.tcl
export LRE_GLOBAL_ROUTE_TCL = $(LRE_FLOW_DIR)/scripts/global_route.tcl
# The last setup and hold misses are repaired on the routed design, with parasitics
# read as sign-off's slow corner reads them, by the router's own hook. The setup
# margin is derived in the constraints document (Margins for routed timing). Hold
# keeps none, since that reading is already pessimistic at the fast corner.
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTED_REPAIR_TCL)
export LRE_ROUTED_SETUP_MARGIN = 0.05
export LRE_ROUTED_HOLD_MARGIN = -0.001
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
