# ============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ============================================================================

include tools/checks_tools.mk

# ============================================================================
# Inputs
# ============================================================================

CHECKS_BUILD     := $(or $(BUILD_DIR),build/kaval_dte_1g)
CHECKS_DIR       ?= $(CHECKS_BUILD)/checks

# Final layout files, and the layout that the utilisation starts from
FINAL_DIR        ?= $(CHECKS_BUILD)/final
FINAL_DEF        ?= $(FINAL_DIR)/kaval_dte.def
FINAL_NETLIST    ?= $(FINAL_DIR)/kaval_dte.v
FINAL_SPEF       ?= $(FINAL_DIR)/kaval_dte.spef
START_DEF        ?= $(CHECKS_BUILD)/layout/2_6_scan.def

# Parasitics of each corner; one extraction serves all three by default
SPEF_SS          ?= $(FINAL_SPEF)
SPEF_TT          ?= $(FINAL_SPEF)
SPEF_FF          ?= $(FINAL_SPEF)

# Constraints that hold repair worked to, both modes at once
HOLD_SDC         ?= constraints/kaval_dte.flow.sdc

# Chain order written by the stitching
SCAN_ORDER       ?= $(CHECKS_BUILD)/layout/scan_chains.tsv

# Layout that a metal-only change starts from. Left empty, the spare check
# does not compare spare places.
SPARES_START_DEF ?=

# Simulation models and benches
MACRO_MODELS     ?= tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
CELL_MODELS      := $(CHECKS_DIR)/models/cells.v
# RTL and bench come from the design file
CHECKS_DESIGN    := $(or $(DESIGN_JSON),design.json)
RTL_LIST          = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_DESIGN))
WORKLOAD_BENCH   ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECKS_DESIGN))
GEOMETRY_BENCH   ?= tests/cases/geometry_banks_tb.sv

# The chip bench of both cells runs once for the project, in a folder of
# its own, and builds its own cell models there
TWO_CELLS_DIR    ?= build/two_cells
TWO_CELLS_MODELS := $(TWO_CELLS_DIR)/models/cells.v

# The level's defines, for the RTL and the bench alike (the bank count)
DEFINE_FLAGS      = $(shell python3 -c 'import json, sys; print(" ".join(f"-D{k}={v}" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(CHECKS_DESIGN))
WORKLOAD_ARGS    ?= +test=workload

# ============================================================================
# Commands
# ============================================================================

CHECKS_OPENROAD  ?= openroad -no_init -exit
CHECKS_YOSYS     ?= yosys -q -c
CHECKS_VERILATOR ?= verilator
CHECKS_TCLSH     ?= tclsh
CHECKS_STA       ?= sta -no_init -no_splash -exit

# $(call run_check,NAME,COMMAND) runs one check with its log in CHECKS_DIR.
# It passes only on exit 0 with a last CHECK line of PASS; any other end
# is written as a FAIL line, so a check that cannot run never passes.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).result
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  line=$$(grep '^CHECK $(1) ' $(CHECKS_DIR)/$(1).log | tail -1); \
	  if [ -z "$$line" ]; then line="CHECK $(1) FAIL no verdict, exit $$status, see $(CHECKS_DIR)/$(1).log"; status=1; fi; \
	  case "$$line" in "CHECK $(1) PASS"*) ;; *) [ $$status -ne 0 ] || status=1 ;; esac; \
	  case "$$line" in "CHECK $(1) FAIL"*) ;; *) [ $$status -eq 0 ] || line="CHECK $(1) FAIL exit $$status after '$$line', see $(CHECKS_DIR)/$(1).log" ;; esac; \
	  echo "$$line" | tee $(CHECKS_DIR)/$(1).result; exit $$status
endef

.PHONY: own-checks check-scan-shift check-reset-x check-geometry-banks check-hold-share \
        check-clock-tree check-idle-power check-slvt-share check-utilisation check-spares \
        check-table-loop

OWN_CHECKS += check-scan-shift check-reset-x check-geometry-banks check-hold-share \
              check-clock-tree check-idle-power check-slvt-share check-utilisation check-spares \
              check-table-loop

