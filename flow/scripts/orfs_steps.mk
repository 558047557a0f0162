# Extra targets run with the flow's own Makefile and settings: stage inputs, summary, abstract

ifdef STAGE
STAGE_VARIABLES := $(shell $(PYTHON_EXE) $(LRE_FLOW_DIR)/scripts/stage_inputs.py names $(STAGE))
endif

# Libraries and views count for every stage, the project's own settings from the floorplan on
ALWAYS_VARIABLES := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES \
	CORNERS DONT_USE_CELLS OPENROAD_EXE LRE_NETLIST LRE_SDC
ifneq ($(STAGE),synth)
ALWAYS_VARIABLES += $(filter LRE_%,$(.VARIABLES))
endif

# Settings that only another step of the same flow stage reads
OWN_VARIABLES := $(filter-out $(OTHER_STEPS_ONLY),$(sort $(STAGE_VARIABLES) $(ALWAYS_VARIABLES)))

define newline


endef

.PHONY: stage-inputs
stage-inputs:
	$(file >$(INPUTS_LISTING),$(foreach name,$(OWN_VARIABLES),$(name)=$(strip $($(name)))$(newline))INPUT_FILES=$(INPUT_FILES))
	@true

# Summary of a placed level: slack by corner, utilization as the plan counts it, cells
.PHONY: lre-report
lre-report:
	LRE_STAGE=$(LRE_STAGE) $(OPENROAD_CMD) -no_splash $(LRE_FLOW_DIR)/scripts/report_place.tcl \
		> $(REPORTS_DIR)/$(LRE_STAGE)_summary.log 2>&1; status=$$?; \
		grep -E '^(setup|hold|core|utilization|count) ' $(REPORTS_DIR)/$(LRE_STAGE)_summary.log; exit $$status

# Views of a level for the one above, one corner a session
.PHONY: lre-abstract
lre-abstract:
	mkdir -p $(LRE_ABSTRACT_DIR)
	for corner in $(or $(LRE_VIEW_CORNERS),$(CORNERS)); do \
		LRE_STAGE=$(LRE_STAGE) LRE_CORNER=$$corner $(OPENROAD_CMD) -no_splash \
			$(LRE_FLOW_DIR)/scripts/abstract.tcl > $(LOG_DIR)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Any script in a level's settings, such as a look at one stage
.PHONY: lre-script
lre-script:
	$(OPENROAD_CMD) -no_splash $(LRE_SCRIPT)
