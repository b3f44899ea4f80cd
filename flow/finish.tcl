# ============================================================================
# finish.tcl
# Fill, supply joins, final views and parasitics
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/clock_report.tcl

read_db $layout_dir/$finish_source.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Plain fillers of every flavour, since each implant needs its own. Decap
# cells added behind the router can break spacing to its wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

file mkdir $final_dir
write_db  $layout_dir/6_1_fill.odb
write_def $layout_dir/6_1_fill.def

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The DEF and netlist are written ahead of extraction, which drops the
# router's patches.
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

# One rules file serves every corner, so one SPEF file stands for all
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $final_dir/$design.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design.spef
}
set report_dir $build_dir/reports
write_stage_report $report_dir 6_final
write_clock_report $report_dir/6_final_clocks.tsv
