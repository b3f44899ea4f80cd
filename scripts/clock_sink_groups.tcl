# ============================================================================
# clock_sink_groups.tcl
# clk_core arrival by sink group at SS
# ============================================================================

source flow/settings.tcl

proc fail {text} {
  puts "sink groups: error: $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach variable {SINK_GROUPS_DEF SINK_GROUPS_SPEF SINK_GROUPS_REPORT SINK_GROUPS_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach path [list $::env(SINK_GROUPS_DEF) $::env(SINK_GROUPS_SPEF)] {
  if {![file readable $path]} {
    fail "no input file $path"
  }
}
foreach path [concat $corner_libs(slow) $macro_libs] {
  if {![file readable $path]} {
    fail "no Liberty file $path"
  }
}
file delete $::env(SINK_GROUPS_REPORT) $::env(SINK_GROUPS_TABLE)

# ============================================================================
# Design
# ============================================================================

set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs(slow) $macro_libs] {
  read_liberty $lib
}
read_def $::env(SINK_GROUPS_DEF)
source $platform/setRC.tcl
read_spef $::env(SINK_GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kaval_dte.func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock nets without extracted parasitics would give wire-free arrivals
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {[regexp {^  \S} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    fail "parasitic annotation line not understood: $line"
  }
  set pin [get_pins -quiet $name]
  if {($pin ne "" && [sta::is_clock $pin]) || $name eq "clk_core"} {
    fail "the clock net driven by $name lacks extracted parasitics"
  }
}

# ============================================================================
# Cells on the tree
# ============================================================================

# Clock inputs of a master by kind: register, macro (a register file's
# clock pin) or gate (a clock input that clocks no register of its own)
set clock_inputs_of [dict create]
proc clock_inputs {master} {
  global clock_inputs_of
  if {![dict exists $clock_inputs_of $master]} {
    set inputs {}
    set cell [get_lib_cells -quiet */$master]
    if {$cell ne ""} {
      set memory [get_property $cell is_memory]
      foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] ne "input"} continue
        if {[get_property $port is_register_clock] || ($memory && [get_property $port is_clock])} {
          lappend inputs [get_property $port name] [expr {$memory ? "macro" : "register"}]
        } elseif {[get_property $port is_clock]} {
          lappend inputs [get_property $port name] gate
        }
      }
    }
    dict set clock_inputs_of $master $inputs
  }
  dict get $clock_inputs_of $master
}

set cell_kinds [dict create]
proc cell_kind {cell} {
  global cell_kinds
  set master [get_property $cell ref_name]
  if {![dict exists $cell_kinds $master]} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set kind other
    if {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    } elseif {"gate" in [dict values [clock_inputs $master]]} {
      set kind gate
    }
    dict set cell_kinds $master $kind
  }
  dict get $cell_kinds $master
}

