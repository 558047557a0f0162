# Equivalence of the slice units that release 1.1 changed with their release 1.0 form, by eqcheck

UP_DIR ?= $(BUILD)/unit_proofs
UP_RELEASE ?= f59d895
UP_THREADS ?= 2
UP_CPUS ?=
UP_LIBS ?= $(STD_SLOW_LIB)
UP_CURRENT_RTL ?= $(SLICE_RTL)

# eqcheck compares a reference with a netlist, not two references. Each job
# therefore synthesizes the current RTL of its unit once and proves that one
# netlist twice: against the current RTL, and against release 1.0's. Both
# proofs must pass. The first is the flow's own claim, that every power-up of
# the netlist acts as one of the RTL (in mode reset the queue gave no answer
# in 841 s, in mode replace it passed in 5 s). The second asks more: from
# the reset on, the netlist and release 1.0 give the same ports.
UP_CURRENT_MODE ?= replace
UP_RELEASE_MODE ?= reset

# SRAM wrappers stay boxes, compared at their pins
UP_BOXES := lre_sram_256x64 lre_sram_512x64

# Jobs: top module, parameters, proof environment, reset map, held inputs and
# wall budget (s). A unit whose ports or instance parameters changed is proved
# inside the smallest level whose ports did not. A proof environment
# (tests/cases/unit_proofs) holds a unit to a rule that its neighbour in the
# slice keeps and its own ports don't show, the same for both releases.
UP_JOBS := rx_parser_a rx_parser_b il_up tx_a tx_b engine queue q_class q_writer_port q_writer_down slice
UP_ENV_DIR := tests/cases/unit_proofs

# rx_valid comes two edges after rx_room, through the slice's pin registers
UP_rx_parser_a_TOP := lre_rx_parser_env
UP_rx_parser_a_ENV := $(UP_ENV_DIR)/lre_rx_parser_env.sv
UP_rx_parser_a_PARAMS := PORT_B=0
UP_rx_parser_b_TOP := lre_rx_parser_env
UP_rx_parser_b_ENV := $(UP_ENV_DIR)/lre_rx_parser_env.sv
UP_rx_parser_b_PARAMS := PORT_B=1

# The queue reader has at most UP_BUFFER_WORDS words out
UP_il_up_TOP := lre_il_up_env
UP_il_up_ENV := $(UP_ENV_DIR)/lre_il_up_env.sv
UP_il_up_WALL_S := 900

# Alone, as no environment models the readers' credit and frame order
UP_tx_a_TOP := lre_tx
UP_tx_a_PARAMS := PORT_B=0
UP_tx_b_TOP := lre_tx
UP_tx_b_PARAMS := PORT_B=1

# The way takes its request straight from the engine's request register since
# release 1.1, so the way alone is no longer equal at its ports. The engine is,
# with later resets through the slice's reset synchronizer.
UP_engine_TOP := lre_dd_engine_env
UP_engine_ENV := $(UP_ENV_DIR)/lre_dd_engine_env.sv
UP_engine_PARAMS := WAYS=2
UP_engine_CONSTANTS := test_mode:0

# lre_q_pick gained the output pick_hsr, and the interlink-in class queue
# carries the frame mode in a sixth bit, so both are proved within the queue
UP_queue_TOP := lre_queue
UP_queue_RESET := rst_n:0 srst_n:0
UP_queue_WALL_S := 900


UP_q_class_TOP := lre_q_class
UP_q_writer_port_TOP := lre_q_writer
UP_q_writer_port_PARAMS := DOWN=0
UP_q_writer_down_TOP := lre_q_writer
UP_q_writer_down_PARAMS := DOWN=1

# The whole slice, where every unit has its real neighbours. Run by
# prove-units only, as it takes the longest.
UP_slice_TOP := lre_slice
UP_slice_CONSTANTS := scan_en:0 test_mode:0
UP_slice_WALL_S := 900
UP_slice_UNSET := chosen_after_reset

UP_UNITS := lre_rx_parser lre_il_up lre_tx lre_dd_way lre_queue lre_q_class lre_q_pick lre_q_writer
UP_UNIT_lre_rx_parser := rx_parser_a rx_parser_b
UP_UNIT_lre_il_up := il_up
UP_UNIT_lre_tx := tx_a tx_b
UP_UNIT_lre_dd_way := engine
UP_UNIT_lre_queue := queue
UP_UNIT_lre_q_class := q_class queue
UP_UNIT_lre_q_pick := queue
UP_UNIT_lre_q_writer := q_writer_port q_writer_down queue

# Defaults of the jobs. The specification's shortest reset is four clk cycles.
up_top = $(UP_$(1)_TOP)
up_params = $(UP_$(1)_PARAMS)
up_env = $(UP_$(1)_ENV)
up_reset = $(or $(UP_$(1)_RESET),rst_n:0)
up_constants = $(UP_$(1)_CONSTANTS)
up_wall = $(or $(UP_$(1)_WALL_S),1200)
up_unset = $(UP_$(1)_UNSET)
UP_RESET_CYCLES ?= 4

