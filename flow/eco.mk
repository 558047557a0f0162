# ECO stage: a change on a level's routed database, one for each eco/NAME/eco.mk
#
# That file sets NAME_LEVEL (lre_slice or lre_top), NAME_KIND (metal or all),
# NAME_SCRIPT (the change, an ECO script on the database) and, for a functional
# change, NAME_PATCH (the RTL and bench change, for patch -p1) and NAME_SIGNOFF.
# A metal change uses metal and via layers only, through spare cells. An all
# change may also place new cells in the free rows. The frozen RTL and scripts
# stay as they are, so make rebuilds the start database, and the patch goes into
# a copy under the build folder.

# An ECO made on an earlier layout stays in the tree but out of the build,
# because its script names that layout's spare cells and nets. It runs at the
# commit that the README gives for it.
ECO_RETIRED := drill_revision
ECO_NAMES := $(filter-out $(ECO_RETIRED),$(patsubst eco/%/eco.mk,%,$(wildcard eco/*/eco.mk)))
$(foreach name,$(ECO_NAMES),$(eval include eco/$(name)/eco.mk))

# The flow variant that an ECO starts from, and the level's design description
ECO_FROM ?= base
eco_design_lre_slice = $(SLICE_DESIGN)
eco_design_lre_top = $(TOP_DESIGN)
eco_rtl_lre_slice = $(SLICE_RTL)
eco_rtl_lre_top = $(TOP_RTL)

# Synthesis of a patched copy, as the level's own synthesis runs
eco_libs_lre_slice = $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
eco_libs_lre_top = $(STD_SLOW_LIB) $(SLICE_SLOW_LIB)
eco_lefs_lre_slice = $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
eco_lefs_lre_top = $(TECH_LEF) $(STD_LEF)
eco_boxes_lre_top = lre_slice
eco_resets_lre_slice = rst_n
eco_resets_lre_top = rst_n hresetn

eco_dir = $(BUILD)/eco/$(1)
eco_variant = eco_$(1)
eco_results = $(call pnr_dir,$($(1)_LEVEL))/results/ihp-sg13g2/$($(1)_LEVEL)/$(call eco_variant,$(1))
eco_start = $(call pnr_dir,$($(1)_LEVEL))/results/ihp-sg13g2/$($(1)_LEVEL)/$(ECO_FROM)/6_final
eco_patched = $(if $($(1)_PATCH),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $($(1)_PATCH)))
eco_copy_rtl = $(foreach file,$(eco_rtl_$($(1)_LEVEL)),$(if $(filter $(file),$(call eco_patched,$(1))),$(call eco_dir,$(1))/src/$(file),$(file)))
eco_stage_files = $(LRE_FLOW_DIR)/scripts/eco_stage.tcl $(LRE_FLOW_DIR)/scripts/eco_spares.tcl $(LRE_FLOW_DIR)/scripts/eco_query.py

# eco_session: name, make target of the level's flow, with the ECO's settings
eco_session = LRE_ECO_START_ODB=$(abspath $(call eco_start,$(1))).odb LRE_ECO_START_SDC=$(abspath $(call eco_start,$(1))).sdc \
	LRE_ECO_SCRIPT=$(abspath $($(1)_SCRIPT)) LRE_ECO_KIND=$($(1)_KIND) LRE_ECO_WORK=$(abspath $(call eco_dir,$(1))) \
	LRE_ECO_PROCS=$(LRE_FLOW_DIR)/scripts/eco_spares.tcl LRE_ECO_QUERY=$(LRE_FLOW_DIR)/scripts/eco_query.py \
	$(call pnr_make,$($(1)_LEVEL)) FLOW_VARIANT=$(call eco_variant,$(1))

define eco_stage
# Patched copy of the level's RTL and bench, and its design description
$(call eco_dir,$(1))/src.key: FORCE
	$$(call content_key,$($(1)_PATCH) $(call eco_patched,$(1)) $(eco_design_$($(1)_LEVEL)) $(LRE_FLOW_DIR)/scripts/eco_design.py,$(call eco_patched,$(1)))

$(call eco_dir,$(1))/design.json: $(call eco_dir,$(1))/src.key
	rm -rf $(call eco_dir,$(1))/src
	mkdir -p $(call eco_dir,$(1))/src
	$(if $($(1)_PATCH),cp --parents $(call eco_patched,$(1)) $(call eco_dir,$(1))/src/)
	$(if $($(1)_PATCH),patch -p1 --no-backup-if-mismatch -d $(call eco_dir,$(1))/src < $($(1)_PATCH))
	$(PYTHON) $(LRE_FLOW_DIR)/scripts/eco_design.py --design $(eco_design_$($(1)_LEVEL)) --copy $(call eco_dir,$(1))/src \
		--patched $(call eco_patched,$(1)) --out $$@

# The patched RTL synthesized again: the netlist that the ECO's netlist is proved equal to
$(call eco_dir,$(1))/synth.key: $(call eco_dir,$(1))/design.json FORCE
	$$(call content_key,$(call eco_copy_rtl,$(1)) flow/sdc/$($(1)_LEVEL).sdc tools/synth.tcl $(eco_libs_$($(1)_LEVEL)),\
		$(SYNTH_SETTINGS) $(DONT_USE_CELLS) $(call eco_copy_rtl,$(1)))

$(call eco_dir,$(1))/synth.v: $(call eco_dir,$(1))/synth.key
	$$(call synthesize,$($(1)_LEVEL),$(call eco_copy_rtl,$(1)),$(eco_libs_$($(1)_LEVEL)),$(eco_lefs_$($(1)_LEVEL)),$(eco_boxes_$($(1)_LEVEL)),$(eco_resets_$($(1)_LEVEL)))
	$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $$@ > $$(@D)/cell_list.txt || { cat $$(@D)/cell_list.txt; rm -f $$@; exit 1; }

# The change on the routed database, redone when its start or its scripts change
$(call eco_dir,$(1))/eco.key: $(call pnr_stamp,$($(1)_LEVEL),gds.done) FORCE
	$$(call content_key,$(call eco_start,$(1)).odb $(call eco_start,$(1)).sdc $($(1)_SCRIPT) $(eco_stage_files),\
		$($(1)_KIND) $(ECO_FROM) $(FILL_CELLS))

$(call eco_dir,$(1))/final.def $(call eco_dir,$(1))/final.gds $(call eco_dir,$(1))/final.v &: $(call eco_dir,$(1))/eco.key
	rm -rf $(call eco_results,$(1)) $(call eco_dir,$(1))/final.*
	mkdir -p $(call eco_results,$(1))
	$(call eco_session,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-script \
		LRE_SCRIPT=$(LRE_FLOW_DIR)/scripts/eco_stage.tcl > $(call eco_dir,$(1))/eco.log 2>&1 || \
		{ grep -E '^(ECO|\[ERROR)' $(call eco_dir,$(1))/eco.log; tail -5 $(call eco_dir,$(1))/eco.log; exit 1; }
	cp $(call eco_start,$(1)).sdc $(call eco_results,$(1))/6_1_fill.sdc
	cp $(call eco_start,$(1)).sdc $(call eco_results,$(1))/6_final.sdc
	$(call eco_session,$(1)) do-6_report do-gds > $(call eco_dir,$(1))/final.log 2>&1 || { tail -20 $(call eco_dir,$(1))/final.log; exit 1; }
	cp $(call eco_results,$(1))/6_final.v $(call eco_dir,$(1))/final.v
	cp $(call eco_results,$(1))/6_final.def $(call eco_dir,$(1))/final.def
	cp $(call eco_results,$(1))/6_final.gds $(call eco_dir,$(1))/final.gds
	cat $(call eco_dir,$(1))/eco_changes.txt

# List compliance of the changed level's final netlist, spare cells taken into use included
$(call eco_dir,$(1))/cell_list_final.txt: $(call eco_dir,$(1))/final.v tests/check_cell_list.py
	$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $$< > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@

# Routed timing of the start and of the change, in each mode, as the flow reads it
.PHONY: eco-timing-$(1)
eco-timing-$(1): $(call eco_dir,$(1))/final.def
	@rm -f $(call eco_dir,$(1))/timing.txt
	@for mode in $(ROUTED_TIMING_MODES); do \
		for side in start eco; do \
			if [ $$$$side = start ]; then odb=$(abspath $(call eco_start,$(1))).odb; else odb=$(abspath $(call eco_results,$(1)))/6_final.odb; fi; \
			log=$(call eco_dir,$(1))/timing_$$$${side}_$$$$mode.log; \
			LRE_MODE=$$$$mode LRE_ODB=$$$$odb LRE_SPEF=$(abspath $(call eco_dir,$(1)))/timing_$$$${side}_$$$$mode.spef \
			$$(call pnr_make,$($(1)_LEVEL)) FLOW_VARIANT=$(call eco_variant,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-script \
				LRE_SCRIPT=$(LRE_FLOW_DIR)/scripts/routed_timing.tcl > $$$$log 2>&1 || { tail -5 $$$$log; exit 1; }; \
			grep -E '^(setup|hold) ' $$$$log | grep -q . || { echo "ECO timing of $(1): the $$$$side session of $$$$mode gave no slack"; exit 1; }; \
			grep -E '^(setup|hold) ' $$$$log | sed "s/^/$$$$side /" | tee -a $(call eco_dir,$(1))/timing.txt; \
		done; \
	done

# Abstract and timing views of a changed level, for the level above
$(call eco_dir,$(1))/views/$($(1)_LEVEL).lef: $(call eco_dir,$(1))/final.def $(LRE_FLOW_DIR)/scripts/abstract.tcl $(LRE_FLOW_DIR)/scripts/extract_spef.tcl
	@mkdir -p $(call eco_dir,$(1))/views
	for corner in $(SLICE_VIEW_CORNERS); do \
		LRE_ODB=$(call eco_results,$(1))/6_final.odb LRE_RC_RULES=$(HANDOFF_RC_RULES) LRE_RC_SCALE=$$$$(case $$$$corner in \
			slow) echo $(rc_scale_slow);; fast) echo $(rc_scale_fast);; *) echo $(rc_scale_typ);; esac) \
			LRE_SPEF=$(call eco_dir,$(1))/views/$($(1)_LEVEL)_$$$$corner.spef \
			$$(pnr_tool) $(LRE_FLOW_DIR)/scripts/extract_spef.tcl > $(call eco_dir,$(1))/views/extract_$$$$corner.log 2>&1 || exit 1; \
	done
	$(call eco_session,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-abstract \
		LRE_STAGE=6_final LRE_ABSTRACT_DIR=$(abspath $(call eco_dir,$(1)))/views LRE_VIEW_CORNERS="$(SLICE_VIEW_CORNERS)" \
		LRE_SPEF_DIR=$(abspath $(call eco_dir,$(1)))/views

# Sign-off of the changed level by its own configuration. The top's run finds the
# slice's report.json beside its own folder, from a whole run on the same GDS and RTL.
# The sign-off settings are read when the recipe runs, since flow/signoff.mk sets
# them after this file.
.PHONY: eco-signoff-$(1)
eco-signoff-$(1): $(call eco_dir,$(1))/final.def $(call eco_dir,$(1))/synth.v
	$$(SIGNOFF) run $($(1)_SIGNOFF) -D build=$(BUILD) -j $$(SIGNOFF_RUN_JOBS) $$(SIGNOFF_RUN_FLAGS) --out $$(SIGNOFF_OUT)/$(1)
	@grep -q '^ "verdict": "PASS",$$$$' $$(SIGNOFF_OUT)/$(1)/report.json || \
		{ echo "sign-off of ECO $(1): the verdict is not SIGNOFF PASS"; exit 1; }

.PHONY: eco-$(1) eco-views-$(1)
eco-$(1): $(call eco_dir,$(1))/final.def $(call eco_dir,$(1))/cell_list_final.txt $(call eco_dir,$(1))/synth.v $(if $(filter lre_slice,$($(1)_LEVEL)),eco-views-$(1))
eco-views-$(1): $(call eco_dir,$(1))/views/$($(1)_LEVEL).lef
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_stage,$(name))))

include $(LRE_FLOW_DIR)/../tools/eco_equivalence.mk
