# ============================================================================
# Makefile
# Build, hand-off and sign-off targets of Kaval-DTE
# ============================================================================

include tools/flow.mk
include ci.mk

# DESIGN names the top module; CONFIG the level's sign-off configuration,
# which names its design file, and its build folder: kaval_dte_1g for the
# seven-bank grade, kaval_dte_1g_b12 for the twelve-bank derivative.
DESIGN     := kaval_dte
CONFIG     ?= kaval_dte_1g
BUILD_DIR  ?= build/$(CONFIG)

PARAMETERS  ?=
DESIGN_JSON ?= $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(CONFIG).toml)
RTL_FILES   ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
DEFINES     ?= $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(DESIGN_JSON))

export BUILD_DIR CONFIG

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
SETTINGS    := flow/settings.tcl $(wildcard flow/$(CONFIG).tcl) flow/libraries.tcl constraints/$(DESIGN).flow.sdc constraints/$(DESIGN).func.sdc
SOURCED     := flow/scan_stitch.tcl flow/clock_report.tcl flow/stage_report.tcl flow/loop_cone.tcl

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

$(NETLIST): $(call content,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl constraints/$(DESIGN).func.sdc)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(DESIGN) "$(PARAMETERS)" "$(DEFINES)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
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

# Hooks that the level's settings source ahead of the global routes
ROUTE_HOOKS := $(or $(shell sed -n 's/^set route_hooks *{\(.*\)}.*/\1/p' flow/$(CONFIG).tcl 2>/dev/null),$(shell sed -n 's/^set route_hooks *{\(.*\)}.*/\1/p' flow/settings.tcl))

$(LAYOUT_DIR)/5_1_grt.odb:   $(call content,$(LAYOUT_DIR)/4_2_cts_repair.odb flow/global_route.tcl flow/stage_report.tcl flow/clock_report.tcl \
    $(ROUTE_HOOKS) $(SETTINGS))
$(LAYOUT_DIR)/5_2_route.odb: $(call content,$(LAYOUT_DIR)/5_1_grt.odb flow/detail_route.tcl $(SETTINGS))
$(LAYOUT_DIR)/5_3_eco.odb:   $(call content,$(LAYOUT_DIR)/5_2_route.odb flow/eco.tcl flow/clock_report.tcl $(SETTINGS))

# Hold repair of the table loops' short paths on the routed database, with
# every clock cell and clock wire held, where the level's settings name it
# as the source of fill
FINISH_SOURCE := $(or $(shell sed -n 's/^set finish_source *\([^ ]*\).*/\1/p' flow/$(CONFIG).tcl 2>/dev/null),5_3_eco)

$(LAYOUT_DIR)/5_4_loop_hold.odb: $(call content,$(LAYOUT_DIR)/5_3_eco.odb flow/loop_hold.tcl flow/loop_cone.tcl \
    flow/clock_report.tcl tools/extraction.tcl $(SETTINGS))

# ============================================================================
# Fill, final views, GDS and picture
# ============================================================================

finish: $(LAYOUT_DIR)/6_1_fill.odb

ifneq ($(FLOW),eco)
$(LAYOUT_DIR)/6_1_fill.odb: $(call content,$(LAYOUT_DIR)/$(FINISH_SOURCE).odb flow/finish.tcl flow/stage_report.tcl flow/clock_report.tcl $(SETTINGS))
endif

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
# doc/layout.png, and as doc/layout_b12.png for the twelve-bank derivative
README_PICTURE ?= $(if $(filter kaval_dte_1g_b12,$(CONFIG)),doc/layout_b12.png,doc/layout.png)

readme-picture: $(call content,$(LAYOUT_DIR)/6_1_fill.odb flow/picture.tcl)
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(README_PICTURE) PICTURE_RESOLUTION=0.3 \
	  $(VIEW_RUN) flow/picture.tcl > $(REPORT_DIR)/picture_readme.log 2>&1 \
	  || (tail -20 $(REPORT_DIR)/picture_readme.log; false)

