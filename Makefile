# Kilnor-LRE: pair slice and core top

SHELL := /bin/bash
.DEFAULT_GOAL := synth

PYTHON ?= python3
BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_HOME ?= /opt/signoff

# Cell library and memories
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# Approved cell list, derived from the installed Liberty: DONT_USE_CELLS,
# CLOCK_TREE_CELLS (buffers and inverters) and CLOCK_TREE_BUFFERS
$(BUILD)/approved_cells.mk: flow/scripts/approved_cells.py $(STD_SLOW_LIB)
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/approved_cells.py --lib $(STD_SLOW_LIB) --make > $@.new
	@mv -f $@.new $@

include $(BUILD)/approved_cells.mk

# RTL: the file list of each level's design description, else every file in rtl/
RTL_INCLUDES ?=
RTL_DEFAULT := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SLICE_DESIGN ?= $(firstword $(wildcard designs/lre_slice.json))
TOP_DESIGN ?= $(firstword $(wildcard design.json designs/lre_top.json))
design_files = $(if $(1),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(RTL_DEFAULT))
SLICE_RTL := $(call design_files,$(SLICE_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))

# The top takes the slice as a hardened block. Its slow timing view, once the
# slice layout has written one, lets synthesis time the paths to the slice pins.
SLICE_SLOW_LIB ?= $(wildcard $(BUILD)/lre_slice/views/lre_slice_slow.lib)

