# ============================================================================
# spares.tcl
# Spare gate clusters for metal-only changes
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/3_2_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows, blockages and regions
# ----------------------------------------------------------------------------

# Row pieces by their y, with the sites they hold
set row_pieces [dict create]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [$row getSite]
  dict lappend row_pieces [$box yMin] \
    [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth]]
}
set row_ys     [lsort -integer [dict keys $row_pieces]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The hold-buffer strips are partial blockages that repair fills later, so
# no spare goes there.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Legalisation pushes cells out of a region they do not belong to, so a
# spare that lands in an engine's or a capture column's region joins it.
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_at {x y} {
  foreach entry $::regions {
    lassign $entry region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $region }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Occupied spans of each row
# ----------------------------------------------------------------------------

set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

foreach box $blocked {
  lassign $box x0 y0 x1 y1
  foreach y $row_ys {
    if {$y + $row_height > $y0 && $y < $y1} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}

# A cell may not straddle a region's edge either. The rows across its top
# and bottom edges are closed under it, and its sides split the gaps.
foreach entry $regions {
  lassign $entry region x0 y0 x1 y1
  foreach y $row_ys {
    if {$y + $row_height <= $y0 || $y >= $y1} continue
    if {$y < $y0 || $y + $row_height > $y1} {
      dict lappend occupied $y [list $x0 $x1]
    } else {
      dict lappend occupied $y [list $x0 $x0] [list $x1 $x1]
    }
  }
}

dict for {y spans} $occupied {
  dict set occupied $y [lsort -integer -index 0 $spans]
}

proc on_free_row {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 0 }
  }
  foreach row_y $::row_ys {
    if {$y < $row_y || $y >= $row_y + $::row_height} continue
    foreach piece [dict get $::row_pieces $row_y] {
      lassign $piece x0 x1
      if {$x >= $x0 && $x < $x1} { return 1 }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Free place nearest a point
# ----------------------------------------------------------------------------

# Rows are searched outward from the point, and in each row the gaps
# between placed cells, so the placed design keeps its places.
proc free_place {width x y} {
  set best ""
  set best_cost 1e18
  set candidates [lmap row_y $::row_ys {
    list [expr {abs($row_y + $::row_height / 2.0 - $y)}] $row_y
  }]
  foreach entry [lsort -real -index 0 $candidates] {
    lassign $entry distance row_y
    if {$distance >= $best_cost} break
    set spans [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]
    foreach piece [dict get $::row_pieces $row_y] {
      lassign $piece left right orient site
      set start $left
      foreach span [concat $spans [list [list $right $right]]] {
        lassign $span span_left span_right
        if {$span_right <= $start} continue
        set end [expr {min($span_left, $right)}]
        set low  [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
        set high [expr {$left + (($end - $width - $left) / $site) * $site}]
        if {$low <= $high} {
          set want [expr {$left + round(($x - $width / 2.0 - $left) / $site) * $site}]
          set place [expr {min(max($want, $low), $high)}]
          set cost [expr {$distance + abs($place + $width / 2.0 - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $place $row_y $orient]
          }
        }
        set start [expr {max($start, $span_right)}]
        if {$start >= $right} break
      }
    }
  }
  return $best
}

proc take_place {x y width} {
  set spans [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
  lappend spans [list $x [expr {$x + $width}]]
  dict set ::occupied $y [lsort -integer -index 0 $spans]
}

# ----------------------------------------------------------------------------
# Clusters on the grid
# ----------------------------------------------------------------------------

# One cluster on the centre of each grid cell that lies on a free row: a
# tie-low cell, then the gates nearest it, every input on the tie.
proc add_spare {name master x y} {
  set width [$master getWidth]
  set place [free_place $width $x $y]
  if {$place eq ""} {
    error "spares: no free place for $name"
  }
  lassign $place left row_y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  take_place $left $row_y $width
  set region [region_at $left $row_y]
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

set core [$block getCoreArea]
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(double([$core dx]) / $dbu / $pitch_x - 1e-6))}]
set rows    [expr {int(ceil(double([$core dy]) / $dbu / $pitch_y - 1e-6))}]

set tie_master [$db findMaster $spare_tie_cell]
set spare_insts {}
set tie_insts {}
set spare_nets {}
set clusters 0
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x * $dbu)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y * $dbu)}]
    if {$x >= [$core xMax] || $y >= [$core yMax] || ![on_free_row $x $y]} {
      incr skipped
      continue
    }
    set base [format "%s_r%02d_c%02d" $spare_prefix $row $column]

    set tie [add_spare ${base}_tie $tie_master $x $y]
    set net [odb::dbNet_create $block ${base}_tie_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    lappend tie_insts $tie
    lappend spare_nets $net

    foreach {kind cell} $spare_cells {
      set inst [add_spare ${base}_$kind [$db findMaster $cell] $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      lappend spare_insts $inst
    }
    incr clusters
  }
}
puts [format "spares: %d clusters of %d gates on a %d by %d grid, %d points off the free rows" \
  $clusters [expr {[llength $spare_cells] / 2}] $columns $rows $skipped]

# Repair and resizing leave the spares and their ties alone
set_dont_touch [get_cells [lmap inst [concat $tie_insts $spare_insts] { $inst getName }]]
set_dont_touch [get_nets [lmap net $spare_nets { $net getName }]]

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

set queried [dict create]
foreach inst [concat $tie_insts $spare_insts] {
  dict set queried [$inst getName] [$inst getLocation]
}

detailed_placement
check_placement -verbose

set moved 0
foreach inst [concat $tie_insts $spare_insts] {
  if {[$inst getLocation] ne [dict get $queried [$inst getName]]} { incr moved }
}
puts "spares: $moved spare cells moved by legalisation"

write_db  $layout_dir/3_3_spares.odb
write_def $layout_dir/3_3_spares.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} continue
  incr counted
}

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/3_3_spares.txt w]
puts $summary "placed_instances $counted"
puts $summary "spare_clusters $clusters"
puts $summary "spare_gates [llength $spare_insts]"
puts $summary "spare_ties [llength $tie_insts]"
puts $summary [format "spare_share_pct %.2f" [expr {100.0 * [llength $spare_insts] / $counted}]]
foreach {kind cell} $spare_cells {
  puts $summary "spare_$kind $cell $clusters"
}
puts $summary "spare_moved $moved"
close $summary
