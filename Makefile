# ============================================================================
# Makefile
# Build, hand-off and sign-off targets of Kaval-DTE
# ============================================================================

include tools/flow.mk
include ci.mk

# DESIGN names the top module and its files; CONFIG the speed grade's
# sign-off configuration and build folder.
DESIGN     := kaval_dte
CONFIG     := kaval_dte_1g
BUILD_DIR  ?= build/$(CONFIG)

PARAMETERS  ?=
DESIGN_JSON ?= design.json
RTL_FILES   ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export BUILD_DIR

# Platform views for the GDS merge
PLATFORM      := $(FLOW_HOME)/platforms/asap7
PLATFORM_TECH := $(PLATFORM)/KLayout/asap7.lyt
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
PLATFORM_GDS  := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The register files have no layout, so their cells stay empty
EMPTY_CELLS   := fakeregfile_.*

SYNTH_DIR   := $(BUILD_DIR)/synth
LAYOUT_DIR  := $(BUILD_DIR)/layout
FINAL_DIR   := $(BUILD_DIR)/final
HANDOFF_DIR := $(BUILD_DIR)/handoff
REPORT_DIR  := $(BUILD_DIR)/reports
NETLIST     := $(SYNTH_DIR)/$(DESIGN).v
SETTINGS    := flow/settings.tcl flow/libraries.tcl constraints/$(DESIGN).flow.sdc constraints/$(DESIGN).func.sdc
SOURCED     := flow/scan_stitch.tcl flow/clock_report.tcl flow/stage_report.tcl

# A stage is redone when the content of an input changes, not its date.
# Each input has a checksum file that is rewritten only when the sum
# differs, and the stages depend on those files.
STAMP_DIR   := $(BUILD_DIR)/stamps
content      = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))
inputs       = $(patsubst $(STAMP_DIR)/%.md5,%,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts route finish gds picture readme-picture handoff signoff \
        early check-floorplan port-report clean

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(call content,$(RTL_FILES) tools/synth.tcl constraints/$(DESIGN).func.sdc)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(DESIGN) "$(PARAMETERS)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# ============================================================================
# Floorplan: outline, macros, pins, taps, power grid, scan flops
# ============================================================================

floorplan: $(LAYOUT_DIR)/2_6_scan.odb

$(LAYOUT_DIR)/2_1_floorplan.odb: $(call content,$(NETLIST) flow/floorplan.tcl $(SETTINGS))
$(LAYOUT_DIR)/2_2_macros.odb:    $(call content,$(LAYOUT_DIR)/2_1_floorplan.odb flow/macros.tcl)
$(LAYOUT_DIR)/2_3_pins.odb:      $(call content,$(LAYOUT_DIR)/2_2_macros.odb flow/pins.tcl)
$(LAYOUT_DIR)/2_4_taps.odb:      $(call content,$(LAYOUT_DIR)/2_3_pins.odb flow/taps.tcl)
$(LAYOUT_DIR)/2_5_pdn.odb:       $(call content,$(LAYOUT_DIR)/2_4_taps.odb flow/pdn.tcl)
$(LAYOUT_DIR)/2_6_scan.odb:      $(call content,$(LAYOUT_DIR)/2_5_pdn.odb flow/scan_swap.tcl)

# ============================================================================
# Placement: global placement, port buffers, repair, legal places, spares
# ============================================================================

place: $(LAYOUT_DIR)/3_3_spares.odb $(BUILD_DIR)/reports/3_place.png

$(LAYOUT_DIR)/3_2_place.odb:  $(call content,$(LAYOUT_DIR)/2_6_scan.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS))
$(LAYOUT_DIR)/3_3_spares.odb: $(call content,$(LAYOUT_DIR)/3_2_place.odb flow/spares.tcl $(SETTINGS))

# ============================================================================
# Clock trees and repair behind them
# ============================================================================

cts: $(LAYOUT_DIR)/4_2_cts_repair.odb

$(LAYOUT_DIR)/4_1_cts.odb:        $(call content,$(LAYOUT_DIR)/3_3_spares.odb flow/cts.tcl flow/clock_report.tcl $(SETTINGS))
$(LAYOUT_DIR)/4_2_cts_repair.odb: $(call content,$(LAYOUT_DIR)/4_1_cts.odb flow/cts_repair.tcl flow/clock_report.tcl flow/stage_report.tcl $(SETTINGS))

# ============================================================================
# Routing and the repair round behind it
# ============================================================================

route: $(LAYOUT_DIR)/5_3_eco.odb

