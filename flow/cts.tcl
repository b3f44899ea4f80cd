# ============================================================================
# cts.tcl
# Clock trees, root padding and early macro clocks
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/3_3_spares.odb
read_sdc $flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/clock_report.tcl

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# Each domain port feeds one clock mux, whose output roots the domain's
# tree. scan_clk reaches all three muxes.
foreach clock $domain_clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_repeater $inst] && [$iterm isInputSignal]} {
      set clock_mux($clock) $inst
    }
  }
  puts "cts: $clock through mux [$clock_mux($clock) getName]"
}

# Each clock mux is placed beside its port, so the tree starts at the die's
# edge. Left to the placer, a mux sat three buffers (90 ps at the slow
# corner) inside the block.
foreach clock $domain_clocks {
  set bterm [$block findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$clock_mux($clock) getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $clock_mux($clock) setLocation $x $y
}
detailed_placement

proc mux_output {clock} {
  foreach iterm [$::clock_mux($clock) getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# ----------------------------------------------------------------------------
# Clock gate flavour
# ----------------------------------------------------------------------------

# A level whose tree runs near the insertion limit takes its clock gates in
# a faster flavour of the same size. The port gates are swapped again below.
if {$clock_gate_flavour ne ""} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> size]} continue
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$clock_gate_flavour]
    if {$master ne "NULL" && $master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "cts: $swapped clock gates to the $clock_gate_flavour flavour"
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------

# A level may place each clock gate, port gates aside, that stands further
# than the given distance from the centre of the registers it drives at
# that centre, so that the tree reaches a gate where its subtree starts.
if {$clock_gate_centre > 0} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [regexp $port_gate_pattern [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$count} continue
    set box [$inst getBBox]
    set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2}]
    if {abs($dx) + abs($dy) < $clock_gate_centre * $dbu} continue
    $inst setLocation [expr {round([$box xMin] + $dx)}] [expr {round([$box yMin] + $dy)}]
    incr moved
  }
  detailed_placement
  puts "cts: $moved clock gates moved to the centre of their registers"
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Each register-file port has its own clock gate,
# which drives that port's pin alone. The gate's clock pin, or the macro
# pin where no gate stands, is taken off here and joined to the register
# tree below, one level early.

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
    set driver [driver_of $net]
    set gate NULL
    if {$driver ne "NULL" && [is_gate [$driver getInst]]} {
      set gate [$driver getInst]
      if {[llength [$net getITerms]] != 2} {
        error "cts: gate [$gate getName] drives more than [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set driver [driver_of [[$gate findITerm CLK] getNet]]
    }
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    set found ""
    foreach clock $domain_clocks {
      if {$driver ne "NULL" && [$driver getInst] eq $clock_mux($clock)} { set found $clock }
    }
    if {$found eq ""} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on a domain clock"
    }
    lappend macro_clocks [list $iterm $found $gate]
    if {$gate eq "NULL"} {
      $iterm disconnect
    } else {
      [$gate findITerm CLK] disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off,\
  [llength [lsearch -all -not -index 2 $macro_clocks NULL]] of them behind a gate"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The platform gives clock wires the RC of signal wires. The trunks run on
# M5 and M6, so the M5 RC is used.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -buf_list  $cts_buffers \
  -root_buf  $cts_root_buffer \
  -max_skew  $cts_max_skew \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Tree buffers into the engine regions
# ----------------------------------------------------------------------------

# The legaliser keeps cells of no region out of the engine regions, so a
# gate's subtree inside an engine was pushed across the table column, up to
# 20 um from its registers (run 32: 112 ps of skew behind one bank 0 gate).
# A tree buffer whose registers all lie in one region joins that region.
set joined 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getRegion] ne "NULL"} continue
  set regions {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isSequential]} {
        set region [$load getRegion]
        lappend regions [expr {$region eq "NULL" ? "" : [$region getName]}]
      }
    }
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] == 1 && [lindex $regions 0] ne ""} {
    [$block findRegion [lindex $regions 0]] addInst $inst
    incr joined
  }
}
puts "cts: $joined tree buffers joined their registers' region"

# Port budgets and the means below count from the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------

