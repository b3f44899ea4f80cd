# ============================================================================
# cts_repair.tcl
# Setup and hold repair on the built tree
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/clock_report.tcl

read_db $layout_dir/4_1_cts.odb

# Port budgets count from the mean register arrival of the built tree, so
# the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup, then hold with the delay cells
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin

# The HB delay cells serve hold repair alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db  $layout_dir/4_2_cts_repair.odb
write_def $layout_dir/4_2_cts_repair.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_dir $build_dir/reports
write_clock_report $report_dir/4_2_cts_clocks.tsv
source flow/stage_report.tcl
write_stage_report $report_dir 4_2_cts
