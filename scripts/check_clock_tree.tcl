# ============================================================================
# check_clock_tree.tcl
# Skew, insertion and register-file clock pins at every corner
# ============================================================================

set skew_limit_ps      80.0
set insertion_limit_ps 350.0
set match_limit_ps     40.0

# Register-file clock pins that each clock reaches, by level and mode
set level [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "kaval_dte_1g"}]
set level_pin_counts {
  kaval_dte_1g     {func {clk_core 16 clk_atb 2} shift {scan_clk 18}}
  kaval_dte_1g_b12 {func {clk_core 26 clk_atb 2} shift {scan_clk 28}}
}

# SS lead on the register mean, aimed at 30 ps: a lag costs hold at the macro inputs, a wider lead write setup
set macro_lead_ps      {0.0 60.0}

set corners {ss tt ff}
set mode_clocks {
  func  {clk_core clk_atb clk_ring}
  shift {scan_clk}
}

proc fail {text} {
  puts "CHECK clock-tree FAIL $text"
  exit 1
}

if {![dict exists $level_pin_counts $level]} {
  fail "no register-file clock pin counts for level $level"
}
set macro_pin_counts [dict get $level_pin_counts $level]

# Faults that recur at several corners are written once, with the corners
set repeated_faults [dict create]
proc note {text corner} {
  set corner [string toupper $corner]
  if {![dict exists $::repeated_faults $text] || $corner ni [dict get $::repeated_faults $text]} {
    dict lappend ::repeated_faults $text $corner
  }
}

proc pin_count {count} {
  expr {$count == 1 ? "1 macro clock pin" : "$count macro clock pins"}
}

proc pin_list {pins} {
  set shown [join [lrange $pins 0 2] ", "]
  if {[llength $pins] > 3} {
    append shown " and [expr {[llength $pins] - 3}] more"
  }
  return $shown
}

# ============================================================================
# Inputs
# ============================================================================

foreach variable {CLOCK_DEF CLOCK_SPEF_SS CLOCK_SPEF_TT CLOCK_SPEF_FF CLOCK_DIR OPENROAD} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {CLOCK_DEF CLOCK_SPEF_SS CLOCK_SPEF_TT CLOCK_SPEF_FF} {
  if {![file readable $::env($variable)]} {
    fail "no input file $::env($variable)"
  }
}
file mkdir $::env(CLOCK_DIR)

if {[info exists ::env(CLOCK_MACRO_LEAD_PS)]} {
  set macro_lead_ps $::env(CLOCK_MACRO_LEAD_PS)
}
lassign $macro_lead_ps lead_low lead_high
if {[llength $macro_lead_ps] != 2 || ![string is double -strict $lead_low] || ![string is double -strict $lead_high]
    || $lead_low > $lead_high} {
  fail "the macro lead bound '$macro_lead_ps' is not two rising numbers in ps"
}

# Bound on each table read pin's lead over its own bank's newest_entry
# registers; without it the table is listed only
set table_lead_ps {}
if {[info exists ::env(CLOCK_TABLE_LEAD_PS)] && [string trim $::env(CLOCK_TABLE_LEAD_PS)] ne ""} {
  set table_lead_ps $::env(CLOCK_TABLE_LEAD_PS)
  lassign $table_lead_ps table_low table_high
  if {[llength $table_lead_ps] != 2 || ![string is double -strict $table_low] || ![string is double -strict $table_high]
      || $table_low > $table_high} {
    fail "the table lead bound '$table_lead_ps' is not two rising numbers in ps"
  }
}

# ============================================================================
# Measurement
# ============================================================================

