# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan targets
# ============================================================================

# Inputs, from the environment: CHECK_DEF (placed, after repair),
# CHECK_GLOBAL_DEF (after global placement, before repair) and
# CHECK_SCAN_DEF (the netlist on the floorplan, before placement), beside
# the synthesis area report that the settings name.

# ============================================================================
# Targets of the specification
# ============================================================================

set target_utilisation   0.54
set target_dies          {
  kaval_dte_1g     {109.566 153.360}
  kaval_dte_1g_b12 {130.302 182.520}
}
set target_aspect        1.4
set target_tolerance     0.01
set target_density       0.65
set target_top_layer     M7
set target_tap_reach     30.0
set target_column_limit  4
set target_banks         {6 12}
set target_level_banks   {
  kaval_dte_1g     7
  kaval_dte_1g_b12 12
}
set target_hold_buffers  5

# Edge and layer of each interface, by port pattern
set target_pins {
  commit  west   M4  {cmt_* clk_core rst_core_n}
  atb     east   M4  {atb_* clk_atb rst_atb_n}
  ring    north  M5  {ring_* clk_ring rst_ring_n}
  scan    north  M5  {scan_* test_mode}
}

# Pin order, south to north or west to east. A port stands for its bits in
# ascending order, or descending with "down". The commit port's slot count
# is the width of its valid port, and the ports after a slot follow it.
set target_slot_fields   {cmt_valid cmt_store cmt_size cmt_addr cmt_pc}
set target_after_slot    {1 {cmt_ctx} 3 {rst_core_n clk_core}}
set target_slot_pitch    0.288
set target_atb_order     {atb_data atb_bytes atb_id atb_valid atb_ready atb_afvalid atb_afready}
set target_ring_in       {ring_in_frame {ring_in_data down}}
set target_ring_out      {ring_out_data ring_out_frame}
set target_scan_in       {{scan_in down}}
set target_scan_out      {{scan_out down}}

# ============================================================================
# Reading
# ============================================================================

set failures 0

proc check {name passed detail} {
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc layer_level {name} {
  expr {[[[ord::get_db_tech] findLayer $name] getRoutingLevel]}
}

source flow/settings.tcl

foreach variable {CHECK_DEF CHECK_GLOBAL_DEF CHECK_SCAN_DEF} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL  inputs                   $variable names no readable DEF"
    exit 1
  }
}
if {![file readable $unit_area]} {
  puts "FAIL  inputs                   no synthesis area report $unit_area"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
  core_left core_bottom core_right core_top

# Components of another stage's DEF, read as text: {name master status x y},
# with status UNPLACED and no place for a cell not yet placed
proc def_components {path} {
  set file [open $path]
  set found {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} continue
    set status UNPLACED
    set x ""
    set y ""
    regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> status x y
    lappend found [list $name $master $status $x $y]
  }
  close $file
  return $found
}

