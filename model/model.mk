# Murphi models of the duplicate-discard rule and the table pipeline

BUILD ?= build
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 2
MODEL_CPUS ?=
MODEL_TIMEOUT ?= 300

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODELS := dd_protocol dd_pipeline
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# The protocol model has a rule for its finished state, so a state without
# any rule is a deadlock. The pipeline model always has its clock and checks
# progress with its own drain limit.
dd_protocol_RUMURFLAGS := --deadlock-detection stuck
dd_pipeline_RUMURFLAGS := --deadlock-detection off --pack-state off

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $($*_RUMURFLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier passes only when it exits 0 and reports no error within the
# time limit.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: $(MODEL_THREADS) threads, log in $(MODEL_BUILD)/$*.log"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(if $(MODEL_CPUS),taskset -c $(MODEL_CPUS)) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | sed -n '3s/^[[:space:]]*/model $*: /p'; \
	  echo "model $*: FAIL after $$seconds s (exit $$status)"; exit 1; fi; \
	echo "model $*: PASS in $$seconds s"