$(LAYOUT_DIR)/5_1_grt.odb:   $(call content,$(LAYOUT_DIR)/4_2_cts_repair.odb flow/global_route.tcl flow/stage_report.tcl flow/clock_report.tcl $(SETTINGS))
$(LAYOUT_DIR)/5_2_route.odb: $(call content,$(LAYOUT_DIR)/5_1_grt.odb flow/detail_route.tcl $(SETTINGS))
$(LAYOUT_DIR)/5_3_eco.odb:   $(call content,$(LAYOUT_DIR)/5_2_route.odb flow/eco.tcl $(SETTINGS))

# ============================================================================
# Fill, final views, GDS and picture
# ============================================================================

finish: $(LAYOUT_DIR)/6_1_fill.odb

$(LAYOUT_DIR)/6_1_fill.odb: $(call content,$(LAYOUT_DIR)/5_3_eco.odb flow/finish.tcl flow/stage_report.tcl flow/clock_report.tcl $(SETTINGS))

gds: $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/$(DESIGN).gds: $(call content,$(LAYOUT_DIR)/6_1_fill.odb flow/gds_merge.py)
	$(MERGE_RUN) flow/gds_merge.py --def $(FINAL_DIR)/$(DESIGN).def --tech $(PLATFORM_TECH) \
	  $(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --gds ,$(PLATFORM_GDS)) \
	  --allow-empty '$(EMPTY_CELLS)' --out $@ > $(LAYOUT_DIR)/6_2_gds.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/6_2_gds.log; false)
	git describe --always --dirty > $(FINAL_DIR)/commit.txt

picture: $(REPORT_DIR)/6_final.png

$(REPORT_DIR)/6_final.png: $(call content,$(LAYOUT_DIR)/6_1_fill.odb flow/picture.tcl)
	@mkdir -p $(REPORT_DIR)
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$@ $(VIEW_RUN) flow/picture.tcl > $(REPORT_DIR)/picture_final.log 2>&1 \
	  || (tail -20 $(REPORT_DIR)/picture_final.log; false)

# Each stage's script, its log beside the database it writes
$(LAYOUT_DIR)/%.odb:
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_RUN) $(filter flow/%.tcl,$(filter-out $(SETTINGS) $(SOURCED),$(call inputs,$^))) > $(LAYOUT_DIR)/$*.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/$*.log; false)

# The README's picture is the final layout at 0.3 um a pixel, committed as
# doc/layout.png
readme-picture: $(call content,$(LAYOUT_DIR)/6_1_fill.odb flow/picture.tcl)
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=0.3 \
	  $(VIEW_RUN) flow/picture.tcl > $(REPORT_DIR)/picture_readme.log 2>&1 \
	  || (tail -20 $(REPORT_DIR)/picture_readme.log; false)

$(BUILD_DIR)/reports/3_place.png: $(call content,$(LAYOUT_DIR)/3_2_place.odb flow/picture.tcl)
	@mkdir -p $(BUILD_DIR)/reports
	PICTURE_DEF=$(LAYOUT_DIR)/3_2_place.def PICTURE_PNG=$@ $(VIEW_RUN) flow/picture.tcl > $(BUILD_DIR)/reports/picture.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/reports/picture.log; false)

# ============================================================================
# Hand-off views
# ============================================================================

PYTHON       ?= python3
STA_RUN      ?= sta -no_init -no_splash -exit

VIEW_MODES   := func shift
VIEW_CORNERS := slow typical fast
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

handoff: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(VIEW_LIBS) \
         $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/scan_chains.tsv $(HANDOFF_DIR)/$(DESIGN).spef \
         $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/6_1_fill.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN).v $@

# The chain order is traced through the final layout and checked against
# the stitching's own record
$(HANDOFF_DIR)/scan_chains.tsv: $(LAYOUT_DIR)/6_1_fill.odb flow/chain_order.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(LAYOUT_RUN) flow/chain_order.tcl > $(HANDOFF_DIR)/chain_order.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/chain_order.log; false)

# The kit has one set of extraction rules, so one SPEF serves every corner
$(HANDOFF_DIR)/$(DESIGN).spef: $(LAYOUT_DIR)/6_1_fill.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN).spef $@

$(HANDOFF_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(LAYOUT_DIR)/6_1_fill.odb flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	SDC_MODE=$* $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/sdc_$*.log; false)

$(HANDOFF_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/6_1_fill.odb flow/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(LAYOUT_RUN) flow/abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/abstract.log; false)

