# ============================================================================
# spare_finish.tcl
# Final views, parasitics and timing of the metal-only ECO
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/clock_report.tcl

read_def $layout_dir/7_3_spare_eco.def
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
check_placement -verbose

file mkdir $final_dir
write_db  $layout_dir/6_1_fill.odb
write_def $layout_dir/6_1_fill.def

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $final_dir/$design.spef

set report_dir $build_dir/reports
file mkdir $report_dir
set antennas [check_antennas -report_file $report_dir/7_3_spare_antennas.rpt]
puts "spare eco: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design.spef
}
write_stage_report $report_dir 6_final
write_clock_report $report_dir/6_final_clocks.tsv

# Setup and hold at each data pin that the change reloaded
set eco_dir $layout_dir/eco
set loads {}
set patch [open $eco_dir/patch.tsv]
while {[gets $patch line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "load"} { lappend loads "[lindex $fields 1]/[lindex $fields 2]" }
}
close $patch

set table [open $report_dir/7_3_spare_paths.tsv w]
puts $table "pin\tcorner\tcheck\tslack_ps"
foreach pin $loads {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $delay]
      if {[llength $path] == 0} { error "spare eco: no $check path to $pin" }
      puts $table [format "%s\t%s\t%s\t%.1f" $pin $corner $check [sta::time_sta_ui [[lindex $path 0] slack]]]
      report_checks -to [get_pins $pin] -corner $corner -path_delay $delay -fields {slew cap input_pins} -digits 1
    }
  }
}
close $table
