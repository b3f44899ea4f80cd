# ============================================================================
# cts.tcl
# Clock trees, root padding and early macro clocks
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/3_2_place.odb
read_sdc $flow_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/clock_report.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# Each domain port feeds one clock mux, whose output roots the domain's
# tree; scan_clk reaches all three muxes.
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

# Each domain's mux stands beside its port, so that the tree starts at the
# die's edge where the plan has the clock enter; left to the placer, it sat
# three buffers (90 ps at the slow corner) in from the port.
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
# Macro clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins are taken off here and joined to
# the register tree below, one level early.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
    set driver [driver_of $net]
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
    lappend macro_clocks [list $iterm $found]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The platform prices clock wires at its signal value; the trunks run on
# M5 and M6, so M5 stands for them.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -buf_list  $cts_buffers \
  -root_buf  $cts_root_buffer \
  -max_skew  $cts_max_skew \
  -apply_ndr none

# Port budgets and the means below count from the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root padding of the small trees
# ----------------------------------------------------------------------------

# The small clk_atb tree gets buffers at its root, of the type that starts
# the clk_core tree, until the two register means meet at the slow corner;
# the same cells keep the match over corners. clk_ring is padded alike,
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
    if {$gap < $clock_pad_step} break
    lassign [iterm_place [lindex [$clock_mux($clock) getITerms] 0]] x y
    insert_buffer -buffer_cell $pad_cell -net [[mux_output $clock] getName] \
      -location [list $x $y] -buffer_name ${clock}_pad -net_name ${clock}_pad_net
    dict incr pads $clock
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# scan_clk balance over the three trees
# ----------------------------------------------------------------------------

# In shift scan_clk reaches every register through the three muxes, which
# stand at their ports on three sides of the die, so it meets them at
# different times (122 ps at the clk_core mux against 211 ps at clk_ring's,
# at the slow corner). The muxes it reaches early get pads on their
# scan_clk inputs, until its mean behind each lies within a pad step of
# the latest.
proc mux_pins {clock source} {
  set pins {}
  foreach iterm [$::clock_mux($clock) getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$::clock_mux($clock) getName]/[[$iterm getMTerm] getName]]
    if {[clock_pin_latency $pin $source slow] ne ""} { lappend pins $pin }
  }
  return $pins
}

proc scan_mean {clock} {
  set output [get_pins [$::clock_mux($clock) getName]/Y]
  expr {[clock_pin_latency $output scan_clk slow] - [clock_pin_latency $output $clock slow]
        + [mean_clock_arrival $clock slow]}
}

set scan_pads [dict create]
foreach clock $domain_clocks {
  dict set scan_pads $clock 0
}
while 1 {
  set latest [tcl::mathfunc::max {*}[lmap clock $domain_clocks { scan_mean $clock }]]
  set early {}
  foreach clock $domain_clocks {
    if {$latest - [scan_mean $clock] >= $clock_pad_step && [dict get $scan_pads $clock] < $clock_pad_limit} {
      lappend early $clock
    }
  }
  if {![llength $early]} break
  foreach clock $early {
    set pins [mux_pins $clock scan_clk]
    lassign [iterm_place [lindex [$clock_mux($clock) getITerms] 0]] x y
    insert_buffer -buffer_cell $pad_cell -load_pins $pins -location [list $x $y] \
      -buffer_name scan_clk_pad -net_name scan_clk_pad_net
    dict incr scan_pads $clock
  }
  estimate_parasitics -placement
}
foreach clock $domain_clocks {
  puts [format "cts: scan_clk mean %.1f ps behind the %s mux with %d pads" \
    [scan_mean $clock] $clock [dict get $scan_pads $clock]]
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro clock pin loads its net like some fifty flops, so each macro's
# pins of one clock get a buffer of their own beside them. The buffer's
# input joins the ungated, upright net of the domain's tree whose arrival
# puts the pins the lead ahead of the register mean at the slow corner;
# every um of the way to it costs as much as a ps off that aim. A second
# round corrects the aim by what the first one missed.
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

# Buffers by macro and clock
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm clock
  set key "[[$iterm getInst] getName] $clock"
  if {![dict exists $macro_buffers $key]} {
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign [iterm_place $iterm] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $key [list $buffer $clock]
  }
  $iterm connect [[[lindex [dict get $macro_buffers $key] 0] findITerm Y] getNet]
}

set lead_report {}
set correction [dict create]
for {set round 0} {$round < 2} {incr round} {
  dict for {key entry} $macro_buffers {
    lassign $entry buffer clock
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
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
      lassign $entry buffer entry_clock
      if {$entry_clock ne $clock} continue
      set aim [expr {$mean - $macro_clock_lead - $macro_buffer_delay
                     - ([dict exists $correction $key] ? [dict get $correction $key] : 0)}]
      lassign [iterm_place [$buffer findITerm A]] x y
      set best ""
      set best_cost 1e12
      foreach candidate $candidates {
        lassign $candidate net latency place
        set cost [expr {abs($latency - $aim) + abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
        }
      }
      [$buffer findITerm A] connect $best
    }
  }
  estimate_parasitics -placement

  set lead_report {}
  foreach clock $domain_clocks {
    set mean [mean_clock_arrival $clock slow]
    dict for {key entry} $macro_buffers {
      lassign $entry buffer entry_clock
      if {$entry_clock ne $clock} continue
      set latency [net_latency [[$buffer findITerm Y] getNet] $clock]
      set miss [expr {$latency - ($mean - $macro_clock_lead)}]
      dict set correction $key [expr {([dict exists $correction $key] ? [dict get $correction $key] : 0) + $miss}]
      lappend lead_report [format "%s on %s: %.1f ps, register mean %.1f ps" \
        $key [[[$buffer findITerm A] getNet] getName] $latency $mean]
    }
  }
}

# ----------------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------------

# Nets of the trees that drive no register or macro get wide, double-spaced
# routes. The leaf nets keep the default rule so that the sinks stay easy
# to reach.
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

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
    if {!$leaf} {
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
check_placement -verbose
estimate_parasitics -placement

write_db  $layout_dir/4_1_cts.odb
write_def $layout_dir/4_1_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir
write_clock_report $report_dir/4_1_cts_clocks.tsv
with_output_to_variable text { report_clock_skew }
set file [open $report_dir/4_1_cts_skew.txt w]
puts $file $text
puts $file "root pads of $pad_cell: $pads"
puts $file "scan_clk pads of $pad_cell: $scan_pads"
puts $file [join $lead_report \n]
close $file