# One session a corner and mode, so that no corner's delays leak into
# another's
set header "clock\tcorner\tmode\tsinks\tmacro_sinks\tmean_ps\tmin_ps\tmax_ps\tskew_ps\tearliest\tlatest\tunclocked\tno_rise"
set macro_header "pin\tcorner\tmode\tclock\tarrival_ps\tregister_mean_ps\tlead_ps\tslew_ps\tslew_limit_ps\tmux\tdomain\tgates\tgate_drives\tpath"
set rows [dict create]
set macro_rows [dict create]
set faults {}
foreach corner $corners {
  foreach {mode clocks} $mode_clocks {
    set table $::env(CLOCK_DIR)/${corner}_$mode.tsv
    set macro_table $::env(CLOCK_DIR)/${corner}_${mode}_macro.tsv
    set log   $::env(CLOCK_DIR)/${corner}_$mode.log
    file delete $table $macro_table
    set ::env(CLOCK_SPEF)   $::env(CLOCK_SPEF_[string toupper $corner])
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_MODE)   $mode
    set ::env(CLOCK_OUT)    $table
    set ::env(CLOCK_MACRO_OUT) $macro_table
    if {[catch {exec {*}$::env(OPENROAD) scripts/clock_tree_measure.tcl > $log 2>@1}]} {
      set reason ""
      catch {
        set file [open $log]
        foreach line [split [read $file] \n] {
          if {[regexp {^clock tree: error: (.*)$} $line -> text] || [regexp {^Error: (.*)$} $line -> text]} {
            set reason ": $text"
          }
        }
        close $file
      }
      fail "the $corner $mode measurement stopped$reason, see $log"
    }
    foreach path [list $table $macro_table] {
      if {![file readable $path]} {
        fail "the $corner $mode measurement wrote no [file tail $path], see $log"
      }
    }

    set file [open $table]
    gets $file line
    if {$line ne $header} {
      fail "$table has the header '$line'"
    }
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 13} {
        fail "$table line not understood: $line"
      }
      lassign $fields clock row_corner row_mode sinks macros mean low high skew earliest latest unclocked no_rise
      foreach value [list $sinks $macros $unclocked $no_rise] {
        if {![string is integer -strict $value]} {
          fail "$table line not understood: $line"
        }
      }
      foreach value [list $mean $low $high $skew] {
        if {![string is double -strict $value]} {
          fail "$table line not understood: $line"
        }
      }
      if {$row_corner ne $corner || $row_mode ne $mode} {
        fail "$table holds a row of $row_corner $row_mode"
      }
      if {$unclocked > 0 || $no_rise > 0} {
        note "$unclocked sinks without a clock and $no_rise without a rising arrival in $mode mode, see $::env(CLOCK_DIR)/*_$mode.log" $corner
      }
      dict set rows $clock,$corner [list $sinks $macros $mean $skew $earliest $latest]
    }
    close $file
    foreach clock $clocks {
      if {![dict exists $rows $clock,$corner]} {
        fail "the $corner $mode measurement has no row for $clock"
      }
    }

    # Register-file clock pins
    set file [open $macro_table]
    gets $file line
    if {$line ne $macro_header} {
      fail "$macro_table has the header '$line'"
    }
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] != 14} {
        fail "$macro_table line not understood: $line"
      }
      lassign $fields pin row_corner row_mode clock arrival mean lead slew limit mux domain gates gate_drives path
      foreach value [list $arrival $mean $lead $slew] {
        if {$value ne "-" && ![string is double -strict $value]} {
          fail "$macro_table line not understood: $line"
        }
      }
      if {![string is double -strict $limit] || ![string is integer -strict $gates] || $gate_drives ni {0 1}} {
        fail "$macro_table line not understood: $line"
      }
      if {$row_corner ne $corner || $row_mode ne $mode} {
        fail "$macro_table holds a row of $row_corner $row_mode"
      }
      dict set macro_rows $mode $pin $corner $fields
    }
    close $file
    if {![dict exists $macro_rows $mode]} {
      fail "the $corner $mode measurement found no macro clock pins, see $log"
    }
  }
}

# One table of every macro clock pin, by mode, pin and corner
set file [open $::env(CLOCK_DIR)/macro_pins.tsv w]
puts $file $macro_header
dict for {mode pins} $macro_rows {
  dict for {pin by_corner} $pins {
    foreach corner $corners {
      if {![dict exists $by_corner $corner]} {
        fail "$pin has no $corner $mode row"
      }
      puts $file [join [dict get $by_corner $corner] \t]
    }
  }
}
close $file

# ============================================================================
# Table read pins against their own registers
# ============================================================================

