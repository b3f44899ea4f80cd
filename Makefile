# ============================================================================
# Makefile
# Synthesis and layout of the Kaval-DTE block
# ============================================================================

include tools/flow.mk

DESIGN     := kaval_dte
BUILD_DIR  ?= build/$(DESIGN)
PARAMETERS ?=
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export BUILD_DIR

SYNTH_DIR  := $(BUILD_DIR)/synth
LAYOUT_DIR := $(BUILD_DIR)/layout
NETLIST    := $(SYNTH_DIR)/$(DESIGN).v
SETTINGS   := flow/settings.tcl flow/libraries.tcl constraints/$(DESIGN).flow.sdc constraints/$(DESIGN).func.sdc

.PHONY: synth floorplan place early check-floorplan clean

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) tools/synth.tcl constraints/$(DESIGN).func.sdc
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(DESIGN) "$(PARAMETERS)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

# ============================================================================
# Floorplan: outline, macros, pins, taps, power grid, scan flops
# ============================================================================

floorplan: $(LAYOUT_DIR)/2_6_scan.odb

$(LAYOUT_DIR)/2_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(SETTINGS)
$(LAYOUT_DIR)/2_2_macros.odb:    $(LAYOUT_DIR)/2_1_floorplan.odb flow/macros.tcl
$(LAYOUT_DIR)/2_3_pins.odb:      $(LAYOUT_DIR)/2_2_macros.odb flow/pins.tcl
$(LAYOUT_DIR)/2_4_taps.odb:      $(LAYOUT_DIR)/2_3_pins.odb flow/taps.tcl
$(LAYOUT_DIR)/2_5_pdn.odb:       $(LAYOUT_DIR)/2_4_taps.odb flow/pdn.tcl
$(LAYOUT_DIR)/2_6_scan.odb:      $(LAYOUT_DIR)/2_5_pdn.odb flow/scan_swap.tcl

# ============================================================================
# Placement: global placement, port buffers, repair, legal places
# ============================================================================

place: $(LAYOUT_DIR)/3_2_place.odb $(BUILD_DIR)/reports/3_place.png

$(LAYOUT_DIR)/3_2_place.odb: $(LAYOUT_DIR)/2_6_scan.odb flow/place.tcl $(SETTINGS)

# Each stage's script, its log beside the database it writes
$(LAYOUT_DIR)/%.odb:
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_RUN) $(filter flow/%.tcl,$(filter-out $(SETTINGS),$^)) > $(LAYOUT_DIR)/$*.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/$*.log; false)

$(BUILD_DIR)/reports/3_place.png: $(LAYOUT_DIR)/3_2_place.odb flow/picture.tcl
	@mkdir -p $(BUILD_DIR)/reports
	PICTURE_DEF=$(LAYOUT_DIR)/3_2_place.def PICTURE_PNG=$@ $(VIEW_RUN) flow/picture.tcl > $(BUILD_DIR)/reports/picture.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/reports/picture.log; false)

# ============================================================================
# Checks
# ============================================================================

# Constraints and taps of every mode on the placed design
early: $(LAYOUT_DIR)/3_2_place.odb
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/3_2_place.def

# Floorplan and scan targets on the placed design and the flow's settings
check-floorplan: $(LAYOUT_DIR)/3_2_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/3_2_place.def CHECK_GLOBAL_DEF=$(LAYOUT_DIR)/3_1_global.def \
	  CHECK_SCAN_DEF=$(LAYOUT_DIR)/2_6_scan.def \
	  $(CHECK_RUN) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)
