# Pair slice layout settings, read by OpenROAD-flow-scripts through flow/flow.mk

LRE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LRE_BUILD_DIR ?= $(abspath $(LRE_FLOW_DIR)/../build)

export DESIGN_NAME = lre_slice
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(LRE_BUILD_DIR)/lre_slice/pnr

# Views: cells, the table and queue SRAMs, slow and fast corners. The SRAMs' Liberty
# comes from the run-time copies that flow/flow.mk makes, with a read data limit that
# a load can meet.
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(LRE_BUILD_DIR)/sram_views
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Approved cell list, on top of the platform's own exclusions
export DONT_USE_CELLS := $(shell $(PYTHON_EXE) $(LRE_FLOW_DIR)/scripts/approved_cells.py --dont-use)

# Outline with the outer edge to the north, at 1.6:1. With inferred clock gates and
# the RTL of release 1.1 a trial slice routed 737,031 um2 of cells (r18), and 66 % of
# the core that the SRAMs leave free needs 1583.04 x 990.36 um on the row and track
# grid. Release 1.0 was 1692.48 x 1058.40 um.
export LRE_WIDTH = 1583.04
export LRE_HEIGHT = 990.36
export DIE_AREA = 0 0 $(LRE_WIDTH) $(LRE_HEIGHT)
export CORE_AREA = 4.8 3.78 $(shell awk "BEGIN {print $(LRE_WIDTH) - 4.8, $(LRE_HEIGHT) - 3.78}")

# Floorplan of the SRAM strips
export LRE_SLICE_PLAN = $(LRE_FLOW_DIR)/scripts/slice_plan.tcl
export LRE_BAND = 150
export LRE_PAIR_CHANNEL = 60
export LRE_BACK_GAP = 2.4
export LRE_HALO_X = 4
export LRE_HALO_Y = 2
export MACRO_PLACE_HALO = $(LRE_HALO_X) $(LRE_HALO_Y)
export LRE_WAY_NAME = way
export LRE_WINDOW_NAME = win

# Floorplan steps
export MAKE_TRACKS = $(LRE_FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(LRE_FLOW_DIR)/scripts/fastroute.tcl
export FOOTPRINT_TCL = $(LRE_FLOW_DIR)/scripts/pins_slice.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(LRE_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LRE_FLOW_DIR)/scripts/macros_slice.tcl
export TAPCELL_TCL = $(LRE_FLOW_DIR)/scripts/tapless.tcl
export PDN_TCL = $(LRE_FLOW_DIR)/scripts/pdn_slice.tcl
export POST_PDN_TCL = $(LRE_FLOW_DIR)/scripts/pdn_check.tcl

# Routing layers: signals on Metal2 to Metal5, supply pins on TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export LRE_SCAN_CHAINS = clk:0-7
export LRE_SYNC_PATTERN = (^|[./])(stage[12]|sync_assert)(_reg)?([^A-Za-z0-9_]|$$)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LRE_FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LRE_FLOW_DIR)/scripts/slice_post_place.tcl
export LRE_SCAN_ENABLE_TCL = $(LRE_FLOW_DIR)/scripts/scan_enable_tree.tcl
export LRE_SPARE_CELLS_TCL = $(LRE_FLOW_DIR)/scripts/spare_cells.tcl
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export LRE_CLOCK_LEAD_TCL = $(LRE_FLOW_DIR)/scripts/pre_cts.tcl
export POST_RESIZE_TCL = $(LRE_FLOW_DIR)/scripts/place_repair.tcl

# Spare cells: groups within 150 um of every cell, each with gates of two and
# three inputs, a mux, the scan flop that registers become, and a tie-high cell
# (specification, Spare cells)
export LRE_SPARE_RADIUS = 150
export LRE_SPARE_MARGIN = 5
export LRE_SPARE_TIE = sg13g2_tielo
export LRE_SPARE_KINDS = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
	sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_tiehi

# Clock tree: buffers of drive 4 and up, Liberty's fanout limit of 8 at the leaves,
# the router's own options (a skew bound, latencies built as skew), and the SRAM
# clock pins ahead of the registers by the latencies that PRE_CTS_TCL sets
export CTS_BUF_LIST := $(shell $(PYTHON_EXE) $(LRE_FLOW_DIR)/scripts/approved_cells.py --clock-buffers)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-buf_list {$(CTS_BUF_LIST)} $(PNR_CTS_OPTIONS)
export PRE_CTS_TCL = $(LRE_FLOW_DIR)/scripts/pre_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LRE_FLOW_DIR)/scripts/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LRE_FLOW_DIR)/scripts/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