proc short_master {master} {
  regsub {_ASAP7_75t_} $master {_} master
  return $master
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    fail "no $edge arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# ============================================================================
# Sink groups
# ============================================================================

# Banks by their table macros
set banks {}
foreach macro [get_cells -quiet * -filter "ref_name == $table_master"] {
  if {![regexp {^g_bank\[(\d+)\]\.u_engine\.} [get_full_name $macro] -> bank]} {
    fail "table macro [get_full_name $macro] lies in no bank engine"
  }
  lappend banks $bank
}
set banks [lsort -integer -unique $banks]
if {[llength $banks] == 0} {
  fail "no $table_master macro in the layout"
}

set regions {
  u_capture.*        capture
  u_filter_index.*   index
  u_request_xbar.*   {request crossbar}
  u_return_xbar.*    {return crossbar}
  g_encoder*         encoders
  u_group_assembly.* {group assembly}
  u_packer.*         packer
  u_delay_line.*     {delay line}
  u_buffer_ram.*     {packet buffer}
}

proc sink_group {name kind pin_name} {
  if {[regexp {^g_bank\[(\d+)\]\.u_engine\.(.*)$} $name -> bank rest]} {
    switch -- $kind {
      gate     { return "bank $bank gates" }
      register { return [expr {[string match newest_entry* $rest] ? "bank $bank newest_entry" : "bank $bank engine"}] }
      macro {
        switch -glob -- $pin_name {
          r* { return "bank $bank read pin" }
          w* { return "bank $bank write pin" }
        }
        fail "macro clock pin $name/$pin_name is neither a read nor a write clock"
      }
    }
  }
  set region "other units"
  foreach {pattern label} $::regions {
    if {[string match $pattern $name]} {
      set region $label
      break
    }
  }
  switch -- $kind {
    gate    { return "$region gates" }
    macro   { return "$region pins" }
    default { return $region }
  }
}

set sinks [dict create]
set unclocked {}
foreach cell [get_cells *] {
  set inputs [clock_inputs [get_property $cell ref_name]]
  if {[llength $inputs] == 0} continue
  set name [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {![dict exists $inputs $pin_name] || [get_nets -quiet -of_objects $pin] eq ""} continue
    set kind [dict get $inputs $pin_name]
    set clocks [clock_names $pin]
    if {[llength $clocks] == 0 && $kind ne "gate"} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {"clk_core" ni $clocks} continue
    if {[llength $clocks] > 1} {
      fail "[get_full_name $pin] has the clocks $clocks in func mode"
    }
    dict lappend sinks [sink_group $name $kind $pin_name] [list $pin [arrival $pin rise] $kind]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks without a clock in func mode, such as [lindex $unclocked 0]"
}

# Report order: west units, the banks, east units, then the gates alike
set order {capture index {request crossbar}}
foreach bank $banks {
  foreach part {engine newest_entry {read pin} {write pin}} {
    set group "bank $bank $part"
    if {![dict exists $sinks $group]} {
      fail "bank $bank has no $part among clk_core's sinks"
    }
    lappend order $group
  }
}
lappend order {return crossbar} encoders {group assembly} packer {delay line} {packet buffer pins} \
  {packet buffer} {other units} {other units pins}
set gate_order {}
foreach group $order {
  if {[regexp {^bank (\d+) engine$} $group -> bank]} {
    lappend gate_order "bank $bank gates"
  } elseif {![string match "bank *" $group] && ![string match "* pins" $group]} {
    lappend gate_order "$group gates"
  }
}
set present {}
foreach group [concat $order $gate_order] {
  if {[dict exists $sinks $group]} {
    lappend present $group
  }
}
set order $present
foreach group [dict keys $sinks] {
  if {$group ni $order} {
    fail "sink group $group has no place in the report"
  }
}

# ============================================================================
# Routed wires
# ============================================================================

# A net's routed wire as a graph of points on layers. The writer gives each
# segment a path of its own, so wires join where their points meet, and a
# point inside another segment of its layer splits that segment.
set graphs [dict create]
set decoder [odb::dbWireDecoder]
proc add_edge {graph from to length layer} {
  upvar $graph edges
  dict lappend edges $from [list $to $length $layer]
  dict lappend edges $to [list $from $length $layer]
}

proc via_layers {via} {
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc wire_graph {net} {
  global graphs decoder
  set name [$net getName]
  if {[dict exists $graphs $name]} {
    return [dict get $graphs $name]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no routed wire"
  }
  $decoder begin $wire
  set layer ""
  set previous ""
  set points [dict create]
  set segments {}
  set vias {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous ""
        if {$opcode != $odb::dbWireDecoder_PATH} {
          set id [$decoder getJunctionValue]
          if {![dict exists $points $id]} {
            fail "net $name branches from an unknown point"
          }
          set previous [dict get $points $id]
          if {[lindex $previous 2] ne $layer} {
            set previous [lreplace $previous 2 2 $layer]
          }
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        set point [list $x $y $layer]
        if {$previous ne "" && $previous ne $point} {
          lappend segments [list $previous $point]
        }
        dict set points [$decoder getJunctionId] $point
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$previous eq ""} {
          fail "net $name has a via before its first point"
        }
        set layers [via_layers [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]]
        set layer [lindex $layers [expr {[lindex $layers 0] eq $layer ? 1 : 0}]]
        set point [lreplace $previous 2 2 $layer]
        lappend vias [list $previous $point]
        dict set points [$decoder getJunctionId] $point
        set previous $point
      } \
      $odb::dbWireDecoder_RECT - \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM - \
      $odb::dbWireDecoder_RULE {} \
      default {
        fail "net $name has a wire step of unknown kind $opcode"
      }
  }

  set nodes [lsort -unique [concat {*}$segments {*}$vias]]
  set edges [dict create]
  foreach segment $segments {
    lassign $segment from to
    lassign $from x0 y0 layer
    lassign $to x1 y1
    if {$x0 != $x1 && $y0 != $y1} {
      fail "net $name has a diagonal segment on $layer"
    }
    set inner {}
    foreach node $nodes {
      lassign $node x y on
      if {$on ne $layer || $node eq $from || $node eq $to} continue
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend inner [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
      }
    }
    set chain [concat [list $from] [lmap item [lsort -real -index 0 $inner] { lindex $item 1 }] [list $to]]
    for {set index 1} {$index < [llength $chain]} {incr index} {
      lassign [lindex $chain [expr {$index - 1}]] xa ya
      lassign [lindex $chain $index] xb yb
      add_edge edges [lindex $chain [expr {$index - 1}]] [lindex $chain $index] \
        [expr {(abs($xb - $xa) + abs($yb - $ya)) / double($::dbu)}] $layer
    }
  }
  foreach via $vias {
    add_edge edges {*}$via 0.0 via
  }
  dict set graphs $name [list $nodes $edges]
  return [list $nodes $edges]
}

# Wire points that a pin's shape holds, else the nearest ones
proc pin_nodes {nodes box} {
  lassign $box x0 y0 x1 y1
  set best {}
  set best_gap -1
  foreach node $nodes {
    lassign $node x y
    set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best_gap < 0 || $gap < $best_gap} {
      set best [list $node]
      set best_gap $gap
    } elseif {$gap == $best_gap} {
      lappend best $node
    }
  }
  return $best
}

proc object_box {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Routed length from a driver to one load along the wire, in um, with its
# length on each layer
proc wire_run {net driver_box load_box} {
  lassign [wire_graph $net] nodes edges
  if {[llength $nodes] == 0} {
    fail "net [$net getName] has no routed points"
  }
  set targets [pin_nodes $nodes $load_box]
  set distance [dict create]
  set through [dict create]
  set open [dict create]
  foreach node [pin_nodes $nodes $driver_box] {
    dict set distance $node 0.0
    dict set open $node 0.0
  }
  set reached ""
  while {[dict size $open]} {
    set node ""
    dict for {candidate length} $open {
      if {$node eq "" || $length < $best} {
        set node $candidate
        set best $length
      }
    }
    dict unset open $node
    if {$node in $targets} {
      set reached $node
      break
    }
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length layer
      set total [expr {$best + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set open $next $total
        dict set through $next [list $node $length $layer]
      }
    }
  }
  if {$reached eq ""} {
    fail "the wire of net [$net getName] does not join its driver to its load"
  }
  set layers [dict create]
  set node $reached
  while {[dict exists $through $node]} {
    lassign [dict get $through $node] node length layer
    if {$layer ne "via" && $length > 0} {
      dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length}]
    }
  }
  list [dict get $distance $reached] $layers
}

