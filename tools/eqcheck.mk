# Equivalence of each level's last netlist with its RTL, by eqcheck

EQ_DIR ?= $(BUILD)/eq
EQ_LEVELS := lre_slice lre_top
EQ_THREADS ?= $(or $(THREADS),4)
EQ_CPUS ?=
EQ_WALL_S ?= 1800

# Netlist, RTL, synthesis hints (stages and clock gates), libraries and clocks of each level
EQ_lre_slice_NETLIST ?= $(BUILD)/lre_slice/pnr/results/ihp-sg13g2/lre_slice/base/6_final.v
EQ_lre_slice_RTL ?= $(SLICE_RTL)
EQ_lre_slice_STAGES ?= $(BUILD)/lre_slice/hints
EQ_lre_slice_LIBS ?= $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
EQ_lre_slice_BOXES :=
EQ_lre_slice_CLOCKS := clk
# With inferred clock gates the slice's registers pair only from a reset, held for
# the specification's minimum of four clk cycles
EQ_lre_slice_RESET := rst_n:0
EQ_lre_slice_RESET_CYCLES := 4
# The control rule wants a register of the RTL for every register before a gate
# or a clear. Synthesis names the receive parsers' source registers after the
# lookup outputs that they drive (u_rx_a.lk_rem), which the RTL has as wires, so
# the check gives no answer with the rule. Glitches on the gates' enables are
# then not looked for by this check.
EQ_lre_slice_NO_CONTROL_RULE := 1

EQ_lre_top_NETLIST ?= $(BUILD)/lre_top/pnr/results/ihp-sg13g2/lre_top/base/6_final.v
EQ_lre_top_RTL ?= $(TOP_RTL)
# The top's stage files instantiate the slice without defining it, so eqcheck
# can't read them as hints. The top proves in seconds without them.
EQ_lre_top_STAGES ?=
EQ_lre_top_LIBS ?= $(STD_SLOW_LIB)
EQ_lre_top_BOXES := lre_slice
EQ_lre_top_CLOCKS := clk hclk

# Synthesis infers clock gates at both levels, which the check reads as enables.
# Scan is held off in both designs. The chains exist only in the layout's
# netlist, so scan_out is taken off the reference and off a copy of the netlist.
EQ_CONSTANTS := scan_en:0 test_mode:0
EQ_REMOVED_PORTS := scan_out

eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_list = [$(subst $(eq_space),$(eq_comma)$(eq_space),$(foreach item,$(1),'$(item)'))]
eq_ports = $(subst $(eq_space),|,$(strip $(EQ_REMOVED_PORTS)))
eq_map = {$(subst :,: ,$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(1))))}

