# Sign-off: both levels laid out again, the sign-off command on each, then our own checks

SIGNOFF_OUT = $(BUILD)/signoff
# Each ECO under eco/ is built and signed off after the levels, except in a
# release, which holds the released levels alone
SIGNOFF_ECO_PARTS := $(if $(RELEASE),,$(foreach name,$(ECO_NAMES),eco-$(name) signoff-eco-$(name)))
SIGNOFF_PARTS := layout-slice layout-top signoff-slice signoff-top checks-slice checks-top reset-x $(SIGNOFF_ECO_PARTS)

.PHONY: signoff $(addprefix signoff-part-,$(SIGNOFF_PARTS))

# The parts run one after the other. A part runs even when one before it failed,
# unless it needs a layout that failed. SIGNOFF_OUT holds each level's report.json,
# each part's log and status, and summary.txt with the start and end of each part.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/*.status $(SIGNOFF_OUT)/summary.txt
	-@$(MAKE) --no-print-directory -k $(addprefix signoff-part-,$(SIGNOFF_PARTS))
	@( $(call part_summary,$(SIGNOFF_OUT),$(SIGNOFF_PARTS)) ) > $(SIGNOFF_OUT)/summary.txt; status=$$?; \
	  cat $(SIGNOFF_OUT)/summary.txt; exit $$status

signoff-part-layout-slice:
	$(call run_part,$(SIGNOFF_OUT),layout-slice,$(PNR_CPUS),,$(PART_MAKE) -j 1 layout-lre_slice $(SLICE_VIEWS))

# A new make, which finds the slice's slow view for the top's synthesis
signoff-part-layout-top: signoff-part-layout-slice
	$(call run_part,$(SIGNOFF_OUT),layout-top,$(PNR_CPUS),layout-slice,$(PART_MAKE) -j 1 layout-lre_top)

# One whole run at a time, slice first: the top's run looks for the slice's
# report.json beside its own
SIGNOFF_RUN_CPUS ?= $(PNR_CPUS)
SIGNOFF_RUN_JOBS ?= 8
# make signoff RELEASE=1 judges both levels against the release bars. A release
# run compares its figures with the committed record and can't rewrite it.
SIGNOFF_RUN_FLAGS = $(if $(RELEASE),--release,--record)

signoff-part-signoff-slice: signoff-part-layout-top
	$(call run_part,$(SIGNOFF_OUT),signoff-slice,$(SIGNOFF_RUN_CPUS),layout-slice,$(PART_MAKE) -j 1 signoff-run-lre_slice)

signoff-part-signoff-top: signoff-part-signoff-slice
	$(call run_part,$(SIGNOFF_OUT),signoff-top,$(SIGNOFF_RUN_CPUS),layout-slice layout-top,$(PART_MAKE) -j 1 signoff-run-lre_top)

# Only SIGNOFF PASS passes, since OPEN and PARTIAL exit 0 too. Each run but a
# release writes its level's rows of runs/signoff.csv.
.PHONY: signoff-run-lre_slice signoff-run-lre_top
signoff-run-lre_slice signoff-run-lre_top: signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/$*
	@grep -q '^ "verdict": "PASS",$$' $(SIGNOFF_OUT)/$*/report.json || \
	  { echo "sign-off of $*: the verdict is not SIGNOFF PASS"; exit 1; }

# Own checks on the final layouts, and the four-state reset check
signoff-part-checks-slice: signoff-part-signoff-top
	$(call run_part,$(SIGNOFF_OUT),checks-slice,$(PNR_CPUS),layout-slice,$(PART_MAKE) -j $(PNR_THREADS) final-checks-lre_slice)

signoff-part-checks-top: signoff-part-checks-slice
	$(call run_part,$(SIGNOFF_OUT),checks-top,$(PNR_CPUS),layout-slice layout-top,$(PART_MAKE) -j $(PNR_THREADS) final-checks-lre_top)

signoff-part-reset-x: signoff-part-checks-top
	$(call run_part,$(SIGNOFF_OUT),reset-x,$(PNR_CPUS),,$(PART_MAKE) -j 1 check-reset-x)

# ECOs on the routed levels: the change, its equivalence with the patched RTL and
# the bad case against the unpatched RTL, then its own sign-off run
define signoff_eco_parts
signoff-part-eco-$(1): signoff-part-reset-x
	$$(call run_part,$$(SIGNOFF_OUT),eco-$(1),$$(PNR_CPUS),layout-slice layout-top,$$(PART_MAKE) -j 1 \
	  eco-$(1) eco-equivalence-$(1) check-eco-equivalence-$(1) eco-timing-$(1))

signoff-part-signoff-eco-$(1): signoff-part-eco-$(1)
	$$(call run_part,$$(SIGNOFF_OUT),signoff-eco-$(1),$$(SIGNOFF_RUN_CPUS),eco-$(1) signoff-slice,$$(PART_MAKE) -j 1 eco-signoff-$(1))
endef
$(foreach name,$(ECO_NAMES),$(eval $(call signoff_eco_parts,$(name))))
