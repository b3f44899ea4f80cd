# ============================================================================
# check_clock_tree.tcl
# Skew and insertion of every clock at every corner
# ============================================================================

set skew_limit_ps      80.0
set insertion_limit_ps 350.0
set match_limit_ps     40.0

set corners {ss tt ff}
set mode_clocks {
  func  {clk_core clk_atb clk_ring}
  shift {scan_clk}
}

proc fail {text} {
  puts "CHECK clock-tree FAIL $text"
  exit 1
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

# ============================================================================
# Measurement
# ============================================================================

# One session a corner and mode, so that no corner's delays leak into
# another's
set header "clock\tcorner\tmode\tsinks\tmacro_sinks\tmean_ps\tmin_ps\tmax_ps\tskew_ps\tearliest\tlatest\tunclocked\tno_rise"
set rows [dict create]
foreach corner $corners {
  foreach {mode clocks} $mode_clocks {
    set table $::env(CLOCK_DIR)/${corner}_$mode.tsv
    set log   $::env(CLOCK_DIR)/${corner}_$mode.log
    file delete $table
    set ::env(CLOCK_SPEF)   $::env(CLOCK_SPEF_[string toupper $corner])
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_MODE)   $mode
    set ::env(CLOCK_OUT)    $table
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
    if {![file readable $table]} {
      fail "the $corner $mode measurement wrote no table, see $log"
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
        fail "$corner $mode: $unclocked sinks without a clock and $no_rise without a rising arrival, see $log"
      }
      dict set rows $clock,$corner [list $sinks $macros $mean $skew $earliest $latest]
    }
    close $file
    foreach clock $clocks {
      if {![dict exists $rows $clock,$corner]} {
        fail "the $corner $mode measurement has no row for $clock"
      }
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set faults {}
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

set sink_counts [lmap clock {clk_core clk_atb clk_ring scan_clk} {
  lassign [dict get $rows $clock,ss] sinks macros
  format "%s %d (%d macro)" $clock $sinks $macros
}]
set figure [format "worst skew %.0f ps (%s), clk_core/clk_atb mean insertion %s ps, worst gap %.0f ps (%s); sinks %s" \
  $worst_skew $worst_skew_at [join $means {, }] $worst_gap $worst_gap_at [join $sink_counts {, }]]
if {[llength $faults]} {
  puts "CHECK clock-tree FAIL $figure; [join $faults {; }]"
  exit 1
}
puts "CHECK clock-tree PASS $figure"
