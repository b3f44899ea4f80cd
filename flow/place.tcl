# ============================================================================
# place.tcl
# Global placement, scan chains, port buffers and repair
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/2_6_scan.odb
read_sdc $flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Engine regions
# ----------------------------------------------------------------------------

# Plain timing-driven placement left four of the eight bank engines across
# the table column from their own macro's pins. Each engine's cells are
# held to a region on its macro's pin side, as tall as the macro and as
# wide as the engine needs at the engine density.
set units {}
set unit_file [open $unit_area]
gets $unit_file
while {[gets $unit_file line] >= 0} {
  lappend units [lindex [split $line \t] 0]
}
close $unit_file

set engine_macro [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      dict set engine_macro $unit $inst
    }
  }
}

set engine_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [string map {\\ ""} [$inst getName]]
  set dot [string first . $name]
  while {$dot > 0} {
    set prefix [string range $name 0 [expr {$dot - 1}]]
    if {[dict exists $engine_macro $prefix]} {
      dict lappend engine_cells $prefix $inst
      break
    }
    set dot [string first . $name [expr {$dot + 1}]]
  }
}

lassign $macro_keepout keepout_x keepout_y
set core [$block getCoreArea]
dict for {unit macro} $engine_macro {
  set area 0.0
  foreach inst [dict get $engine_cells $unit] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set box    [$macro getBBox]
  set height [expr {double([$box dy]) / $dbu}]
  set width  [expr {$area / ($engine_density * $height)}]
  if {[$macro getOrient] in {R0 MX}} {
    set right [expr {double([$box xMin]) / $dbu - $keepout_x}]
    set left  [expr {max($right - $width, double([$core xMin]) / $dbu)}]
  } else {
    set left  [expr {double([$box xMax]) / $dbu + $keepout_x}]
    set right [expr {min($left + $width, double([$core xMax]) / $dbu)}]
  }

  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region \
    [expr {round($left * $dbu)}] [$box yMin] [expr {round($right * $dbu)}] [$box yMax]
  $region setRegionType INCLUSIVE
  foreach inst [dict get $engine_cells $unit] {
    $region addInst $inst
  }
  puts [format "engine region %s: %d cells, %.1f um2, %.2f to %.2f um" \
    $unit [llength [dict get $engine_cells $unit]] $area $left $right]
}

# ----------------------------------------------------------------------------
# Capture columns
# ----------------------------------------------------------------------------

# In slot order, placement alone left some capture registers up to 114 um
# from their commit pins, drawn toward the logic of other slots. The
# registers that each group of commit pins feeds directly are held to a
# column at the west edge, as tall as the group's pins and as wide as the
# registers need at the capture density.
set commit_pins {}
foreach bterm [$block getBTerms] {
  if {[string match cmt_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend commit_pins [list [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] $bterm]
  }
}
set commit_pins [lsort -real -index 0 $commit_pins]

# Groups are split where the plan leaves empty places between them
set groups {}
set group {}
foreach pin $commit_pins {
  if {[llength $group] && [lindex $pin 0] - [lindex $group end 0] > 1.5 * $commit_pitch} {
    lappend groups $group
    set group {}
  }
  lappend group $pin
}
lappend groups $group

set core_left [expr {double([$core xMin]) / $dbu}]
foreach group $groups {
  set low  [expr {[lindex $group 0 0] - $commit_pitch / 2}]
  set high [expr {[lindex $group end 0] + $commit_pitch / 2}]
  set flops {}
  set area 0.0
  set widest 0.0
  foreach pin $group {
    set net [[lindex $pin 1] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] ne "D" || ![$master isSequential]} continue
      lappend flops $inst
      set width  [expr {double([$master getWidth]) / $dbu}]
      set area   [expr {$area + $width * [$master getHeight] / $dbu}]
      set widest [expr {max($widest, $width)}]
    }
  }
  if {[llength $flops] == 0} continue
  set width [expr {max($area / ($capture_density * ($high - $low)), $widest)}]

  set name   [format "capture_%.0f" $low]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] [expr {round($low * $dbu)}] \
    [expr {round(($core_left + $width) * $dbu)}] [expr {round($high * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach inst $flops {
    $region addInst $inst
  }
  puts [format "capture column %s: %d registers, %.1f um2, %.2f um wide, %.2f to %.2f um" \
    $name [llength $flops] $area $width $low $high]
}

# ----------------------------------------------------------------------------
# East fence
# ----------------------------------------------------------------------------

# Where a lone table column stands west of the east region, timing-driven
# placement spread the packer and group assembly west across it, and the
# nets back over the column overflowed its only free horizontal layer
# (M6). A level may hold the east units to the region east of the last
# column for global placement. The fence goes before repair, since
# repair, tree and hold buffers join no region and the legaliser would
# push them out of it.
if {$east_fence} {
  set fence_left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} {
      set fence_left [expr {max($fence_left, [[$inst getBBox] xMax] + round($keepout_x * $dbu))}]
    }
  }
  set fence [odb::dbRegion_create $block east_units]
  odb::dbBox_create $fence $fence_left [$core yMin] [$core xMax] [$core yMax]
  $fence setRegionType INCLUSIVE
  set fenced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] ne "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    set unit [lindex [split $name .] 0]
    if {[string first . $name] < 0} continue
    foreach pattern $east_units {
      if {[string match $pattern $unit]} {
        $fence addInst $inst
        incr fenced
        break
      }
    }
  }
  puts [format "east fence: %d cells from %.2f um" $fenced [expr {double($fence_left) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven \
  -density     $place_density \
  -random_seed $place_seed

if {$east_fence} {
  odb::dbRegion_destroy $fence
}

write_db  $layout_dir/3_1_global.odb
write_def $layout_dir/3_1_global.def

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Sign-off wants a buffer on every switching port. Timing repair may take
# a port buffer out or replace it (run 36 lost rst_core_n's behind the
# tree), so the buffer on each port's net is held as it is, whether the
# port buffering or the placer's own repair put it there.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers held"

repair_design
detailed_placement

# Setup at both corners, with the margin that the tree and the router's
# wires will take. Repair before legal places saw only a few ends of the
# C4 return select (-6 ps where the legal design read -104 ps), so it runs
# on the legalised design.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
check_placement -verbose

write_db  $layout_dir/3_2_place.odb
write_def $layout_dir/3_2_place.def
write_verilog $layout_dir/3_2_place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

report_checks -corner slow -path_delay max -group_path_count 5 > $report_dir/3_place_setup.txt
report_design_area > $report_dir/3_place_area.txt

# Worst slack and total negative slack per capture clock at the slow corner
set slack_report [open $report_dir/3_place_slack.tsv w]
puts $slack_report "clock\tworst_ps\ttns_ps\tendpoints"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set worst 1e9
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_group $clock -corner slow -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [sta::time_sta_ui [$end slack]]
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $slack_report [format "%s\t%.1f\t%.1f\t%d" $clock $worst $total $count]
}
close $slack_report

# Placed instances as sign-off counts them: no fill, decap or tap
set counted 0
set counted_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* [$master getName]]} continue
  incr counted
  if {![$master isBlock]} {
    set counted_area [expr {$counted_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set summary [open $report_dir/3_place_summary.txt w]
puts $summary "placed_instances $counted"
puts $summary [format "cell_area_um2 %.1f" $counted_area]
close $summary
