# Tool commands: synthesis gatesyn, place and route laypnr, simulation poppy, equivalence eqcheck

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM_EXE) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null)

# Inferred clock gates: the approved integrated gate, for banks of 4 to 64 registers.
# Without an upper bound gatesyn split the slice's banks into 1,149 gates for 5,322
# registers; with 64 it takes 795 gates for 5,514 registers, in 7,000 um2 less.
SYNTH_CLOCK_GATE ?= sg13g2_slgcp_1
SYNTH_CLOCK_GATE_BITS ?= 4
SYNTH_CLOCK_GATE_MAX_BITS ?= 64

# The synthesis step's own settings, which enter its content key
SYNTH_SETTINGS = $(SYNTH_VERSION) tools/synth.tcl same-polarity register-keep keep-registers \
                 clock-gate=$(SYNTH_CLOCK_GATE) gate-bits=$(SYNTH_CLOCK_GATE_BITS)-$(SYNTH_CLOCK_GATE_MAX_BITS)

# synthesize: level, RTL files, Liberty files (macros last), LEF files, black boxes, reset inputs
define synthesize
	@test -n "$(SYNTH_VERSION)" || { echo "synthesis: $(SYNTH_EXE) is not installed"; exit 1; }
	@test -n "$(DONT_USE_CELLS)" || { echo "synthesis: the approved cell list gave no dont-use cells"; exit 1; }
	@test -n "$(strip $(2))" || { echo "synthesis: no RTL for $(1)"; exit 1; }
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages $(@D)/hints $(@D)/synth_summary.txt
	@echo "synthesis of $(1), $(THREADS) threads, log in $(@D)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(strip $(2))" SYNTH_LIBS="$(strip $(3))" SYNTH_LEFS="$(strip $(4))" \
	SYNTH_BLACKBOXES="$(strip $(5))" SYNTH_RESETS="$(strip $(6))" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=flow/sdc/$(1).sdc SYNTH_SDC_DIR=$(SIGNOFF_HOME) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) \
	SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) LRE_SYNTHESIS=1 \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(@D)/synth.log || true
	@cat $(@D)/synth_summary.txt
endef

.PHONY: tool-versions
tool-versions:
	@echo "synthesis      $(or $(SYNTH_VERSION),$(SYNTH_EXE) not found)"
	@echo "place, route   $(or $(PNR_VERSION),$(PNR_EXE) not found)"
	@echo "simulation     $(or $(SIM_VERSION),$(SIM_EXE) not found)"
	@echo "equivalence    $(or $(EQUIV_VERSION),$(EQUIV_EXE) not found)"
include $(dir $(lastword $(MAKEFILE_LIST)))eqcheck.mk
include $(dir $(lastword $(MAKEFILE_LIST)))unit_proofs.mk
include $(dir $(lastword $(MAKEFILE_LIST)))survivor_proofs.mk