$(BUILD_DIR)/reports/3_place.png: $(call content,$(LAYOUT_DIR)/3_2_place.odb flow/picture.tcl)
	@mkdir -p $(BUILD_DIR)/reports
	PICTURE_DEF=$(LAYOUT_DIR)/3_2_place.def PICTURE_PNG=$@ $(VIEW_RUN) flow/picture.tcl > $(BUILD_DIR)/reports/picture.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/reports/picture.log; false)

# ============================================================================
# Metal-only ECO stage
# ============================================================================

# A metal-only change starts from a frozen build's routed database: spare
# gates joined by new wires, no cell added, moved or resized. Its RTL and
# bench changes are one patch (ECO_PATCH), applied to a copy of the files it
# touches in ECO_SRC. ECO_SUMS holds the patched files' checksums, and
# FROZEN_SUMS and FROZEN_DEF_SUM those of the frozen sources and final DEF.
# No patch stands on this release; release 2.1, the one change made this
# way, rebuilds from its release commit (eco/README.rst).
FROZEN_BUILD   := build/$(CONFIG)
ECO_NAME       ?= $(CONFIG)_eco
ECO_BUILD      := build/$(ECO_NAME)
ECO_SRC        := $(ECO_BUILD)/src
ECO_PATCH      ?=
ECO_SUMS       ?=
FROZEN_SUMS    ?=
FROZEN_DEF_SUM ?=
ECO_DESIGN     := $(ECO_BUILD)/design.json
ECO_TOUCHED     = $(shell sed -n 's|^--- a/||p' $(ECO_PATCH))
ECO_START_DEF  := $(FROZEN_BUILD)/final/$(DESIGN).def
ECO_DIR        := $(LAYOUT_DIR)/eco

# Spare mix and bound of the change, as flow/settings.tcl places the spares
SPARE_PREFIX   := spare
SPARE_MIX      := INVx1_ASAP7_75t_R,BUFx2_ASAP7_75t_R,NAND2xp5_ASAP7_75t_R,NOR2xp33_ASAP7_75t_R,AOI21xp5_ASAP7_75t_R,OAI21xp5_ASAP7_75t_R,AO22x1_ASAP7_75t_R
SPARE_TAPS     := M1,M2,M3
SPARE_MAX      ?= 24
ECO_NET_PREFIX ?= eco_
SLOW_LIBS      := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
                    $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
                  $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# A make of the ECO's build folder, on the patched sources. Any other build
# folder or design file would mix the two builds, so it stops.
ECO_MAKE        = $(MAKE) --no-print-directory FLOW=eco BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

ifeq ($(FLOW),eco)
ifneq ($(BUILD_DIR) $(DESIGN_JSON),$(ECO_BUILD) $(ECO_DESIGN))
$(error FLOW=eco needs BUILD_DIR=$(ECO_BUILD) and DESIGN_JSON=$(ECO_DESIGN); use the eco targets)
endif
endif

.PHONY: eco-given eco-src frozen-check eco eco-gds eco-handoff eco-checks eco-equiv eco-picture

eco-given:
	@for variable in ECO_PATCH=$(ECO_PATCH) ECO_SUMS=$(ECO_SUMS) FROZEN_SUMS=$(FROZEN_SUMS) FROZEN_DEF_SUM=$(FROZEN_DEF_SUM); do \
	  case $$variable in *=) echo "eco: $${variable%=} is not given; no metal-only change stands on this release"; exit 1 ;; esac; \
	done

