# ============================================================================
# check_spares.tcl
# Spare gates: share, mix, ties, loads, spread and use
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

# SPARES_START_DEF is optional. When set, it names the layout that a
# metal-only change starts from, and every spare cell must stay as placed
# there.
set start_def ""
if {[info exists ::env(SPARES_START_DEF)] && $::env(SPARES_START_DEF) ne ""} {
  set start_def $::env(SPARES_START_DEF)
  if {![file readable $start_def]} {
    fail "no start DEF $start_def"
  }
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

# ============================================================================
# Used and free
# ============================================================================

proc cluster_name {inst} {
  regsub {_[^_]+$} [$inst getName] {} cluster
  return $cluster
}

# Drivers and loads of a net by name, ports included
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers "port [$bterm getName]"
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend loads "port [$bterm getName]"
    }
  }
  return $loads
}

proc is_tie_net {net} {
  if {[string match ${::spare_prefix}_*_tie_net [$net getName]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] in $::ties} { return 1 }
  }
  return 0
}

# A spare is used once an input leaves its cluster's tie net or its output
# gets a load. An input with no net at all leaves a spare free, and fails
# as floating.
set used {}
set free {}
foreach inst $gates {
  set tie_net [$block findNet [cluster_name $inst]_tie_net]
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] eq "NULL"} continue
    if {[$iterm isInputSignal] && $net ne $tie_net} { set in_use 1 }
    if {[$iterm isOutputSignal] && [llength [net_loads $net]]} { set in_use 1 }
  }
  if {$in_use} {
    lappend used $inst
  } else {
    lappend free $inst
  }
}

