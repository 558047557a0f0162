# Hand-off views of each level, and the project's own checks on the final layouts

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
FINAL_CHECKS_DIR = $(BUILD)/final-checks
FINAL_CHECK_CPUS ?= $(PNR_CPUS)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

handoff_dir = $(HANDOFF_DIR)/$(1)
final_odb = $(call pnr_results,$(1))/6_final.odb

# The kit's extraction rules, the same that sign-off reads. They hold one nominal
# model, and each corner scales its capacitance as sign-off's RC corners do.
HANDOFF_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
rc_scale_slow := 1.12
rc_scale_typ := 1
rc_scale_fast := 0.88

# Shift mode as the scan definition states it
HANDOFF_SHIFT_INPUTS := scan_en=1 test_mode=1
HANDOFF_SHIFT_RATE := 25 MHz

# The top's scan bits 4 + 8p + c run through chain c of slice p
SLICE_SCAN_BASES := 0:4 1:12 2:20 3:28
lre_top_SCAN_BLOCKS = $(foreach base,$(SLICE_SCAN_BASES),\
	$(call pnr_results,lre_slice)/lre_slice.scandef:u_slice$(word 1,$(subst :, ,$(base))):$(word 2,$(subst :, ,$(base))))
lre_top_SCAN_AFTER = $(BUILD)/lre_slice/final.def

# The top's abstract and timing views are written here, the slice's with its layout
lre_top_VIEWS := lre_top.lef $(foreach corner,$(HANDOFF_CORNERS),lre_top_$(corner).lib)

lre_slice_HANDOFF := lre_slice.gds lre_slice.v $(foreach corner,$(HANDOFF_CORNERS),lre_slice_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),lre_slice_$(mode).sdc) lre_slice_scan.txt lre_slice_cells.txt \
	lre_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),lre_slice_$(corner).lib)
lre_top_HANDOFF := lre_top.gds lre_top.v $(foreach corner,$(HANDOFF_CORNERS),lre_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),lre_top_$(mode).sdc) lre_top_scan.txt lre_top_cells.txt \
	$(lre_top_VIEWS)

# The top's views, one corner a session as for the slice. The typical corner reads
# the slice's typical view, which the top's layout leaves out.
top_views_dir = $(HANDOFF_DIR)/lre_top_views

$(addprefix $(call handoff_dir,lre_top)/,$(lre_top_VIEWS)) &: $(BUILD)/lre_top/final.def $(SLICE_VIEWS) \
		$(LRE_FLOW_DIR)/scripts/abstract.tcl $(lre_top_SDC) \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,lre_top)/lre_top_$(corner).spef)
	@rm -rf $(top_views_dir)
	$(call pnr_make,lre_top) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-abstract \
		LRE_STAGE=6_final LRE_ABSTRACT_DIR=$(abspath $(top_views_dir)) LRE_VIEW_CORNERS="$(HANDOFF_CORNERS)" \
		LRE_SPEF_DIR=$(abspath $(call handoff_dir,lre_top)) ADDITIONAL_TYP_LIBS=$(abspath $(SLICE_VIEWS_DIR))/lre_slice_typ.lib
	cd $(top_views_dir) && mv $(lre_top_VIEWS) $(abspath $(call handoff_dir,lre_top))/

# One level's hand-off set. Every file is written beside its name and moved into
# place once whole, so a broken run never leaves a file that make takes as done.
define handoff_level
$(call handoff_dir,$(1))/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@.new && mv $$@.new $$@

$(call handoff_dir,$(1))/$(1).v: $(BUILD)/$(1)/final.def
	@mkdir -p $$(@D)
	cp $(call pnr_results,$(1))/6_final.v $$@.new && mv $$@.new $$@

