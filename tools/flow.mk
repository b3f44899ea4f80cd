# ============================================================================
# flow.mk
# Tool commands behind the Makefile's targets
# ============================================================================

# Synthesis: gatesyn runs tools/synth.tcl with the output folder, the top,
# the top's parameters, the design file's defines and the RTL files as words.
SYNTH_RUN   = gatesyn tools/synth.tcl

# The synthesis log's timing estimate line, printed after each run
SYNTH_SUMMARY = grep -E 'FLOW-040'

# Layout stages: laypnr runs one OpenROAD Tcl script of flow/ and ends.
LAYOUT_RUN  = laypnr -exit

# Pictures and the project's own checks run in plain OpenROAD, which draws
# offscreen and reads the DEF that every stage writes.
VIEW_RUN    = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Marking cells needs the GUI's selection, which runs offscreen too
MARK_RUN    = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit
CHECK_RUN   = openroad -no_init -exit

# The GDS merge runs on KLayout's Python module
MERGE_RUN   = $(PYTHON_EXE)

SIGNOFF_RUN = signoff run
EQUIV_RUN   = tools/equiv.sh

# Registers that differ between the start netlist and the new one, for the
# functional ECO: eqcheck, register by register
ECO_DIFF_RUN = tools/eco_diff.sh

# The new functions of a metal-only ECO mapped onto the spare mix: gatesyn
# on a Liberty file of the spare masters alone
SPARE_MAP_RUN = tools/map_spares.sh
