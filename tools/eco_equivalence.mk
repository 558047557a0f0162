# Equivalence of an ECO's final netlist with its patched RTL, by eqcheck (flow/eco.mk includes this file)

# The level's job, with the patched copy in place of the RTL and its own synthesis hints
eco-equivalence-%: EQ_lre_slice_RTL = $(call eco_copy_rtl,$*)
eco-equivalence-%: EQ_lre_top_RTL = $(call eco_copy_rtl,$*)
eco-equivalence-%: EQ_lre_slice_STAGES = $(call eco_dir,$*)/hints

.PHONY: $(addprefix eco-equivalence-,$(ECO_NAMES))
$(addprefix eco-equivalence-,$(ECO_NAMES)): eco-equivalence-%: $(BUILD)/eco/%/final.def $(BUILD)/eco/%/synth.v
	$(call eq_run,$($*_LEVEL),$(call eco_dir,$*)/final.v,$(call eco_dir,$*)/eq)
	@code=$$(cat $(call eco_dir,$*)/eq/exit_code); test "$$code" = 0 || { echo "equivalence of ECO $*: FAIL, exit $$code"; exit 1; }
	@echo "equivalence of ECO $*: PASS"

# Bad case: the ECO's netlist against the level's RTL without the patch. It passes
# only on exit 1, a difference shown, so the job is seen to judge the patch.
.PHONY: $(addprefix check-eco-equivalence-,$(ECO_NAMES))
$(addprefix check-eco-equivalence-,$(ECO_NAMES)): check-eco-equivalence-%: $(BUILD)/eco/%/final.def
	$(call eq_run,$($*_LEVEL),$(call eco_dir,$*)/final.v,$(call eco_dir,$*)/eq_unpatched)
	@code=$$(cat $(call eco_dir,$*)/eq_unpatched/exit_code); test "$$code" = 1 || \
	  { echo "equivalence case: ECO $* against the unpatched RTL gave exit $$code, not 1"; exit 1; }
	@echo "equivalence case: ECO $* differs from the unpatched RTL"