# The patched copy: the checkout's sources checked against the frozen
# release's, the files that the patch touches copied, the patch applied
# without fuzz, every patched file checked against the new release's, and
# a design file that points at the copies. It is cheap, so it is written
# anew each time.
eco-src: eco-given scripts/eco_design.py
	md5sum --quiet -c $(FROZEN_SUMS) || (echo "eco-src: the checkout's sources are not the frozen release's"; false)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_TOUCHED) $(wildcard tests/faults/*.patch eco/faults/*.patch) $(ECO_SRC)/
	patch -p1 -s --fuzz=0 -d $(ECO_SRC) < $(ECO_PATCH)
	cd $(ECO_SRC) && md5sum --quiet -c $(CURDIR)/$(ECO_SUMS) \
	  || (echo "eco-src: the patched sources are not the new release's"; false)
	$(PYTHON) scripts/eco_design.py --design $(if $(filter design.json,$(ECO_TOUCHED)),$(ECO_SRC)/design.json,design.json) \
	  --sums $(ECO_SUMS) --src $(ECO_SRC) --out $(ECO_DESIGN)

# The frozen design's final DEF must be the frozen release's byte for byte
# before the ECO starts from it.
frozen-check: eco-given
	$(MAKE) --no-print-directory finish
	md5sum < $(ECO_START_DEF) | cut -d' ' -f1 | cmp -s - $(FROZEN_DEF_SUM) \
	  || (echo "frozen-check: the final DEF differs from the frozen release's"; false)

eco: frozen-check eco-src
	$(ECO_MAKE) finish

eco-gds: eco
	$(ECO_MAKE) gds

eco-handoff: eco-gds
	$(ECO_MAKE) handoff

# The project checks on the ECO's layout and the patched sources
eco-checks: eco-src
	$(ECO_MAKE) own-checks SPARES_START_DEF=$(ECO_START_DEF)

# The ECO's views against flat timing of its layout, and the integration
# tables from them
.PHONY: eco-compare-views eco-integration-figures
eco-compare-views: eco-handoff
	$(ECO_MAKE) compare-views

eco-integration-figures: eco-compare-views
	$(ECO_MAKE) integration-figures

# The project's equivalence script on the ECO's final netlist
eco-equiv: eco
	$(EQUIV_RUN) $(ECO_BUILD) $(ECO_BUILD)/final/$(DESIGN).v $(ECO_DESIGN)

# Changed registers from the two netlists, their new functions mapped onto
# spare gates, the spares joined on the frozen design's final layout, the
# changed nets routed with every other wire held, their routes spliced into
# the patched layout, and the final views written. The files that the
# hand-off and the checks read from earlier stages come from the frozen
# build unchanged.
ifeq ($(FLOW),eco)
$(LAYOUT_DIR)/6_1_fill.odb: $(call content,$(ECO_START_DEF) $(NETLIST) $(FROZEN_BUILD)/synth/$(DESIGN).v \
    $(FROZEN_BUILD)/final/$(DESIGN).v scripts/eco_spares.py scripts/eco_cones.py scripts/splice_def.py \
    flow/spare_settings.tcl flow/spare_eco.tcl flow/spare_finish.tcl flow/stage_report.tcl flow/clock_report.tcl \
    $(SETTINGS))
	@mkdir -p $(ECO_DIR) $(FINAL_DIR)
	cp $(addprefix $(FROZEN_BUILD)/layout/,2_6_scan.def 3_1_global.def 3_2_place.def 3_2_place.v scan_chains.tsv) $(LAYOUT_DIR)/
	$(ECO_DIFF_RUN) $(FROZEN_BUILD)/synth/$(DESIGN).v $(NETLIST) $(ECO_DIR)/diff > $(ECO_DIR)/diff.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/diff.log; false)
	cp $(ECO_DIR)/diff/changed.txt $(ECO_DIR)/changed.txt
	rm -rf $(ECO_DIR)/map
	$(PYTHON) scripts/eco_spares.py --start $(FROZEN_BUILD)/final/$(DESIGN).v --start-def $(ECO_START_DEF) \
	  --new $(NETLIST) --changed $(ECO_DIR)/changed.txt $(addprefix --lib ,$(SLOW_LIBS)) \
	  --spare-prefix $(SPARE_PREFIX) --net-prefix $(ECO_NET_PREFIX) --spare-cells $(SPARE_MIX) --layers $(SPARE_TAPS) \
	  --synth "$(SPARE_MAP_RUN)" --max-gates $(SPARE_MAX) --work $(ECO_DIR)/map > $(ECO_DIR)/map.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/map.log; false)
	cp $(ECO_DIR)/map/patch.tsv $(ECO_DIR)/patch.tsv
	SPARE_START_DEF=$(ECO_START_DEF) $(LAYOUT_RUN) flow/spare_eco.tcl > $(LAYOUT_DIR)/7_2_spare_route.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/7_2_spare_route.log; false)
	@if [ ! -f $(REPORT_DIR)/7_2_spare_route_drc.rpt ] || [ -s $(REPORT_DIR)/7_2_spare_route_drc.rpt ]; then \
	    echo "spare eco: the router left violations, see $(REPORT_DIR)/7_2_spare_route_drc.rpt"; false; fi
	$(PYTHON) scripts/splice_def.py --base $(LAYOUT_DIR)/7_1_spare_logic.def --routed $(LAYOUT_DIR)/7_2_spare_route.def \
	  --nets $(ECO_DIR)/changed_nets.txt --out $(LAYOUT_DIR)/7_3_spare_eco.def
	$(LAYOUT_RUN) flow/spare_finish.tcl > $(LAYOUT_DIR)/7_3_spare_finish.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/7_3_spare_finish.log; false)
	@cat $(REPORT_DIR)/7_3_spare_paths.tsv
endif

# The frozen release's views against the ECO's: pins, chain order and the
# Liberty arcs, then the worst paths of each budget on both layouts. The
# two builds are made one after the other, since the ECO's make also
# reaches the frozen build.
.PHONY: compare-start
compare-start: scripts/compare_releases.py scripts/worst_paths.tcl
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco-handoff
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON) scripts/compare_releases.py --start $(FROZEN_BUILD)/handoff --eco $(ECO_BUILD)/handoff \
	  > $(ECO_BUILD)/reports/compare_start.txt
	for build in $(FROZEN_BUILD) $(ECO_BUILD); do for corner in slow fast; do \
	  PATHS_CORNER=$$corner PATHS_NETLIST=$$build/final/$(DESIGN).v PATHS_SPEF=$$build/final/$(DESIGN).spef \
	    $(STA_RUN) scripts/worst_paths.tcl | sed -n "s|^PATH|$$build|p"; \
	done; done > $(ECO_BUILD)/reports/worst_paths.tsv
	cat $(ECO_BUILD)/reports/compare_start.txt $(ECO_BUILD)/reports/worst_paths.tsv

# The used spares and their new nets marked on an area of the die
ECO_PICTURE      ?= $(ECO_BUILD)/reports/eco_marked.png
ECO_PICTURE_AREA ?= 0 0 100 160

eco-picture: eco
	$(ECO_MAKE) marked-picture

.PHONY: marked-picture
marked-picture: $(LAYOUT_DIR)/6_1_fill.odb flow/picture.tcl
	@mkdir -p $(REPORT_DIR)
	sed -n 's/^use\t\([^\t]*\)\t.*/\1/p' $(ECO_DIR)/patch.tsv > $(REPORT_DIR)/eco_marks.txt
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(ECO_PICTURE) PICTURE_MARKS=$(REPORT_DIR)/eco_marks.txt \
	  PICTURE_NETS=$(ECO_DIR)/changed_nets.txt PICTURE_RESOLUTION=0.03 PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  $(MARK_RUN) flow/picture.tcl > $(REPORT_DIR)/picture_eco.log 2>&1 || (tail -20 $(REPORT_DIR)/picture_eco.log; false)

# The port clock gates (two a table, four on the packet buffer) with their
# macro buffers and trims marked on the whole die, committed as the run
# record's picture. The window is given, since the offscreen view wrote no
# image without one.
GATE_PICTURE ?= $(if $(filter kaval_dte_1g_b12,$(CONFIG)),runs/16_derivative.png,runs/15_power.png)
GATE_COUNT   ?= $(if $(filter kaval_dte_1g_b12,$(CONFIG)),28,18)
GATE_AREA    ?= 0 0 $(shell sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(FINAL_DIR)/$(DESIGN).def 2>/dev/null | awk '{print $$1 / 1000, $$2 / 1000}')

.PHONY: gate-picture
gate-picture: $(LAYOUT_DIR)/6_1_fill.odb flow/picture.tcl
	@mkdir -p $(REPORT_DIR)
	grep -E '^ *- [^ ]*(u_table_ram|u_buffer_ram)\.u_[a-z_]*gate\.u_icg |^ *- macro_clock_(buffer|trim)[^ ]* ' \
	  $(FINAL_DIR)/$(DESIGN).def | awk '{print $$2}' > $(REPORT_DIR)/gate_marks.txt
	test $$(grep -c '_gate\.u_icg$$' $(REPORT_DIR)/gate_marks.txt) -eq $(GATE_COUNT)
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(GATE_PICTURE) PICTURE_MARKS=$(REPORT_DIR)/gate_marks.txt \
	  PICTURE_RESOLUTION=0.15 PICTURE_AREA="$(GATE_AREA)" \
	  $(MARK_RUN) flow/picture.tcl > $(REPORT_DIR)/picture_gates.log 2>&1 || (tail -20 $(REPORT_DIR)/picture_gates.log; false)
	test -s $(GATE_PICTURE)

# The clock trees' routed wires alone, the nets that the layout marks as
# clock nets, for the run record of the derivative's tree
CLOCK_PICTURE ?= runs/17_clock_tree.png

.PHONY: clock-picture
clock-picture: $(LAYOUT_DIR)/6_1_fill.odb flow/picture.tcl
	@mkdir -p $(REPORT_DIR)
	awk '/^NETS /{nets = 1} /^END NETS/{nets = 0} nets && /^ *- /{name = $$2} nets && /USE CLOCK/{print name}' \
	  $(FINAL_DIR)/$(DESIGN).def > $(REPORT_DIR)/clock_nets.txt
	test -s $(REPORT_DIR)/clock_nets.txt
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(CLOCK_PICTURE) PICTURE_NETS=$(REPORT_DIR)/clock_nets.txt \
	  PICTURE_CLOCKS=1 PICTURE_RESOLUTION=0.15 PICTURE_AREA="$(GATE_AREA)" \
	  $(MARK_RUN) flow/picture.tcl > $(REPORT_DIR)/picture_clocks.log 2>&1 || (tail -20 $(REPORT_DIR)/picture_clocks.log; false)
	test -s $(CLOCK_PICTURE)

# The delay cells that the loop hold stage put on the short legs, marked on
# the whole die, for the run record of release 3.2
LEG_PICTURE ?= runs/18_loop_hold.png

.PHONY: leg-picture
leg-picture: $(LAYOUT_DIR)/6_1_fill.odb flow/picture.tcl
	@mkdir -p $(REPORT_DIR)
	grep -E '^ *- hold_leg[0-9]* ' $(FINAL_DIR)/$(DESIGN).def | awk '{print $$2}' > $(REPORT_DIR)/leg_marks.txt
	test -s $(REPORT_DIR)/leg_marks.txt
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(LEG_PICTURE) PICTURE_MARKS=$(REPORT_DIR)/leg_marks.txt \
	  PICTURE_RESOLUTION=0.15 PICTURE_AREA="$(GATE_AREA)" \
	  $(MARK_RUN) flow/picture.tcl > $(REPORT_DIR)/picture_legs.log 2>&1 || (tail -20 $(REPORT_DIR)/picture_legs.log; false)
	test -s $(LEG_PICTURE)

# ============================================================================
# Hand-off views
# ============================================================================

PYTHON       ?= python3
STA_RUN      ?= sta -no_init -no_splash -exit

VIEW_MODES   := func shift
VIEW_CORNERS := slow typical fast

# Cell name of each level's hand-off views. Both levels are built from the
# top kaval_dte, so the twelve-bank level's views are renamed for a chip
# that holds both blocks. Its layout is still signed off as kaval_dte.
handoff_cell   = $(if $(filter kaval_dte_1g_b12,$(1)),kaval_dte_b12,$(DESIGN))
HANDOFF_CELL  ?= $(call handoff_cell,$(CONFIG))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Views of the layout's own cell and their logs. A level handed off under
# another name keeps them in views/, out of its hand-off folder, where the
# renaming, the view comparison and the integration tables read them.
VIEW_DIR     := $(if $(filter $(DESIGN),$(HANDOFF_CELL)),$(HANDOFF_DIR),$(BUILD_DIR)/views)

VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
SIGNED_VIEWS := $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef $(VIEW_LIBS) \
                $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef \
                $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN).$(mode).sdc)
