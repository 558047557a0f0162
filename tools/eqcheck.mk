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
# The slice is proved in two steps, both under the control rule: the RTL against
# the netlist after global placement (scan chains in, no repair yet), then that
# netlist against the final one, register by register. The hints guide the
# proof from the RTL to the placed netlist but not past the repair and the clock
# tree. Without them the rule pairs registers by name and finds none in the RTL
# for those that synthesis names after a wire they drive (u_rx_a.lk_rem for
# source_rem), so the RTL against the final netlist gives no answer.
EQ_lre_slice_PLACED ?= $(BUILD)/lre_slice/pnr/results/ihp-sg13g2/lre_slice/base/3_3_place_gp.v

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

# eq_strip: level, netlist, copy without the removed ports
define eq_strip
	perl -0pe 's/\n\s*(?:$(eq_ports)),//; s/,(\s*)(?:$(eq_ports))\)/$$1)/; s/\boutput\s+(\[\d+:\d+\]\s*)?($(eq_ports));/wire $$1$$2;/g' \
	  $(2) > $(3)
	@! grep -En '^\s*output\s.*\b($(eq_ports));' $(3) || \
	  { echo "equivalence of $(1): could not take $(EQ_REMOVED_PORTS) off $(2)"; exit 1; }
endef

# eq_ref: level, working folder. The reference and its boxes in FOLDER/in.
define eq_ref
	@test -n "$(SYNTH_VERSION)" || { echo "equivalence: $(SYNTH_EXE) is not installed"; exit 1; }
	@test -n "$(strip $(EQ_$(1)_RTL))" || { echo "equivalence of $(1): no RTL"; exit 1; }
	$(SYNTH_EXE) ref --top $(1) --names slang $(addprefix --lib ,$(EQ_$(1)_LIBS)) $(addprefix --blackbox ,$(EQ_$(1)_BOXES)) \
	  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(2)/in/ref.findings --threads $(EQ_THREADS) \
	  -o $(2)/in/ref.v $(EQ_$(1)_RTL) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop|warning) ' $(2)/in/ref.findings || true
endef

# eq_run: level, netlist, working folder. Leaves eqcheck's exit code in
# FOLDER/exit_code. eqcheck refuses a path through a symbolic link and inputs
# in its working folder, so it runs in the real folder with its inputs in in/.
define eq_run
	@test -n "$(EQUIV_VERSION)" || { echo "equivalence: $(EQUIV_EXE) is not installed"; exit 1; }
	@test -f "$(2)" || { echo "equivalence of $(1): no netlist $(2)"; exit 1; }
	$(if $(EQ_$(1)_STAGES),@test -d "$(EQ_$(1)_STAGES)" || { echo "equivalence of $(1): no synthesis stages in $(EQ_$(1)_STAGES)"; exit 1; })
	rm -rf $(3)
	mkdir -p $(3)/in
	$(call eq_ref,$(1),$(3))

	$(if $(EQ_$(1)_STAGES),cp -r $(EQ_$(1)_STAGES) $(3)/in/stages)
	$(call eq_strip,$(1),$(2),$(3)/in/net.v)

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
	  $(if $(word 2,$(EQ_$(1)_CLOCKS)),echo "control_rule: off";) \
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