# Floor of every bank's table loop at SS (block specification, section 14.7)
TABLE_LOOP_FLOOR_PS ?= 40
TABLE_BANKS      = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("defines", {}).get("KAVAL_DTE_BANKS", 7))' $(CHECKS_DESIGN))

# ============================================================================
# Cell models
# ============================================================================

$(CELL_MODELS) $(TWO_CELLS_MODELS): scripts/cell_models.tcl flow/settings.tcl
	@mkdir -p $(dir $@)
	MODEL_FILE=$@ $(CHECKS_YOSYS) scripts/cell_models.tcl > $(dir $@)cells.log 2>&1 \
	  || (tail -5 $(dir $@)cells.log; rm -f $@; false)

# ============================================================================
# Checks
# ============================================================================

check-scan-shift: $(CELL_MODELS)
	$(call run_check,scan-shift,SCAN_NETLIST=$(FINAL_NETLIST) SCAN_ORDER=$(SCAN_ORDER) \
	  SCAN_DIR=$(CHECKS_DIR)/scan CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" \
	  SCAN_BENCH=tests/cases/scan_shift_tb.sv VERILATOR="$(CHECKS_VERILATOR)" \
	  $(CHECKS_OPENROAD) scripts/check_scan_shift.tcl)

check-reset-x: $(CELL_MODELS)
	$(call run_check,reset-x,RESET_X_DIR=$(CHECKS_DIR)/reset_x RESET_X_SIM="$(RESET_X_SIM) $(DEFINE_FLAGS)" \
	  RESET_X_FILES="$(CELL_MODELS) $(MACRO_MODELS) $(RTL_LIST) tests/cases/reset_x_tb.sv" \
	  $(CHECKS_TCLSH) scripts/check_reset_x.tcl)

check-geometry-banks: $(CELL_MODELS)
	$(call run_check,geometry-banks,$(GEOMETRY_BANKS_SIM) $(CELL_MODELS) $(MACRO_MODELS) \
	  $(RTL_LIST) $(GEOMETRY_BENCH))

check-hold-share:
	$(call run_check,hold-share,HOLD_DEF=$(FINAL_DEF) HOLD_SDC=$(HOLD_SDC) HOLD_DIR=$(CHECKS_DIR)/hold_share \
	  $(CHECKS_OPENROAD) scripts/check_hold_share.tcl)

check-clock-tree:
	$(call run_check,clock-tree,CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF_SS=$(SPEF_SS) \
	  CLOCK_SPEF_TT=$(SPEF_TT) CLOCK_SPEF_FF=$(SPEF_FF) CLOCK_DIR=$(CHECKS_DIR)/clock_tree \
	  OPENROAD="$(CHECKS_OPENROAD)" $(CHECKS_TCLSH) scripts/check_clock_tree.tcl)

check-idle-power: $(CELL_MODELS)
	$(call run_check,idle-power,POWER_NETLIST=$(FINAL_NETLIST) POWER_DEF=$(FINAL_DEF) \
	  POWER_SPEF=$(SPEF_TT) POWER_DIR=$(CHECKS_DIR)/power CELL_MODELS=$(CELL_MODELS) \
	  MACRO_MODELS="$(MACRO_MODELS)" IDLE_BENCH=tests/cases/idle_trace_tb.sv \
	  WORKLOAD_BENCH="$(WORKLOAD_BENCH)" WORKLOAD_ARGS="$(WORKLOAD_ARGS)" \
	  ACTIVITY_TOP=tests/cases/activity_dump.sv VERILATOR="$(CHECKS_VERILATOR) $(DEFINE_FLAGS)" \
	  OPENROAD="$(CHECKS_OPENROAD)" $(CHECKS_TCLSH) scripts/check_idle_power.tcl)

check-slvt-share:
	$(call run_check,slvt-share,SLVT_NETLIST=$(FINAL_NETLIST) \
	  $(CHECKS_OPENROAD) scripts/check_slvt_share.tcl)

check-utilisation:
	$(call run_check,utilisation,UTIL_FINAL_DEF=$(FINAL_DEF) UTIL_START_DEF=$(START_DEF) \
	  $(CHECKS_OPENROAD) scripts/check_utilisation.tcl)

check-spares:
	$(call run_check,spares,SPARES_DEF=$(FINAL_DEF) SPARES_START_DEF=$(SPARES_START_DEF) \
	  $(CHECKS_OPENROAD) scripts/check_spares.tcl)

check-table-loop:
	@mkdir -p $(CHECKS_DIR)
	PATHS_CORNER=slow PATHS_NETLIST=$(FINAL_NETLIST) PATHS_SPEF=$(SPEF_SS) \
	  $(CHECKS_STA) scripts/worst_paths.tcl > $(CHECKS_DIR)/table_loop_sta.log 2>&1; \
	  grep '^PATH' $(CHECKS_DIR)/table_loop_sta.log > $(CHECKS_DIR)/table_loop_paths.tsv || true
	$(call run_check,table-loop,python3 scripts/check_table_loop.py $(CHECKS_DIR)/table_loop_paths.tsv \
	  --banks $(TABLE_BANKS) --floor-ps $(TABLE_LOOP_FLOOR_PS))

# ============================================================================
# Renamed level
# ============================================================================

# A level handed off under another cell name: its hand-off folder holds its
# own cell's views alone (the hand-off runs this check last), and the
# renamed netlist is proved against the RTL module of that name, which
# instantiates kaval_dte with the level's bank count.
ifneq ($(HANDOFF_CELL),$(DESIGN))
.PHONY: check-handoff-folder check-equiv-cell equiv-cell

check-handoff-folder:
	$(call run_check,handoff-folder,python3 scripts/check_handoff_folder.py --cell $(HANDOFF_CELL) \
	  $(HANDOFF_DIR) $(notdir $(RENAMED_VIEWS) $(RENAMED_CHAINS)))

OWN_CHECKS += check-equiv-cell
EQUIV_CELL_RTL      ?= rtl/$(HANDOFF_CELL).sv
EQUIV_CELL_INSTANCE ?= u_dte

check-equiv-cell:
	$(call run_check,equiv-cell,{ $(EQUIV_RUN) $(CHECKS_BUILD) $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(CHECKS_DESIGN) \
	  $(HANDOFF_CELL) $(EQUIV_CELL_INSTANCE) $(EQUIV_CELL_RTL) \
	  && echo "CHECK equiv-cell PASS $(HANDOFF_CELL).v equals module $(HANDOFF_CELL) of $(EQUIV_CELL_RTL)" \
	  || { echo "CHECK equiv-cell FAIL $(HANDOFF_CELL).v against module $(HANDOFF_CELL) of $(EQUIV_CELL_RTL)"; false; }; })

equiv-cell: check-equiv-cell
endif

# ============================================================================
# Cross-level checks
# ============================================================================

# Both levels' hand-off views, each given as FOLDER/CELL, are read in one
# run after both levels are built, so this check stays out of OWN_CHECKS.
# HANDOFF_BUILDS holds the levels' build folders.
HANDOFF_LEVELS     ?= kaval_dte_1g kaval_dte_1g_b12
HANDOFF_BUILDS     ?= build
HANDOFF_CELL_VIEWS ?= $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILDS)/$(level)/handoff/$(call handoff_cell,$(level)))