CHAIN_ORDER  := $(VIEW_DIR)/scan_chains.tsv

handoff: $(SIGNED_VIEWS) $(CHAIN_ORDER)

$(VIEW_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/6_1_fill.odb
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_DIR)/$(DESIGN).v $@

# The chain order is traced through the final layout and checked against
# the stitching's own record
$(CHAIN_ORDER): $(LAYOUT_DIR)/6_1_fill.odb flow/chain_order.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_DIR=$(VIEW_DIR) $(LAYOUT_RUN) flow/chain_order.tcl > $(VIEW_DIR)/chain_order.log 2>&1 \
	  || (tail -20 $(VIEW_DIR)/chain_order.log; false)

# The kit has one set of extraction rules, so one SPEF serves every corner
$(VIEW_DIR)/$(DESIGN).spef: $(LAYOUT_DIR)/6_1_fill.odb
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_DIR)/$(DESIGN).spef $@

$(VIEW_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(LAYOUT_DIR)/6_1_fill.odb flow/handoff_sdc.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_DIR=$(VIEW_DIR) SDC_MODE=$* $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(VIEW_DIR)/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEW_DIR)/sdc_$*.log; false)

$(VIEW_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/6_1_fill.odb flow/abstract.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_DIR=$(VIEW_DIR) $(LAYOUT_RUN) flow/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEW_DIR)/abstract.log; false)

