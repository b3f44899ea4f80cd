# ============================================================================
# global_route.tcl
# Global routes, repair on their wires, antenna check
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/clock_report.tcl

read_db $layout_dir/4_2_cts_repair.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Macro pin keep-outs
# ----------------------------------------------------------------------------

# The register files' M4 pins are 24 nm squares, 24 nm from the macro's own
# M4 supply stripes. Where an M5 track falls on a pin, the router lands a
# via there, and its M4 pad breaks spacing to the stripe (column B after a
# netlist change: 471 markers). An M5 keep-out over each macro's pin edge
# makes the router reach the pins along M4 from outside.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keepout_layer [[ord::get_db_tech] findLayer $pin_keepout_layer]
set reach [expr {round($pin_keepout_reach * $dbu)}]
set keepouts 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 < $x0} continue
  odb::dbObstruction_create $block $keepout_layer \
    [expr {int($x0) - $reach}] [expr {int($y0)}] [expr {int($x1) + $reach}] [expr {int($y1)}]
  incr keepouts
}
puts "global route: $keepouts macro pin keep-outs on $pin_keepout_layer"

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

# Hooks of the level, ahead of the routes
foreach hook $route_hooks {
  source $hook
}

global_route \
  -congestion_report_file $report_dir/5_1_congestion.rpt \
  -congestion_iterations  $congestion_rounds

estimate_parasitics -global_routing
write_stage_report $report_dir 5_1_before_repair

# ----------------------------------------------------------------------------
# Repair on global wires
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing

# ASAP7 has no antenna rules, so this is a check that must stay clean
set antennas [check_antennas -report_file $report_dir/5_1_antennas.rpt]
puts "global route: $antennas antenna violations"

write_guides $layout_dir/5_1_grt.guide
write_db  $layout_dir/5_1_grt.odb
write_def $layout_dir/5_1_grt.def

write_stage_report $report_dir 5_1_grt
write_clock_report $report_dir/5_1_grt_clocks.tsv