.PHONY: check-handoff-cells
check-handoff-cells: CHECKS_DIR = $(HANDOFF_BUILDS)/checks
check-handoff-cells:
	$(call run_check,handoff-cells,$(KLAYOUT_PYTHON) scripts/check_handoff_cells.py \
	  --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" $(HANDOFF_CELL_VIEWS))

# ============================================================================
# Reports
# ============================================================================

# clk_core's arrival by sink group at SS with the clock path to each
# group's median sink. A report, not a check, but it stops on a missing
# input or data it cannot read.
.PHONY: clock-sink-groups

clock-sink-groups:
	@mkdir -p $(REPORT_DIR)
	SINK_GROUPS_DEF=$(FINAL_DEF) SINK_GROUPS_SPEF=$(SPEF_SS) \
	  SINK_GROUPS_REPORT=$(REPORT_DIR)/clock_sink_groups.txt SINK_GROUPS_TABLE=$(REPORT_DIR)/clock_sink_groups.tsv \
	  $(CHECKS_OPENROAD) scripts/clock_sink_groups.tcl > $(REPORT_DIR)/clock_sink_groups.log 2>&1 \
	  || (tail -5 $(REPORT_DIR)/clock_sink_groups.log; false)
	@cat $(REPORT_DIR)/clock_sink_groups.txt

# ============================================================================
# All checks
# ============================================================================

# Every check runs even after one fails; the summary holds one line each.
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@for target in $(OWN_CHECKS); do rm -f $(CHECKS_DIR)/$${target#check-}.result; done
	@status=0; \
	  for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	  done; \
	  for target in $(OWN_CHECKS); do \
	    name=$${target#check-}; \
	    if [ -s $(CHECKS_DIR)/$$name.result ]; then cat $(CHECKS_DIR)/$$name.result; \
	    else echo "CHECK $$name FAIL no result"; status=1; fi; \
	  done > $(CHECKS_DIR)/summary.txt; \
	  echo "own checks: $(CHECKS_DIR)/summary.txt"; cat $(CHECKS_DIR)/summary.txt; exit $$status

# ============================================================================
# Chip bench of both cells
# ============================================================================

# kaval_dte at its default of 7 banks and kaval_dte_b12 in one compile, each
# with its own traffic, checked against the model at its own bank count.
# The RTL list is the seven-bank design file's, with no bank define.
TWO_CELLS_RTL     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
TWO_CELLS_BENCH  ?= model/dte_model_pkg.sv tests/cases/two_cells_tb.sv
TWO_CELLS_FAULT  ?= tests/faults/two_cells_b11.patch
TWO_CELLS_PROBE   = $(TWO_CELLS_DIR)/probe

.PHONY: check-two-cells two-cells-probe

check-two-cells: CHECKS_DIR = $(TWO_CELLS_DIR)
check-two-cells: $(TWO_CELLS_MODELS)
	$(call run_check,two-cells,$(TWO_CELLS_SIM) $(TWO_CELLS_MODELS) $(MACRO_MODELS) $(TWO_CELLS_RTL) \
	  rtl/kaval_dte_b12.sv $(TWO_CELLS_BENCH))

# The bench on a copy of kaval_dte_b12 built with 11 banks. The probe passes
# only when the bench fails, its verdict blames kaval_dte_b12 and it passes
# kaval_dte, so a bench that passes everything or blames the wrong cell is
# caught.
two-cells-probe: $(TWO_CELLS_MODELS)
	@rm -rf $(TWO_CELLS_PROBE)
	@mkdir -p $(TWO_CELLS_PROBE)
	cp rtl/kaval_dte_b12.sv $(TWO_CELLS_PROBE)/
	patch -s -p2 -d $(TWO_CELLS_PROBE) < $(TWO_CELLS_FAULT)
	@$(TWO_CELLS_SIM) $(TWO_CELLS_MODELS) $(MACRO_MODELS) $(TWO_CELLS_RTL) $(TWO_CELLS_PROBE)/kaval_dte_b12.sv \
	  $(TWO_CELLS_BENCH) > $(TWO_CELLS_PROBE)/bench.log 2>&1; \
	status=$$?; line=$$(grep '^CHECK two-cells ' $(TWO_CELLS_PROBE)/bench.log | tail -1); \
	echo "$${line:-no CHECK line, exit $$status}"; \
	if [ $$status -eq 0 ]; then \
	  echo "probe: the bench passed kaval_dte_b12 built with 11 banks"; exit 1; \
	fi; \
	case "$$line" in \
	  "CHECK two-cells FAIL kaval_dte_b12: "*"; kaval_dte: pass, "*) ;; \
	  *) echo "probe: no FAIL line that blames kaval_dte_b12 alone"; exit 1 ;; \
	esac; \
	echo "probe: the bench failed kaval_dte_b12 built with 11 banks and passed kaval_dte"

# ============================================================================
# Reset benches of both cells
# ============================================================================

# Resets released inside a ring reset, and an ATB reset while a resume mark
# is pending, each on kaval_dte and kaval_dte_b12 in one compile with the
# same stimulus. The reset benches take the chip bench's cell models and
# keep their results in a folder of their own. RESET_RTL_DIR runs them on
# another copy of the RTL, which must hold the same files.
RESET_BENCH_DIR   ?= build/reset_benches
RESET_RTL_DIR     ?= rtl
RESET_RTL          = $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(TWO_CELLS_RTL) rtl/kaval_dte_b12.sv)
RESET_BENCH_FILES  = $(TWO_CELLS_MODELS) $(MACRO_MODELS) $(RESET_RTL) model/dte_model_pkg.sv \
                     tests/cases/reset_harness.sv

