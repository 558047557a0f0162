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
include tools/release_bench.mk
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
include model/model.mk
include flow/signoff.mk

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
	BUILD_DIR=$(abspath $(BUILD))/tests/engine bash tests/engine/run.sh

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

# Parts of a long run, each a make of its own with its output in a log. Every
# part sets its own -j, because a part that joined the caller's job slots would
# run the layout flow's steps side by side, which they don't allow.
PART_MAKE = $(MAKE) --no-print-directory

# run_part: folder, part, CPU list, parts that it needs, command. The line in
# PART.status holds the exit code, start and end (epoch seconds) and CPU seconds.
# A part whose needed part failed writes no status, and the summary fails it.
define run_part
	@mkdir -p $(1)
	@rm -f $(1)/$(2).status $(1)/$(2).cpu
	@for part in $(4); do \
	  test "$$(cut -d' ' -f1 $(1)/$$part.status 2>/dev/null)" = 0 || { echo "$(2): not run, $$part failed"; exit 0; }; \
	done; \
	echo "$(2): started $$(date -u +%T), CPUs $(3), log in $(1)/$(2).log"; \
	started=$$(date +%s); \
	/usr/bin/time -f '%U %S' -o $(1)/$(2).cpu taskset -c $(3) $(5) > $(1)/$(2).log 2>&1; status=$$?; \
	ended=$$(date +%s); \
	cpu=$$(tail -n 1 $(1)/$(2).cpu | awk '{ printf "%.0f", $$1 + $$2 }'); \
	echo "$$status $$started $$ended $${cpu:--}" > $(1)/$(2).status; \
	if [ $$status -eq 0 ]; then echo "$(2): PASS in $$((ended - started)) s"; \
	else tail -n 15 $(1)/$(2).log; echo "$(2): FAIL (exit $$status) in $$((ended - started)) s"; fi
endef

# part_summary: folder, parts. One row a part with its start and end (UTC), wall
# and CPU seconds; exit 1 when any part failed or did not run.
define part_summary
	failed=0; \
	printf '%-16s %8s %8s %7s %8s  %s\n' part start end wall CPU result; \
	for part in $(2); do \
	  if [ -f $(1)/$$part.status ]; then \
	    read status started ended cpu < $(1)/$$part.status; \
	    if [ $$status -eq 0 ]; then result=PASS; else result="FAIL (exit $$status)"; failed=1; fi; \
	    printf '%-16s %8s %8s %6ss %7ss  %s\n' $$part $$(date -u -d @$$started +%T) $$(date -u -d @$$ended +%T) \
	      $$((ended - started)) $$cpu "$$result"; \
	  else \
	    printf '%-16s %8s %8s %7s %8s  %s\n' $$part - - - - "FAIL (did not run)"; failed=1; \
	  fi; \
	done; exit $$failed
endef

# Continuous integration, the README's test command. The layout track runs the
# slice, then the top and its checks, on PNR_CPUS. The function checks, the
# short tests and the slice's checks share CI_SIDE_CPUS.
CI_DIR = $(BUILD)/ci
CI_SIDE_CPUS ?= 8-14
CI_SIDE_JOBS ?= 7
CI_PARTS := tests function-slice layout-slice checks-slice layout-top function-top checks-top

# Parts that run beside the top's layout must not rebuild the slice's stamps,
# since two makes that rewrite one stamp can leave it half written
SLICE_LAYOUT_FILES = $(BUILD)/lre_slice/synth.key $(BUILD)/lre_slice/synth.v \
	$(foreach stage,$(PNR_STAGES),$(call pnr_stamp,lre_slice,$(stage).inputs) $(call pnr_stamp,lre_slice,$(stage).done))
keep_slice = $(addprefix -o ,$(SLICE_LAYOUT_FILES))

.PHONY: $(addprefix ci-,$(CI_PARTS))

ci:
	@rm -rf $(CI_DIR)
	-@$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS))
	@$(call part_summary,$(CI_DIR),$(CI_PARTS))

ci-tests:
	$(call run_part,$(CI_DIR),tests,$(CI_SIDE_CPUS),,$(PART_MAKE) -j 1 -k test-model test-engine check-cases check-reset-x)

ci-function-slice:
	$(call run_part,$(CI_DIR),function-slice,$(CI_SIDE_CPUS),,$(PART_MAKE) -j 1 SIGNOFF_JOBS=$(CI_SIDE_JOBS) function-slice)

# The slice's views and final netlist are made here, before the parts that read them start side by side
ci-layout-slice:
	$(call run_part,$(CI_DIR),layout-slice,$(PNR_CPUS),,$(PART_MAKE) -j 1 layout-lre_slice $(SLICE_VIEWS) $(call handoff_dir,lre_slice)/lre_slice.v)

ci-checks-slice: ci-layout-slice
	$(call run_part,$(CI_DIR),checks-slice,$(CI_SIDE_CPUS),layout-slice,$(PART_MAKE) -k -j 4 $(keep_slice) PNR_CPUS=$(CI_SIDE_CPUS) \
	  check-lre_slice early-lre_slice routed-check-lre_slice final-checks-lre_slice equivalence-lre_slice check-scan-cases)

# A new make, which finds the slice's slow view for the top's synthesis
ci-layout-top: ci-layout-slice
	$(call run_part,$(CI_DIR),layout-top,$(PNR_CPUS),layout-slice,$(PART_MAKE) -j 1 $(keep_slice) layout-lre_top)

ci-function-top: ci-function-slice
	$(call run_part,$(CI_DIR),function-top,$(CI_SIDE_CPUS),,$(PART_MAKE) -j 1 SIGNOFF_JOBS=$(CI_SIDE_JOBS) function-top)

ci-checks-top: ci-layout-top
	$(call run_part,$(CI_DIR),checks-top,$(PNR_CPUS),layout-top,$(PART_MAKE) -k -j 8 $(keep_slice) \
	  check-lre_top early-lre_top routed-check-lre_top final-checks-lre_top equivalence-lre_top check-equivalence-cases)

FLAT_CASE = tests/cases/flat_timing
check-flat-timing-cases:
	FLAT_TOP=flat_case_top FLAT_SLICE=flat_case_block FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_SLICE_NETLIST=$(FLAT_CASE)/block.v FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef \
	  FLAT_SLICE_SPEF=$(FLAT_CASE)/block.spef FLAT_SDC=$(FLAT_CASE)/case.sdc FLAT_CORNER=slow SIGNOFF_MODE=func \
	  sta -no_init -threads 1 -exit tests/flat_timing.tcl > $(BUILD)/flat_timing_good_case.log
	@FLAT_TOP=flat_case_top FLAT_SLICE=flat_case_block FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_SLICE_NETLIST=$(FLAT_CASE)/block.v FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef \
	  FLAT_SLICE_SPEF=$(FLAT_CASE)/block_late_clock.spef FLAT_SDC=$(FLAT_CASE)/case.sdc FLAT_CORNER=slow SIGNOFF_MODE=func \
	  sta -no_init -threads 1 -exit tests/flat_timing.tcl > $(BUILD)/flat_timing_bad_case.log; \
	  test $$? -eq 1 || { echo "flat timing did not fail on its bad case"; exit 1; }
