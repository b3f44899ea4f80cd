# ============================================================================
# port_report.tcl
# Port slack, wire length and edge congestion of a stage
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

set stage      $::env(PORT_STAGE)
set report_dir $build_dir/reports

read_db $layout_dir/$stage.odb

# Behind the tree the clocks are propagated, and global routes give the
# wires where the stage wrote its guides.
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $flow_sdc
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}
if {[file exists $layout_dir/$stage.guide]} {
  read_guides $layout_dir/$stage.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slack by interface
# ----------------------------------------------------------------------------

set interfaces {
  cmt_in      -from {cmt_*}
  atb_in      -from {atb_ready atb_afvalid}
  atb_out     -to   {atb_data* atb_bytes* atb_id* atb_valid atb_afready}
  ring_in     -from {ring_in_*}
  ring_out    -to   {ring_out_*}
}

set file [open $report_dir/${stage}_ports.tsv w]
puts $file "interface\tcorner\tcheck\tworst_ps\tendpoints"
foreach {name side patterns} $interfaces {
  set ports [get_ports $patterns]
  foreach {corner delay} {slow max fast max slow min fast min} {
    set paths [find_timing_paths $side $ports -corner $corner -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst 1e9
    foreach path $paths {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    puts $file [format "%s\t%s\t%s\t%.1f\t%d" $name $corner $delay $worst [llength $paths]]
  }
}
close $file

# ----------------------------------------------------------------------------
# Wire length
# ----------------------------------------------------------------------------

# Half perimeter of each signal net's pins, in total and for the nets that
# reach a port
proc net_length {net} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  if {$x1 < $x0} { return 0.0 }
  expr {double($x1 - $x0 + $y1 - $y0) / $::dbu}
}

set total 0.0
set port_total 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set length [net_length $net]
  set total [expr {$total + $length}]
  if {[llength [$net getBTerms]]} {
    set port_total [expr {$port_total + $length}]
  }
}

set file [open $report_dir/${stage}_wires.txt w]
puts $file [format "signal_hpwl_um %.0f" $total]
puts $file [format "port_net_hpwl_um %.0f" $port_total]
close $file
puts [format "port report: %s, signal HPWL %.0f um, port nets %.0f um" $stage $total $port_total]
