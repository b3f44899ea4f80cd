# ============================================================================
# macros.tcl
# Table columns, packet buffer and hold-buffer strips
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/2_1_floorplan.odb
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]
set site_width  [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set tables  {}
set buffers {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $table_master  { lappend tables  [$inst getName] } \
    $buffer_master { lappend buffers [$inst getName] }
}
set tables  [lsort -dictionary $tables]
set buffers [lsort -dictionary $buffers]

set table_size [[$block findInst [lindex $tables 0]] getMaster]
set macro_width  [expr {double([$table_size getWidth]) / $dbu}]
set macro_height [expr {double([$table_size getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Columns of at most column_limit macros, the banks shared out evenly in
# order: 7 and 8 banks give two columns, 12 give three of four. Columns
# stand in back to back pairs, A with its pins west and B mirrored with its
# pins east, and an odd last column faces west.
set columns [expr {int(ceil([llength $tables] / double($column_limit)))}]
set column_of {}
set first 0
for {set column 0} {$column < $columns} {incr column} {
  set size [expr {[llength $tables] / $columns + ($column < [llength $tables] % $columns)}]
  dict set column_of $column [lrange $tables $first [expr {$first + $size - 1}]]
  incr first $size
}

# A block is a pair or the odd last column; regions lie between blocks.
set blocks [expr {int(ceil($columns / 2.0))}]
proc column_region {column} {
  expr {$column / 2 + $column % 2}
}

# ----------------------------------------------------------------------------
# Region areas
# ----------------------------------------------------------------------------

# Regions run west to east between the blocks: the west region, one
# between each two blocks, and the east region. A bank engine goes to the
# pin side of its macro's column: column A (even) faces the region before
# its block, column B the region after it.
set unit_file [open $unit_area]
gets $unit_file
set unit_list {}
while {[gets $unit_file line] >= 0} {
  lassign [split $line \t] unit cells area
  dict set unit_list $unit $area
}
close $unit_file

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set regions [expr {$blocks + 1}]
for {set region 0} {$region < $regions} {incr region} {
  set region_area($region) 0.0
}
set shared_area 0.0
dict for {unit area} $unit_list {
  set region ""
  dict for {column names} $column_of {
    foreach name $names {
      if {[string first "$unit." [string map {\\ ""} $name]] == 0} {
        set region [column_region $column]
      }
    }
  }
  if {$region eq ""} {
    if {[matches $unit $west_units]} {
      set region 0
    } elseif {[matches $unit $east_units]} {
      set region [expr {$regions - 1}]
    }
  }
  if {$region eq ""} {
    set shared_area [expr {$shared_area + $area}]
  } else {
    set region_area($region) [expr {$region_area($region) + $area}]
  }
}

# Units named nowhere (the top's own glue, the ring node, synchronisers)
# share out in proportion.
set listed_area 0.0
for {set region 0} {$region < $regions} {incr region} {
  set listed_area [expr {$listed_area + $region_area($region)}]
}
for {set region 0} {$region < $regions} {incr region} {
  set region_area($region) [expr {$region_area($region) * (1 + $shared_area / $listed_area)}]
}

# ----------------------------------------------------------------------------
# Hold-buffer strips
# ----------------------------------------------------------------------------

# Room beside the pins of each column for hold buffers on every switching
# macro input: so many buffers an input, at the strip's free share.
set buffer_master_cell [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {double([$buffer_master_cell getWidth]) * [$buffer_master_cell getHeight] / $dbu / $dbu}]

proc switching_inputs {name} {
  set count 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [sta::is_clock $pin]} continue
    set constant 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set constant 1
      }
    }
    if {!$constant} { incr count }
  }
  return $count
}

# Strips start past the row cut, which snaps to a site, and the end caps
# beside each macro, since the fixed end caps may not lie under a blockage.
set tap_master [[ord::get_db] findMaster $tap_cell]
set strip_gap  [expr {[lindex $macro_keepout 0] + $site_width + double([$tap_master getWidth]) / $dbu}]

proc strip_width {names} {
  global hold_buffers buffer_area macro_height hold_strip_fill
  set inputs 0
  foreach name $names {
    incr inputs [switching_inputs $name]
  }
  set height [expr {[llength $names] * $macro_height}]
  expr {$inputs * $hold_buffers * $buffer_area / ($height * (1 - $hold_strip_fill / 100.0))}
}

# Macros stand on the M4 track grid, which puts their pins on tracks, and
# a stack starts at the top of the macro below. Their M4 obstructions are
# wide metal, so a stacked macro either abuts the one below or keeps the
# wide-metal spacing from it.
proc place_at {name x y orientation {stacked 0}} {
  global block dbu macro_y_grid macro_stack_space
  set below $y
  set y [expr {ceil($y / $macro_y_grid - 1e-6) * $macro_y_grid}]
  while {$stacked && $y - $below > 1e-6 && $y - $below < $macro_stack_space - 1e-6} {
    set y [expr {$y + $macro_y_grid}]
  }
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [format %.3f $x] [format %.3f $y]]
  expr {double([[[$block findInst $name] getBBox] yMax]) / $dbu}
}