$(call handoff_dir,$(1))/$(1)_%.spef: $(BUILD)/$(1)/final.def $(LRE_FLOW_DIR)/scripts/extract_spef.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	LRE_ODB=$(call final_odb,$(1)) LRE_RC_RULES=$(HANDOFF_RC_RULES) LRE_RC_SCALE=$$(rc_scale_$$*) LRE_SPEF=$$@.new \
		$$(pnr_tool) $(LRE_FLOW_DIR)/scripts/extract_spef.tcl > $(HANDOFF_LOGS)/$(1)_extract_$$*.log 2>&1
	mv $$@.new $$@

$(call handoff_dir,$(1))/$(1)_%.sdc: $(call handoff_dir,$(1))/$(1)_slow.spef $($(1)_SDC) $(LRE_FLOW_DIR)/scripts/mode_sdc.tcl
	$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-script \
		LRE_SCRIPT=$(LRE_FLOW_DIR)/scripts/mode_sdc.tcl LRE_ODB=$(abspath $(call final_odb,$(1))) \
		LRE_SPEF=$$(abspath $$<) LRE_MODE=$$* LRE_MODE_SDC=$$(abspath $$@.new) > $(HANDOFF_LOGS)/$(1)_sdc_$$*.log 2>&1
	mv $$@.new $$@

$(call handoff_dir,$(1))/$(1)_scan.txt: $(BUILD)/$(1)/final.def $($(1)_SCAN_AFTER) $(LRE_FLOW_DIR)/scripts/scan_chains.py
	@mkdir -p $$(@D)
	$(PYTHON) $(LRE_FLOW_DIR)/scripts/scan_chains.py --level $(1) --scandef $(call pnr_results,$(1))/$(1).scandef \
		$$(addprefix --block ,$$($(1)_SCAN_BLOCKS)) --shift $(HANDOFF_SHIFT_INPUTS) --rate "$(HANDOFF_SHIFT_RATE)" > $$@.new
	mv $$@.new $$@

# List compliance of the final netlist, fill cells included
$(call handoff_dir,$(1))/$(1)_cells.txt: $(call handoff_dir,$(1))/$(1).v tests/check_cell_list.py
	$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $$< > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@

# The manifest covers exactly the set, so a file left from an older set fails here
$(call handoff_dir,$(1))/manifest.sha256: $(addprefix $(call handoff_dir,$(1))/,$($(1)_HANDOFF))
	@cd $$(@D) && for file in *; do \
		case " $($(1)_HANDOFF) manifest.sha256 " in *" $$$$file "*) ;; \
		*) echo "$$(@D)/$$$$file is no part of the hand-off set"; exit 1 ;; esac; \
	done
	cd $$(@D) && sha256sum $($(1)_HANDOFF) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256
	@echo "hand-off of $(1): $(words $($(1)_HANDOFF)) files in $$(@D), listed in manifest.sha256"

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_dir,$(1))/manifest.sha256
endef
$(foreach level,lre_slice lre_top,$(eval $(call handoff_level,$(level))))

# The slice's abstract and timing views are the ones that the top was laid out with.
# They count as hand-off views only when written from the final layout.
$(addprefix $(call handoff_dir,lre_slice)/,$(notdir $(SLICE_VIEWS))): $(call handoff_dir,lre_slice)/%: $(SLICE_VIEWS_DIR)/%
	@test "$(SLICE_ABSTRACT_FROM)" = "$(final_result)" || \
		{ echo "the slice's views come from $(SLICE_ABSTRACT_FROM), not from the final layout ($(final_result))"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@.new && mv $@.new $@

# Read-back check of the views. Each level's LEF and GDS must agree on the outline and
# the pins, and the top's timing view at each corner must give the port figures that
# its routed netlist gives with that corner's parasitics, under one SDC.
VIEW_CHECKS_DIR = $(BUILD)/handoff-checks
VIEW_CHECK_SDC := tests/check_views.sdc
STREAM_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
cell_lib_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
cell_lib_typ := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_lib_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
view_timing = taskset -c $(FINAL_CHECK_CPUS) sta -no_init -threads 1 -exit tests/check_views.tcl

# A verdict is kept only when it passes, so make runs a failed check again
define view_layout_check
$(VIEW_CHECKS_DIR)/$(1)_layout.txt: $(call handoff_dir,$(1))/$(1).lef $(call handoff_dir,$(1))/$(1).gds tests/check_views.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) tests/check_views.py layout --lef $$(word 1,$$^) --gds $$(word 2,$$^) --map $(STREAM_MAP) > $$@.new; \
		status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