proc master_area {name} {
  set master [$::db findMaster $name]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ============================================================================
# Settings
# ============================================================================

set signal_top [lindex [split $signal_layers -] end]
set clock_top  [lindex [split $clock_layers -] end]
set top_level  [layer_level $target_top_layer]

check settings/utilisation [expr {abs($utilisation - $target_utilisation) < 1e-6}] "utilisation $utilisation"
check settings/aspect      [expr {abs($aspect - $target_aspect) < 1e-6}] "aspect $aspect"
check settings/layers \
  [expr {[layer_level $signal_top] <= $top_level && [layer_level $clock_top] <= $top_level
         && [layer_level $pin_horizontal] <= $top_level && [layer_level $pin_vertical] <= $top_level}] \
  "signals $signal_layers, clocks $clock_layers, pins $pin_horizontal and $pin_vertical"
check settings/taps        [expr {$tap_distance <= $target_tap_reach}] "tap step $tap_distance um"
check settings/columns     [expr {$column_limit <= $target_column_limit}] "at most $column_limit macros a column"
check settings/density     [expr {$region_density <= $target_density && $place_density <= $target_density}] \
  "regions $region_density, placement $place_density"
check settings/hold_room   [expr {$hold_buffers >= $target_hold_buffers}] "$hold_buffers buffers an input"

# ============================================================================
# Outline and utilisation
# ============================================================================

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
check outline/aspect [expr {abs($ratio - $target_aspect) <= $target_tolerance * $target_aspect}] \
  [format "die %.2f x %.2f um, height over width %.3f" $die_width $die_height $ratio]

# Each level's outline was fixed at its RTL freeze at 54%: the seven-bank
# grades keep the 900 MHz grade's, the twelve-bank derivative has its own. The starting utilisation (the scan netlist on the
# floorplan, cells and macros over the core, taps left out) is reported
# only, since the region density below bounds what placement can take.
if {![dict exists $target_dies $level]} {
  check outline/frozen 0 "no outline is given for level $level"
  set target_die {0 0}
} else {
  set target_die [dict get $target_dies $level]
}
check outline/frozen [expr {abs($die_width - [lindex $target_die 0]) < 1e-6 && abs($die_height - [lindex $target_die 1]) < 1e-6}] \
  [format "die %.3f x %.3f um, frozen %.3f x %.3f um" $die_width $die_height {*}$target_die]

set start_area 0.0
foreach component [def_components $::env(CHECK_SCAN_DEF)] {
  set master [$db findMaster [lindex $component 1]]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + [master_area [lindex $component 1]]}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set start_utilisation [expr {$start_area / $core_area}]
puts [format "INFO  outline/utilisation      starting utilisation %.1f%% of %.0f um2" \
  [expr {100 * $start_utilisation}] $core_area]

# ============================================================================
# Macros
# ============================================================================

set tables  {}
set buffers {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $table_master  { lappend tables  $inst } \
    $buffer_master { lappend buffers $inst }
}

# Pins of the register files lie on the west edge of the unturned master
proc pins_face {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

proc inside_core {inst} {
  set box [$inst getBBox]
  expr {[um [$box xMin]] >= $::core_left - 1e-6 && [um [$box xMax]] <= $::core_right + 1e-6
        && [um [$box yMin]] >= $::core_bottom - 1e-6 && [um [$box yMax]] <= $::core_top + 1e-6}
}

set banks [llength $tables]
lassign $target_banks least most
set level_banks [expr {[dict exists $target_level_banks $level] ? [dict get $target_level_banks $level] : 0}]
check macros/banks [expr {$banks >= $least && $banks <= $most && $banks == $level_banks}] \
  "$banks table macros for $level_banks banks, [llength $buffers] packet-buffer macros"

set outside {}
foreach inst [concat $tables $buffers] {
  if {![$inst isPlaced] || ![inside_core $inst]} {
    lappend outside [$inst getName]
  }
}
check macros/inside_core [expr {[llength $outside] == 0}] "outside or unplaced: [llength $outside] [lrange $outside 0 2]"

# Columns by x; each holds at most the limit, and they pair back to back
# with column A's pins west and column B's east. An odd last column faces
# west.
set column_insts [dict create]
foreach inst $tables {
  dict lappend column_insts [[$inst getBBox] xMin] $inst
}
set column_edges [lsort -integer [dict keys $column_insts]]
set expected_columns [expr {int(ceil($banks / double($column_limit)))}]
check macros/columns [expr {[llength $column_edges] == $expected_columns}] \
  "[llength $column_edges] columns for $banks banks, expected $expected_columns"

set column_faults {}
set pairs {}
foreach {edge_a edge_b} $column_edges {
  set column_a [dict get $column_insts $edge_a]
  set column_b [expr {$edge_b eq "" ? {} : [dict get $column_insts $edge_b]}]
  foreach column [list $column_a $column_b] {
    if {[llength $column] > $column_limit} {
      lappend column_faults "column of [llength $column]"
    }
  }
  foreach inst $column_a {
    if {[pins_face $inst] ne "west"} { lappend column_faults "[$inst getName] not facing west" }
  }
  foreach inst $column_b {
    if {[pins_face $inst] ne "east"} { lappend column_faults "[$inst getName] not facing east" }
  }
  if {[llength $column_b] && [[[lindex $column_a 0] getBBox] xMax] != $edge_b} {
    lappend column_faults "columns at [um $edge_a] and [um $edge_b] um not back to back"
  }
  lappend pairs [list $column_a $column_b]
}
check macros/orientation [expr {[llength $column_faults] == 0}] \
  "[llength $pairs] column blocks; faults: [llength $column_faults] [lrange $column_faults 0 2]"

set buffer_faults {}
foreach inst $buffers {
  if {[pins_face $inst] ne "west"} { lappend buffer_faults "[$inst getName] not facing west" }
  if {abs([um [[$inst getBBox] xMax]] - $core_right) > 1e-3} { lappend buffer_faults "[$inst getName] not on the east edge" }
}
check macros/packet_buffer [expr {[llength $buffer_faults] == 0}] "faults: [llength $buffer_faults] [lrange $buffer_faults 0 2]"

# ============================================================================
# Keep-outs and hold-buffer strips
# ============================================================================

lassign $macro_keepout keepout_x keepout_y
set macro_boxes {}
foreach inst [concat $tables $buffers] {
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
}

set intruders 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_count
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 - $keepout_x + 1e-6 && $x0 < $mx1 + $keepout_x - 1e-6
        && $y1 > $my0 - $keepout_y + 1e-6 && $y0 < $my1 + $keepout_y - 1e-6} {
      incr intruders
    }
  }
}
check keepout/cells [expr {$intruders == 0}] "$intruders of $cell_count cells within the keep-out of a macro"