# One session for each mode and corner, so that no view takes another
# corner's delays. The constraints lose their driving cells, which the
# model would otherwise count into every arc.
$(VIEW_DIR)/view_%.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/6_1_fill.odb flow/timing_view.tcl \
    $(VIEW_DIR)/view_func.sdc $(VIEW_DIR)/view_shift.sdc
	VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT_RUN) flow/timing_view.tcl > $(VIEW_DIR)/view_$*.log 2>&1 \
	  || (tail -20 $(VIEW_DIR)/view_$*.log; false)

# A renamed level's hand-off folder holds its own cell's views alone: each
# view renamed from views/, and the chain order under the cell's name. The
# comparison's report stays after a failure, so the hand-off reads its
# verdict each time, and then checks that nothing else lies in the folder.
ifneq ($(HANDOFF_CELL),$(DESIGN))
RENAMED_VIEWS  := $(patsubst $(VIEW_DIR)/$(DESIGN)%,$(HANDOFF_DIR)/$(HANDOFF_CELL)%,$(SIGNED_VIEWS))
RENAMED_CHAINS := $(HANDOFF_DIR)/$(HANDOFF_CELL).scan_chains.tsv
RENAME_REPORT  := $(VIEW_DIR)/rename_compare.txt

handoff: $(RENAMED_VIEWS) $(RENAMED_CHAINS) $(RENAME_REPORT)
	@grep -q '^rename compare PASS' $(RENAME_REPORT) || (cat $(RENAME_REPORT); false)
	@$(MAKE) --no-print-directory check-handoff-folder