endef
$(foreach level,lre_slice lre_top,$(eval $(call view_layout_check,$(level))))

$(VIEW_CHECKS_DIR)/lre_top_view.v: $(call handoff_dir,lre_top)/lre_top.v tests/check_views.py
	@mkdir -p $(@D)
	$(PYTHON) tests/check_views.py wrapper --netlist $< --module lre_top --out $@

$(VIEW_CHECKS_DIR)/lre_top_%_netlist.txt: $(call handoff_dir,lre_top)/lre_top.v $(call handoff_dir,lre_top)/lre_top_%.spef \
		$(SLICE_VIEWS_DIR)/lre_slice_%.lib tests/check_views.tcl $(VIEW_CHECK_SDC)
	VIEW_SIDE=netlist VIEW_TOP=lre_top VIEW_NETLIST=$(word 1,$^) VIEW_SPEF=$(word 2,$^) \
		VIEW_LIBERTY="$(cell_lib_$*) $(word 3,$^)" VIEW_SDC=$(VIEW_CHECK_SDC) VIEW_TABLE=$@ \
		$(view_timing) > $(VIEW_CHECKS_DIR)/lre_top_$*_netlist.log 2>&1 || { tail -3 $(VIEW_CHECKS_DIR)/lre_top_$*_netlist.log; exit 1; }

$(VIEW_CHECKS_DIR)/lre_top_%_view.txt: $(VIEW_CHECKS_DIR)/lre_top_view.v $(call handoff_dir,lre_top)/lre_top_%.lib \
		tests/check_views.tcl $(VIEW_CHECK_SDC)
	VIEW_SIDE=view VIEW_TOP=lre_top_view VIEW_NETLIST=$(word 1,$^) VIEW_LIBERTY=$(word 2,$^) \
		VIEW_SDC=$(VIEW_CHECK_SDC) VIEW_TABLE=$@ \
		$(view_timing) > $(VIEW_CHECKS_DIR)/lre_top_$*_view.log 2>&1 || { tail -3 $(VIEW_CHECKS_DIR)/lre_top_$*_view.log; exit 1; }

$(VIEW_CHECKS_DIR)/lre_top_%_timing.txt: $(VIEW_CHECKS_DIR)/lre_top_%_netlist.txt $(VIEW_CHECKS_DIR)/lre_top_%_view.txt
	@$(PYTHON) tests/check_views.py timing --name "lre_top $*" --netlist $(word 1,$^) --view $(word 2,$^) > $@.new; \
		status=$$?; head -8 $@.new; tail -1 $@.new; test $$status -eq 0 && mv $@.new $@

VIEW_CHECKS := $(foreach level,lre_slice lre_top,$(VIEW_CHECKS_DIR)/$(level)_layout.txt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(VIEW_CHECKS_DIR)/lre_top_$(corner)_timing.txt)

# The tables stay beside the verdicts, for a look at any port
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,netlist view,$(VIEW_CHECKS_DIR)/lre_top_$(corner)_$(side).txt))

.PHONY: check-views
check-views: $(VIEW_CHECKS)

.PHONY: handoff handoff-views
handoff-views: handoff-lre_slice handoff-lre_top check-views

# From a clean checkout in one command: each make below reads what the one
# before built, since the top's synthesis needs the slice's views
handoff:
	$(MAKE) --no-print-directory layout-lre_slice
	$(MAKE) --no-print-directory $(SLICE_VIEWS)
	$(MAKE) --no-print-directory handoff-views