# eq_pair_run: level, golden netlist, netlist, working folder, boxes file of the
# reference. Both netlists come from one layout, which keeps every register's
# name, so the registers pair one to one and no reset or hints are needed.
define eq_pair_run
	@test -n "$(EQUIV_VERSION)" || { echo "equivalence: $(EQUIV_EXE) is not installed"; exit 1; }
	@test -f "$(2)" || { echo "equivalence of $(1): no netlist $(2)"; exit 1; }
	@test -f "$(3)" || { echo "equivalence of $(1): no netlist $(3)"; exit 1; }
	@test -f "$(5)" || { echo "equivalence of $(1): no boxes file $(5)"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(5) $(4)/in/ref.v.boxes
	$(call eq_strip,$(1),$(2),$(4)/in/golden.v)
	$(call eq_strip,$(1),$(3),$(4)/in/net.v)

	@{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call eq_list,$(abspath $(EQ_$(1)_LIBS)))"; \
	  echo "registers: paired"; \
	  echo "clock: $(call eq_list,$(EQ_$(1)_CLOCKS))"; \
	  $(if $(word 2,$(EQ_$(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: $(call eq_map,$(EQ_CONSTANTS))"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(4)/job.yaml

	@echo "equivalence of $(1): $(3) against $(2), log in $(4)"
	@cd "$$(realpath $(4))" && { $(if $(EQ_CPUS),taskset -c $(EQ_CPUS)) $(EQUIV_EXE) --config job.yaml 2>&1 | tee eqcheck.out; \
	  echo $${PIPESTATUS[0]} > exit_code; }
endef

.PHONY: equivalence $(addprefix equivalence-,$(EQ_LEVELS)) check-equivalence-cases

equivalence: $(addprefix equivalence-,$(EQ_LEVELS))

# Only exit 0 passes: eqcheck ends a real fault that it can't pin down as 2 (no answer).
# A level with a placed netlist is proved in two steps, the RTL against it and it
# against the final netlist.
$(addprefix equivalence-,$(EQ_LEVELS)): equivalence-%:
	$(call eq_run,$*,$(or $(EQ_$*_PLACED),$(EQ_$*_NETLIST)),$(EQ_DIR)/$*)
	@code=$$(cat $(EQ_DIR)/$*/exit_code); test "$$code" = 0 || { echo "equivalence of $*: FAIL, exit $$code"; exit 1; }
	$(if $(EQ_$*_PLACED),$(call eq_pair_run,$*,$(EQ_$*_PLACED),$(EQ_$*_NETLIST),$(EQ_DIR)/$*_layout,$(EQ_DIR)/$*/in/ref.v.boxes))
	$(if $(EQ_$*_PLACED),@code=$$(cat $(EQ_DIR)/$*_layout/exit_code); test "$$code" = 0 || { echo "equivalence of $* after placement: FAIL$(eq_comma) exit $$code"; exit 1; })

# Bad cases: a netlist with one NAND2 before a flop turned into a NOR2. Each
# passes only on exit 1, a difference shown, since any other code may come from
# a netlist that the swap broke. The top is taken for the RTL step because it
# answers in seconds, where the slice's final netlist ran 11 minutes to no
# answer (exit 2).
EQ_CASE_DIR := $(EQ_DIR)/cases

check-equivalence-cases:
	@test -f "$(EQ_lre_top_NETLIST)" || { echo "equivalence case: no netlist $(EQ_lre_top_NETLIST)"; exit 1; }
	@mkdir -p $(EQ_CASE_DIR)
	$(PYTHON) tests/cases/swap_gate.py $(EQ_lre_top_NETLIST) $(EQ_CASE_DIR)/lre_top_swapped.v
	$(call eq_run,lre_top,$(EQ_CASE_DIR)/lre_top_swapped.v,$(EQ_CASE_DIR)/lre_top_swapped)
	@code=$$(cat $(EQ_CASE_DIR)/lre_top_swapped/exit_code); test "$$code" = 1 || \
	  { echo "equivalence case: the swapped gate gave exit $$code, not 1"; exit 1; }
	@echo "equivalence case: the swapped gate is found"

# The same swap in the slice's final netlist, for its second step
	@test -f "$(EQ_lre_slice_NETLIST)" || { echo "equivalence case: no netlist $(EQ_lre_slice_NETLIST)"; exit 1; }
	$(PYTHON) tests/cases/swap_gate.py $(EQ_lre_slice_NETLIST) $(EQ_CASE_DIR)/lre_slice_swapped.v
	rm -rf $(EQ_CASE_DIR)/lre_slice_ref
	mkdir -p $(EQ_CASE_DIR)/lre_slice_ref/in
	$(call eq_ref,lre_slice,$(EQ_CASE_DIR)/lre_slice_ref)
	$(call eq_pair_run,lre_slice,$(EQ_lre_slice_PLACED),$(EQ_CASE_DIR)/lre_slice_swapped.v,$(EQ_CASE_DIR)/lre_slice_swapped,$(EQ_CASE_DIR)/lre_slice_ref/in/ref.v.boxes)
	@code=$$(cat $(EQ_CASE_DIR)/lre_slice_swapped/exit_code); test "$$code" = 1 || \
	  { echo "equivalence case: the swapped gate in the slice gave exit $$code, not 1"; exit 1; }
	@echo "equivalence case: the swapped gate in the slice is found"