$(RENAMED_VIEWS): $(HANDOFF_DIR)/$(HANDOFF_CELL)%: $(VIEW_DIR)/$(DESIGN)% scripts/rename_views.py
	@mkdir -p $(HANDOFF_DIR)
	$(KLAYOUT_PYTHON) scripts/rename_views.py rename --cell $(DESIGN) --new-cell $(HANDOFF_CELL) $< $@

$(RENAMED_CHAINS): $(CHAIN_ORDER) scripts/rename_views.py
	@mkdir -p $(HANDOFF_DIR)
	$(KLAYOUT_PYTHON) scripts/rename_views.py rename --cell $(DESIGN) --new-cell $(HANDOFF_CELL) $< $@

$(RENAME_REPORT): $(SIGNED_VIEWS) $(CHAIN_ORDER) $(RENAMED_VIEWS) $(RENAMED_CHAINS) scripts/rename_views.py
	$(KLAYOUT_PYTHON) scripts/rename_views.py compare --cell $(DESIGN) --new-cell $(HANDOFF_CELL) \
	  --signed $(VIEW_DIR) --report $@ $(RENAMED_VIEWS) $(RENAMED_CHAINS)
endif

# Liberty views read as a black box against flat timing of the final
# layout, each mode and corner in a session of its own
COMPARE_DIR := $(BUILD_DIR)/compare