up_empty :=
up_space := $(up_empty) $(up_empty)
up_comma := ,
up_list = [$(subst $(up_space),$(up_comma)$(up_space),$(foreach item,$(1),'$(item)'))]
up_map = {$(subst :,: ,$(subst $(up_space),$(up_comma)$(up_space),$(strip $(1))))}
up_reset_inputs = $(foreach item,$(1),$(firstword $(subst :, ,$(item))))

# File lists of the slice, current and released
up_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
UP_RELEASE_TREE ?= $(UP_DIR)/release_$(UP_RELEASE)

# Release 1.0's RTL, taken from git at run time so that a clean clone builds it
$(UP_RELEASE_TREE)/designs/lre_slice.json:
	@git rev-parse --verify -q $(UP_RELEASE)^{commit} > /dev/null || { echo "unit proofs: no commit $(UP_RELEASE) in this clone"; exit 1; }
	rm -rf $(UP_RELEASE_TREE)
	mkdir -p $(UP_RELEASE_TREE)
	git archive $(UP_RELEASE) rtl designs | tar -x -C $(UP_RELEASE_TREE)

# up_ref: job, folder of its proof, RTL files, reference file
define up_ref
	$(SYNTH_EXE) ref --top $(call up_top,$(1)) $(addprefix -G ,$(call up_params,$(1))) --names slang \
	  $(addprefix --lib ,$(UP_LIBS)) $(addprefix --blackbox ,$(UP_BOXES)) --findings $(4).findings \
	  --threads $(UP_THREADS) -o $(4) $(3) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop|warning) ' $(4).findings || true
endef

# up_job_file: job, folder of its proof
define up_job_file
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call up_top,$(1))'"; \
	  echo "verilog_design2_top: '$(call up_top,$(1))'"; \
	  echo "liberty_files: $(call up_list,$(abspath $(UP_LIBS)))"; \
	  echo "mode: $(if $(filter current,$(notdir $(2))),$(UP_CURRENT_MODE),$(UP_RELEASE_MODE))"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: $(call up_map,$(call up_reset,$(1)))"; \
	  echo "reset_cycles: $(UP_RESET_CYCLES)"; \
	  $(if $(call up_constants,$(1)),echo "constants: $(call up_map,$(call up_constants,$(1)))";) \
	  $(if $(call up_unset,$(1)),echo "unset_registers: $(call up_unset,$(1))";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(UP_THREADS)"; \
	  echo "budget_wall_s: $(call up_wall,$(1))"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
endef

# up_prove: job, folder of its proof. Leaves the exit code and the wall time
# in FOLDER/exit_code and FOLDER/wall_s. eqcheck refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs in in/.
define up_prove
	cp $(dir $(2))net/net.v $(2)/in/net.v
	cp -r $(dir $(2))net/stages $(2)/in/stages
	$(call up_job_file,$(1),$(2))
	@echo "unit proof $(1), $(notdir $(2)): log in $(2)"
	@cd "$$(realpath $(2))" && { started=$$(date +%s); \
	  $(if $(UP_CPUS),taskset -c $(UP_CPUS)) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  echo $$? > exit_code; echo $$(( $$(date +%s) - started )) > wall_s; \
	  grep -E 'Verdict|Found difference|diagnosis' eqcheck.out || tail -n 5 eqcheck.out; }
endef

# up_run: job. Writes JOB/result: job, exit of the current proof, exit of the
# release proof, seconds of each.
define up_run
	@test -n "$(SYNTH_VERSION)" || { echo "unit proofs: $(SYNTH_EXE) is not installed"; exit 1; }
	@test -n "$(EQUIV_VERSION)" || { echo "unit proofs: $(EQUIV_EXE) is not installed"; exit 1; }
	@test -n "$(call up_top,$(1))" || { echo "unit proofs: no job $(1)"; exit 1; }
	rm -rf $(UP_DIR)/$(1)
	mkdir -p $(UP_DIR)/$(1)/net $(UP_DIR)/$(1)/current/in $(UP_DIR)/$(1)/release/in

	$(call up_ref,$(1),$(UP_DIR)/$(1)/current,$(UP_CURRENT_RTL) $(call up_env,$(1)),$(UP_DIR)/$(1)/current/in/ref.v)
	$(call up_ref,$(1),$(UP_DIR)/$(1)/release,$(addprefix $(UP_RELEASE_TREE)/,$(call up_files,$(UP_RELEASE_TREE)/designs/lre_slice.json)) $(call up_env,$(1)),$(UP_DIR)/$(1)/release/in/ref.v)
	@cmp -s $(UP_DIR)/$(1)/current/in/ref.v.boxes $(UP_DIR)/$(1)/release/in/ref.v.boxes || \
	  { echo "unit proof $(1): the boxes' pins differ between the releases"; exit 1; }

	$(SYNTH_EXE) --top $(call up_top,$(1)) $(addprefix -G ,$(call up_params,$(1))) $(addprefix --lib ,$(UP_LIBS)) \
	  $(addprefix --blackbox ,$(UP_BOXES)) $(addprefix --reset ,$(call up_reset_inputs,$(call up_reset,$(1)))) \
	  --names slang --same-polarity --registers keep --provable --threads $(UP_THREADS) \
	  --stages $(UP_DIR)/$(1)/net/stages -o $(UP_DIR)/$(1)/net/net.v $(UP_CURRENT_RTL) $(call up_env,$(1)) > $(UP_DIR)/$(1)/net/synth.log 2>&1 || \
	  { tail -n 30 $(UP_DIR)/$(1)/net/synth.log; exit 1; }

	$(call up_prove,$(1),$(UP_DIR)/$(1)/current)
	$(call up_prove,$(1),$(UP_DIR)/$(1)/release)
	@echo "$(1) $$(cat $(UP_DIR)/$(1)/current/exit_code) $$(cat $(UP_DIR)/$(1)/release/exit_code)" \
	  "$$(cat $(UP_DIR)/$(1)/current/wall_s) $$(cat $(UP_DIR)/$(1)/release/wall_s)" > $(UP_DIR)/$(1)/result