# A partial blockage beside the pin edge of each column and of the packet
# buffer, wide enough for the planned hold buffers on its switching inputs.
set hold_cell [$db findMaster $hold_buffer_cell]
set hold_area [expr {[um [$hold_cell getWidth]] * [um [$hold_cell getHeight]]}]

proc switching_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} { incr count }
  }
  return $count
}

set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend strips [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

set stacks {}
foreach pair $pairs {
  foreach column $pair {
    if {[llength $column]} { lappend stacks $column }
  }
}
lappend stacks $buffers

set strip_faults {}
foreach stack $stacks {
  set inputs 0
  set low 1e9
  set high -1e9
  foreach inst $stack {
    incr inputs [switching_inputs $inst]
    set box [$inst getBBox]
    set low  [expr {min($low, [um [$box yMin]])}]
    set high [expr {max($high, [um [$box yMax]])}]
    set face [pins_face $inst]
    set edge [um [expr {$face eq "west" ? [$box xMin] : [$box xMax]}]]
  }
  set needed [expr {$inputs * $hold_buffers * $hold_area}]
  set room 0.0
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    set near [expr {$face eq "west" ? $edge - $x1 : $x0 - $edge}]
    if {$near >= 0 && $near <= $keepout_x + 1.0 && $y0 <= $low + 1e-3 && $y1 >= $high - 1e-3} {
      set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  if {$room < $needed} {
    lappend strip_faults [format "%s stack at %.2f um: %.1f um2 of room for %.1f" $face $edge $room $needed]
  }
}
check keepout/hold_strips [expr {[llength $strip_faults] == 0}] \
  "[llength $stacks] stacks; faults: [llength $strip_faults] [lrange $strip_faults 0 1]"

# ============================================================================
# Pins
# ============================================================================

proc port_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
      || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} { return outside }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

# Shape, edge and layer of every signal port
foreach {interface side layer patterns} $target_pins {
  set pin_patterns($interface) $patterns
  set pin_edge($interface) $side
}
set port_names   {}
set port_bits    [dict create]
set pin_places   [dict create]
set shape_faults {}
set side_faults  {}
set layer_faults {}
set high_pins    {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend port_names $name
  if {[regexp {^(.+)\[(\d+)\]$} $name -> port bit]} {
    dict lappend port_bits $port $bit
  }

  set expected_side  ""
  set expected_layer ""
  foreach {interface side layer patterns} $target_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected_side  $side
        set expected_layer $layer
      }
    }
  }

  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend shape_faults "$name [llength $boxes] shapes"
  }
  if {[llength $boxes] == 0} {
    lappend side_faults "$name none"
    continue
  }

  set side [port_side $bterm]
  if {$side ne $expected_side} {
    lappend side_faults "$name $side"
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getName] ne $expected_layer} {
      lappend layer_faults "$name [$layer getName]"
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_pins $name
    }
  }

  # Along the planned edge, so a pin off its edge still has its order
  set box [$bterm getBBox]
  if {($expected_side eq "" ? $side : $expected_side) in {west east}} {
    set along [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  } else {
    set along [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  }
  dict set pin_places $name [list $side $along [um [$box yMin]]]
}
check pins/shapes [expr {[llength $port_names] > 0 && [llength $shape_faults] == 0}] \
  "[llength $port_names] signal ports; not one shape: [llength $shape_faults] [lrange $shape_faults 0 3]"
check pins/sides  [expr {[llength $side_faults] == 0}] "misplaced: [llength $side_faults] [lrange $side_faults 0 3]"
check pins/layers [expr {[llength $layer_faults] == 0 && [llength $high_pins] == 0}] \
  "off their layer: [concat [llength $layer_faults] [lrange $layer_faults 0 3]]; above $target_top_layer: [llength $high_pins] [lrange $high_pins 0 3]"

# Every pin at its place in the plan's table, release 1.1's, so that either
# speed grade fills the same place in the cluster
set planned [dict create]
if {[catch {open $pin_plan} plan_file]} {
  check pins/places 0 "no pin plan $pin_plan"
} else {
  while {[gets $plan_file line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    dict lappend planned $name [list $layer $x0 $y0 $x1 $y1]
  }
  close $plan_file
  set place_faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $planned $name]} {
      lappend place_faults "$name unplanned"
    } elseif {[lsort $shapes] ne [lsort [dict get $planned $name]]} {
      lappend place_faults "$name [lindex $shapes 0]"
    }
    dict unset planned $name
  }
  foreach name [dict keys $planned] {
    lappend place_faults "$name missing"
  }
  check pins/places [expr {[llength $port_names] > 0 && [llength $place_faults] == 0}] \
    "[llength $port_names] pins against $pin_plan; off their place: [llength $place_faults] [lrange $place_faults 0 2]"
}