# The tree builder leaves each clock gate at x1, driving its subtree's root
# buffer over 10 to 20 um, and the registers behind the slowest gates form
# the late tail of the tree (up to 42 ps behind the mean at the slow corner,
# against 27 ps ahead of it at the early end). A gate whose registers come
# later behind the mean than the earliest register lies ahead of it is taken
# up one size at a time, and a size that gains less than 1 ps is taken back.
set gate_report [raise_late_gates {estimate_parasitics -placement}]

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree builder balances the branches behind clock gates coarsely: on
# the twelve-bank die the gates nearest the clk_core root (capture, index,
# request) came up to 50 ps before the row groups of the middle column. A
# level may feed every early branch through pads at its root, the clock
# gate's clock pin or, for registers behind no gate, their leaf net, until
# its registers' mean meets a target: the given percentile of all branch
# means, measured on legal places. A pad that overshoots by more than half
# a step is taken out again.
set balance_report {}
if {$balance_percentile ne ""} {
  detailed_placement
  estimate_parasitics -placement
  foreach clock $balance_clocks {
    set sorted [lsort -real [dict values [balance_branches $clock]]]
    set target [lindex $sorted [expr {int($balance_percentile / 100.0 * ([llength $sorted] - 1))}]]
    lappend balance_report [balance_to $clock $target {
      detailed_placement
      estimate_parasitics -placement
    }]
  }
}

# ----------------------------------------------------------------------------
# Root padding of the small trees
# ----------------------------------------------------------------------------

# The small clk_atb tree gets buffers at its root, of the type that starts
# the clk_core tree, until the two register means meet at the slow corner.
# The same cells keep the match over corners. clk_ring is padded alike,
# since scan_clk reaches all three trees in shift.
foreach iterm [[mux_output clk_core] getITerms] {
  if {[$iterm isInputSignal]} {
    set pad_cell [[[$iterm getInst] getMaster] getName]
  }
}

set pads [dict create]
foreach clock $padded_clocks {
  dict set pads $clock 0
  while {[dict get $pads $clock] < $clock_pad_limit} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]
    puts [format "cts: %s %.1f ps before clk_core with %d pads" $clock $gap [dict get $pads $clock]]
    if {$gap < $clock_pad_step + $clock_pad_lead} break
    lassign [iterm_place [lindex [$clock_mux($clock) getITerms] 0]] x y
    insert_buffer -buffer_cell $pad_cell -net [[mux_output $clock] getName] \
      -location [list $x $y] -buffer_name ${clock}_pad -net_name ${clock}_pad_net
    dict incr pads $clock
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro clock pin loads its net like some fifty flops, so each macro's
# pins of one clock get a buffer of their own beside them. The buffer's
# input joins the ungated, non-inverted net of the domain's tree whose
# arrival puts the pins the lead ahead of the register mean at the slow
# corner. Every um of the way to it costs as much as a ps off that aim, and
# a net that is early costs only what the trims below leave over. A second round
# aims again with the delay measured from the chosen net to the macro's
# pin, which lies 10 to 20 ps behind the buffer's output.
proc tree_nets {clock} {
  set nets {}
  set queue [list [list [mux_output $clock] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted} { lappend nets $net }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst] || [string match macro_clock* [$inst getName]]} continue
      set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $nets
}

proc pin_latency {iterm clock} {
  clock_pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock slow
}

proc net_latency {net clock} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return "" }
  pin_latency $driver $clock
}

# A level may aim each table's read port ahead of the registers that
# capture its read data, not the domain's mean: the table loop gains only
# the lead on those. Routing moves a pin by up to 15 ps either way and a
# trim after routing can only delay it, so the tree stage aims the read
# ports a reserve further ahead. The key names the macro, the clock and
# the port's gate.
proc read_aimed {key} {
  expr {$::macro_read_aim ne "" && [string match *u_table_ram.u_read_gate* [lindex $key end]]}
}

proc aim_mean {key mean} {
  if {![read_aimed $key]} { return $mean }
  expr {[read_capture_mean [lindex $key 0] [lindex $key 1]] - $::macro_read_reserve}
}

# Such a read port is tapped only from the nets above the gate that clocks
# most of its capture registers, so that routing moves the port and those
# registers together. The nets run from that gate's clock pin up to the
# clock mux.
proc capture_ancestors {macro} {
  global read_capture_pins
  read_capture_mean $macro clk_core
  set counts [dict create]
  foreach pin $read_capture_pins($macro) {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL" && [is_repeater [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && $driver ne "NULL" && [is_gate [$driver getInst]]} {
      dict incr counts [[$driver getInst] getName]
    }
  }
  if {![dict size $counts]} { error "cts: the capture registers of $macro are behind no clock gate" }
  set gate [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set nets {}
  set net [[[$::block findInst $gate] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc macro_latency {buffer clock} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return [pin_latency $iterm $clock] }
  }
  return ""
}