endef

# up_summary: jobs. One row a job; exit 1 unless both proofs of every job gave exit 0.
define up_summary
	failed=0; \
	printf '%-14s %-14s %9s %9s  %s\n' job top current release result; \
	for job in $(1); do \
	  if [ -f $(UP_DIR)/$$job/result ]; then \
	    read name current release current_s release_s < $(UP_DIR)/$$job/result; \
	    if [ "$$current" = 0 ] && [ "$$release" = 0 ]; then result=PASS; else result=FAIL; failed=1; fi; \
	    printf '%-14s %-14s %4s %3ss %4s %3ss  %s\n' $$job "$$(sed -n "s/^verilog_design1_top: '\(.*\)'/\1/p" $(UP_DIR)/$$job/release/job.yaml)" \
	      "exit $$current" $$current_s "exit $$release" $$release_s $$result; \
	  else \
	    printf '%-14s %-14s %9s %9s  %s\n' $$job - - - "FAIL (did not run)"; failed=1; \
	  fi; \
	done; exit $$failed
endef

.PHONY: prove-units $(addprefix prove-unit-,$(UP_UNITS)) $(addprefix unit-proof-,$(UP_JOBS)) check-unit-proof-cases

$(addprefix unit-proof-,$(UP_JOBS)): unit-proof-%: $(UP_RELEASE_TREE)/designs/lre_slice.json
	$(call up_run,$*)

# Only exit 0 of both proofs passes; no answer (exit 2) fails. The jobs run
# in a make of their own with -k, so that one failed job leaves the others
# to run and the table to be written.
UP_MAKE ?= $(MAKE) --no-print-directory

prove-units:
	-@$(UP_MAKE) -k $(addprefix unit-proof-,$(UP_JOBS))
	@$(call up_summary,$(UP_JOBS))

# prove-unit-NAME runs the jobs that cover that unit
define up_unit_rule
prove-unit-$(1):
	-@$$(UP_MAKE) -k $$(addprefix unit-proof-,$$(UP_UNIT_$(1)))
	@$$(call up_summary,$$(UP_UNIT_$(1)))
endef

$(foreach unit,$(UP_UNITS),$(eval $(call up_unit_rule,$(unit))))

# Bad case: the current RTL with the interlink-in writer's page count moved one
# word early. It passes only when the release proof shows the difference (exit 1).
UP_CASE_DIR = $(UP_DIR)/cases

check-unit-proof-cases: $(UP_RELEASE_TREE)/designs/lre_slice.json
	rm -rf $(UP_CASE_DIR)
	mkdir -p $(UP_CASE_DIR)/rtl
	cp $(UP_CURRENT_RTL) $(UP_CASE_DIR)/rtl/
	perl -pi -e "s/\(word == 4'd15\)/(word == 4'd14)/" $(UP_CASE_DIR)/rtl/lre_q_writer.sv
	@! cmp -s rtl/lre_q_writer.sv $(UP_CASE_DIR)/rtl/lre_q_writer.sv || { echo "unit proof case: the change did not apply"; exit 1; }
	-@$(UP_MAKE) unit-proof-q_writer_down UP_DIR=$(abspath $(UP_CASE_DIR)) \
	  UP_CURRENT_RTL="$(addprefix $(UP_CASE_DIR)/rtl/,$(notdir $(UP_CURRENT_RTL)))" \
	  UP_RELEASE_TREE=$(abspath $(UP_RELEASE_TREE))
	@code=$$(cat $(UP_CASE_DIR)/q_writer_down/release/exit_code 2>/dev/null); test "$$code" = 1 || \
	  { echo "unit proof case: the changed writer gave exit $${code:-none}, not 1"; exit 1; }
	@echo "unit proof case: the changed writer is found"