proc low_length {layers} {
  set low 0.0
  dict for {layer length} $layers {
    if {$layer in {M1 M2 M3}} {
      set low [expr {$low + $length}]
    }
  }
  return $low
}

# Layers in use, lowest first, leaving out access stubs under 0.5 um
proc layer_text {layers} {
  set used {}
  foreach layer [lsort -dictionary [dict keys $layers]] {
    if {[dict get $layers $layer] >= 0.5} {
      lappend used $layer
    }
  }
  expr {[llength $used] ? [join $used /] : "-"}
}

# ============================================================================
# Clock gates and their registers
# ============================================================================

proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [object_box [$iterm getInst]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc output_pin {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} {
    fail "[get_full_name $cell] has [llength $outputs] outputs on the clock tree"
  }
  return $outputs
}

# Registers and macro pins behind a gate through buffers and inverters,
# and the gate's distance from their centroid (um, Manhattan)
set gate_reach [dict create]
proc gate_distance {cell} {
  global gate_reach
  set name [get_full_name $cell]
  if {[dict exists $gate_reach $name]} {
    return [dict get $gate_reach $name]
  }
  set output [output_pin $cell]
  set frontier [list $output]
  set points {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[cell_kind $load_cell] in {buffer inverter}} {
        lappend frontier [output_pin $load_cell]
        continue
      }
      set inputs [clock_inputs [get_property $load_cell ref_name]]
      set pin_name [get_property $load lib_pin_name]
      if {[dict exists $inputs $pin_name] && [dict get $inputs $pin_name] ne "gate"} {
        lappend points [pin_point $load]
      }
    }
  }
  if {[llength $points] == 0} {
    fail "clock gate $name drives no register"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  lassign [pin_point $output] gate_x gate_y
  dict set gate_reach $name [list [expr {abs($gate_x - $x) + abs($gate_y - $y)}] [llength $points]]
  return [dict get $gate_reach $name]
}

