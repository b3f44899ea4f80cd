# ============================================================================
# ci.mk
# Landing checks: bench, flow to placement, equivalence, early sign-off
# ============================================================================

CI_DIR     = $(BUILD_DIR)/ci
CI_CHECKS  ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-flow ci-equiv ci-early ci-floorplan

# Each step appends PASS or FAIL to the summary, so one failure does not hide
# the others; the last step prints the count and fails if anything did.
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory ci-function
	-@$(MAKE) --no-print-directory ci-flow
	-@$(MAKE) --no-print-directory ci-equiv
	-@$(MAKE) --no-print-directory ci-early
	-@$(MAKE) --no-print-directory ci-floorplan
	@python3 scripts/ci_summary.py $(CI_DIR)/summary.txt

ci-function:
	@scripts/ci_step.sh $(CI_DIR) function \
	  $(SIGNOFF_RUN) signoff/$(DESIGN).toml --only $(CI_CHECKS) --out $(CI_DIR)/function

ci-flow:
	@scripts/ci_step.sh $(CI_DIR) flow $(MAKE) --no-print-directory place

ci-equiv:
	@scripts/ci_step.sh $(CI_DIR) equivalence $(EQUIV_RUN) $(BUILD_DIR) $(LAYOUT_DIR)/3_2_place.v

ci-early:
	@scripts/ci_step.sh $(CI_DIR) early \
	  $(SIGNOFF_RUN) signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/3_2_place.def --out $(CI_DIR)/early

ci-floorplan:
	@scripts/ci_step.sh $(CI_DIR) floorplan $(MAKE) --no-print-directory check-floorplan
