# ============================================================================
# floorplan.tcl
# Outline from the netlist's area, rows and tracks
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_verilog $netlist
link_design $design
read_sdc $flow_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------

# Flops count at the size of their scan twins, which the swap puts in after
# the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]
      && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is aspect times as high as wide, long side west, and the margin
# around the core carries the pins. A frozen outline gives the core.
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area  [expr {($cell_area + $macro_area) / $utilisation}]
  set margin_sum [expr {2 * $core_margin * (1 + $aspect)}]
  set die_width  [expr {($margin_sum + sqrt($margin_sum ** 2 - 4 * $aspect * (4 * $core_margin ** 2 - $core_area))) / (2 * $aspect)}]
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$aspect * $die_width - 2 * $core_margin}]
}

foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set row_height  [expr {double([$site_master getHeight]) / $dbu}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

file mkdir $layout_dir
write_db  $layout_dir/2_1_floorplan.odb
write_def $layout_dir/2_1_floorplan.def
