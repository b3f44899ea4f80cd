# ============================================================================
# ci.mk
# Landing checks of each level: the command's function checks, flow to
# placement, equivalence, early sign-off, and the floorplan check with its
# probe; once for both, the chip bench of both cells with its probe and the
# three reset benches with theirs
# ============================================================================

CI_DIR     = $(BUILD_DIR)/ci
CI_CHECKS  ?= lock,design,bench,mutants,coverage
CI_LEVELS  ?= kaval_dte_1g kaval_dte_1g_b12
CI_JOBS    ?= 6
CI_ONCE    = build/two_cells/ci

# Steps of the once group, which its summary must hold
CI_ONCE_STEPS = two-cells,two-cells-probe,reset-ring-core,reset-ring-atb,reset-atb-resume,$\
                reset-probe-stale-ack,reset-probe-ungated,reset-probe-resume

.PHONY: ci ci-level ci-function ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-probe floorplan-probe \
        ci-once ci-two-cells ci-two-cells-probe ci-reset-ring-core ci-reset-ring-atb ci-reset-atb-resume \
        ci-reset-probe-stale-ack ci-reset-probe-ungated ci-reset-probe-resume

# Both levels run side by side, each with its own build folder and log,
# and the steps that run once for both go beside them in a folder of their
# own. Each step appends PASS or FAIL to its summary, so one failure does
# not hide the others; the last step prints the counts and fails if
# anything did.
ci:
	@for level in $(CI_LEVELS); do rm -rf build/$$level/ci; mkdir -p build/$$level/ci; done
	@rm -rf $(CI_ONCE); mkdir -p $(CI_ONCE)
	@for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-level CONFIG=$$level BUILD_DIR=build/$$level > build/$$level/ci/steps.log 2>&1 & \
	done; \
	$(MAKE) --no-print-directory ci-once > $(CI_ONCE)/steps.log 2>&1 & \
	wait
	@for level in $(CI_LEVELS); do echo "=== $$level"; cat build/$$level/ci/steps.log; done
	@echo "=== both cells"; cat $(CI_ONCE)/steps.log
	@python3 scripts/ci_summary.py $(foreach level,$(CI_LEVELS),build/$(level)/ci/summary.txt) \
	  --steps $(CI_ONCE_STEPS) $(CI_ONCE)/summary.txt

ci-level:
	-@$(MAKE) --no-print-directory ci-function
	-@$(MAKE) --no-print-directory ci-flow
	-@$(MAKE) --no-print-directory ci-equiv
	-@$(MAKE) --no-print-directory ci-early
	-@$(MAKE) --no-print-directory ci-floorplan
	-@$(MAKE) --no-print-directory ci-floorplan-probe

ci-once:
	-@$(MAKE) --no-print-directory ci-two-cells
	-@$(MAKE) --no-print-directory ci-two-cells-probe
	-@$(MAKE) --no-print-directory ci-reset-ring-core
	-@$(MAKE) --no-print-directory ci-reset-ring-atb
	-@$(MAKE) --no-print-directory ci-reset-atb-resume
	-@$(MAKE) --no-print-directory ci-reset-probe-stale-ack
	-@$(MAKE) --no-print-directory ci-reset-probe-ungated
	-@$(MAKE) --no-print-directory ci-reset-probe-resume

ci-function:
	@scripts/ci_step.sh $(CI_DIR) function \
	  $(SIGNOFF_RUN) signoff/$(CONFIG).toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/function

ci-flow:
	@scripts/ci_step.sh $(CI_DIR) flow $(MAKE) --no-print-directory place

ci-equiv:
	@scripts/ci_step.sh $(CI_DIR) equivalence $(EQUIV_RUN) $(BUILD_DIR) $(LAYOUT_DIR)/3_2_place.v $(DESIGN_JSON)

