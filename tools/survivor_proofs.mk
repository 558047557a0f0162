# Equivalence proofs of the slice's surviving mutants, by eqcheck

SP_DIR ?= $(BUILD)/survivor_proofs
SP_THREADS ?= 1
SP_CPUS ?=
SP_RESET_CYCLES ?= 4
SP_WALL_S ?= 1200
SP_MUTANT_SCRIPT := tests/proofs/mutant_rtl.py

# eqcheck compares a reference with a netlist, not two references. Each unit
# therefore has one netlist of the committed RTL, which is proved from the
# reset against the reference of the committed RTL (proof unit_UNIT) and
# against that of each mutated copy (proof NUMBER). Both passing makes the
# mutant equal to the design at the unit's ports, in every cycle from the
# reset on, for every power-up of the registers that no reset sets.
SP_SURVIVORS := 1 4 90 98 102 109
SP_UNITS := slice

# Level of each survivor. The transmit unit alone differs under survivors 98
# and 109, but only on inputs that its queue reader never gives (a third word
# into its two-word buffer), and the queue alone gave no answer even against
# its own RTL, so all six are checked in the slice. Mutant 15 of the same
# draw is caught by the bench's run reset and serves as the bad case.
SP_1_UNIT := slice
SP_4_UNIT := slice
SP_90_UNIT := slice
SP_98_UNIT := slice
SP_102_UNIT := slice
SP_109_UNIT := slice
SP_15_UNIT := slice

# The slice: the netlist and hints of its own synthesis, with the SRAM macros
# compared at their pins and scan held off
SP_slice_TOP := lre_slice
SP_slice_NETLIST = $(BUILD)/lre_slice/synth.v
SP_slice_STAGES = $(BUILD)/lre_slice/hints
SP_slice_LIBS = $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
SP_slice_CONSTANTS := scan_en:0 test_mode:0
SP_slice_RESET := rst_n:0

# The queue alone, from a netlist of its own with the SRAM wrappers as boxes.
# Not in the list, see above; make prove-survivor-unit-queue runs its first proof.
SP_queue_TOP := lre_queue
SP_queue_NETLIST = $(SP_DIR)/unit_queue/net/net.v
SP_queue_STAGES = $(SP_DIR)/unit_queue/net/stages
SP_queue_LIBS = $(STD_SLOW_LIB)
SP_queue_BOXES := lre_sram_256x64 lre_sram_512x64
SP_queue_RESET := rst_n:0 srst_n:0

sp_reset_inputs = $(foreach item,$(SP_$(1)_RESET),$(firstword $(subst :, ,$(item))))

sp_empty :=
sp_space := $(sp_empty) $(sp_empty)
sp_comma := ,
sp_list = [$(subst $(sp_space),$(sp_comma)$(sp_space),$(foreach item,$(1),'$(item)'))]
sp_map = {$(subst :,: ,$(subst $(sp_space),$(sp_comma)$(sp_space),$(strip $(1))))}

define sp_tools
	@test -n "$(SYNTH_VERSION)" || { echo "survivor proofs: $(SYNTH_EXE) is not installed"; exit 1; }
	@test -n "$(EQUIV_VERSION)" || { echo "survivor proofs: $(EQUIV_EXE) is not installed"; exit 1; }
endef

# sp_ref: unit, RTL files, folder. The reference in FOLDER/in.
define sp_ref
	$(SYNTH_EXE) ref --top $(SP_$(1)_TOP) --names slang $(addprefix --lib ,$(SP_$(1)_LIBS)) \
	  $(addprefix --blackbox ,$(SP_$(1)_BOXES)) --findings $(3)/in/ref.findings \
	  --threads $(SP_THREADS) -o $(3)/in/ref.v $(2) > $(3)/ref.log 2>&1 || { cat $(3)/ref.log; exit 1; }
	@grep -E '^(z|undriven|latch|full_case|parallel_case|stop|warning) ' $(3)/in/ref.findings || true
endef