.PHONY: check-reset-ring-core check-reset-ring-atb check-reset-atb-resume

check-reset-ring-core check-reset-ring-atb check-reset-atb-resume: CHECKS_DIR = $(RESET_BENCH_DIR)

check-reset-ring-core: $(TWO_CELLS_MODELS)
	$(call run_check,reset-ring-core,$(RESET_RING_CORE_SIM) $(RESET_BENCH_FILES) tests/cases/reset_ring_core_tb.sv)

check-reset-ring-atb: $(TWO_CELLS_MODELS)
	$(call run_check,reset-ring-atb,$(RESET_RING_ATB_SIM) $(RESET_BENCH_FILES) tests/cases/reset_ring_atb_tb.sv)

check-reset-atb-resume: $(TWO_CELLS_MODELS)
	$(call run_check,reset-atb-resume,$(RESET_ATB_RESUME_SIM) $(RESET_BENCH_FILES) tests/cases/reset_atb_resume_tb.sv)

# ============================================================================
# Probes of the reset benches
# ============================================================================

# Each probe copies rtl/ to a folder of its own under the bench folder,
# applies one fault patch there without fuzz and runs benches on that copy,
# with their results in the same folder. A probe passes only when the
# benches fail the cells that it names, so a bench that passes everything,
# or stops without a cell's verdict, as at its watchdog, is caught.
RESET_PROBE_DIR = $(RESET_BENCH_DIR)/probes