# The newest_entry registers of each bank capture its table's read data,
# so the read pin's lead over their mean is measured at SS in func mode
# in a session of its own, by clk_core's sink groups.
set groups_table $::env(CLOCK_DIR)/sink_groups.tsv
set groups_log   $::env(CLOCK_DIR)/sink_groups.log
set ::env(SINK_GROUPS_DEF)    $::env(CLOCK_DEF)
set ::env(SINK_GROUPS_SPEF)   $::env(CLOCK_SPEF_SS)
set ::env(SINK_GROUPS_REPORT) $::env(CLOCK_DIR)/sink_groups.txt
set ::env(SINK_GROUPS_TABLE)  $groups_table
if {[catch {exec {*}$::env(OPENROAD) scripts/clock_sink_groups.tcl > $groups_log 2>@1}]} {
  set reason ""
  catch {
    set file [open $groups_log]
    foreach line [split [read $file] \n] {
      if {[regexp {^sink groups: error: (.*)$} $line -> text] || [regexp {^Error: (.*)$} $line -> text]} {
        set reason ": $text"
      }
    }
    close $file
  }
  fail "the SS sink group measurement stopped$reason, see $groups_log"
}
if {![file readable $groups_table]} {
  fail "the SS sink group measurement wrote no [file tail $groups_table], see $groups_log"
}

set group_rows [dict create]
set file [open $groups_table]
set groups_header ""
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {$groups_header eq ""} {
    set groups_header $line
    if {$groups_header ne "group\tkind\tsinks\tmean_ps\tmin_ps\tmax_ps\tmedian_sink\tmedian_ps\tlevels\troute_um\tlow_um"} {
      fail "$groups_table has the header '$groups_header'"
    }
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 11} {
    fail "$groups_table line not understood: $line"
  }
  lassign $fields group - count group_mean - - median median_arrival
  if {![string is integer -strict $count] || ![string is double -strict $group_mean] || ![string is double -strict $median_arrival]} {
    fail "$groups_table line not understood: $line"
  }
  dict set group_rows $group [list $count $group_mean $median $median_arrival]
}
close $file

# Banks as the layout has them: one row of read pin per table macro
set banks {}
dict for {group row} $group_rows {
  if {[regexp {^bank (\d+) read pin$} $group -> bank]} {
    lappend banks $bank
  }
}
set banks [lsort -integer $banks]
if {[llength $banks] == 0} {
  fail "the SS sink group measurement found no table read pin, see $groups_log"
}
set table_pins [lsearch -all -inline -regexp [dict keys [dict get $macro_rows func]] {^g_bank\[\d+\]\.}]
if {[llength $table_pins] != 2 * [llength $banks]} {
  fail "[llength $banks] banks by their read pins, but [llength $table_pins] table clock pins in the macro table"
}

set table_leads {}
foreach bank $banks {
  if {![dict exists $group_rows "bank $bank newest_entry"]} {
    fail "bank $bank has no newest_entry registers among clk_core's sinks, see $groups_log"
  }
  lassign [dict get $group_rows "bank $bank read pin"] - - pin arrival
  lassign [dict get $group_rows "bank $bank newest_entry"] registers mean
  if {![dict exists $macro_rows func $pin ss]} {
    fail "read pin $pin of bank $bank is not in the macro table"
  }
  set listed [lindex [dict get $macro_rows func $pin ss] 4]
  if {![string is double -strict $listed] || abs($listed - $arrival) > 0.15} {
    fail "read pin $pin arrives at $arrival ps among the sink groups but $listed ps in the macro table"
  }
  lappend table_leads [list $bank $pin $arrival $mean $registers [expr {$mean - $arrival}]]
}