# Buffers by macro and clock, or by gate. A gated pin's buffer stands
# between its gate and the pin, so that the gate drives only the buffer,
# and the tree reaches the gate's clock pin instead of the buffer's input.
# The gate leaves its engine's region, which kept it up to 20 um from its
# buffer (65 ps of gate delay at the slow corner against 30 ps beside it).
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_gate_master   [[ord::get_db] findMaster $macro_gate_cell]
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm clock gate
  set key "[[$iterm getInst] getName] $clock[expr {$gate eq "NULL" ? "" : " [$gate getName]"}]"
  if {![dict exists $macro_buffers $key]} {
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign [iterm_place $iterm] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    if {$gate eq "NULL"} {
      set tap [$buffer findITerm A]
    } else {
      set gated_net [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $gated_net
      $gated_net setSigType CLOCK
      set region [$gate getRegion]
      if {$region ne "NULL"} { $region removeInst $gate }
      $gate swapMaster $macro_gate_master
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $gate setPlacementStatus PLACED
      set tap [$gate findITerm CLK]
    }
    dict set macro_buffers $key [list $buffer $clock $tap]
  }
  $iterm connect [[[lindex [dict get $macro_buffers $key] 0] findITerm Y] getNet]
}

proc tap_pin {tap} {
  get_pins [[$tap getInst] getName]/[[$tap getMTerm] getName]
}

# The buffers leave the macros' outlines before any delay is measured
detailed_placement

# Where the strip beside a pin was full, the legaliser took the pin's
# buffer and gate round the column (28 um on one seven-bank layout, 122 um
# of read-clock wire, the read pin 15 ps after the register mean). A cell
# left further than macro_buffer_reach from its pin is set on free rows
# beside the pin's edge and held there while the cells around it make room.
proc macro_pin_of {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return $iterm }
  }
  return "NULL"
}

proc cell_distance {inst x y} {
  lassign [$inst getLocation] cell_x cell_y
  expr {abs($cell_x / double($::dbu) - $x) + abs($cell_y / double($::dbu) - $y)}
}

set far_cells {}
if {$macro_buffer_reach ne ""} {
  dict for {key entry} $macro_buffers {
    lassign $entry buffer clock tap
    set pin [macro_pin_of $buffer]
    if {$pin eq "NULL"} continue
    lassign [iterm_place $pin] pin_x pin_y
    foreach inst [lsort -unique [list $buffer [$tap getInst]]] {
      if {[cell_distance $inst $pin_x $pin_y] > $macro_buffer_reach} {
        lappend far_cells [list $inst $pin]
      }
    }
  }
}

if {[llength $far_cells]} {
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
  }]]
  set taken {}
  foreach entry $far_cells {
    lassign $entry inst pin
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set west [expr {abs([$pin_box xMin] - [$macro xMin]) < abs([$pin_box xMax] - [$macro xMax])}]
    set width [[$inst getMaster] getWidth]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set order [lsort -integer -index 1 [lmap item $rows {
      list [lindex $item 1] [expr {abs([lindex $item 0] - $pin_y)}]
    }]]
    set placed 0
    foreach item $order {
      set row [lindex $item 0]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {$west} {
        if {[$box xMax] > [$macro xMin] || [$macro xMin] - [$box xMax] > 5 * $dbu} continue
        set x [expr {[$box xMin] + (([$box xMax] - $width - [$box xMin]) / $site) * $site}]
      } else {
        if {[$box xMin] < [$macro xMax] || [$box xMin] - [$macro xMax] > 5 * $dbu} continue
        set x [$box xMin]
      }
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      if {[dict exists $taken "[$row getName] $x"]} continue
      dict set taken "[$row getName] $x" 1
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set placed 1
      break
    }
    if {!$placed} { error "cts: no row beside the pin of [$inst getName]" }
    puts [format "cts: %s set beside %s/%s" [$inst getName] [[$pin getInst] getName] [[$pin getMTerm] getName]]
  }
  detailed_placement
  foreach entry $far_cells {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}