# The view check must pass on its good cases and fail on the bad ones: an abstract
# with a wider outline, a moved pin, a pin on the wrong layer and one that the
# layout lacks, and a fast timing view that carries the slow corner's
# clock-to-output (0.5092 and 0.5046 ns in the case), as views written with
# several corners loaded do
VIEW_CASES := tests/cases/views
VIEW_CASE_OUT = $(BUILD)/tests/views
VIEW_LAYOUT_FAULTS := "outline: LEF 20.500" "pin d: no GDS pin shape on Metal2" "pin q: no GDS pin shape on Metal4" \
	"pin spare: no GDS pin shape" "GDS pin shape on Metal3"

.PHONY: check-views-cases
check-views-cases:
	@mkdir -p $(VIEW_CASE_OUT)
	@$(PYTHON_EXE) tests/cases/make_view_cases.py $(VIEW_CASE_OUT)
	@$(PYTHON_EXE) tests/check_views.py layout --lef $(VIEW_CASE_OUT)/view_case.lef --gds $(VIEW_CASE_OUT)/view_case.gds \
		--map $(STREAM_MAP) > $(VIEW_CASE_OUT)/layout_good.log 2>&1 || \
		{ cat $(VIEW_CASE_OUT)/layout_good.log; echo "view check: the good abstract failed"; exit 1; }
	@$(PYTHON_EXE) tests/check_views.py layout --lef $(VIEW_CASE_OUT)/view_case_bad.lef --gds $(VIEW_CASE_OUT)/view_case.gds \
		--map $(STREAM_MAP) > $(VIEW_CASE_OUT)/layout_bad.log 2>&1; status=$$?; \
		test $$status -eq 1 || { cat $(VIEW_CASE_OUT)/layout_bad.log; echo "view check: the bad abstract gave exit $$status, not 1"; exit 1; }
	@for fault in $(VIEW_LAYOUT_FAULTS); do \
		grep -q "FAIL $$fault" $(VIEW_CASE_OUT)/layout_bad.log || { echo "view check: missed '$$fault'"; exit 1; }; \
	done
	@$(PYTHON) tests/check_views.py wrapper --netlist $(VIEW_CASES)/case.v --module view_case \
		--out $(VIEW_CASE_OUT)/case_view.v > /dev/null
	@sed -e 's/values ("0.2177")/values ("0.5092")/' -e 's/values ("0.2163")/values ("0.5046")/' \
		$(VIEW_CASES)/case_fast.lib > $(VIEW_CASE_OUT)/case_fast_bad.lib
	@test $$(grep -c '"0.5092"\|"0.5046"' $(VIEW_CASE_OUT)/case_fast_bad.lib) -eq 2 || \
		{ echo "view check: the clock-to-output of $(VIEW_CASES)/case_fast.lib was not replaced"; exit 1; }
	@VIEW_SIDE=netlist VIEW_TOP=view_case VIEW_NETLIST=$(VIEW_CASES)/case.v VIEW_SPEF=$(VIEW_CASES)/case.spef \
		VIEW_LIBERTY=$(cell_lib_fast) VIEW_SDC=$(VIEW_CASES)/case.sdc VIEW_TABLE=$(VIEW_CASE_OUT)/case_netlist.txt \
		sta -no_init -threads 1 -exit tests/check_views.tcl > $(VIEW_CASE_OUT)/case_netlist.log 2>&1 || \
		{ tail -3 $(VIEW_CASE_OUT)/case_netlist.log; exit 1; }
	@for view in case_fast case_fast_bad; do \
		library=$(VIEW_CASES)/$$view.lib; test -f $$library || library=$(VIEW_CASE_OUT)/$$view.lib; \
		VIEW_SIDE=view VIEW_TOP=view_case_view VIEW_NETLIST=$(VIEW_CASE_OUT)/case_view.v VIEW_LIBERTY=$$library \
			VIEW_SDC=$(VIEW_CASES)/case.sdc VIEW_TABLE=$(VIEW_CASE_OUT)/$$view.txt \
			sta -no_init -threads 1 -exit tests/check_views.tcl > $(VIEW_CASE_OUT)/$$view.log 2>&1 || \
			{ tail -3 $(VIEW_CASE_OUT)/$$view.log; exit 1; }; \
	done
	@$(PYTHON) tests/check_views.py timing --name "view case fast" --netlist $(VIEW_CASE_OUT)/case_netlist.txt \
		--view $(VIEW_CASE_OUT)/case_fast.txt > $(VIEW_CASE_OUT)/timing_good.log 2>&1 || \
		{ cat $(VIEW_CASE_OUT)/timing_good.log; echo "view check: the good timing view failed"; exit 1; }
	@$(PYTHON) tests/check_views.py timing --name "view case fast" --netlist $(VIEW_CASE_OUT)/case_netlist.txt \
		--view $(VIEW_CASE_OUT)/case_fast_bad.txt > $(VIEW_CASE_OUT)/timing_bad.log 2>&1; status=$$?; \
		test $$status -eq 1 || { cat $(VIEW_CASE_OUT)/timing_bad.log; echo "view check: the bad timing view gave exit $$status, not 1"; exit 1; }
	@grep -q "FAIL clock_to_out_max q clk: view 0.5092 ns" $(VIEW_CASE_OUT)/timing_bad.log || \
		{ cat $(VIEW_CASE_OUT)/timing_bad.log; echo "view check: the slow clock-to-output was not named"; exit 1; }
	@echo "view check: the good cases pass, the bad abstract fails on every fault and the fast view with slow clock-to-output fails"

