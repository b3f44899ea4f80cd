# ============================================================================
# timing_view.tcl
# Liberty view of the routed block, one mode and corner
# ============================================================================

source flow/settings.tcl

# A level handed off under another cell name keeps the views of the
# layout's own cell out of its hand-off folder
if {[info exists ::env(VIEW_DIR)]} {
  set handoff_dir $::env(VIEW_DIR)
}

# Only this corner's libraries are loaded, so the view takes no other
# corner's clock-to-output.
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/6_1_fill.odb
read_spef $final_dir/$design.spef

# The mode's constraints without their driving cells, behind the built tree
set ::clock_tree_built 1
read_sdc $handoff_dir/view_$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model \
  -library_name ${design}_${mode}_$corner \
  -cell_name    $design \
  $handoff_dir/${design}_${mode}_$corner.lib
