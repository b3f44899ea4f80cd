# ============================================================================
# detail_route.tcl
# Detailed routes to a clean rule check
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/5_1_grt.odb
read_guides $layout_dir/5_1_grt.guide
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/reports
file mkdir $report_dir

detailed_route \
  -output_drc          $report_dir/5_2_route_drc.rpt \
  -droute_end_iter     $detail_rounds \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer   [lindex [split $signal_layers -] end] \
  -verbose 1

set antennas [check_antennas -report_file $report_dir/5_2_antennas.rpt]
puts "detail route: $antennas antenna violations"

write_db  $layout_dir/5_2_route.odb
write_def $layout_dir/5_2_route.def
