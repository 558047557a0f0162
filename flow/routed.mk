# Pass or fail of a routed level for continuous integration (included by flow/flow.mk)

# The database that is judged, by its name in the flow's results. An earlier stage,
# such as 5_1_grt, is judged the same way and fails on its unrouted nets.
ROUTED_STAGE ?= 6_final
ROUTED_MODES ?= func shift
ROUTED_PENDING ?= signoff/pending

# Reports go beside the level's layout, or under ROUTED_DIR/LEVEL where it is set
routed_dir = $(if $(ROUTED_DIR),$(ROUTED_DIR)/$(1),$(call pnr_dir,$(1)))
routed_report = $(call routed_dir,$(1))/routed_report.txt
routed_stage := $(firstword $(foreach stage,$(PNR_STAGES),$(if $(filter $(ROUTED_STAGE),$($(stage)_result)),$(stage))))
pnr_reports = $(call pnr_dir,$(1))/reports/ihp-sg13g2/$(1)/base

# One session for the flow's view, which gives every figure, and one for each
# sign-off mode, which gives its constraint checks. A session that stops leaves
# its view without an end line, and the checker fails on that.
define routed_level
.PHONY: routed-check-$(1)
routed-check-$(1): $(call pnr_stamp,$(1),$(routed_stage).done)
	@test -n "$(routed_stage)" || { echo "routed check: no stage leaves $(ROUTED_STAGE)"; exit 1; }
	@mkdir -p $(call routed_dir,$(1))
	@rm -f $(call routed_report,$(1))
	@for view in flow $(ROUTED_MODES); do \
		LRE_VIEW=$$$$view LRE_ODB=$(abspath $(call pnr_results,$(1))/$(ROUTED_STAGE).odb) \
		LRE_DRC_REPORT=$(abspath $(call pnr_reports,$(1))/5_route_drc.rpt) \
		LRE_ROUTED_REPORT=$(abspath $(call routed_report,$(1))) \
		$$(call pnr_make,$(1)) -f $(LRE_FLOW_DIR)/scripts/orfs_steps.mk lre-script \
			LRE_SCRIPT=$(LRE_FLOW_DIR)/scripts/routed_report.tcl \
			> $(call routed_dir,$(1))/routed_$$$$view.log 2>&1 || \
			{ echo "routed check: the $$$$view session of $(1) stopped"; tail -5 $(call routed_dir,$(1))/routed_$$$$view.log; }; \
	done
	$(PYTHON) tests/check_routed.py --level $(1) --report $(call routed_report,$(1)) \
		--pending $(ROUTED_PENDING) --modes $(ROUTED_MODES)
endef
$(foreach level,lre_slice lre_top,$(eval $(call routed_level,$(level))))

# routed_case: report, pending list, exit status, a line that the checker must print
define routed_case
	@$(PYTHON) tests/check_routed.py --level lre_slice --report tests/cases/$(1) --pending tests/cases/$(2) \
		> $(BUILD)/tests/$(basename $(1))-$(2).log 2>&1; status=$$?; \
		test $$status -eq $(3) || { cat $(BUILD)/tests/$(basename $(1))-$(2).log; \
			echo "check_routed: $(1) with $(2) gave exit $$status, not $(3)"; exit 1; }; \
		grep -qF -- "$(4)" $(BUILD)/tests/$(basename $(1))-$(2).log || { cat $(BUILD)/tests/$(basename $(1))-$(2).log; \
			echo "check_routed: $(1) with $(2) did not print '$(4)'"; exit 1; }
endef

# The good report passes, a pending row holds its class open and must go once the
# class passes, and each bad report fails on the class that it was made for
.PHONY: check-routed-cases
check-routed-cases:
	@mkdir -p $(BUILD)/tests
	$(call routed_case,routed_good.txt,routed_pending_none,0,routed check lre_slice: PASS)
	$(call routed_case,routed_slack.txt,routed_pending_slack,0,OPEN  slack: setup at slow: -0.042 ns)
	$(call routed_case,routed_good.txt,routed_pending_slack,1,FAIL  slack: the pending row flow-slack-lre_slice has nothing under it and must be removed)
	$(call routed_case,routed_unconstrained.txt,routed_pending_none,1,FAIL  unconstrained: func: 2 unconstrained endpoints)
	$(call routed_case,routed_unclocked.txt,routed_pending_none,1,FAIL  unconstrained: func: 1 unclocked register/latch pins (spare_g001_sdfrbpq/CLK))
	$(call routed_case,routed_unmatched.txt,routed_pending_none,1,FAIL  unmatched: flow: [WARNING STA-0366] port 'a_rx_tdata_old' not found.)
	$(call routed_case,routed_macros.txt,routed_pending_none,1,FAIL  macros: u_engine.u_way0.u_macro at)
	$(call routed_case,routed_macros.txt,routed_pending_none,1,FAIL  macros: u_engine.u_way1.u_macro overlaps u_engine.u_win0.u_macro)
	$(call routed_case,routed_macros.txt,routed_pending_none,1,FAIL  macros: u_queue.u_sram.u_macro is PLACED)
	$(call routed_case,routed_supply.txt,routed_pending_none,1,FAIL  supply: 2 of 188816 supply pins on no net or the wrong one)
	$(call routed_case,routed_unrouted.txt,routed_pending_none,1,FAIL  unrouted: 2 of 47784 signal nets have no wire)
	$(call routed_case,routed_drc.txt,routed_pending_none,1,FAIL  drc: 3 violations in the router's report)
	$(call routed_case,routed_slack.txt,routed_pending_none,1,FAIL  slack: setup at slow: -0.042 ns)
	$(call routed_case,routed_drc_missing.txt,routed_pending_drc,1,FAIL  drc: not judged)
	$(call routed_case,routed_global_route.txt,routed_pending_none,1,FAIL  unrouted: 46581 of 46581 signal nets have no wire)
	$(call routed_case,routed_truncated.txt,routed_pending_none,1,FAIL  report: view flow has no end)
	$(call routed_case,routed_unparsed.txt,routed_pending_none,1,FAIL  report: line 8: cannot parse)
	@echo "check_routed: the good report passes, and every bad report fails on its class"