# sp_prove: unit, folder with in/ref.v. Proves the unit's netlist against
# in/ref.v from the reset and writes FOLDER/result: exit code and wall
# seconds. eqcheck refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
define sp_prove
	@test -f "$(SP_$(1)_NETLIST)" || { echo "survivor proofs: no netlist $(SP_$(1)_NETLIST)"; exit 1; }
	@test -d "$(SP_$(1)_STAGES)" || { echo "survivor proofs: no synthesis hints $(SP_$(1)_STAGES)"; exit 1; }
	cp $(SP_$(1)_NETLIST) $(2)/in/net.v
	cp -r $(SP_$(1)_STAGES) $(2)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SP_$(1)_TOP)'"; \
	  echo "verilog_design2_top: '$(SP_$(1)_TOP)'"; \
	  echo "liberty_files: $(call sp_list,$(abspath $(SP_$(1)_LIBS)))"; \
	  echo "mode: reset"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: $(call sp_map,$(SP_$(1)_RESET))"; \
	  echo "reset_cycles: $(SP_RESET_CYCLES)"; \
	  echo "unset_registers: coupled"; \
	  $(if $(SP_$(1)_CONSTANTS),echo "constants: $(call sp_map,$(SP_$(1)_CONSTANTS))";) \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SP_THREADS)"; \
	  echo "budget_wall_s: $(SP_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	@echo "survivor proof: log in $(2)"
	@cd "$$(realpath $(2))" && { started=$$(date +%s); \
	  $(if $(SP_CPUS),taskset -c $(SP_CPUS)) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  code=$$?; echo "$$code $$(( $$(date +%s) - started ))" > result; \
	  grep -E 'Verdict|Found difference' eqcheck.out || tail -n 5 eqcheck.out; }
endef

# Netlist of the queue alone
$(SP_DIR)/unit_queue/net/net.v: $(SLICE_RTL)
	$(sp_tools)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_EXE) --top $(SP_queue_TOP) $(addprefix --lib ,$(SP_queue_LIBS)) \
	  $(addprefix --blackbox ,$(SP_queue_BOXES)) $(addprefix --reset ,$(call sp_reset_inputs,queue)) \
	  --names slang --same-polarity --registers keep --provable --threads $(SP_THREADS) \
	  --stages $(SP_queue_STAGES) -o $@ $(SLICE_RTL) > $(@D)/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/synth.log; exit 1; }

# Proof of each unit's netlist against the committed RTL
$(SP_DIR)/unit_slice/result: $(SP_slice_NETLIST)
$(SP_DIR)/unit_queue/result: $(SP_queue_NETLIST)

$(SP_DIR)/unit_%/result: $(SLICE_RTL)
	$(sp_tools)
	@test -n "$(SP_$*_TOP)" || { echo "survivor proofs: no unit $*"; exit 1; }
	rm -rf $(SP_DIR)/unit_$*/proof
	mkdir -p $(SP_DIR)/unit_$*/proof/in
	$(call sp_ref,$*,$(SLICE_RTL),$(SP_DIR)/unit_$*/proof)
	$(call sp_prove,$*,$(SP_DIR)/unit_$*/proof)
	cp $(SP_DIR)/unit_$*/proof/result $@

# sp_mutant: number. The mutated copy of the RTL, its reference and its proof.
define sp_mutant
	$(sp_tools)
	rm -rf $(SP_DIR)/$(1)
	mkdir -p $(SP_DIR)/$(1)/in
	$(PYTHON) $(SP_MUTANT_SCRIPT) $(1) rtl $(SP_DIR)/$(1)/rtl
	$(call sp_ref,$(SP_$(1)_UNIT),$(addprefix $(SP_DIR)/$(1)/,$(SLICE_RTL)),$(SP_DIR)/$(1))
	$(call sp_prove,$(SP_$(1)_UNIT),$(SP_DIR)/$(1))
endef

