# Layout of the pair slice and the top on OpenROAD-flow-scripts

LRE_FLOW_DIR := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
include $(LRE_FLOW_DIR)/../tools/pnr.mk

BUILD ?= build
PYTHON ?= python3

# Cores that a run is pinned to, and its threads
PNR_CPUS ?= 0-7
PNR_THREADS ?= 8

# Routed timing reads the wires as sign-off does, each corner taking the capacitance
# scale of the hand-off parasitics (flow/handoff.mk)
export LRE_RC_SCALES = slow $(rc_scale_slow) fast $(rc_scale_fast)
export LRE_SIGNOFF_PARASITICS_TCL = $(LRE_FLOW_DIR)/scripts/signoff_parasitics.tcl
ROUTED_TIMING_MODES := func shift

lre_slice_NETLIST ?= $(BUILD)/lre_slice/synth.v
lre_slice_SDC ?= flow/sdc/lre_slice.sdc
lre_top_NETLIST ?= $(BUILD)/lre_top/synth.v
lre_top_SDC ?= flow/sdc/lre_top.sdc

# The top reads the slice as a block, from this stage of the slice's layout
SLICE_ABSTRACT_FROM ?= 6_final

pnr_dir = $(BUILD)/$(1)/pnr
pnr_results = $(call pnr_dir,$(1))/results/ihp-sg13g2/$(1)/base
pnr_stamp = $(call pnr_dir,$(1))/stamps/$(2)
pnr_make = taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LRE_FLOW_DIR)/$(1)/config.mk NUM_CORES=$(PNR_THREADS) \
	LRE_BUILD_DIR=$(abspath $(BUILD)) LRE_NETLIST=$(abspath $($(1)_NETLIST)) \
	LRE_SDC=$(abspath $($(1)_SDC))