set listed {}
foreach inst $used {
  lassign [$inst getLocation] x y
  lappend listed [format "%s %s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
puts [format "spares: %d used, %d free%s" [llength $used] [llength $free] \
  [expr {[llength $listed] ? ": [join $listed {, }]" : ""}]]

# ============================================================================
# Share and mix
# ============================================================================

# The share counts every spare gate, used or free. The mix counts the free
# ones, as a change can only take what is left.
set kinds [dict create]
set used_kinds [dict create]
foreach {kind cell} $spare_cells {
  dict set kinds $cell 0
  dict set used_kinds $cell 0
}
foreach inst $gates {
  set cell [[$inst getMaster] getName]
  if {![dict exists $kinds $cell]} {
    lappend problems "[$inst getName] is a $cell, not a cell of the mix"
    continue
  }
  if {$inst in $used} {
    dict incr used_kinds $cell
  } else {
    dict incr kinds $cell
  }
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
  puts "spares: $count of $cell free, [dict get $used_kinds $cell] used"
  if {$count == 0} {
    lappend problems "no free spare $cell"
  }
}

# ============================================================================
# Ties and loads
# ============================================================================

proc is_spare_gate {inst} {
  expr {[string match ${::spare_prefix}_* [$inst getName]]
        && [[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}}
}

# Each cluster's tie net is driven by its own tie cell alone and shared only
# with spare inputs, with no port on it. A tie net whose gates are all used
# is held to the same.
set clusters [dict create]
foreach inst [concat $gates $ties] {
  dict set clusters [cluster_name $inst] 1
}
foreach cluster [dict keys $clusters] {
  set tie [$block findInst ${cluster}_tie]
  if {$tie eq "NULL" || $tie ni $ties} {
    lappend problems "$cluster has no spare tie cell ${cluster}_tie"
  } else {
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[$net getName] ne "${cluster}_tie_net"} {
        lappend problems "${cluster}_tie drives [$net getName], not ${cluster}_tie_net"
      }
    }
  }

  set net [$block findNet ${cluster}_tie_net]
  if {$net eq "NULL"} continue
  set drivers [net_drivers $net]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_spare_gate [$iterm getInst]]} {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend problems "[$net getName] reaches a port"
  } elseif {[llength [net_loads $net]]
            && ([llength $drivers] != 1 || ![string match ${cluster}_tie/* [lindex $drivers 0]])} {
    lappend problems "[$net getName] is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], not ${cluster}_tie alone"
  } elseif {[llength $others]} {
    lappend problems "[$net getName] also reaches [lindex $others 0]"
  }
}

# Free spares: every input on the cluster's tie net, outputs open or on a
# net of their own
foreach inst $free {
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      lappend problems "$pin floats"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      lappend problems "$pin loads [$net getName]"
    }
  }
}

# Used spares: every input on a driven functional net, the output driving
# at least one load and no other driver on its net
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend problems "$pin of a used spare floats"
      } elseif {[is_tie_net $net]} {
        lappend problems "$pin of a used spare is still on the tie net [$net getName]"
      } elseif {![llength [net_drivers $net]]} {
        lappend problems "$pin of a used spare is on [$net getName], which has no driver"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || ![llength [net_loads $net]]} {
        lappend problems "$pin of a used spare drives no load"
        continue
      }
      set others [lsearch -all -inline -not -exact [net_drivers $net] $pin]
      if {[llength $others]} {
        lappend problems "$pin of a used spare shares [$net getName] with the driver [lindex $others 0]"
      }
    }
  }
}

# ============================================================================
# Spread
# ============================================================================

# The grid is the flow's, from the lower left corner of the rows. Each grid
# cell whose centre lies on a free row (on a row, outside the placement
# blockages of the hold-buffer strips) needs a free spare gate within half
# a pitch of the centre. Free places elsewhere, sampled at a quarter pitch,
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
foreach inst $free {
  set box [$inst getBBox]
  lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set worst ""
if {![llength $places]} {
  lappend problems "no free spare gate to measure the spread from"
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
    lappend problems [format "%d grid cells have no free spare gate within half a pitch (%.3f by %.3f um) of their centre: %s" \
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
  puts [format "spares: %d free samples, the farthest %.2f pitches from a free spare gate" $samples $worst]
  if {[dict size $bare_cells]} {
    lappend problems [format "%d grid cells have free places farther than one pitch (%.3f by %.3f um) from a free spare gate: %s" \
      [dict size $bare_cells] $pitch_x $pitch_y [join [lrange [dict keys $bare_cells] 0 9] " "]]
  }
}

# ============================================================================
# Start layout
# ============================================================================

# Statements are read up to their semicolon, so a component may span lines.
proc def_statement {file} {
  set text ""
  while {[gets $file line] >= 0} {
    append text " " [string trim $line]
    if {[string match "*;" [string trim $line]] || [regexp {^\s*END\s} $line]} {
      return [string trim $text]
    }
  }
  return [string trim $text]
}

# A change on metal keeps every spare gate and tie cell where the start
# layout put it, with the same master and orientation.
set kept ""
if {$start_def ne ""} {
  set orients {N R0 W R90 S R180 E R270 FN MY FW MXR90 FS MX FE MYR90}
  set file [open $start_def]
  set units ""
  set components ""
  set start_cells [dict create]
  while {[set statement [def_statement $file]] ne ""} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)\s*;$} $statement -> units]} continue
    if {![regexp {^COMPONENTS (\d+)\s*;$} $statement -> components]} continue
    while {[set statement [def_statement $file]] ne "END COMPONENTS"} {
      if {$statement eq ""} {
        close $file
        fail "$start_def: the COMPONENTS section has no end"
      }
      if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        close $file
        fail "$start_def: component not understood: $statement"
      }
      if {![string match ${spare_prefix}_* $name]} continue
      if {[regexp {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
        dict set start_cells $name [list $master $x $y $orient]
      } else {
        dict set start_cells $name [list $master "" "" ""]
      }
    }
    break
  }
  close $file
  if {$units eq ""} {
    fail "$start_def has no UNITS DISTANCE MICRONS line before its components"
  }
  if {$components eq ""} {
    fail "$start_def has no COMPONENTS section"
  }
  if {![dict size $start_cells]} {
    fail "$start_def holds no spare cell"
  }

  set scale [expr {double($dbu) / $units}]
  set kept 0
  foreach inst [concat $gates $ties] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      lappend problems "$name is not in the start layout"
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], in the start layout a $master"
      continue
    }
    if {$x eq ""} {
      lappend problems "$name is not placed in the start layout"
      continue
    }
    set x [expr {round($x * $scale)}]
    set y [expr {round($y * $scale)}]
    if {[dict exists $orients $orient]} {
      set orient [dict get $orients $orient]
    }
    lassign [$inst getLocation] final_x final_y
    if {$final_x != $x || $final_y != $y || [$inst getOrient] ne $orient} {
      lappend problems [format "%s is at (%.3f, %.3f) %s, in the start layout at (%.3f, %.3f) %s" \
        $name [expr {double($final_x) / $dbu}] [expr {double($final_y) / $dbu}] [$inst getOrient] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
      continue
    }
    incr kept
  }
  dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
      lappend problems "$name of the start layout is missing"
    }
  }
  puts "spares: $kept of [dict size $start_cells] spare cells of $start_def kept their master and place"
}

# ============================================================================
# Verdict
# ============================================================================

foreach problem $problems {
  puts "spares: $problem"
}
set figure [format "%d spare gates (%d used, %d free), %.2f%% of %d placed instances (%.1f to %.1f%%), %d cells in the mix, %d ties" \
  [llength $gates] [llength $used] [llength $free] $share $counted $share_low_pct $share_high_pct \
  [dict size $kinds] [llength $ties]]
if {$worst ne ""} {
  append figure [format ", farthest free place %.2f pitches away" $worst]
}
if {$kept ne ""} {
  append figure ", $kept kept as in the start layout"
}
if {[llength $problems]} {
  puts "CHECK spares FAIL $figure; [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}], first: [lindex $problems 0]"
  exit 1
}
puts "CHECK spares PASS $figure"