.PHONY: reset-probe-stale-ack reset-probe-ungated reset-probe-resume

# $(call reset_probe_copy,PROBE,PATCH)
define reset_probe_copy
	@rm -rf $(RESET_PROBE_DIR)/$(1)
	@mkdir -p $(RESET_PROBE_DIR)/$(1)
	cp -r rtl $(RESET_PROBE_DIR)/$(1)/
	patch -s -p1 --fuzz=0 -d $(RESET_PROBE_DIR)/$(1) < $(2)
endef

# $(call reset_probe_bench,PROBE,BENCH) runs check-BENCH on the probe's
# copy. The bench should fail there, so its status is left to the verdict.
define reset_probe_bench
	@$(MAKE) --no-print-directory check-$(2) RESET_RTL_DIR=$(RESET_PROBE_DIR)/$(1)/rtl \
	  RESET_BENCH_DIR=$(RESET_PROBE_DIR)/$(1) > $(RESET_PROBE_DIR)/$(1)/$(2).make.log 2>&1 || true
endef

# $(call reset_probe_blame,PROBE,BENCH) sets the shell variable blame to
# the cells that the bench's CHECK line fails: "both cells", "kaval_dte
# alone", "kaval_dte_b12 alone", or "no cell" for a pass, a missing line or
# a line that names no cell's error.
reset_probe_blame = line=$$(cat $(RESET_PROBE_DIR)/$(1)/$(2).result 2>/dev/null); \
  case "$$line" in \
    "CHECK $(2) FAIL kaval_dte: "*"; kaval_dte_b12: pass, "*) blame="kaval_dte alone" ;; \
    "CHECK $(2) FAIL kaval_dte: "*"; kaval_dte_b12: "*) blame="both cells" ;; \
    "CHECK $(2) FAIL kaval_dte_b12: "*"; kaval_dte: pass, "*) blame="kaval_dte_b12 alone" ;; \
    *) blame="no cell" ;; \
  esac

# Sink request high out of reset: both ring benches must fail both cells
reset-probe-stale-ack: $(TWO_CELLS_MODELS)
	$(call reset_probe_copy,stale-ack,tests/faults/config_stale_ack.patch)
	$(call reset_probe_bench,stale-ack,reset-ring-core)
	$(call reset_probe_bench,stale-ack,reset-ring-atb)
	@$(call reset_probe_blame,stale-ack,reset-ring-core); core="$$blame"; \
	$(call reset_probe_blame,stale-ack,reset-ring-atb); atb="$$blame"; \
	seen="reset-ring-core failed $$core and reset-ring-atb failed $$atb on config_stale_ack.patch"; \
	if [ "$$core" = "both cells" ] && [ "$$atb" = "both cells" ]; then \
	  echo "probe: $$seen"; \
	else \
	  echo "probe: $$seen, where both must fail both cells"; exit 1; \
	fi