pnr_tool = taskset -c $(PNR_CPUS) $(OPENROAD_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Stages in order. Each names the flow's steps that it runs, the stage before it, the
# flow stage whose settings it reads, the settings that only it reads among the steps of
# that stage, and the database that it leaves.
PNR_STAGES := synth floorplan macro tapcell pdn gp_skip_io io gp resize dp cts grt route final gds

synth_steps := 1_synth
synth_settings := synth
synth_result := 1_synth

floorplan_steps := 2_1_floorplan
floorplan_after := synth
floorplan_settings := floorplan
floorplan_result := 2_1_floorplan

macro_steps := 2_2_floorplan_macro
macro_after := floorplan
macro_settings := floorplan
macro_only := MACRO_% RTLMP_% PRE_MACRO_PLACE_TCL POST_MACRO_PLACE_TCL
macro_result := 2_2_floorplan_macro

tapcell_steps := 2_3_floorplan_tapcell
tapcell_after := macro
tapcell_settings := floorplan
tapcell_only := TAPCELL_TCL PRE_TAPCELL_TCL POST_TAPCELL_TCL
tapcell_result := 2_3_floorplan_tapcell

pdn_steps := 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc
pdn_after := tapcell
pdn_settings := floorplan
pdn_only := PDN_TCL PRE_PDN_TCL POST_PDN_TCL
pdn_result := 2_floorplan

gp_skip_io_steps := 3_1_place_gp_skip_io
gp_skip_io_after := pdn
gp_skip_io_settings := place
gp_skip_io_only := PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL
gp_skip_io_result := 3_1_place_gp_skip_io

io_steps := 3_2_place_iop
io_after := gp_skip_io
io_settings := place
io_only := PLACE_PINS_ARGS IO_PLACER_% PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL
io_result := 3_2_place_iop

gp_steps := 3_3_place_gp
gp_after := io
gp_settings := place
gp_only := GPL_% GLOBAL_PLACEMENT_ARGS MIN_PLACE_STEP_COEF MAX_PLACE_STEP_COEF CLUSTER_FLOPS DONT_BUFFER_PORTS BUFFER_PORTS_ARGS PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
gp_result := 3_3_place_gp

resize_steps := 3_4_place_resized
resize_after := gp
resize_settings := place
resize_only := PRE_RESIZE_TCL POST_RESIZE_TCL
resize_result := 3_4_place_resized

dp_steps := 3_5_place_dp 3_place 3_place.sdc
dp_after := resize
dp_settings := place
dp_only := DETAIL_PLACEMENT_ARGS CELL_PAD_IN_SITES_DETAIL_PLACEMENT PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
dp_result := 3_place

cts_steps := 4_1_cts 4_cts
cts_after := dp
cts_settings := cts
cts_result := 4_cts

grt_steps := 5_1_grt
grt_after := cts
grt_settings := grt
grt_result := 5_1_grt

route_steps := 5_2_route 5_3_fillcell 5_route 5_route.sdc
route_after := grt
route_settings := route
route_result := 5_route

final_steps := 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report
final_after := route
final_settings := final
final_result := 6_final

gds_steps := gds
gds_after := final
gds_settings := final
gds_result := 6_final

# One stage of one level, as STAGE-LEVEL. Its inputs stamp holds the hash of its
# settings, the files they name and the database of the stage before, and is
# rewritten only when that hash changes, so make runs the stage only then.
define pnr_stage
$(call pnr_stamp,$(1),$(2).inputs): $(if $(3),$(call pnr_stamp,$(1),$(3).done)) $(4) FORCE
	@mkdir -p $$(@D)
	@$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk stage-inputs \
		STAGE=$($(2)_settings) INPUTS_LISTING=$$(abspath $$@.listing) \
		OTHER_STEPS_ONLY="$(foreach stage,$(filter-out $(2),$(PNR_STAGES)),$($(stage)_only))" \
		INPUT_FILES="$(if $(3),$(abspath $(call pnr_results,$(1))/$($(3)_result).odb)) $(abspath $(4))"
	@$(PYTHON) $(LRE_FLOW_DIR)/scripts/stage_inputs.py digest $$@.listing > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(call pnr_stamp,$(1),$(2).done): $(call pnr_stamp,$(1),$(2).inputs)
	$(if $(filter synth,$(2)),mkdir -p $(call pnr_results,$(1)) && \
		cp $($(1)_NETLIST) $(call pnr_results,$(1))/1_2_yosys.v && \
		cp $($(1)_SDC) $(call pnr_results,$(1))/1_2_yosys.sdc)
	$$(call pnr_make,$(1)) $(addprefix do-,$($(2)_steps))
	LRE_ODB=$(call pnr_results,$(1))/$($(2)_result).odb LRE_DEF=$(call pnr_results,$(1))/$($(2)_result).def \
		LRE_VERILOG=$(call pnr_results,$(1))/$($(2)_result).v \
		$(pnr_tool) $(LRE_FLOW_DIR)/scripts/write_def.tcl > $(call pnr_dir,$(1))/stamps/$(2).def.log
	@touch $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(call pnr_stamp,$(1),$(2).done)
endef

# Run-time copies of the SRAM views for the slice's layout. The kit gives A_DOUT a
# max_capacitance of 6.4e-14 pF, which no load meets and which repair would buffer in
# vain, so the copies take the 0.064 pF that its delay tables reach, as the SDC does.
SRAM_VIEWS_DIR := $(BUILD)/sram_views
SRAM_VIEWS := $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_VIEWS_DIR)/$(sram)_$(corner).lib))

$(SRAM_VIEWS_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.new
	@grep -q 'max_capacitance : 0.064' $@.new || { echo "$<: no A_DOUT limit of 6.4e-14 to replace"; exit 1; }
	@mv $@.new $@

# The slice as a block for the top: abstract and timing views, one corner a session
SLICE_VIEWS_DIR := $(BUILD)/lre_slice/views
SLICE_VIEW_CORNERS := slow typ fast
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/lre_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS_DIR)/lre_slice_$(corner).lib)
slice_views_stage := $(firstword $(foreach stage,$(PNR_STAGES),$(if $(filter $(SLICE_ABSTRACT_FROM),$($(stage)_result)),$(stage))))

# From the final layout each corner's view reads the parasitics extracted for it
slice_views_spef_dir := $(if $(filter 6_final,$(SLICE_ABSTRACT_FROM)),$(BUILD)/handoff/lre_slice)
slice_views_spefs := $(if $(slice_views_spef_dir),$(foreach corner,$(SLICE_VIEW_CORNERS),$(slice_views_spef_dir)/lre_slice_$(corner).spef))

