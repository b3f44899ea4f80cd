# ============================================================================
# check_spares.tcl
# Spare gates: share, mix, ties, loads and spread
# ============================================================================

source flow/settings.tcl

set share_low_pct  0.8
set share_high_pct 1.5

proc fail {text} {
  puts "CHECK spares FAIL $text"
  exit 1
}

# ============================================================================
# Layout
# ============================================================================

if {![info exists ::env(SPARES_DEF)] || $::env(SPARES_DEF) eq ""} {
  fail "SPARES_DEF is not set"
}
if {![file readable $::env(SPARES_DEF)]} {
  fail "no DEF $::env(SPARES_DEF)"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SPARES_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(SPARES_DEF) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Share and mix
# ============================================================================

# Placed instances as the stage reports count them: no fill, decap or tap.
# A spare is a gate named with the prefix; its tie cells are named alike
# and counted apart.
set counted 0
set gates {}
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  incr counted
  if {![string match ${spare_prefix}_* [$inst getName]]} continue
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    lappend ties $inst
  } else {
    lappend gates $inst
  }
}
if {$counted == 0} {
  fail "the layout holds no placed instance"
}

set problems {}
set kinds [dict create]
foreach {kind cell} $spare_cells {
  dict set kinds $cell 0
}
foreach inst $gates {
  set cell [[$inst getMaster] getName]
  if {![dict exists $kinds $cell]} {
    lappend problems "[$inst getName] is a $cell, not a cell of the mix"
    continue
  }
  dict incr kinds $cell
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] is not placed"
  }
}

set share [expr {100.0 * [llength $gates] / $counted}]
puts [format "spares: %d gates and %d ties, %.2f%% of %d placed instances" \
  [llength $gates] [llength $ties] $share $counted]
if {$share < $share_low_pct || $share > $share_high_pct} {
  lappend problems [format "%d spare gates are %.2f%% of %d placed instances, outside %.1f to %.1f%%" \
    [llength $gates] $share $counted $share_low_pct $share_high_pct]
}
dict for {cell count} $kinds {
  puts "spares: $count of $cell"
  if {$count == 0} {
    lappend problems "no spare $cell"
  }
}

# ============================================================================
# Ties and loads
# ============================================================================

proc is_spare_gate {inst} {
  expr {[string match ${::spare_prefix}_* [$inst getName]]
        && [[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}}
}

# Each input is on a net driven by one spare tie cell and shared only with
# other spare inputs, with no port on it.
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$pin floats"
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend problems "$pin is on [$net getName], which reaches a port"
      continue
    }
    set drivers {}
    set others {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other isOutputSignal]} {
        lappend drivers $other_inst
      } elseif {[$other isInputSignal] && ![is_spare_gate $other_inst]} {
        lappend others "[$other_inst getName]/[[$other getMTerm] getName]"
      }
    }
    if {[llength $drivers] != 1} {
      lappend problems "$pin is on [$net getName] with [llength $drivers] drivers"
    } elseif {[set driver [lindex $drivers 0]] ni $ties} {
      lappend problems "$pin is on [$net getName], driven by [$driver getName] ([[$driver getMaster] getName]), not a spare tie cell"
    } elseif {[llength $others]} {
      lappend problems "$pin is on [$net getName], which also reaches [lindex $others 0]"
    }
  }

  # Outputs stay open, or on a net of their own
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] loads [$net getName]"
    }
  }
}

# ============================================================================
# Spread
# ============================================================================

# The grid is the flow's, from the lower left corner of the rows. Each grid
# cell whose centre lies on a free row (on a row, outside the placement
# blockages of the hold-buffer strips) needs a spare gate within half a
# pitch of the centre. Free places elsewhere, sampled at a quarter pitch,
# need one within a pitch. Distances are taken in x and y apart, in pitches.
lassign $spare_pitch pitch_x pitch_y
set left  1e18
set lower 1e18
set right -1e18
set upper -1e18
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set left  [expr {min($left, [$box xMin])}]
  set lower [expr {min($lower, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set upper [expr {max($upper, [$box yMax])}]
}
if {![llength $row_boxes]} {
  fail "the layout has no rows"
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set places {}
foreach inst $gates {
  set box [$inst getBBox]
  lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set worst ""
if {![llength $places]} {
  lappend problems "no spare gate to measure the spread from"
} else {
  set reach_x [expr {$pitch_x * $dbu}]
  set reach_y [expr {$pitch_y * $dbu}]

  proc nearest_spare {x y} {
    set nearest 1e18
    foreach place $::places {
      lassign $place spare_x spare_y
      set distance [expr {max(abs($spare_x - $x) / $::reach_x, abs($spare_y - $y) / $::reach_y)}]
      set nearest [expr {min($nearest, $distance)}]
    }
    return $nearest
  }

  set columns [expr {int(ceil(($right - $left) / $reach_x - 1e-6))}]
  set rows    [expr {int(ceil(($upper - $lower) / $reach_y - 1e-6))}]
  set centres 0
  set empty_cells {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $reach_x}]
      set y [expr {$lower + ($row + 0.5) * $reach_y}]
      if {$x >= $right || $y >= $upper || ![inside $x $y $row_boxes] || [inside $x $y $blocked]} continue
      incr centres
      if {[nearest_spare $x $y] > 0.5} {
        lappend empty_cells [format "r%02d_c%02d" $row $column]
      }
    }
  }
  puts "spares: $centres of $columns by $rows grid cells have their centre on a free row"
  if {[llength $empty_cells]} {
    lappend problems [format "%d grid cells have no spare gate within half a pitch (%.3f by %.3f um) of their centre: %s" \
      [llength $empty_cells] $pitch_x $pitch_y [join [lrange $empty_cells 0 9] " "]]
  }

  set step_x  [expr {$reach_x / 4.0}]
  set step_y  [expr {$reach_y / 4.0}]
  set samples 0
  set worst   0.0
  set bare_cells [dict create]
  for {set y [expr {$lower + $step_y / 2}]} {$y < $upper} {set y [expr {$y + $step_y}]} {
    for {set x [expr {$left + $step_x / 2}]} {$x < $right} {set x [expr {$x + $step_x}]} {
      if {![inside $x $y $row_boxes] || [inside $x $y $blocked]} continue
      incr samples
      set nearest [nearest_spare $x $y]
      set worst [expr {max($worst, $nearest)}]
      if {$nearest > 1.0} {
        set cell [format "r%02d_c%02d" [expr {int(($y - $lower) / $reach_y)}] [expr {int(($x - $left) / $reach_x)}]]
        dict incr bare_cells $cell
      }
    }
  }
  if {$samples == 0} {
    fail "no free place on the rows"
  }
  puts [format "spares: %d free samples, the farthest %.2f pitches from a spare gate" $samples $worst]
  if {[dict size $bare_cells]} {
    lappend problems [format "%d grid cells have free places farther than one pitch (%.3f by %.3f um) from a spare gate: %s" \
      [dict size $bare_cells] $pitch_x $pitch_y [join [lrange [dict keys $bare_cells] 0 9] " "]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach problem $problems {
  puts "spares: $problem"
}
set figure [format "%d spare gates, %.2f%% of %d placed instances (%.1f to %.1f%%), %d cells in the mix, %d ties" \
  [llength $gates] $share $counted $share_low_pct $share_high_pct [dict size $kinds] [llength $ties]]
if {$worst ne ""} {
  append figure [format ", farthest free place %.2f pitches away" $worst]
}
if {[llength $problems]} {
  puts "CHECK spares FAIL $figure; [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}], first: [lindex $problems 0]"
  exit 1
}
puts "CHECK spares PASS $figure"