set buffer_delays [dict create]
for {set round 0} {$round < 2} {incr round} {
  dict for {key entry} $macro_buffers {
    lassign $entry buffer clock tap
    if {[$tap getNet] ne "NULL"} { $tap disconnect }
  }
  estimate_parasitics -placement
  foreach clock $domain_clocks {
    set mean [mean_clock_arrival $clock slow]
    set candidates {}
    foreach net [tree_nets $clock] {
      set latency [net_latency $net $clock]
      if {$latency eq ""} continue
      lappend candidates [list $net $latency [iterm_place [driver_of $net]]]
    }
    dict for {key entry} $macro_buffers {
      lassign $entry buffer entry_clock tap
      if {$entry_clock ne $clock} continue
      set delay $macro_buffer_delay
      if {[is_gate [$tap getInst]]} { set delay [expr {$delay + $macro_gate_delay}] }
      if {[dict exists $buffer_delays $key]} { set delay [dict get $buffer_delays $key] }
      set aim [expr {[aim_mean $key $mean] - $macro_clock_lead - $delay}]
      lassign [iterm_place $tap] x y
      set best ""
      set best_cost 1e12
      set own $candidates
      if {[read_aimed $key]} {
        set ancestors [capture_ancestors [lindex $key 0]]
        set own [lmap candidate $candidates {
          if {[[lindex $candidate 0] getName] ni $ancestors} continue
          set candidate
        }]
        if {![llength $own]} { error "cts: no tree net above the capture registers of [lindex $key 0]" }
      }
      foreach candidate $own {
        lassign $candidate net latency place
        set miss [expr {$aim - $latency}]
        if {$miss > 0 && [info exists trim_delay]} {
          set count [expr {min($macro_trim_limit, round($miss / $trim_delay))}]
          set miss [expr {$miss - $count * $trim_delay + $count}]
        }
        set cost [expr {abs($miss) + abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
        }
      }
      $tap connect $best
    }
  }
  estimate_parasitics -placement

  # Delay from the tapped net to the pin, the gate's included
  dict for {key entry} $macro_buffers {
    lassign $entry buffer clock tap
    dict set buffer_delays $key [expr {[macro_latency $buffer $clock]
                                       - [net_latency [$tap getNet] $clock]}]
  }

  # Trim delay, measured by one trial insertion
  if {![info exists trim_delay]} {
    lassign [lindex [dict values $macro_buffers] 0] buffer clock tap
    set before [macro_latency $buffer $clock]
    set trial [insert_pad $macro_trim_cell [list [tap_pin $tap]] [iterm_place $tap] macro_clock_trim]
    estimate_parasitics -placement
    set trim_delay [expr {[macro_latency $buffer $clock] - $before}]
    remove_pad $trial
    estimate_parasitics -placement
    puts [format "cts: macro clock trim adds %.1f ps" $trim_delay]
  }
}

# Trims in front of the macro buffers, or of their gates, one a round, while each brings the
# pin nearer the aim. The nets of a small tree lie too far apart in time
# (clk_atb's root net reached the packet buffer 63 ps ahead of the mean),
# and a trim that overshoots is taken out again.
proc macro_misses {} {
  set misses [dict create]
  foreach clock $::domain_clocks {
    set mean [mean_clock_arrival $clock slow]
    dict for {key entry} $::macro_buffers {
      lassign $entry buffer entry_clock
      if {$entry_clock ne $clock} continue
      dict set misses $key [expr {[macro_latency $buffer $clock] - ([aim_mean $key $mean] - $::macro_clock_lead)}]
    }
  }
  return $misses
}

set trims [dict create]
set settled {}
while 1 {
  set misses [macro_misses]
  set added {}
  dict for {key miss} $misses {
    if {$miss >= 0 || $key in $settled} continue
    if {[dict exists $trims $key] && [llength [dict get $trims $key]] >= $macro_trim_limit} continue
    set tap [lindex [dict get $macro_buffers $key] 2]
    set trim [insert_pad $macro_trim_cell [list [tap_pin $tap]] [iterm_place $tap] macro_clock_trim]
    dict lappend trims $key $trim
    lappend added $key
  }
  if {![llength $added]} break
  estimate_parasitics -placement
  set after [macro_misses]
  set removed 0
  foreach key $added {
    if {abs([dict get $after $key]) >= abs([dict get $misses $key])} {
      remove_pad [lindex [dict get $trims $key] end]
      dict set trims $key [lrange [dict get $trims $key] 0 end-1]
      lappend settled $key
      incr removed
    }
  }
  if {$removed} { estimate_parasitics -placement }
}

# ----------------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------------

# Nets of the trees that drive no register or macro get wide, double-spaced
# routes. The leaf nets keep the default rule so that the sinks stay easy
# to reach, and so may a level's short nets, such as those between pads,
# which the rule would take up to the clock layers and back.
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

proc net_span {net} {
  set box [$net getTermBBox]
  expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}
}