# eq_run: level, netlist, working folder. Leaves eqcheck's exit code in
# FOLDER/exit_code. eqcheck refuses a path through a symbolic link and inputs
# in its working folder, so it runs in the real folder with its inputs in in/.
define eq_run
	@test -n "$(EQUIV_VERSION)" || { echo "equivalence: $(EQUIV_EXE) is not installed"; exit 1; }
	@test -n "$(SYNTH_VERSION)" || { echo "equivalence: $(SYNTH_EXE) is not installed"; exit 1; }
	@test -f "$(2)" || { echo "equivalence of $(1): no netlist $(2)"; exit 1; }
	$(if $(EQ_$(1)_STAGES),@test -d "$(EQ_$(1)_STAGES)" || { echo "equivalence of $(1): no synthesis stages in $(EQ_$(1)_STAGES)"; exit 1; })
	@test -n "$(strip $(EQ_$(1)_RTL))" || { echo "equivalence of $(1): no RTL"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/in

	$(SYNTH_EXE) ref --top $(1) --names slang $(addprefix --lib ,$(EQ_$(1)_LIBS)) $(addprefix --blackbox ,$(EQ_$(1)_BOXES)) \
	  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(3)/in/ref.findings --threads $(EQ_THREADS) \
	  -o $(3)/in/ref.v $(EQ_$(1)_RTL) > $(3)/ref.log 2>&1 || { cat $(3)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop|warning) ' $(3)/in/ref.findings || true

	$(if $(EQ_$(1)_STAGES),cp -r $(EQ_$(1)_STAGES) $(3)/in/stages)
	perl -0pe 's/\n\s*(?:$(eq_ports)),//; s/,(\s*)(?:$(eq_ports))\)/$$1)/; s/\boutput\s+(\[\d+:\d+\]\s*)?($(eq_ports));/wire $$1$$2;/g' \
	  $(2) > $(3)/in/net.v
	@! grep -En '^\s*output\s.*\b($(eq_ports));' $(3)/in/net.v || \
	  { echo "equivalence of $(1): could not take $(EQ_REMOVED_PORTS) off the netlist"; exit 1; }

	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call eq_list,$(abspath $(EQ_$(1)_LIBS)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eq_list,$(EQ_$(1)_CLOCKS))"; \
	  $(if $(or $(word 2,$(EQ_$(1)_CLOCKS)),$(EQ_$(1)_NO_CONTROL_RULE)),echo "control_rule: off";) \
	  echo "constants: $(call eq_map,$(EQ_CONSTANTS))"; \
	  echo "clock_gates: as_enables"; \
	  $(if $(EQ_$(1)_RESET),echo "reset: $(call eq_map,$(EQ_$(1)_RESET))"; echo "reset_cycles: $(EQ_$(1)_RESET_CYCLES)";) \
	  $(if $(EQ_$(1)_STAGES),echo "hints: ['in/stages']";) \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(3)/job.yaml

	@echo "equivalence of $(1): $(2), log in $(3)"
	@cd "$$(realpath $(3))" && { $(if $(EQ_CPUS),taskset -c $(EQ_CPUS)) $(EQUIV_EXE) --config job.yaml 2>&1 | tee eqcheck.out; \
	  echo $${PIPESTATUS[0]} > exit_code; }
endef

.PHONY: equivalence $(addprefix equivalence-,$(EQ_LEVELS)) check-equivalence-cases

equivalence: $(addprefix equivalence-,$(EQ_LEVELS))

# Only exit 0 passes: eqcheck ends a real fault that it can't pin down as 2 (no answer)
$(addprefix equivalence-,$(EQ_LEVELS)): equivalence-%:
	$(call eq_run,$*,$(EQ_$*_NETLIST),$(EQ_DIR)/$*)
	@code=$$(cat $(EQ_DIR)/$*/exit_code); test "$$code" = 0 || { echo "equivalence of $*: FAIL, exit $$code"; exit 1; }

# Bad case: the top's netlist with one NAND2 before a flop turned into a NOR2.
# It passes only on exit 1, a difference shown, since any other code may come
# from a netlist that the swap broke. The top is taken because it answers in
# seconds, where the slice ran 11 minutes to no answer (exit 2).
EQ_CASE_DIR := $(EQ_DIR)/cases

check-equivalence-cases:
	@test -f "$(EQ_lre_top_NETLIST)" || { echo "equivalence case: no netlist $(EQ_lre_top_NETLIST)"; exit 1; }
	@mkdir -p $(EQ_CASE_DIR)
	$(PYTHON) tests/cases/swap_gate.py $(EQ_lre_top_NETLIST) $(EQ_CASE_DIR)/lre_top_swapped.v
	$(call eq_run,lre_top,$(EQ_CASE_DIR)/lre_top_swapped.v,$(EQ_CASE_DIR)/lre_top_swapped)
	@code=$$(cat $(EQ_CASE_DIR)/lre_top_swapped/exit_code); test "$$code" = 1 || \
	  { echo "equivalence case: the swapped gate gave exit $$code, not 1"; exit 1; }
	@echo "equivalence case: the swapped gate is found"