# Bits of a port in the design, or the port itself
proc bits_of {port {direction up}} {
  if {![dict exists $::port_bits $port]} {
    return [list $port]
  }
  set indices [lsort -integer [dict get $::port_bits $port]]
  if {$direction eq "down"} {
    set indices [lreverse $indices]
  }
  lmap index $indices { string cat $port "\[" $index "\]" }
}

proc sequence {items} {
  set names {}
  foreach item $items {
    lappend names {*}[bits_of {*}$item]
  }
  return $names
}

# Pins of a sequence sorted along their edge, each against the name
# expected in its place
proc order_faults {names} {
  set faults {}
  set present {}
  set placed {}
  foreach name $names {
    if {[dict exists $::pin_places $name]} {
      lappend present $name
      lappend placed [list [lindex [dict get $::pin_places $name] 1] $name]
    } else {
      lappend faults "$name has no pin"
    }
  }
  set previous ""
  foreach expected $present place [lsort -real -index 0 $placed] {
    lassign $place along actual
    if {$previous ne "" && abs($along - [lindex $previous 0]) < 1e-4} {
      lappend faults "$actual on [lindex $previous 1]"
    }
    if {$actual ne $expected} {
      lappend faults "$actual in place of $expected"
    }
    set previous $place
  }
  return $faults
}

# Other pins of the edge standing within a run
proc run_faults {names edge} {
  set alongs {}
  foreach name $names {
    if {[dict exists $::pin_places $name]} {
      lappend alongs [lindex [dict get $::pin_places $name] 1]
    }
  }
  if {[llength $alongs] == 0} {
    return {}
  }
  set low  [tcl::mathfunc::min {*}$alongs]
  set high [tcl::mathfunc::max {*}$alongs]
  set faults {}
  dict for {name place} $::pin_places {
    lassign $place side along
    if {$side eq $edge && $along > $low && $along < $high && $name ni $names} {
      lappend faults "$name within [lindex $names 0] to [lindex $names end]"
    }
  }
  return $faults
}

proc left_out {names patterns} {
  set faults {}
  foreach name $::port_names {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $names} {
        lappend faults "$name left out"
        break
      }
    }
  }
  return $faults
}

# Commit port, west
set commit        {}
set slot_names    {}
set commit_faults {}
set slots [llength [bits_of cmt_valid]]
if {![dict exists $port_bits cmt_valid]} {
  lappend commit_faults "no cmt_valid bus"
}
foreach field $target_slot_fields {
  set field_bits($field) [bits_of $field]
  set width($field) [expr {[llength $field_bits($field)] / $slots}]
  if {$width($field) * $slots != [llength $field_bits($field)]} {
    lappend commit_faults "$field of [llength $field_bits($field)] bits over $slots slots"
  }
}
for {set slot 0} {$slot < $slots} {incr slot} {
  set names {}
  foreach field $target_slot_fields {
    set low [expr {$slot * $width($field)}]
    lappend names {*}[lrange $field_bits($field) $low [expr {$low + $width($field) - 1}]]
  }
  lappend slot_names $names
  lappend commit {*}$names
  if {[dict exists $target_after_slot $slot]} {
    lappend commit {*}[sequence [dict get $target_after_slot $slot]]
  }
}
lappend commit_faults {*}[order_faults $commit] {*}[run_faults $commit $pin_edge(commit)] \
  {*}[left_out $commit $pin_patterns(commit)]