# Content keys: a key file is rewritten only when the hash of its inputs changes,
# so a stage that depends on it redoes itself on new content, not on new dates.
define content_key
	@mkdir -p $(@D)
	@missing="$(strip $(filter-out $(wildcard $(1)),$(1)))"; test -z "$$missing" || { echo "missing input: $$missing"; exit 1; }
	@{ sha256sum $(sort $(1)) && echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

include tools/tools.mk
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
include model/model.mk

# Synthesis
SLICE_SYNTH_INPUTS = $(SLICE_DESIGN) $(SLICE_RTL) flow/sdc/lre_slice.sdc tools/synth.tcl flow/scripts/approved_cells.py \
                     $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
TOP_SYNTH_INPUTS = $(TOP_DESIGN) $(TOP_RTL) flow/sdc/lre_top.sdc tools/synth.tcl flow/scripts/approved_cells.py \
                   $(STD_SLOW_LIB) $(TECH_LEF) $(STD_LEF) $(SLICE_SLOW_LIB)

.PHONY: synth synth-slice synth-top check-cells clean-synth FORCE

synth: synth-slice synth-top

synth-slice: $(BUILD)/lre_slice/synth.v

synth-top: $(BUILD)/lre_top/synth.v

$(BUILD)/lre_slice/synth.key: FORCE
	$(call content_key,$(SLICE_SYNTH_INPUTS),$(SYNTH_SETTINGS) $(DONT_USE_CELLS) $(SLICE_RTL))

$(BUILD)/lre_top/synth.key: FORCE
	$(call content_key,$(TOP_SYNTH_INPUTS),$(SYNTH_SETTINGS) $(DONT_USE_CELLS) $(TOP_RTL))

$(BUILD)/lre_slice/synth.v: $(BUILD)/lre_slice/synth.key
	$(call synthesize,lre_slice,$(SLICE_RTL),$(STD_SLOW_LIB) $(SRAM_SLOW_LIBS),$(TECH_LEF) $(STD_LEF) $(SRAM_LEFS),,rst_n)
	$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $@ > $(@D)/cell_list.txt || { cat $(@D)/cell_list.txt; rm -f $@; exit 1; }

$(BUILD)/lre_top/synth.v: $(BUILD)/lre_top/synth.key
	$(call synthesize,lre_top,$(TOP_RTL),$(STD_SLOW_LIB) $(SLICE_SLOW_LIB),$(TECH_LEF) $(STD_LEF),lre_slice,rst_n hresetn)
	$(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $@ > $(@D)/cell_list.txt || { cat $(@D)/cell_list.txt; rm -f $@; exit 1; }

# List compliance of any netlist; the layout adds its final netlists here
CELL_CHECK_NETLISTS ?= $(BUILD)/lre_slice/synth.v $(BUILD)/lre_top/synth.v

check-cells:
	@status=0; for netlist in $(CELL_CHECK_NETLISTS); do \
	  $(PYTHON) tests/check_cell_list.py --lib $(STD_SLOW_LIB) $$netlist || status=1; \
	done; exit $$status

clean-synth:
	rm -rf $(foreach level,lre_slice lre_top,$(BUILD)/$(level)/synth* $(BUILD)/$(level)/stages $(BUILD)/$(level)/cell_list.txt)

FORCE:

# Tests and own checks
SIGNOFF_JOBS ?= 8
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: check-reset-x test-model test-engine check-cases check-tm2-cases check-hold-cases check-flat-timing-cases function-slice function-top ci

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

test-engine:
	bash tests/engine/run.sh

# Each own check must fail on its bad case and pass on its good one
# A miss exits 1; anything else (a pass, or a check that could not run) fails the case.
PYTHON_EXE ?= /opt/eda/bin/python3

check-tm2-cases:
	$(PYTHON_EXE) tests/check_tm2_spacing.py tests/cases/tm2_spacing_good.gds
	@$(PYTHON_EXE) tests/check_tm2_spacing.py tests/cases/tm2_spacing_bad.gds; \
	  test $$? -eq 1 || { echo "check_tm2_spacing did not fail on its bad case"; exit 1; }

check-hold-cases:
	@$(PYTHON) tests/check_hold_buffers.py --def tests/cases/hold_buffers_bad.def --lef $(TECH_LEF) $(STD_LEF); \
	  test $$? -eq 1 || { echo "check_hold_buffers did not fail on its bad case"; exit 1; }

check-cases: check-tm2-cases check-hold-cases check-flat-timing-cases check-floorplan-fill-cases ci-checks-fail check-views-cases

# Mutants at the slice, whose bench passes whole; the top's joins when its bench does
function-slice:
	signoff run signoff/lre_slice.toml --only $(SIGNOFF_FUNCTION_CHECKS),coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/lre_slice

function-top:
	signoff run signoff/lre_top.toml --only $(SIGNOFF_FUNCTION_CHECKS),coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/lre_top

# Four-state reset check of both levels, with its bad case
check-reset-x:
	bash tests/check_reset_x.sh

# The README's test command
ci: test-model test-engine check-cases check-reset-x function-slice function-top ci-flow

FLAT_CASE = tests/cases/flat_timing
check-flat-timing-cases:
	FLAT_TOP=flat_case_top FLAT_SLICE=flat_case_block FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_SLICE_NETLIST=$(FLAT_CASE)/block.v FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef \
	  FLAT_SLICE_SPEF=$(FLAT_CASE)/block.spef FLAT_SDC=$(FLAT_CASE)/case.sdc FLAT_CORNER=slow SIGNOFF_MODE=func \
	  sta -no_init -threads 1 -exit tests/flat_timing.tcl > $(BUILD)/flat_timing_good_case.log
	@FLAT_TOP=flat_case_top FLAT_SLICE=flat_case_block FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_SLICE_NETLIST=$(FLAT_CASE)/block.v FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef \
	  FLAT_SLICE_SPEF=$(FLAT_CASE)/block_late_clock.spef FLAT_SDC=$(FLAT_CASE)/case.sdc FLAT_CORNER=slow SIGNOFF_MODE=func \
	  sta -no_init -threads 1 -exit tests/flat_timing.tcl > $(BUILD)/flat_timing_bad_case.log; \
	  test $$? -eq 1 || { echo "flat timing did not fail on its bad case"; exit 1; }