set leads [lmap row $table_leads { lindex $row 5 }]
set table_range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
if {[llength $table_lead_ps]} {
  set outside {}
  foreach row $table_leads {
    lassign $row bank - - - - lead
    if {$lead < $table_low || $lead > $table_high} {
      lappend outside [format "bank %d %.1f" $bank $lead]
    }
  }
  if {[llength $outside]} {
    lappend faults [format "%d of %d table read pins outside the lead bound of %g to %g ps on their own newest_entry mean at SS (%s)" \
      [llength $outside] [llength $banks] $table_low $table_high [pin_list $outside]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

set worst_skew -1.0
set worst_gap  -1.0
foreach corner $corners {
  foreach clock {clk_core clk_atb clk_ring scan_clk} {
    lassign [dict get $rows $clock,$corner] sinks macros mean skew earliest latest
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_skew_at "$clock [string toupper $corner]"
    }
    if {$skew > $skew_limit_ps} {
      lappend faults [format "%s skew %.0f ps at %s (%s to %s)" $clock $skew [string toupper $corner] $earliest $latest]
    }
    set mean_of($clock) $mean
  }
  if {$corner eq "ss"} {
    foreach clock {clk_core clk_atb} {
      if {$mean_of($clock) > $insertion_limit_ps} {
        lappend faults [format "%s mean insertion %.0f ps at SS" $clock $mean_of($clock)]
      }
    }
  }
  set gap [expr {abs($mean_of(clk_core) - $mean_of(clk_atb))}]
  if {$gap > $worst_gap} {
    set worst_gap $gap
    set worst_gap_at [string toupper $corner]
  }
  if {$gap > $match_limit_ps} {
    lappend faults [format "clk_core and clk_atb means %.0f ps apart at %s" $gap [string toupper $corner]]
  }
  lappend means [format "%s %.0f/%.0f" [string toupper $corner] $mean_of(clk_core) $mean_of(clk_atb)]
}

# ============================================================================
# Register-file clock pins
# ============================================================================

set worst_slew -1.0
set ss_leads {}
set gated 0
set steep [dict create]
dict for {mode pins} $macro_rows {
  foreach corner $corners {
    set counts [dict create]
    set unclocked {}
    set no_rise {}
    set outside {}
    set gate_driven {}
    set no_mux {}
    set off_domain {}
    dict for {pin by_corner} $pins {
      lassign [dict get $by_corner $corner] pin - - clock arrival mean lead slew limit mux domain gates gate_drives
      if {$clock eq "-"} {
        lappend unclocked $pin
        continue
      }
      dict incr counts $clock
      if {$arrival eq "-"} {
        lappend no_rise $pin
      }
      if {$mode eq "func" && $corner eq "ss"} {
        if {$lead eq "-" || $lead < $lead_low || $lead > $lead_high} {
          lappend outside "$pin $lead"
        }
        if {$lead ne "-"} {
          lappend ss_leads $lead
        }
      }
      # Shift mode drives the same nets, so slews are judged in func mode
      if {$mode eq "func"} {
        if {$slew eq "-" || $slew > $limit} {
          if {![dict exists $steep $pin] || $slew eq "-" || $slew > [lindex [dict get $steep $pin] 0]} {
            dict set steep $pin [list $slew $limit [string toupper $corner]]
          }
        }
        if {$slew ne "-" && $slew > $worst_slew} {
          set worst_slew $slew
          set worst_slew_limit $limit
        }
      }
      if {$gate_drives} {
        lappend gate_driven $pin
      }
      if {$mux eq "-"} {
        lappend no_mux $pin
      } elseif {$mode eq "func" && $domain ne $clock} {
        lappend off_domain "$pin ($clock from the $domain mux)"
      }
      if {$mode eq "func" && $corner eq "ss" && $gates > 0} {
        incr gated
      }
    }

    dict for {clock expected} [dict get $macro_pin_counts $mode] {
      set count [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
      if {$count < $expected} {
        note "$clock reaches [pin_count $count] in $mode mode, not $expected" $corner
      }
    }
    if {[llength $unclocked]} {
      note "[pin_count [llength $unclocked]] without a clock in $mode mode ([pin_list $unclocked])" $corner
    }
    if {[llength $no_rise]} {
      note "[pin_count [llength $no_rise]] without a rising arrival in $mode mode ([pin_list $no_rise])" $corner
    }
    if {[llength $outside]} {
      note [format "%s outside the lead bound of %g to %g ps on the register mean (%s)" \
        [pin_count [llength $outside]] $lead_low $lead_high [pin_list $outside]] $corner
    }
    if {[llength $gate_driven]} {
      note "a clock gate drives [pin_count [llength $gate_driven]] with no buffer between ([pin_list $gate_driven])" $corner
    }
    if {[llength $no_mux]} {
      note "no clock mux found on the path of [pin_count [llength $no_mux]] in $mode mode ([pin_list $no_mux])" $corner
    }
    if {[llength $off_domain]} {
      note "[pin_count [llength $off_domain]] on another domain's mux ([pin_list $off_domain])" $corner
    }
  }
}
if {[dict size $steep]} {
  set shown [lmap {pin figures} $steep { format "%s %s of %s ps at %s" $pin {*}$figures }]
  lappend faults "[pin_count [dict size $steep]] over the slew limit ([pin_list $shown])"
}

# Scan shift must reach every register-file clock pin that the netlist has
set macro_total [dict size [dict get $macro_rows func]]
foreach corner $corners {
  set missing {}
  dict for {pin by_corner} [dict get $macro_rows shift] {
    lassign [dict get $by_corner $corner] - - - clock arrival
    if {$clock ne "scan_clk" || $arrival eq "-"} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    note "[llength $missing] of $macro_total macro clock pins missing from scan_clk's sinks in shift mode ([pin_list $missing])" $corner
  }
}
foreach pin [dict keys [dict get $macro_rows func]] {
  if {![dict exists $macro_rows shift $pin]} {
    note "$pin measured in func mode but not in shift mode" ss
  }
}
dict for {text at} $repeated_faults {
  lappend faults "$text at [join $at /]"
}

# ============================================================================
# Register-file clock pin listing
# ============================================================================

puts "Register-file clock pins in func mode: arrival, lead on the domain's register mean and slew in ps"
puts [format "%-44s %-9s %-20s %-20s %-20s %s" pin clock "SS arr/lead/slew" "TT arr/lead/slew" "FF arr/lead/slew" "cells from the mux output"]
dict for {pin by_corner} [dict get $macro_rows func] {
  set figures {}
  foreach corner $corners {
    lassign [dict get $by_corner $corner] - - - clock arrival - lead slew
    lappend figures "$arrival/$lead/$slew"
  }
  lassign [dict get $by_corner ss] - - - clock - - - - - mux - - - path
  puts [format "%-44s %-9s %-20s %-20s %-20s %s: %s" $pin $clock {*}$figures $mux $path]
}
puts ""
puts "Register-file clock pins among scan_clk's sinks in shift mode, arrival in ps at SS/TT/FF"
dict for {pin by_corner} [dict get $macro_rows shift] {
  set figures {}
  foreach corner $corners {
    lassign [dict get $by_corner $corner] - - - clock arrival
    lappend figures [expr {$clock eq "scan_clk" ? $arrival : "missing"}]
  }
  puts [format "  %-44s %s" $pin [join $figures /]]
}
puts ""

puts "Table read pins against their own bank's newest_entry registers at SS in func mode, ps"
puts [format "%-5s %-44s %8s %13s %9s %6s" bank "read pin" arrival "register mean" registers lead]
foreach row $table_leads {
  puts [format "%-5d %-44s %8.1f %13.1f %9d %6.1f" {*}$row]
}
puts [format "table read pin lead: %d banks, %s, %s, table %s" [llength $banks] $table_range \
  [expr {[llength $table_lead_ps] ? "bound $table_low to $table_high" : "no bound set"}] $::env(CLOCK_DIR)/sink_groups.txt]
puts ""

if {[llength $ss_leads]} {
  set lead_range [format "%.0f to %.0f ps" [tcl::mathfunc::min {*}$ss_leads] [tcl::mathfunc::max {*}$ss_leads]]
} else {
  set lead_range "none"
}
set slew_figure [expr {$worst_slew < 0 ? "none" : [format "%.0f/%.0f ps" $worst_slew $worst_slew_limit]}]
puts [format "macro clock pins: %d in the netlist, %d behind a clock gate, SS lead %s (bound %g to %g), worst slew against limit %s, table %s" \
  $macro_total $gated $lead_range $lead_low $lead_high $slew_figure $::env(CLOCK_DIR)/macro_pins.tsv]

set sink_counts [lmap clock {clk_core clk_atb clk_ring scan_clk} {
  lassign [dict get $rows $clock,ss] sinks macros
  format "%s %d (%d macro)" $clock $sinks $macros
}]
set figure [format "worst skew %.0f ps (%s), clk_core/clk_atb mean insertion %s ps, worst gap %.0f ps (%s); sinks %s; macro pin lead %s at SS, slew %s" \
  $worst_skew $worst_skew_at [join $means {, }] $worst_gap $worst_gap_at [join $sink_counts {, }] $lead_range $slew_figure]
if {[llength $faults]} {
  puts "CHECK clock-tree FAIL $figure; [join $faults {; }]"
  exit 1
}
puts "CHECK clock-tree PASS $figure"
