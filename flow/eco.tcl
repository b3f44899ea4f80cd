# ============================================================================
# eco.tcl
# Repair round on the routed design for what is left
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# ----------------------------------------------------------------------------
# What is left
# ----------------------------------------------------------------------------

proc worst_slack {delay} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 3]
  lindex $text end
}

set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "eco: setup %.1f ps, hold %.1f ps on extracted wires" $setup $hold]

# The round runs only where timing misses; a clean route passes unchanged.
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $build_dir/reports/5_3_eco_drc.rpt \
    -droute_end_iter      $detail_rounds \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] end]

  extract_parasitics -for_timing
  puts [format "eco: after the round setup %.1f ps, hold %.1f ps" \
    [worst_slack max] [worst_slack min]]
}

write_db  $layout_dir/5_3_eco.odb
write_def $layout_dir/5_3_eco.def