set trunks 0
set seen {}
foreach clock $all_clock_ports {
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {!$leaf && ($trunk_min_span == 0 || [net_span $net] >= $trunk_min_span)} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "cts: $trunks trunk nets on the wide rule"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# scan_clk balance over the three trees
# ----------------------------------------------------------------------------

# In shift scan_clk reaches every register through the three muxes, which
# stand at their ports on three sides of the die, so it meets them at
# different times (122 ps at the clk_core mux against 211 ps at clk_ring's,
# at the slow corner). Skew in shift runs from the earliest sink of any tree
# to the latest, macro pins included, so the pads on the muxes' scan_clk
# inputs are chosen on those extremes at each loaded corner, not on the
# means. No buffer adds less than about 13 ps, so the fine step comes from
# mixing two cells whose delays differ by a few ps. The chosen pads are
# placed and measured, and the choice is repeated until it no longer changes.
proc mux_pins {clock source} {
  set pins {}
  foreach iterm [$::clock_mux($clock) getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$::clock_mux($clock) getName]/[[$iterm getMTerm] getName]]
    if {[clock_pin_latency $pin $source slow] ne ""} { lappend pins $pin }
  }
  return $pins
}

proc scan_offset {clock corner} {
  set output [get_pins [$::clock_mux($clock) getName]/Y]
  expr {[clock_pin_latency $output scan_clk $corner] - [clock_pin_latency $output $clock $corner]}
}

set layout_corners {slow fast}