ci-early:
	@scripts/ci_step.sh $(CI_DIR) early \
	  $(SIGNOFF_RUN) signoff/$(CONFIG).toml --early $(LAYOUT_DIR)/3_2_place.def --out $(CI_DIR)/early

ci-floorplan:
	@scripts/ci_step.sh $(CI_DIR) floorplan $(MAKE) --no-print-directory check-floorplan

# The floorplan check runs on a copy of the placed design with two commit
# bits swapped. The step passes only when the check fails and an order
# line names both bits, so a check that passes everything is caught.
PROBE_DIR  = $(CI_DIR)/floorplan-probe
PROBE_BITS = cmt_addr[5] cmt_addr[6]

ci-floorplan-probe:
	@scripts/ci_step.sh $(CI_DIR) floorplan-probe $(MAKE) --no-print-directory floorplan-probe

# This file is read before the Makefile sets LAYOUT_DIR, so the probe names
# no prerequisite and takes the placement that ci-flow left.
floorplan-probe:
	@mkdir -p $(PROBE_DIR)
	python3 scripts/swap_pins.py $(LAYOUT_DIR)/3_2_place.def $(PROBE_DIR)/3_2_place.def \
	  '$(word 1,$(PROBE_BITS))' '$(word 2,$(PROBE_BITS))'
	@CHECK_DEF=$(PROBE_DIR)/3_2_place.def CHECK_GLOBAL_DEF=$(LAYOUT_DIR)/3_1_global.def \
	  CHECK_SCAN_DEF=$(LAYOUT_DIR)/2_6_scan.def \
	  $(CHECK_RUN) scripts/check_floorplan.tcl > $(PROBE_DIR)/check.log 2>&1; \
	status=$$?; grep '^FAIL' $(PROBE_DIR)/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "probe: the check passed with $(PROBE_BITS) swapped"; exit 1; \
	fi; \
	if ! grep '^FAIL  pins/[a-z]*_order ' $(PROBE_DIR)/check.log \
	     | grep -F '$(word 1,$(PROBE_BITS))' | grep -qF '$(word 2,$(PROBE_BITS))'; then \
	  echo "probe: no order failure names $(PROBE_BITS)"; exit 1; \
	fi; \
	echo "probe: the check failed on the order of $(PROBE_BITS)"

# The chip bench of both cells, and the bench on a copy of kaval_dte_b12
# built with 11 banks, which passes only when the bench fails that cell
ci-two-cells:
	@scripts/ci_step.sh $(CI_ONCE) two-cells $(MAKE) --no-print-directory check-two-cells

ci-two-cells-probe:
	@scripts/ci_step.sh $(CI_ONCE) two-cells-probe $(MAKE) --no-print-directory two-cells-probe

# Resets released inside a ring reset, and an ATB reset while a resume mark
# is pending, on both cells
ci-reset-ring-core:
	@scripts/ci_step.sh $(CI_ONCE) reset-ring-core $(MAKE) --no-print-directory check-reset-ring-core

ci-reset-ring-atb:
	@scripts/ci_step.sh $(CI_ONCE) reset-ring-atb $(MAKE) --no-print-directory check-reset-ring-atb

ci-reset-atb-resume:
	@scripts/ci_step.sh $(CI_ONCE) reset-atb-resume $(MAKE) --no-print-directory check-reset-atb-resume

# The reset benches on copies of the RTL with a fault patch each, which
# pass only when the benches fail those copies
ci-reset-probe-stale-ack:
	@scripts/ci_step.sh $(CI_ONCE) reset-probe-stale-ack $(MAKE) --no-print-directory reset-probe-stale-ack

ci-reset-probe-ungated:
	@scripts/ci_step.sh $(CI_ONCE) reset-probe-ungated $(MAKE) --no-print-directory reset-probe-ungated

ci-reset-probe-resume:
	@scripts/ci_step.sh $(CI_ONCE) reset-probe-resume $(MAKE) --no-print-directory reset-probe-resume