$(SLICE_VIEWS) &: $(call pnr_stamp,lre_slice,$(slice_views_stage).done) $(LRE_FLOW_DIR)/scripts/abstract.tcl $(lre_slice_SDC) \
		$(slice_views_spefs) $(SRAM_VIEWS)
	$(call pnr_make,lre_slice) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-abstract \
		LRE_STAGE=$(SLICE_ABSTRACT_FROM) LRE_ABSTRACT_DIR=$(abspath $(SLICE_VIEWS_DIR)) \
		LRE_VIEW_CORNERS="$(SLICE_VIEW_CORNERS)" LRE_SPEF_DIR=$(if $(slice_views_spef_dir),$(abspath $(slice_views_spef_dir)))

# Extra inputs of the first stage: the netlist, the constraints and, at the top, the slice's views
lre_slice_inputs = $(lre_slice_NETLIST) $(lre_slice_SDC) $(SRAM_VIEWS)
lre_top_inputs = $(lre_top_NETLIST) $(lre_top_SDC) $(SLICE_VIEWS)

$(foreach level,lre_slice lre_top,$(foreach stage,$(PNR_STAGES),\
	$(eval $(call pnr_stage,$(level),$(stage),$($(stage)_after),$(if $($(stage)_after),,$($(level)_inputs))))))

.PHONY: FORCE
FORCE:

# The files that sign-off reads: the final DEF and GDS of each level
define signoff_files
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds &: $(call pnr_stamp,$(1),gds.done)
	cp $(call pnr_results,$(1))/6_final.def $(BUILD)/$(1)/final.def
	cp $(call pnr_results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds

.PHONY: layout-$(1)
layout-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds
endef
$(foreach level,lre_slice lre_top,$(eval $(call signoff_files,$(level))))

# Placed level: summary, picture and floorplan check
PNR_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(sram).lef)
lre_slice_LEFS = $(PNR_LEFS)
lre_top_LEFS = $(PNR_LEFS) $(SLICE_VIEWS_DIR)/lre_slice.lef
PICTURE_LIMIT_KB := 200
lre_slice_UNITS := u_rx_a u_rx_b u_engine u_queue u_tx_a u_tx_b u_il_up u_il_dn
lre_top_UNITS := u_uplink_arb u_cdc_stats u_stats u_cdc_config u_regfile u_seq_counters
SIGNOFF ?= signoff

define pnr_level
.PHONY: report-$(1) picture-$(1) check-$(1) cells-$(1) early-$(1) place-$(1)
report-$(1): $(call pnr_stamp,$(1),dp.done)
	$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-report LRE_STAGE=3_place

picture-$(1): $(call pnr_stamp,$(1),dp.done)
	LRE_LEFS="$$($(1)_LEFS)" LRE_UNITS="$$($(1)_UNITS)" LRE_DEF=$(call pnr_results,$(1))/3_place.def \
		LRE_PICTURE=$(call pnr_dir,$(1))/$(1)_placed.ppm QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) \
		$(PNR_VIEWER) -no_init -no_splash -exit $(LRE_FLOW_DIR)/scripts/picture.tcl > $(call pnr_dir,$(1))/picture.log 2>&1
	$(PYTHON) $(LRE_FLOW_DIR)/scripts/palette_png.py --limit-kb $(PICTURE_LIMIT_KB) \
		$(call pnr_dir,$(1))/$(1)_placed.ppm $(call pnr_dir,$(1))/$(1)_placed.png

check-$(1): $(call pnr_stamp,$(1),dp.done)
	taskset -c $(PNR_CPUS) $(PNR_VIEWER) -python -no_init -no_splash -exit tests/check_floorplan.py \
		--level $(1) --def $(call pnr_results,$(1))/3_place.def --lef $$($(1)_LEFS) \
		--settings $(call pnr_stamp,$(1),dp.inputs).listing --scan $(call pnr_results,$(1))/$(1).scandef

cells-$(1): $(call pnr_stamp,$(1),dp.done)
	@$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $(call pnr_results,$(1))/3_place.v \
		> $(call pnr_dir,$(1))/cell_list_placed.txt; status=$$$$?; \
		grep -E 'OUTSIDE|cannot run|instances of' $(call pnr_dir,$(1))/cell_list_placed.txt; \
		tail -1 $(call pnr_dir,$(1))/cell_list_placed.txt; exit $$$$status

