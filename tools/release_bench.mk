# Slice bench on release 1.0's RTL, by Verilator, beside the current RTL
#   make bench-release-1.0               release 1.0's rtl/ from git, every slice bench run
#   make bench-current                   the same runs on the current rtl/
#   make bench-release-1.0 RB_RUNS="+test=abort +cases=ring;+test=models"   other runs

RB_RELEASE ?= f59d895
RB_DIR ?= $(BUILD)/release_bench
RB_CPUS ?=
RB_JOBS ?= 2
RB_TIMEOUT_S ?= 120

# Every run of the slice's design description unless RB_RUNS names others, as
# plusargs groups separated by semicolons
RB_DESCRIPTION := designs/lre_slice.json
RB_RUNS ?=

RB_BENCH = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(RB_DESCRIPTION))
RB_TOP = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(RB_DESCRIPTION))

# Kit models of the SRAMs and of the clock gate cell
RB_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             tests/engine/sg13g2_slgcp_1.v

# rb_bench: label, folder that holds rtl/, RTL file list (paths below that folder)
# Builds once, then runs each plusargs group from the checkout's root with the
# sign-off's period added last. A run passes when its last line before the
# simulator's own report is BENCH PASS and no line says BENCH FAIL, $error or a
# failed assertion.
define rb_bench
	@mkdir -p $(RB_DIR)/$(1)
	@echo "slice bench on $(1), build log in $(RB_DIR)/$(1)/build.log"
	@$(if $(RB_CPUS),taskset -c $(RB_CPUS)) verilator --binary --timing -j $(RB_JOBS) --build-jobs $(RB_JOBS) \
	  --top-module $(RB_TOP) --Mdir $(RB_DIR)/$(1)/obj -o bench --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  $(RB_MODELS) $(addprefix $(2)/,$(3)) $(RB_BENCH) > $(RB_DIR)/$(1)/build.log 2>&1 \
	  || { tail -30 $(RB_DIR)/$(1)/build.log; exit 1; }
	@if [ -n "$(strip $(RB_RUNS))" ]; then echo '$(RB_RUNS)' | tr ';' '\n'; \
	  else $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(RB_DESCRIPTION); \
	  fi > $(RB_DIR)/$(1)/runs.txt
	@status=0; while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  log=$(RB_DIR)/$(1)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(if $(RB_CPUS),taskset -c $(RB_CPUS)) timeout $(RB_TIMEOUT_S) $(RB_DIR)/$(1)/obj/bench +verilator+seed+1 \
	    $$run +period_ns=8 > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|\$$error|%Error|Assertion failed' $$log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-5s %-9s %6.2f s  %s\n' "$$verdict" "$(1)" "$$seconds" "$$name"; \
	  grep -E '^case [a-z_0-9]+: ' $$log | sed 's/^/      /'; \
	done < $(RB_DIR)/$(1)/runs.txt; exit $$status
endef

.PHONY: bench-release-1.0 bench-current

bench-release-1.0:
	@rm -rf $(RB_DIR)/release-1.0/source
	@mkdir -p $(RB_DIR)/release-1.0/source
	git archive $(RB_RELEASE) rtl/ | tar -x -C $(RB_DIR)/release-1.0/source
	$(call rb_bench,release-1.0,$(RB_DIR)/release-1.0/source,$(shell git show $(RB_RELEASE):$(RB_DESCRIPTION) | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))

bench-current:
	$(call rb_bench,current,.,$(SLICE_RTL))