# Ring source loading at the edge after its reset pin: both ring benches
# must fail both cells
reset-probe-ungated: $(TWO_CELLS_MODELS)
	$(call reset_probe_copy,ungated,tests/faults/config_source_ungated.patch)
	$(call reset_probe_bench,ungated,reset-ring-core)
	$(call reset_probe_bench,ungated,reset-ring-atb)
	@$(call reset_probe_blame,ungated,reset-ring-core); core="$$blame"; \
	$(call reset_probe_blame,ungated,reset-ring-atb); atb="$$blame"; \
	seen="reset-ring-core failed $$core and reset-ring-atb failed $$atb on config_source_ungated.patch"; \
	if [ "$$core" = "both cells" ] && [ "$$atb" = "both cells" ]; then \
	  echo "probe: $$seen"; \
	else \
	  echo "probe: $$seen, where both must fail both cells"; exit 1; \
	fi

# A resume request at every resume: reset-atb-resume must fail both cells
reset-probe-resume: $(TWO_CELLS_MODELS)
	$(call reset_probe_copy,resume,tests/faults/resume_request_each.patch)
	$(call reset_probe_bench,resume,reset-atb-resume)
	@$(call reset_probe_blame,resume,reset-atb-resume); \
	seen="reset-atb-resume failed $$blame on resume_request_each.patch"; \
	if [ "$$blame" = "both cells" ]; then \
	  echo "probe: $$seen"; \
	else \
	  echo "probe: $$seen, where it must fail both cells"; exit 1; \
	fi

# ============================================================================
# Clock held through the loop hold stage
# ============================================================================

# Where fill starts from the loop hold stage, the clock cells and clock
# wires must be those of the routed layout it started from, and every
# clock sink must arrive within 0.1 ps of it at SS, TT and FF. Both sides
# are extracted in the stage, before fill.
ifeq ($(FINISH_SOURCE),5_4_loop_hold)
OWN_CHECKS += check-clock-hold check-loop-hold-cells
CLOCK_HOLD_LAYOUT ?= $(CHECKS_BUILD)/layout

.PHONY: check-clock-hold
check-clock-hold:
	$(call run_check,clock-hold,python3 scripts/check_clock_hold.py \
	  --start-def $(CLOCK_HOLD_LAYOUT)/5_3_eco.def --start-spef $(CLOCK_HOLD_LAYOUT)/5_4_start.spef \
	  --end-def $(CLOCK_HOLD_LAYOUT)/5_4_loop_hold.def --end-spef $(CLOCK_HOLD_LAYOUT)/5_4_loop_hold.spef \
	  --clock-cells $(CLOCK_HOLD_LAYOUT)/5_4_clock_cells.txt --clock-nets $(CLOCK_HOLD_LAYOUT)/5_4_clock_nets.txt \
	  --openroad "$(CHECKS_OPENROAD)" --work $(CHECKS_DIR)/clock_hold)

# The stage takes every hold cell off the loops, so none may stand in any
# bank's loop cone of the final layout.
.PHONY: check-loop-hold-cells
check-loop-hold-cells:
	@mkdir -p $(CHECKS_DIR)
	PATHS_CORNER=slow PATHS_NETLIST=$(FINAL_NETLIST) PATHS_SPEF=$(SPEF_SS) \
	  $(CHECKS_STA) scripts/loop_hold_report.tcl > $(CHECKS_DIR)/loop_hold_sta.log 2>&1; \
	  grep '^LOOP' $(CHECKS_DIR)/loop_hold_sta.log > $(CHECKS_DIR)/loop_hold_paths.tsv || true
	$(call run_check,loop-hold-cells,python3 scripts/check_loop_hold_cells.py $(CHECKS_DIR)/loop_hold_paths.tsv \
	  --banks $(TABLE_BANKS))
endif