# Early sign-off of the placed level: constraints in every mode and corner. Its best
# verdict is PARTIAL, and anything else fails.
early-$(1): $(call pnr_stamp,$(1),dp.done)
	@mkdir -p $(BUILD)/signoff-early
	@taskset -c $(PNR_CPUS) $(SIGNOFF) run signoff/$(1).toml -D build=$(BUILD) --early $(call pnr_results,$(1))/3_place.def \
		-j $(PNR_THREADS) --out $(BUILD)/signoff-early/$(1) > $(BUILD)/signoff-early/$(1).log 2>&1; status=$$$$?; \
		grep -E '^(PASS|FAIL|N/A|SIGNOFF)|^ +fail' $(BUILD)/signoff-early/$(1).log; \
		test $$$$status -eq 0 && tail -1 $(BUILD)/signoff-early/$(1).log | grep -q '^SIGNOFF PARTIAL'

place-$(1): report-$(1) picture-$(1) check-$(1)

# Later stages: the same summary, and the hold-buffer share once the tree is built
.PHONY: report-cts-$(1) report-grt-$(1)
report-cts-$(1): $(call pnr_stamp,$(1),cts.done)
	$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-report LRE_STAGE=4_cts
	$(PYTHON) tests/check_hold_buffers.py --def $(call pnr_results,$(1))/4_cts.def --lef $$($(1)_LEFS)

report-grt-$(1): $(call pnr_stamp,$(1),grt.done)
	$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-report LRE_STAGE=5_1_grt
	$(PYTHON) tests/check_hold_buffers.py --def $(call pnr_results,$(1))/5_1_grt.def --lef $$($(1)_LEFS)

.PHONY: report-final-$(1) picture-final-$(1)
report-final-$(1): $(call pnr_stamp,$(1),final.done)
	$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-report LRE_STAGE=6_final
	@for mode in $(ROUTED_TIMING_MODES); do \
		LRE_MODE=$$$$mode LRE_ODB=$(abspath $(call pnr_results,$(1))/6_final.odb) \
		LRE_SPEF=$(abspath $(call pnr_dir,$(1)))/routed_timing_$$$$mode.spef \
		$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-script \
			LRE_SCRIPT=$(LRE_FLOW_DIR)/scripts/routed_timing.tcl \
			> $(call pnr_dir,$(1))/routed_timing_$$$$mode.log 2>&1 || \
			{ tail -5 $(call pnr_dir,$(1))/routed_timing_$$$$mode.log; exit 1; }; \
		grep -E '^(setup|hold) ' $(call pnr_dir,$(1))/routed_timing_$$$$mode.log | grep -q . || \
			{ echo "routed timing: the $$$$mode session of $(1) gave no slack"; exit 1; }; \
		grep -E '^(setup|hold) ' $(call pnr_dir,$(1))/routed_timing_$$$$mode.log; \
	done
	$(PYTHON) tests/check_hold_buffers.py --def $(call pnr_results,$(1))/6_final.def --lef $$($(1)_LEFS)

picture-final-$(1): $(call pnr_stamp,$(1),final.done)
	LRE_LEFS="$$($(1)_LEFS)" LRE_UNITS="$$($(1)_UNITS)" LRE_DEF=$(call pnr_results,$(1))/6_final.def \
		LRE_PICTURE=$(call pnr_dir,$(1))/$(1)_final.ppm QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) \
		$(PNR_VIEWER) -no_init -no_splash -exit $(LRE_FLOW_DIR)/scripts/picture.tcl > $(call pnr_dir,$(1))/picture_final.log 2>&1
	$(PYTHON) $(LRE_FLOW_DIR)/scripts/palette_png.py --limit-kb $(PICTURE_LIMIT_KB) \
		$(call pnr_dir,$(1))/$(1)_final.ppm $(call pnr_dir,$(1))/$(1)_final.png
endef
$(foreach level,lre_slice lre_top,$(eval $(call pnr_level,$(level))))

.PHONY: place
place: place-lre_slice place-lre_top

# Continuous integration at full size, through detailed routing and the GDS. Each
# make below reads what the one before built: the top's synthesis needs the slice's views.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory layout-lre_slice
	$(MAKE) --no-print-directory $(SLICE_VIEWS)
	$(MAKE) --no-print-directory layout-lre_top
	$(MAKE) --no-print-directory -k -j 4 $(foreach level,lre_slice lre_top,check-$(level) early-$(level) routed-check-$(level) \
		final-checks-$(level)) equivalence check-equivalence-cases check-scan-cases