.PHONY: compare-views integration-figures

compare-views: handoff scripts/compare_views.py
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/compare_views.py --netlist $(VIEW_DIR)/$(DESIGN).v \
	  --spef $(VIEW_DIR)/$(DESIGN).spef --views $(VIEW_DIR) --out $(COMPARE_DIR) \
	  --threads 4 --sta "$(STA_RUN)" > $(COMPARE_DIR)/compare.log 2>&1 \
	  || (tail -20 $(COMPARE_DIR)/compare.log; false)
	@cat $(COMPARE_DIR)/paths.tsv $(COMPARE_DIR)/clocks.tsv

# Pin, slack and clock tables for the integration notes, each naming the
# level, commit and final DEF of the build they come from
integration-figures: $(VIEW_DIR)/$(DESIGN).lef scripts/integration_figures.py
	$(PYTHON) scripts/integration_figures.py --lef $(VIEW_DIR)/$(DESIGN).lef \
	  --compare $(COMPARE_DIR) --commit-file $(FINAL_DIR)/commit.txt --def $(FINAL_DIR)/$(DESIGN).def \
	  --level $(CONFIG) --out $(COMPARE_DIR)/integration_tables.rst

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

# From a clean checkout, for each level: the layout rebuilt to GDS,
# picture and hand-off views, the command on the level's configuration,
# every project check on its layout, and the power breakdown of the
# command's power outputs. All of them run, and the target fails if any
# failed. The two levels run side by side, each with its log in build/;
# the command's cores are pinned like the flow's threads, so that a rerun
# repeats the draws and the figures. When both are done, their hand-off
# views are read together for cells that one chip could not hold.
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/signoff
SIGNOFF_LEVELS ?= kaval_dte_1g kaval_dte_1g_b12

.PHONY: signoff-level
signoff:
	@mkdir -p build
	@status=0; pids=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level CONFIG=$$level BUILD_DIR=build/$$level > build/signoff_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(SIGNOFF_LEVELS); do echo "=== $$level"; tail -n 40 build/signoff_$$level.log; done; \
	echo "=== hand-off cells"; \
	$(MAKE) --no-print-directory check-handoff-cells || status=1; \
	echo "signoff: exit $$status"; exit $$status

signoff-level:
	rm -rf $(BUILD_DIR)
	$(MAKE) gds picture handoff
	status=0; \
	$(SIGNOFF_RUN) signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	echo "signoff $(CONFIG): exit $$status"; exit $$status

# Power by class and clock domain from the command's power outputs
POWER_RUN ?= this build

# A register-file clock pin clocked at more than this share of its clock's
# edges has lost its gate; the full load enables each port at most 47%.
POWER_GATED_SHARE ?= 0.9

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/power_breakdown.py $(SIGNOFF_OUT)/$(CONFIG) --netlist $(FINAL_DIR)/$(DESIGN).v \
	  --limits signoff/$(CONFIG).limits.toml --run "$(POWER_RUN)" --gated-share $(POWER_GATED_SHARE) \
	  --tsv $(REPORT_DIR)/power_breakdown.tsv \
	  > $(REPORT_DIR)/power_breakdown.txt || (cat $(REPORT_DIR)/power_breakdown.txt; false)
	@sed -n '/^Power by class/,/^total/p' $(REPORT_DIR)/power_breakdown.txt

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

# A level's pin-place table from its pin stage, which the floorplan check
# then holds every later layout to. The seven-bank grade's table comes from
# release 1.1's final layout and is not rewritten.
PIN_TABLE ?= constraints/$(CONFIG).pins.tsv

.PHONY: pin-plan
pin-plan: $(LAYOUT_DIR)/2_3_pins.odb scripts/pin_places.tcl
	PINS_DEF=$(LAYOUT_DIR)/2_3_pins.def PINS_TABLE=$(PIN_TABLE) PINS_SOURCE="the pin stage of $(CONFIG)" \
	  $(CHECK_RUN) scripts/pin_places.tcl > $(REPORT_DIR)/pin_plan.log 2>&1 || (tail -20 $(REPORT_DIR)/pin_plan.log; false)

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