# ============================================================================
# Clock paths
# ============================================================================

proc pin_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [list pin $driver]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return [list port $port]
  }
  return {}
}

# Stages from the clk_core port to a sink: each the driving cell (or the
# port), its delay, its output net's delay and the net's route to the next
# pin. Arrivals are midway between early and late, as for the sinks, and
# follow the edge back through inverters.
proc clock_path {sink} {
  set stages {}
  set load $sink
  set edge rise
  for {set step 0} {$step < 64} {incr step} {
    lassign [pin_driver $load] type driver
    set load_arrival [arrival $load $edge]
    set iterm [sta::sta_to_db_pin $load]
    set net [$iterm getNet]
    if {$type eq "port"} {
      if {[get_full_name $driver] ne "clk_core"} {
        fail "the clock path of [get_full_name $sink] starts at port [get_full_name $driver]"
      }
      lassign [wire_run $net [object_box [sta::sta_to_db_port $driver]] [object_box $iterm]] length layers
      return [linsert $stages 0 [dict create kind port master clk_core cell_delay 0.0 \
        net_delay $load_arrival length $length layers $layers]]
    }
    if {$type ne "pin"} {
      fail "the clock path of [get_full_name $sink] ends at [get_full_name $load] without a driver"
    }
    set cell [get_cells -of_objects $driver]
    set kind [cell_kind $cell]
    set driver_arrival [arrival $driver $edge]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {"clk_core" in [clock_names $candidate]} {
        if {$kind eq "inverter"} {
          set candidate_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        } else {
          set candidate_edge $edge
        }
        set candidate_arrival [arrival $candidate $candidate_edge]
        if {$input eq "" || $candidate_arrival > $input_arrival} {
          set input $candidate
          set input_arrival $candidate_arrival
          set input_edge $candidate_edge
        }
      }
    }
    if {$input eq ""} {
      fail "no input of [get_full_name $cell] carries clk_core"
    }
    lassign [wire_run $net [object_box [sta::sta_to_db_pin $driver]] [object_box $iterm]] length layers
    set stage [dict create kind $kind master [short_master [get_property $cell ref_name]] \
      cell_delay [expr {$driver_arrival - $input_arrival}] net_delay [expr {$load_arrival - $driver_arrival}] \
      length $length layers $layers]
    if {$kind eq "gate"} {
      lassign [gate_distance $cell] distance reach
      dict set stage distance $distance
      dict set stage reach $reach
    }
    set stages [linsert $stages 0 $stage]
    set load $input
    set edge $input_edge
  }
  fail "the clock path of [get_full_name $sink] has more than 64 cells"
}

