# ============================================================================
# stage_report.tcl
# Slack per clock, cell counts and hold buffers
# ============================================================================

# Sourced by the stages behind the tree; write_stage_report wants the
# constraints and parasitics in place.

# Worst slack and total negative slack per capture clock
proc slack_rows {corner delay} {
  set rows {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst 1e9
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [sta::time_sta_ui [$end slack]]
      incr count
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    lappend rows [format "%s\t%s\t%s\t%.1f\t%.1f\t%d" $clock $corner $delay $worst $total $count]
  }
  return $rows
}

proc write_stage_report {report_dir stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set file [open $report_dir/${stage}_slack.tsv w]
  puts $file "clock\tcorner\tcheck\tworst_ps\ttns_ps\tendpoints"
  foreach {corner delay} {slow max fast max slow min fast min} {
    puts $file [join [slack_rows $corner $delay] \n]
  }
  close $file

  # Placed instances as sign-off counts them (no fill, decap or tap), and
  # the hold repair's buffers and delay cells by name and master
  set counted 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} continue
    incr counted
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set file [open $report_dir/${stage}_summary.txt w]
  puts $file "placed_instances $counted"
  puts $file [format "cell_area_um2 %.1f" $cell_area]
  puts $file "hold_buffers $hold_count"
  puts $file [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts $file [format "hold_buffer_share_pct %.2f" [expr {100 * $hold_area / $cell_area}]]
  close $file

  report_checks -corner slow -path_delay max -group_path_count 3 > $report_dir/${stage}_setup.txt
  report_checks -corner fast -path_delay min -group_path_count 3 > $report_dir/${stage}_hold.txt
}