# Extremes of each tree, registers and macro pins
foreach clock $domain_clocks {
  set macro_pins [lmap entry $macro_clocks {
    lassign $entry iterm entry_clock
    if {$entry_clock ne $clock} continue
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  foreach corner $layout_corners {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
      set time [clock_pin_latency $pin $clock $corner]
      if {$time ne ""} { lappend times $time }
    }
    foreach pin $macro_pins {
      lappend times [clock_pin_latency $pin $clock $corner]
    }
    set tree_span($clock,$corner) [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

proc measure_offsets {} {
  set ::offsets [dict create]
  foreach clock $::domain_clocks {
    foreach corner $::layout_corners {
      dict set ::offsets $clock,$corner [scan_offset $clock $corner]
    }
  }
}

proc place_scan_pad {clock cell} {
  set mux $::clock_mux($clock)
  insert_pad $cell [mux_pins $clock scan_clk] [iterm_place [lindex [$mux getITerms] 0]] scan_clk_pad
}

# Pad delays, from one trial of each cell on the clk_core mux
set scan_pad_cells [list $pad_cell $scan_fine_pad]
measure_offsets
foreach cell $scan_pad_cells {
  set trial [place_scan_pad clk_core $cell]
  estimate_parasitics -placement
  foreach corner $layout_corners {
    set pad_delay($cell,$corner) [expr {[scan_offset clk_core $corner] - [dict get $offsets clk_core,$corner]}]
  }
  remove_pad $trial
  estimate_parasitics -placement
  puts [format "cts: scan_clk pad %s adds %.1f ps slow, %.1f ps fast" \
    $cell $pad_delay($cell,slow) $pad_delay($cell,fast)]
}

# Choices of pads for each tree, as counts of the two cells
set choices {}
for {set coarse 0} {$coarse <= $clock_pad_limit} {incr coarse} {
  for {set fine 0} {$fine <= $scan_fine_limit} {incr fine} {
    lappend choices [list $coarse $fine]
  }
}

foreach clock $domain_clocks {
  dict set scan_pads $clock [dict create $pad_cell {} $scan_fine_pad {}]
}
for {set round 0} {$round < 4} {incr round} {
  measure_offsets

  # Extremes of each tree in shift for every choice of pads
  foreach clock $domain_clocks {
    set ends($clock) {}
    set placed [dict get $scan_pads $clock]
    foreach choice $choices {
      lassign $choice coarse fine
      set added_coarse [expr {$coarse - [llength [dict get $placed $pad_cell]]}]
      set added_fine   [expr {$fine - [llength [dict get $placed $scan_fine_pad]]}]
      set extremes {}
      foreach corner $layout_corners {
        set shift [expr {[dict get $offsets $clock,$corner] + $added_coarse * $pad_delay($pad_cell,$corner)
                         + $added_fine * $pad_delay($scan_fine_pad,$corner)}]
        lassign $tree_span($clock,$corner) early late
        lappend extremes [expr {$early + $shift}] [expr {$late + $shift}]
      }
      lappend ends($clock) [list $choice $extremes [expr {$coarse + $fine}]]
    }
  }
  set current {}
  foreach corner $layout_corners {
    set low 1e9
    set high -1e9
    foreach clock $domain_clocks {
      lassign $tree_span($clock,$corner) early late
      set offset [dict get $offsets $clock,$corner]
      set low  [expr {min($low, $early + $offset)}]
      set high [expr {max($high, $late + $offset)}]
    }
    lappend current [expr {$high - $low}]
  }

  # The smallest span over both corners, then the fewest pads
  lassign $domain_clocks first second third
  set best ""
  set best_cost 1e12
  foreach a $ends($first) {
    lassign [lindex $a 1] a_slow_low a_slow_high a_fast_low a_fast_high
    foreach b $ends($second) {
      lassign [lindex $b 1] b_slow_low b_slow_high b_fast_low b_fast_high
      set slow_low  [expr {min($a_slow_low, $b_slow_low)}]
      set slow_high [expr {max($a_slow_high, $b_slow_high)}]
      set fast_low  [expr {min($a_fast_low, $b_fast_low)}]
      set fast_high [expr {max($a_fast_high, $b_fast_high)}]
      set count [expr {[lindex $a 2] + [lindex $b 2]}]
      foreach c $ends($third) {
        lassign [lindex $c 1] c_slow_low c_slow_high c_fast_low c_fast_high
        set cost [expr {max(max($slow_high, $c_slow_high) - min($slow_low, $c_slow_low),
                            max($fast_high, $c_fast_high) - min($fast_low, $c_fast_low))
                        + 0.01 * ($count + [lindex $c 2])}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list [lindex $a 0] [lindex $b 0] [lindex $c 0]]
        }
      }
    }
  }
  puts [format "cts: scan_clk span %s ps now, %.1f ps planned" \
    [join [lmap span $current { format %.1f $span }] /] $best_cost]

  # Pads placed, repeated until unchanged
  set changed 0
  foreach clock $domain_clocks choice $best {
    lassign $choice coarse fine
    foreach cell [list $pad_cell $scan_fine_pad] count [list $coarse $fine] {
      set placed [dict get $scan_pads $clock $cell]
      while {[llength $placed] > $count} {
        remove_pad [lindex $placed end]
        set placed [lrange $placed 0 end-1]
        set changed 1
      }
      while {[llength $placed] < $count} {
        lappend placed [place_scan_pad $clock $cell]
        set changed 1
      }
      dict set scan_pads $clock $cell $placed
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

set scan_report {}
foreach clock $domain_clocks {
  set line [format "%s: %d of %s, %d of %s;" $clock \
    [llength [dict get $scan_pads $clock $pad_cell]] $pad_cell \
    [llength [dict get $scan_pads $clock $scan_fine_pad]] $scan_fine_pad]
  foreach corner $layout_corners {
    lassign $tree_span($clock,$corner) early late
    set offset [dict get $offsets $clock,$corner]
    append line [format " %s %.1f to %.1f ps" $corner [expr {$early + $offset}] [expr {$late + $offset}]]
  }
  lappend scan_report $line
  puts "cts: scan_clk $line"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db  $layout_dir/4_1_cts.odb
write_def $layout_dir/4_1_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir

set lead_report {}
dict for {key miss} [macro_misses] {
  set count [expr {[dict exists $trims $key] ? [llength [dict get $trims $key]] : 0}]
  lappend lead_report [format "%s: %.1f ps off the aim of %.1f ps lead with %d trims" \
    $key $miss $macro_clock_lead $count]
}

write_clock_report $report_dir/4_1_cts_clocks.tsv
with_output_to_variable text { report_clock_skew }
set file [open $report_dir/4_1_cts_skew.txt w]
puts $file $text
puts $file "root pads of $pad_cell: $pads"
puts $file [join $gate_report \n]
puts $file [join $balance_report \n]
puts $file [join $lead_report \n]
puts $file [join $scan_report \n]
close $file