proc on_sites {x} {
  global core_left site_width
  expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}
}

# ----------------------------------------------------------------------------
# Packet buffer
# ----------------------------------------------------------------------------

# Flush with the east edge from the south corner up, pins facing west
set buffer_width 0.0
set y $core_bottom
foreach name $buffers {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set buffer_width [expr {max($buffer_width, $width)}]
  set y [place_at $name [expr {$core_right - $width}] $y R0 [expr {$y > $core_bottom}]]
}
set buffer_top $y
set buffer_strip [strip_width $buffers]

set strip_right [expr {$core_right - $buffer_width - $strip_gap}]
create_blockage -max_density $hold_strip_fill \
  -region [list [expr {$strip_right - $buffer_strip}] $core_bottom $strip_right $buffer_top]

# ----------------------------------------------------------------------------
# Column places
# ----------------------------------------------------------------------------

# Region widths give every region the same density of cells over its free
# area. The packet buffer and its strip take room from the east region,
# which is the rest of the core.
set free_width    [expr {$core_right - $core_left - $columns * $macro_width}]
set buffer_block  [expr {($buffer_width + $strip_gap + $buffer_strip) * ($buffer_top - $core_bottom)}]
set region_total  0.0
for {set region 0} {$region < $regions} {incr region} {
  set region_total [expr {$region_total + $region_area($region)}]
}
set density [expr {$region_total / ($free_width * $core_height - $buffer_block)}]
if {$density > $region_density} {
  error [format "macros: regions would be %.1f%% full, over the %.0f%% allowed" \
    [expr {100 * $density}] [expr {100 * $region_density}]]
}

set x $core_left
for {set block_index 0} {$block_index < $blocks} {incr block_index} {
  set width [expr {$region_area($block_index) / $density / $core_height}]
  set x [on_sites [expr {$x + $width}]]
  puts [format "macros: region %d, %.1f um2 of cells, %.2f um wide" $block_index $region_area($block_index) $width]

  set block_columns 0
  foreach side {0 1} orientation {R0 MY} {
    set column [expr {2 * $block_index + $side}]
    if {$column >= $columns} break
    incr block_columns
    set names [dict get $column_of $column]
    set left  [expr {$x + $side * $macro_width}]
    set y [expr {$core_bottom + ($core_height - [llength $names] * $macro_height) / 2}]
    set bottom ""
    foreach name $names {
      set y [place_at $name $left $y $orientation [expr {$bottom ne ""}]]
      if {$bottom eq ""} {
        set bottom [expr {$y - $macro_height}]
      }
    }

    set strip [strip_width $names]
    if {$side == 0} {
      set strip_left [expr {$left - $strip_gap - $strip}]
    } else {
      set strip_left [expr {$left + $macro_width + $strip_gap}]
    }
    create_blockage -max_density $hold_strip_fill \
      -region [list $strip_left $bottom [expr {$strip_left + $strip}] $y]
  }
  set x [expr {$x + $block_columns * $macro_width}]
}
set last [expr {$regions - 1}]
puts [format "macros: region %d, %.1f um2 of cells, %.2f um wide" $last $region_area($last) [expr {$core_right - $x}]]
puts [format "macros: %d table columns, density %.1f%% in every region" $columns [expr {100 * $density}]]

write_db  $layout_dir/2_2_macros.odb
write_def $layout_dir/2_2_macros.def
