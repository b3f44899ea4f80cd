# ============================================================================
# abstract.tcl
# LEF abstract of the routed block
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout_dir/6_1_fill.odb

# Every layer the block uses is blocked over the die, so that the cluster
# routes over it only on M8 and M9.
file mkdir $handoff_dir
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