check pins/commit_order [expr {[llength $commit_faults] == 0}] \
  "[llength $commit] pins in $slots slots; faults: [llength $commit_faults] [lrange $commit_faults 0 2]"

set pitch_faults {}
set slot 0
foreach names $slot_names {
  set alongs {}
  foreach name $names {
    if {[dict exists $pin_places $name]} {
      lappend alongs [lindex [dict get $pin_places $name] 1]
    }
  }
  set alongs [lsort -real $alongs]
  foreach here [lrange $alongs 0 end-1] next [lrange $alongs 1 end] {
    if {abs($next - $here - $target_slot_pitch) > 1e-4} {
      lappend pitch_faults [format "slot %d: %.3f um at %.3f um" $slot [expr {$next - $here}] $here]
    }
  }
  incr slot
}
check pins/commit_pitch [expr {$slots > 0 && [llength $pitch_faults] == 0}] \
  "$slots slots at $target_slot_pitch um; faults: [llength $pitch_faults] [lrange $pitch_faults 0 2]"

# ATB master, east, above the packet buffer
set atb [sequence $target_atb_order]
set atb_faults [concat [order_faults $atb] [run_faults $atb $pin_edge(atb)] [left_out $atb atb_*]]
check pins/atb_order [expr {[llength $atb_faults] == 0}] \
  "[llength $atb] pins; faults: [llength $atb_faults] [lrange $atb_faults 0 2]"

set buffer_top 0.0
foreach inst $buffers {
  set buffer_top [expr {max($buffer_top, [um [[$inst getBBox] yMax]])}]
}
set low_pins {}
set east_pins 0
dict for {name place} $pin_places {
  lassign $place side along bottom
  if {$side ne "east"} continue
  incr east_pins
  if {$bottom < $buffer_top} {
    lappend low_pins $name
  }
}
check pins/atb_height [expr {[llength $buffers] > 0 && $east_pins > 0 && [llength $low_pins] == 0}] \
  [format "%d east pins, packet buffer top %.3f um; below: %d %s" \
    $east_pins $buffer_top [llength $low_pins] [lrange $low_pins 0 3]]

# Register ring, north: ring_in west of ring_out, each in one run
set ring_in  [sequence $target_ring_in]
set ring_out [sequence $target_ring_out]
set ring [concat $ring_in $ring_out]
set ring_faults [concat [order_faults $ring] \
  [run_faults $ring_in $pin_edge(ring)] [run_faults $ring_out $pin_edge(ring)] \
  [left_out $ring {ring_in_* ring_out_*}]]
check pins/ring_order [expr {[llength $ring_faults] == 0}] \
  "[llength $ring] pins; faults: [llength $ring_faults] [lrange $ring_faults 0 2]"

# Scan, north
set scan_in  [sequence $target_scan_in]
set scan_out [sequence $target_scan_out]
set scan_faults [concat [order_faults $scan_in] [order_faults $scan_out] \
  [left_out [concat $scan_in $scan_out] {scan_in* scan_out*}]]
check pins/scan_order [expr {[llength $scan_faults] == 0}] \
  "[llength $scan_in] in, [llength $scan_out] out; faults: [llength $scan_faults] [lrange $scan_faults 0 2]"

# ============================================================================
# Routing layers
# ============================================================================

# Signal wires, where a later stage has routed, stay on M1 to M7
set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
check routing/layers [expr {[llength $high_wires] == 0}] "nets above $target_top_layer: [llength $high_wires] [lrange $high_wires 0 2]"

# ============================================================================
# Density by region
# ============================================================================

# Regions run between the core edges and the table column pairs, over the
# global placement before repair.
set edges [list $core_left]
foreach pair $pairs {
  set first [lindex $pair 0 0]
  set last  [lindex [lsearch -all -inline -not -exact $pair {}] end end]
  lappend edges [um [[$first getBBox] xMin]] [um [[$last getBBox] xMax]]
}
lappend edges $core_right