# Own checks on the final layouts. Each check writes its log and exit status to
# the level's folder, and final-checks-LEVEL runs them all and then fails if one
# failed or did not run.
# check_run: name, level, command
check_run = @mkdir -p $(FINAL_CHECKS_DIR)/$(2); started=$$(date +%s); \
	{ $(3); } > $(FINAL_CHECKS_DIR)/$(2)/$(1).log 2>&1; status=$$?; \
	echo "$$status $$(($$(date +%s) - started))" > $(FINAL_CHECKS_DIR)/$(2)/$(1).status; \
	grep -v '^\s*$$' $(FINAL_CHECKS_DIR)/$(2)/$(1).log | tail -n 1; exit $$status
checked = taskset -c $(FINAL_CHECK_CPUS)

lre_slice_CHECKS := hold floorplan cells scan
lre_top_CHECKS := hold floorplan cells scan tm2 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,flat-$(mode)-$(corner)))

# Files that the checks read, made before the checks start so that two levels'
# checks never build one file side by side
lre_slice_CHECK_INPUTS = $(BUILD)/lre_slice/final.def $(call handoff_dir,lre_slice)/lre_slice.v
lre_top_CHECK_INPUTS = $(BUILD)/lre_top/final.def $(lre_slice_CHECK_INPUTS) \
	$(foreach level,lre_top lre_slice,$(call handoff_dir,$(level))/$(level).v \
		$(foreach corner,slow fast,$(call handoff_dir,$(level))/$(level)_$(corner).spef)) \
	$(call handoff_dir,lre_top)/lre_top.gds

lre_slice_SCAN_NETLISTS = $(call handoff_dir,lre_slice)/lre_slice.v
lre_slice_SCAN_CHAINS = $(call pnr_results,lre_slice)/lre_slice.scandef
lre_top_SCAN_NETLISTS = $(call handoff_dir,lre_top)/lre_top.v $(call handoff_dir,lre_slice)/lre_slice.v
lre_top_SCAN_CHAINS = $(call pnr_results,lre_top)/lre_top.scandef \
	$(foreach base,$(SLICE_SCAN_BASES),$(call pnr_results,lre_slice)/lre_slice.scandef:$(word 2,$(subst :, ,$(base))))

define final_checks_level
.PHONY: final-checks-$(1) $(foreach check,$($(1)_CHECKS),final-$(check)-$(1))