# sp_summary: proofs (unit_UNIT or NUMBER). One row each; exit 1 unless every
# proof gave exit 0.
define sp_summary
	failed=0; \
	printf '%-12s %-10s %6s %8s  %s\n' proof level exit seconds result; \
	for name in $(1); do \
	  folder=$(SP_DIR)/$$name; case $$name in unit_*) folder=$$folder/proof;; esac; \
	  level=$$(sed -n "s/^verilog_design1_top: '\(.*\)'/\1/p" $$folder/job.yaml 2>/dev/null); \
	  if [ -f $$folder/result ]; then \
	    read code seconds < $$folder/result; \
	    case $$code in 0) result=equal;; 1) result="FAIL, differs";; 2) result="FAIL, no answer";; *) result="FAIL, exit $$code";; esac; \
	    [ "$$code" = 0 ] || failed=1; \
	    printf '%-12s %-10s %6s %8s  %s\n' $$name "$$level" $$code $$seconds "$$result"; \
	  else \
	    printf '%-12s %-10s %6s %8s  %s\n' $$name - - - "FAIL, did not run"; failed=1; \
	  fi; \
	done; exit $$failed
endef

.PHONY: prove-survivors $(addprefix prove-survivor-,$(SP_SURVIVORS)) prove-survivor-unit-queue \
        prove-survivor-4-lemma check-survivor-proof-case sp-mutant-15

# Only exit 0 passes; no answer (exit 2) fails. The jobs run in a make of
# their own with -k, so that one failed job leaves the others to run.
SP_MAKE ?= $(MAKE) --no-print-directory

prove-survivors:
	-@$(SP_MAKE) -k $(addprefix prove-survivor-,$(SP_SURVIVORS)) prove-survivor-4-lemma
	@$(call sp_summary,$(addprefix unit_,$(SP_UNITS)) $(SP_SURVIVORS))
	@test -f $(SP_DIR)/pages_alloc_in_reset.proved || { echo "survivor proof 4 lemma: FAIL"; exit 1; }

define sp_rule
prove-survivor-$(1): $$(SP_DIR)/unit_$$(SP_$(1)_UNIT)/result
	$$(call sp_mutant,$(1))
	@$$(call sp_summary,unit_$$(SP_$(1)_UNIT) $(1))
endef

$(foreach number,$(SP_SURVIVORS),$(eval $(call sp_rule,$(number))))

prove-survivor-unit-queue: $(SP_DIR)/unit_queue/result
	@$(call sp_summary,unit_queue)

# The reset lemma of survivor 4, by Yosys: while the core reset is low, no
# page is allocated, in any state
prove-survivor-4-lemma:
	@mkdir -p $(SP_DIR)
	rm -f $(SP_DIR)/pages_alloc_in_reset.proved
	$(if $(SP_CPUS),taskset -c $(SP_CPUS)) yosys -q -l $(SP_DIR)/pages_alloc_in_reset.log tests/proofs/pages_alloc_in_reset.ys > /dev/null 2>&1 || \
	  { tail -n 5 $(SP_DIR)/pages_alloc_in_reset.log; echo "survivor proof 4 lemma: FAIL"; exit 1; }
	@grep -q 'SAT proof finished - no model found: SUCCESS' $(SP_DIR)/pages_alloc_in_reset.log || \
	  { echo "survivor proof 4 lemma: no proof in the log"; exit 1; }
	@touch $(SP_DIR)/pages_alloc_in_reset.proved
	@echo "survivor proof 4 lemma: proved"

# Bad case: mutant 15, loaded stuck at 0 in the slice's core_ready. It passes
# only when the proof shows the difference (exit 1).
check-survivor-proof-case: $(SP_DIR)/unit_slice/result
	-@$(SP_MAKE) sp-mutant-15
	@read code seconds < $(SP_DIR)/15/result; test "$$code" = 1 || \
	  { echo "survivor proof case: mutant 15 gave exit $$code, not 1"; exit 1; }
	@echo "survivor proof case: mutant 15 differs, as it should"

sp-mutant-15:
	$(call sp_mutant,15)