# Each own check must fail on its bad case, for every fault placed in it
FLOORPLAN_FAULTS := "within the keep-out" "do not face each other" "on the south edge" "not under the east region" \
	"0 scan chains" "not scan flops" "highest routing layer" "grid on" "macros overlap" "outside the core" \
	"not fixed" "off the site grid" "no supply net" "from every spare group" "routed above Metal5 on TopMetal1"
CELL_LIST_FAULTS := sg13g2_nand4_1 sg13g2_mux4_1 sg13g2_dlygate4sd3_1 sg13g2_ebufn_2 lre_unknown_macro
CELL_LIST_CLOCK_FAULTS := u_leaf/u_weak_buffer u_weak_inverter

.PHONY: check-floorplan-cases check-cell-list-cases
ci-checks-fail: check-floorplan-cases check-cell-list-cases check-routed-cases

check-floorplan-cases:
	@mkdir -p $(BUILD)/tests
	@if $(PNR_VIEWER) -python -no_init -no_splash -exit tests/check_floorplan.py --level lre_slice \
		--def tests/cases/floorplan_bad_slice.def --lef $(lre_slice_LEFS) \
		--settings tests/cases/floorplan_bad_slice.settings --scan tests/cases/floorplan_bad_slice.scandef \
		> $(BUILD)/tests/floorplan_bad_slice.log 2>&1; then \
		echo "check_floorplan: the bad slice passed"; exit 1; fi
	@for fault in $(FLOORPLAN_FAULTS); do \
		grep -q "FAIL.*$$fault" $(BUILD)/tests/floorplan_bad_slice.log || { echo "check_floorplan: missed '$$fault'"; exit 1; }; \
	done
	@! grep -q "FAIL.*il_up_tvalid" $(BUILD)/tests/floorplan_bad_slice.log || \
		{ echo "check_floorplan: a wire on Metal2 and Metal3 was taken for one above the limit"; exit 1; }
	@echo "check_floorplan: the bad slice fails on every listed fault"

check-cell-list-cases:
	@mkdir -p $(BUILD)/tests
	@$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) tests/cases/cell_list_bad.v > $(BUILD)/tests/cell_list_bad.log 2>&1; \
		status=$$?; test $$status -eq 1 || { echo "check_cell_list: the bad netlist gave exit $$status, not 1"; exit 1; }
	@for cell in $(CELL_LIST_FAULTS); do \
		grep -q "$$cell .*OUTSIDE" $(BUILD)/tests/cell_list_bad.log || { echo "check_cell_list: missed $$cell"; exit 1; }; \
	done
	@echo "check_cell_list: the bad netlist fails on every cell outside the list"
	@$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) tests/cases/cell_list_clock_bad.v > $(BUILD)/tests/cell_list_clock_bad.log 2>&1; \
		status=$$?; test $$status -eq 1 || { echo "check_cell_list: the weak clock buffers gave exit $$status, not 1"; exit 1; }
	@for instance in $(CELL_LIST_CLOCK_FAULTS); do \
		grep -q "CLOCK PATH.*$$instance " $(BUILD)/tests/cell_list_clock_bad.log || { echo "check_cell_list: missed $$instance"; exit 1; }; \
	done
	@! grep -q "u_data_buffer" $(BUILD)/tests/cell_list_clock_bad.log || { echo "check_cell_list: a data buffer was taken for a clock buffer"; exit 1; }
	@echo "check_cell_list: the bad netlist fails on every buffer and inverter below drive 4 on a clock path"
	@$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) tests/cases/cell_list_good.v > $(BUILD)/tests/cell_list_good.log 2>&1 || \
		{ cat $(BUILD)/tests/cell_list_good.log; echo "check_cell_list: the good netlist failed"; exit 1; }
	@grep -q "6 buffers and inverters, 0 below" $(BUILD)/tests/cell_list_good.log || \
		{ echo "check_cell_list: the good netlist's clock tree was not traced whole"; exit 1; }
	@echo "check_cell_list: the good netlist passes with its clock tree traced"

include $(LRE_FLOW_DIR)/routed.mk
include $(LRE_FLOW_DIR)/handoff.mk
include $(LRE_FLOW_DIR)/eco.mk