# Hold buffers under 2% of the level's cell area
final-hold-$(1): $(BUILD)/$(1)/final.def
	$$(call check_run,hold,$(1),$(PYTHON) tests/check_hold_buffers.py --def $$< --lef $$($(1)_LEFS) --limit 2.0)

# Floorplan and scan structure on the final layout: utilization of the slice, channels between the slices at the top
final-floorplan-$(1): $(BUILD)/$(1)/final.def
	$$(call check_run,floorplan,$(1),$$(checked) $(PNR_VIEWER) -python -no_init -no_splash -exit tests/check_floorplan.py \
		--level $(1) --def $$< --lef $$($(1)_LEFS) --settings $(call pnr_stamp,$(1),final.inputs).listing \
		--scan $(call pnr_results,$(1))/$(1).scandef --pending signoff/pending)

# Approved cell list on the final netlist, fill cells included
final-cells-$(1): $(call handoff_dir,$(1))/$(1).v
	$$(call check_run,cells,$(1),$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $$<)

# Scan shift through every chain of the final netlist
final-scan-$(1): $$($(1)_SCAN_NETLISTS)
	$$(call check_run,scan,$(1),$$(checked) $(PYTHON) tests/scan_shift/scan_shift.py --top $(1) --netlist $$($(1)_SCAN_NETLISTS) \
		--chains $$($(1)_SCAN_CHAINS) --build $(FINAL_CHECKS_DIR)/$(1)/scan_shift --jobs $(PNR_THREADS))