# Delay of a path by kind of stage: clock gates with their output nets,
# net delay on nets mostly on M1 to M3, and the rest of the cell and net
# delay, with the count of cells other than gates
proc add_to {name key value} {
  upvar $name parts
  dict set parts $key [expr {[dict get $parts $key] + $value}]
}

proc path_parts {stages} {
  set parts [dict create gate 0.0 low 0.0 rest 0.0 cells 0]
  foreach stage $stages {
    if {[dict get $stage kind] eq "gate"} {
      add_to parts gate [expr {[dict get $stage cell_delay] + [dict get $stage net_delay]}]
      continue
    }
    if {[dict get $stage kind] ne "port"} {
      add_to parts cells 1
    }
    add_to parts rest [dict get $stage cell_delay]
    set length [dict get $stage length]
    if {$length > 0 && [low_length [dict get $stage layers]] >= $length / 2.0} {
      add_to parts low [dict get $stage net_delay]
    } else {
      add_to parts rest [dict get $stage net_delay]
    }
  }
  return $parts
}

proc path_text {stages} {
  set parts {}
  foreach stage $stages {
    set master [dict get $stage master]
    if {[dict get $stage kind] eq "gate"} {
      append master [format "<%.1f/%d>" [dict get $stage distance] [dict get $stage reach]]
    }
    lappend parts [format "%s\[%.1f %s\]" $master [dict get $stage length] [layer_text [dict get $stage layers]]]
  }
  join $parts " "
}

# ============================================================================
# Measurement
# ============================================================================

set figures [dict create]
foreach group $order {
  set members [lsort -real -index 1 [dict get $sinks $group]]
  set times [lmap member $members { lindex $member 1 }]
  lassign [lindex $members [expr {([llength $members] - 1) / 2}]] median median_arrival
  set stages [clock_path $median]
  set route 0.0
  set low 0.0
  set net_delay 0.0
  foreach stage $stages {
    set route     [expr {$route + [dict get $stage length]}]
    set low       [expr {$low + [low_length [dict get $stage layers]]}]
    set net_delay [expr {$net_delay + [dict get $stage net_delay]}]
  }
  dict set figures $group [dict create kind [lindex $members 0 2] count [llength $members] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] low_ps [lindex $times 0] high_ps [lindex $times end] \
    median [get_full_name $median] median_ps $median_arrival levels [expr {[llength $stages] - 1}] \
    route $route low $low net_delay $net_delay parts [path_parts $stages] path [path_text $stages]]
}

# Latest group of registers and macro pins, which the gaps are taken from
set latest ""
foreach group $order {
  if {[dict get $figures $group kind] eq "gate"} continue
  if {$latest eq "" || [dict get $figures $group mean] > [dict get $figures $latest mean]} {
    set latest $group
  }
}

# ============================================================================
# Report
# ============================================================================