set region_count [expr {[llength $edges] / 2}]
for {set region 0} {$region < $region_count} {incr region} {
  set region_cells($region) 0.0
}
set global_cells 0
foreach component [def_components $::env(CHECK_GLOBAL_DEF)] {
  lassign $component name master_name status x y
  set master [$db findMaster $master_name]
  if {$status ne "PLACED" || [$master isBlock]} continue
  incr global_cells
  set centre [expr {[um $x] + [um [$master getWidth]] / 2}]
  for {set region 0} {$region < $region_count} {incr region} {
    if {$centre >= [lindex $edges [expr {2 * $region}]] && $centre < [lindex $edges [expr {2 * $region + 1}]]} {
      set region_cells($region) [expr {$region_cells($region) + [master_area $master_name]}]
    }
  }
}

# Free area: the region less its macros and keep-outs
set density_faults {}
set density_text {}
for {set region 0} {$region < $region_count} {incr region} {
  set left  [lindex $edges [expr {2 * $region}]]
  set right [lindex $edges [expr {2 * $region + 1}]]
  set free [expr {($right - $left) * ($core_top - $core_bottom)}]
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    set overlap [expr {max(0.0, min($right, $mx1 + $keepout_x) - max($left, $mx0 - $keepout_x))}]
    set free [expr {$free - $overlap * ($my1 - $my0 + 2 * $keepout_y)}]
  }
  set density [expr {$region_cells($region) / $free}]
  lappend density_text [format "%.1f-%.1f um %.1f%%" $left $right [expr {100 * $density}]]
  if {$density > $target_density} {
    lappend density_faults $region
  }
}
check density/regions [expr {$global_cells > 0 && [llength $density_faults] == 0}] \
  "$global_cells cells before repair; [join $density_text {, }]"

# ============================================================================
# Bank engines beside their macro's pins
# ============================================================================

# An engine's cells carry its unit's path; their mean lies on the pin side
# of the macro's column.
set units {}
set unit_file [open $unit_area]
gets $unit_file
while {[gets $unit_file line] >= 0} {
  lappend units [lindex [split $line \t] 0]
}
close $unit_file

set engine_of [dict create]
foreach inst $tables {
  set name [string map {\\ ""} [$inst getName]]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      dict set engine_of $unit $inst
    }
  }
}

foreach unit [dict keys $engine_of] {
  set sum($unit) 0.0
  set count($unit) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set dot [string first . $name]
  while {$dot > 0} {
    set prefix [string range $name 0 [expr {$dot - 1}]]
    if {[dict exists $engine_of $prefix]} {
      set box [$inst getBBox]
      set sum($prefix) [expr {$sum($prefix) + [um [$box xMin]]}]
      incr count($prefix)
      break
    }
    set dot [string first . $name [expr {$dot + 1}]]
  }
}

set engine_faults {}
dict for {unit inst} $engine_of {
  if {$count($unit) == 0} {
    lappend engine_faults "$unit has no cells"
    continue
  }
  set mean [expr {$sum($unit) / $count($unit)}]
  set box [$inst getBBox]
  if {[pins_face $inst] eq "west" ? $mean > [um [$box xMin]] : $mean < [um [$box xMax]]} {
    lappend engine_faults [format "%s at %.1f um" $unit $mean]
  }
}
check engines/pin_side [expr {[dict size $engine_of] == $banks && [llength $engine_faults] == 0}] \
  "[dict size $engine_of] engines found; faults: [llength $engine_faults] [lrange $engine_faults 0 2]"

# ============================================================================
# Scan flops
# ============================================================================

# Every plain flop with a scan twin is swapped, and every scan enable pin
# is fed from the scan_en port through buffers and pairs of inverters.
proc from_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return [expr {$inversions % 2 == 0}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set plain {}
set scan_flops 0
set unfed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_[A-Z]+$} [$master getName] -> base] && [dict exists $scan_twins $base]} {
    lappend plain [$inst getName]
  }
  if {[lsearch -exact [dict values $scan_twins] [lindex [split [$master getName] _] 0]] >= 0} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![from_port $net $scan_enable_port]} {
      incr unfed
    }
  }
}
check scan/swapped [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, plain flops left: [llength $plain] [lrange $plain 0 2]"
check scan/enable  [expr {$unfed == 0}] "$unfed scan enable pins not fed from $scan_enable_port"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