# One session for each mode and corner, so that no view takes another
# corner's delays. The constraints lose their driving cells, which the
# model would otherwise count into every arc.
$(HANDOFF_DIR)/view_%.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/6_1_fill.odb flow/timing_view.tcl \
    $(HANDOFF_DIR)/view_func.sdc $(HANDOFF_DIR)/view_shift.sdc
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT_RUN) flow/timing_view.tcl > $(HANDOFF_DIR)/view_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/view_$*.log; false)

# Liberty views read as a black box against flat timing of the final
# layout, each mode and corner in a session of its own
COMPARE_DIR := $(BUILD_DIR)/compare

.PHONY: compare-views integration-figures

compare-views: handoff scripts/compare_views.py
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/compare_views.py --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --spef $(HANDOFF_DIR)/$(DESIGN).spef --handoff $(HANDOFF_DIR) --out $(COMPARE_DIR) \
	  --threads 4 --sta "$(STA_RUN)" > $(COMPARE_DIR)/compare.log 2>&1 \
	  || (tail -20 $(COMPARE_DIR)/compare.log; false)
	@cat $(COMPARE_DIR)/paths.tsv $(COMPARE_DIR)/clocks.tsv

# Pin, clock and slack tables for the integration notes, from the same build
integration-figures: $(HANDOFF_DIR)/$(DESIGN).lef scripts/integration_figures.py
	$(PYTHON) scripts/integration_figures.py --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  --compare $(COMPARE_DIR) --commit-file $(FINAL_DIR)/commit.txt \
	  --out $(COMPARE_DIR)/integration_tables.rst

# Worst path of each budget of the specification on the final layout, at
# the slow corner for setup and the fast one for hold
.PHONY: budget-paths

budget-paths: $(LAYOUT_DIR)/6_1_fill.odb scripts/worst_paths.tcl
	@mkdir -p $(REPORT_DIR)
	for corner in slow fast; do \
	  PATHS_CORNER=$$corner PATHS_NETLIST=$(FINAL_DIR)/$(DESIGN).v PATHS_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	    $(STA_RUN) scripts/worst_paths.tcl | sed -n 's/^PATH\t//p'; \
	done > $(REPORT_DIR)/budget_paths.tsv
	cat $(REPORT_DIR)/budget_paths.tsv

# ============================================================================
# Sign-off
# ============================================================================

# The block's own scripts are added to OWN_CHECKS, each a make target that
# fails on a miss.
OWN_CHECKS ?=

include scripts/checks.mk

# From a clean checkout: the layout rebuilt to GDS, picture and hand-off
# views, the command on the grade's configuration, and every project check
# on its layout. All of them run, and the target fails if any failed. The
# command's cores are pinned like the flow's threads, so that a rerun
# repeats the draws and the figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  ?= build/signoff

signoff:
	rm -rf $(BUILD_DIR)
	$(MAKE) gds picture handoff
	status=0; \
	$(SIGNOFF_RUN) signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "signoff: exit $$status"; exit $$status

# ============================================================================
# Checks
# ============================================================================

# Constraints and taps of every mode on the placed design
early: $(LAYOUT_DIR)/3_2_place.odb
	$(SIGNOFF_RUN) signoff/$(CONFIG).toml --early $(LAYOUT_DIR)/3_2_place.def

# Floorplan and scan targets on the placed design and the flow's settings
check-floorplan: $(LAYOUT_DIR)/3_2_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/3_2_place.def CHECK_GLOBAL_DEF=$(LAYOUT_DIR)/3_1_global.def \
	  CHECK_SCAN_DEF=$(LAYOUT_DIR)/2_6_scan.def \
	  $(CHECK_RUN) scripts/check_floorplan.tcl

# Port slack and wire length of one stage, to judge a pin plan before
# detailed routing
PORT_STAGE ?= 5_1_grt

port-report: $(LAYOUT_DIR)/$(PORT_STAGE).odb
	@mkdir -p $(REPORT_DIR)
	PORT_STAGE=$(PORT_STAGE) $(LAYOUT_RUN) flow/port_report.tcl > $(REPORT_DIR)/$(PORT_STAGE)_ports.log 2>&1 \
	  || (tail -20 $(REPORT_DIR)/$(PORT_STAGE)_ports.log; false)
	@cat $(REPORT_DIR)/$(PORT_STAGE)_ports.tsv $(REPORT_DIR)/$(PORT_STAGE)_wires.txt

clean:
	rm -rf $(BUILD_DIR)