set table [open $::env(SINK_GROUPS_TABLE) w]
puts $table "# Generated by scripts/clock_sink_groups.tcl from $::env(SINK_GROUPS_DEF)"
puts $table "group\tkind\tsinks\tmean_ps\tmin_ps\tmax_ps\tmedian_sink\tmedian_ps\tlevels\troute_um\tlow_um"
foreach group $order {
  set row [dict get $figures $group]
  puts $table [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%.1f\t%d\t%.1f\t%.1f" $group [dict get $row kind] \
    [dict get $row count] [dict get $row mean] [dict get $row low_ps] [dict get $row high_ps] [dict get $row median] \
    [dict get $row median_ps] [dict get $row levels] [dict get $row route] [dict get $row low]]
}
close $table

set lines {}
lappend lines "clk_core arrival by sink group, SS corner, func mode"
lappend lines "Generated by scripts/clock_sink_groups.tcl from $::env(SINK_GROUPS_DEF) and $::env(SINK_GROUPS_SPEF)"
lappend lines ""
lappend lines "1. Arrival (ps) and the clock path to each group's median sink"
lappend lines "   lev: cells from the port; route: routed um along the path, of it on M1 to M3 (low); net: net delay along it (ps)"
lappend lines "   path: master\[um layers\] of each cell's output net, a gate with <um from its registers' centroid/registers>"
lappend lines [format "%-26s %5s %6s %6s %6s %6s %3s %6s %5s %5s  %s" group sinks mean min max median lev route low net path]
foreach group $order {
  set row [dict get $figures $group]
  lappend lines [format "%-26s %5d %6.1f %6.1f %6.1f %6.1f %3d %6.1f %5.1f %5.1f  %s" $group [dict get $row count] \
    [dict get $row mean] [dict get $row low_ps] [dict get $row high_ps] [dict get $row median_ps] \
    [dict get $row levels] [dict get $row route] [dict get $row low] [dict get $row net_delay] [dict get $row path]]
}
set others [dict create]
foreach group {{other units} {other units gates}} {
  if {![dict exists $sinks $group]} continue
  foreach member [dict get $sinks $group] {
    dict incr others [regsub {(_\d+)+$} [lindex [split [get_full_name [lindex $member 0]] ./] 0] {}]
  }
}
if {[dict size $others]} {
  lappend lines "   other units: [join [lmap {unit count} $others { format "%s %d" $unit $count }] {, }]"
}
lappend lines ""

# Gap of each register and macro pin group to the latest, split by cause
# from the two median paths: tree depth is the difference in cells times
# the latest path's delay a cell, and the wire from the pin the rest of
# the cell and net delay, since long wires slow their drivers too. The
# banks follow in one row each.
proc gap_of {group} {
  global figures latest
  set late [dict get $figures $latest parts]
  set own  [dict get $figures $group parts]
  set depth [expr {([dict get $late cells] - [dict get $own cells]) * [dict get $late rest] / [dict get $late cells]}]
  set parts [list [expr {[dict get $late rest] - [dict get $own rest] - $depth}] $depth \
    [expr {[dict get $late gate] - [dict get $own gate]}] [expr {[dict get $late low] - [dict get $own low]}]]
  set gap [expr {[dict get $figures $latest mean] - [dict get $figures $group mean]}]
  set named "-"
  if {$gap >= 2.0} {
    set largest [lindex [lsort -real -decreasing $parts] 0]
    set named [lindex {wire depth gate low} [lsearch -exact -real $parts $largest]]
  }
  list $gap [tcl::mathop::+ {*}$parts] $parts $named
}

lappend lines [format "2. Gap to the latest group (%s, mean %.1f ps) and its cause" $latest [dict get $figures $latest mean]]
lappend lines "   gap: of the means; path: of the median paths, split into tree depth (depth: cells more, times the latest path's"
lappend lines "   delay a cell), gate away from its sinks (gate: gate and its output net), buffering on M1 to M3 (low: net delay there)"
lappend lines "   and wire from the pin (wire: the rest of cell and net delay); cause: the largest part, none under a 2 ps gap"
lappend lines [format "%-26s %6s %6s %6s %6s %6s %6s  %s" group gap path wire depth gate low cause]
foreach group $order {
  if {[dict get $figures $group kind] eq "gate" || [string match "bank *" $group]} continue
  lassign [gap_of $group] gap path_gap parts named
  lappend lines [format "%-26s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f  %s" $group $gap $path_gap {*}$parts $named]
}
lappend lines [string trimright [format "%-26s %-14s %-14s %-14s %-14s" "bank, gap and cause" engine newest_entry "read pin" "write pin"]]
foreach bank $banks {
  set cells {}
  foreach part {engine newest_entry {read pin} {write pin}} {
    lassign [gap_of "bank $bank $part"] gap - - named
    lappend cells [format "%5.1f %-8s" $gap $named]
  }
  lappend lines [string trimright [format "%-26s %-14s %-14s %-14s %-14s" "bank $bank" {*}$cells]]
}

set file [open $::env(SINK_GROUPS_REPORT) w]
puts $file [join $lines \n]
close $file
puts "sink groups: [llength $order] groups of [llength $banks] banks, latest $latest, report $::env(SINK_GROUPS_REPORT)"