final-checks-$(1): $$($(1)_CHECK_INPUTS)
	@rm -f $(FINAL_CHECKS_DIR)/$(1)/*.status
	-@$$(MAKE) --no-print-directory -k $(foreach check,$($(1)_CHECKS),final-$(check)-$(1))
	@echo "final checks of $(1), logs in $(FINAL_CHECKS_DIR)/$(1)"
	@failed=0; for check in $($(1)_CHECKS); do \
		if [ -f $(FINAL_CHECKS_DIR)/$(1)/$$$$check.status ]; then \
			read status seconds < $(FINAL_CHECKS_DIR)/$(1)/$$$$check.status; \
			if [ $$$$status -eq 0 ]; then result=PASS; else result="FAIL (exit $$$$status)"; failed=1; fi; \
		else \
			result="FAIL (did not run)"; seconds=-; failed=1; \
		fi; \
		printf '  %-18s %6s s  %s\n' $$$$check $$$$seconds "$$$$result"; \
	done; exit $$$$failed
endef
$(foreach level,lre_slice lre_top,$(eval $(call final_checks_level,$(level))))

# TopMetal2 spacing beside wide lines (TM2.bR) on the top's GDS, straps and rings included
final-tm2-lre_top: $(call handoff_dir,lre_top)/lre_top.gds
	$(call check_run,tm2,lre_top,$(checked) $(PYTHON_EXE) tests/check_tm2_spacing.py $< --top lre_top)

# Flat timing across the hierarchy: the top's final netlist and parasitics with
# each slice copy's, in each mode at the slow and fast corners
define flat_timing_check
final-flat-$(1)-$(2)-lre_top: $(call handoff_dir,lre_top)/lre_top.v $(call handoff_dir,lre_slice)/lre_slice.v \
		$(call handoff_dir,lre_top)/lre_top_$(2).spef $(call handoff_dir,lre_slice)/lre_slice_$(2).spef $(lre_top_SDC)
	$$(call check_run,flat-$(1)-$(2),lre_top,FLAT_TOP_NETLIST=$$(word 1,$$^) FLAT_SLICE_NETLIST=$$(word 2,$$^) \
		FLAT_TOP_SPEF=$$(word 3,$$^) FLAT_SLICE_SPEF=$$(word 4,$$^) FLAT_SDC=$(lre_top_SDC) \
		FLAT_CORNER=$(2) SIGNOFF_MODE=$(1) $$(checked) sta -no_init -threads 1 -exit tests/flat_timing.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call flat_timing_check,$(mode),$(corner)))))

.PHONY: final-checks
final-checks: final-checks-lre_slice final-checks-lre_top

# The utilization of a filled layout counts the cells and leaves the fill out: cells
# over 74 % of the free area fail beside their fill, and 66 % passes
.PHONY: check-floorplan-fill-cases
check-floorplan-fill-cases:
	@mkdir -p $(BUILD)/tests
	@for case in bad good; do \
		$(PNR_VIEWER) -python -no_init -no_splash -exit tests/check_floorplan.py --level lre_slice \
			--def tests/cases/floorplan_filled_$$case.def --lef $(lre_slice_LEFS) \
			--settings tests/cases/floorplan_bad_slice.settings --scan tests/cases/floorplan_bad_slice.scandef \
			> $(BUILD)/tests/floorplan_filled_$$case.log 2>&1 || true; \
	done
	@grep -q "^FAIL utilization 74.0 %" $(BUILD)/tests/floorplan_filled_bad.log || \
		{ echo "check_floorplan: the filled bad case did not fail on its utilization"; exit 1; }
	@grep -q "^utilization 66.0 %" $(BUILD)/tests/floorplan_filled_good.log && \
		! grep -q "^FAIL utilization" $(BUILD)/tests/floorplan_filled_good.log || \
		{ echo "check_floorplan: the filled good case was not judged at 66 %"; exit 1; }
	@echo "check_floorplan: fill is left out of the utilization, and the filled bad case fails"
	@for case in bad good; do \
		$(PNR_VIEWER) -python -no_init -no_splash -exit tests/check_floorplan.py --level lre_slice \
			--def tests/cases/floorplan_filled_$$case.def --lef $(lre_slice_LEFS) \
			--settings tests/cases/floorplan_bad_slice.settings --scan tests/cases/floorplan_bad_slice.scandef \
			--pending tests/cases/floorplan_pending_utilization > $(BUILD)/tests/floorplan_pending_$$case.log 2>&1 || true; \
	done
	@grep -q "^OPEN utilization 74.0 %" $(BUILD)/tests/floorplan_pending_bad.log && \
		! grep -q "^FAIL utilization" $(BUILD)/tests/floorplan_pending_bad.log || \
		{ echo "check_floorplan: a listed utilization miss was not held open"; exit 1; }
	@grep -q "^FAIL the pending row utilization-lre_slice has nothing under it" $(BUILD)/tests/floorplan_pending_good.log || \
		{ echo "check_floorplan: a pending utilization row with nothing under it passed"; exit 1; }
	@echo "check_floorplan: a pending row holds the utilization open, and fails once nothing is under it"

# The scan shift must fail on the final slice netlist with one chain cut
.PHONY: check-scan-cases
check-scan-cases: $(call handoff_dir,lre_slice)/lre_slice.v
	@mkdir -p $(FINAL_CHECKS_DIR)/cases
	$(PYTHON) tests/cases/cut_scan_chain.py $< $(call pnr_results,lre_slice)/lre_slice.scandef \
		$(FINAL_CHECKS_DIR)/cases/lre_slice_cut.v
	@if $(PYTHON) tests/scan_shift/scan_shift.py --top lre_slice --netlist $(FINAL_CHECKS_DIR)/cases/lre_slice_cut.v \
		--chains $(call pnr_results,lre_slice)/lre_slice.scandef --build $(FINAL_CHECKS_DIR)/cases/scan_shift \
		--jobs $(PNR_THREADS) > $(FINAL_CHECKS_DIR)/cases/scan_cut.log 2>&1; then \
		echo "scan shift: the slice with a cut chain passed"; exit 1; fi
	@grep -qE '^ +3 +clk .*FAIL' $(FINAL_CHECKS_DIR)/cases/scan_cut.log || \
		{ tail -5 $(FINAL_CHECKS_DIR)/cases/scan_cut.log; echo "scan shift: the cut chain3 was not named"; exit 1; }
	@echo "scan shift: the slice with a cut chain fails on chain3"
