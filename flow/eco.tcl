# ============================================================================
# eco.tcl
# Macro clock trims and timing repair after routing
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The extracted wires are read back for each corner, as the final stage
# reads them, so that both judge hold on the same parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
proc extract_corners {} {
  extract_parasitics -for_timing
  write_spef $::layout_dir/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::layout_dir/5_3_eco.spef
  }
}
extract_corners

# ----------------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------------

proc worst_slack {delay} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 3]
  lindex $text end
}

source flow/clock_report.tcl
set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "eco: setup %.1f ps, hold %.1f ps on extracted wires" $setup $hold]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Late clock gates on the routed wires
# ----------------------------------------------------------------------------

# The tree stage sizes the clock gates on placement estimates. A routed
# subtree root far from its gate can still leave the gate's registers late
# (run 32: one x1 gate driving 13 fF gave 112 ps of skew at the slow
# corner), so the same ladder runs again on the extracted wires.
set gate_report [raise_late_gates {}]
set gates_raised 0
foreach line $gate_report {
  puts "eco: $line"
  regexp {: (\d+) gate sizes raised} $line -> count
  incr gates_raised $count
}

# ----------------------------------------------------------------------------
# Tail of the routed tree
# ----------------------------------------------------------------------------

# The latest registers of a tree hang off gates far from them: a delay-line
# stage's 600 registers spread over 90 um behind one gate, and the buffers
# behind it came 16 ps after the next group. A level may give every buffer
# between a gate and the registers that lie beyond the given share of its
# clock's registers the root cell.
proc raise_tail_drivers {clock share} {
  global block cts_root_buffer
  set times [dict get [::clock_arrival::sinks $clock] slow]
  set sorted [lsort -real [dict values $times]]
  set bound [lindex $sorted [expr {int($share / 100.0 * ([llength $sorted] - 1))}]]
  set strong [[ord::get_db] findMaster $cts_root_buffer]
  set raised {}
  dict for {pin time} $times {
    if {$time <= $bound} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net [$block findNet [get_full_name $net]]
    while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      if {[$inst getMaster] ne $strong && [$inst getName] ni $raised} {
        $inst swapMaster $strong
        lappend raised [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  puts [format "eco: %s registers after %.1f ps, %d buffers behind their gates take %s" \
    $clock $bound [llength $raised] $cts_root_buffer]
  llength $raised
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tail_raised 0
if {$eco_tail_share ne ""} {
  foreach clock $balance_clocks {
    incr tail_raised [raise_tail_drivers $clock $eco_tail_share]
  }
}

# ----------------------------------------------------------------------------
# Branch balance on the routed wires
# ----------------------------------------------------------------------------

# The tree stage balances the branches on placement estimates, and the
# long trunks to the middle and east gates route later than estimated. A
# level may pad, as a fallback, every branch whose registers' mean lies
# more than a window before the latest register of its clock, up to that
# window. The timer estimates the nets that the pads change until the
# reroute below.
set eco_balance_report {}
set eco_balance_pads 0
if {$eco_balance_window ne ""} {
  foreach clock $balance_clocks {
    set latest [tcl::mathfunc::max {*}[dict values [dict get [::clock_arrival::sinks $clock] slow]]]
    set line [balance_to $clock [expr {$latest - $eco_balance_window}] {} 1]
    lappend eco_balance_report $line
    regexp {, (\d+) pads$} $line -> count
    incr eco_balance_pads $count
    puts "eco: $line"
  }
}

# The padded trees get more root pads while the balance leaves them
# further behind clk_core's mean than the tree stage allowed. Each new pad
# goes ahead of the first one, at the clock mux.
set root_pads 0
if {$eco_balance_window ne ""} {
  foreach clock $padded_clocks {
    for {set count 0} {$count < $clock_pad_limit} {incr count} {
      set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]
      if {$gap < $clock_pad_step + $clock_pad_lead} break
      set first NULL
      foreach inst [$block getInsts] {
        if {![string match ${clock}_pad* [$inst getName]]} continue
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver ne "NULL" && ![string match ${clock}_pad* [[$driver getInst] getName]]} { set first $inst }
      }
      if {$first eq "NULL"} break
      insert_buffer -buffer_cell [[$first getMaster] getName] -net [[[$first findITerm A] getNet] getName] \
        -location [iterm_place [$first findITerm A]] -buffer_name ${clock}_pad -net_name ${clock}_pad_net
      incr root_pads
    }
    puts [format "eco: %s %.1f ps before clk_core" $clock \
      [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]]
  }
  puts "eco: $root_pads root pads"
  incr eco_balance_pads $root_pads
}

# The pads are routed and extracted before the macro pins are aimed: on
# estimated pad nets one table's read pin was trimmed 36 ps past its
# capture registers.
if {$eco_balance_pads} {
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $build_dir/reports/5_3_eco_drc.rpt \
    -droute_end_iter      $detail_rounds \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] end]
  extract_corners
  set setup [worst_slack max]
  set hold  [worst_slack min]
  puts [format "eco: after the balance pads setup %.1f ps, hold %.1f ps" $setup $hold]
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Macro clock trims on the routed wires
# ----------------------------------------------------------------------------

# The tree stage aims the macro clock pins on placement estimates, and the
# wide trunk routes bring some pins 10 to 15 ps earlier than estimated,
# which widens skew. Each pin's lead over its register mean is measured on
# the extracted wires, and a pin that leads by more than the aim gets the
# nearest whole number of trims ahead of its buffer, as far as it lies more
# than macro_trim_skew before the latest register. One trial trim on
# estimated wires gives their delay.
proc macro_pin {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Trims go ahead of a port's clock gate, where the buffer has one
proc trim_point {buffer} {
  set input [$buffer findITerm A]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm CLK]
    }
  }
  return $input
}

proc add_trim {buffer} {
  set point [trim_point $buffer]
  set box [$point getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  set trim [insert_buffer -buffer_cell $::macro_trim_cell \
    -load_pins [list [get_pins [[$point getInst] getName]/[[$point getMTerm] getName]]] \
    -location $place -buffer_name macro_clock_eco_trim -net_name macro_clock_eco_trim_net]
  $::block findInst [get_full_name $trim]
}

proc remove_trim {trim} {
  set input  [[$trim findITerm A] getNet]
  set output [[$trim findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $trim} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
}

# A table's read port aimed at its read data's capture registers keeps
# that aim here: it is trimmed or loses trims by its lead on them, and a
# level may hold its table loop at a floor, which no trim takes it under
# and for which trims are taken out again, as far as the pin stays within
# macro_trim_skew of the latest register (the skew limit comes first). A
# read port further than that before the latest register is trimmed toward
# it as far as its loop keeps the floor: one such port, 36 ps ahead of its
# capture registers and so untrimmed, ended 83 ps before the latest
# register, over the skew limit of 80 ps.
proc read_port {buffer} {
  expr {$::macro_read_aim ne "" && [string match *u_table_ram*/rclk [get_full_name [macro_pin $buffer]]]}
}

# Worst setup slack of the paths that a register file launches
proc loop_slack {macro} {
  set path [lindex [find_timing_paths -from [get_cells $macro] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} { return 1e9 }
  expr {[get_property $path slack] * 1.0}
}

proc trims_ahead {buffer} {
  set trims {}
  set net [[trim_point $buffer] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match macro_clock_*trim* [$driver getName]]} break
    lappend trims $driver
    set net [[$driver findITerm A] getNet]
  }
  return $trims
}

set macro_buffers {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} { lappend macro_buffers $inst }
}
set misses {}
set read_removed 0
foreach inst $macro_buffers {
  foreach clock $domain_clocks {
    set latency [clock_pin_latency [macro_pin $inst] $clock slow]
    if {$latency eq ""} continue
    if {[read_port $inst]} {
      set macro [get_full_name [get_cells -of_objects [macro_pin $inst]]]
      set miss [expr {[read_capture_mean $macro $clock] - $latency - $macro_clock_lead}]
      set loop [loop_slack $macro]
      puts [format "eco: %s %s lead %.1f ps on its read data's capture registers, aim %.1f ps, table loop %.1f ps" \
        [get_full_name [macro_pin $inst]] $clock [expr {$miss + $macro_clock_lead}] $macro_clock_lead $loop]
      set short [expr {$table_loop_floor eq "" ? 0 : int(ceil(($table_loop_floor - $loop) / $macro_trim_step))}]
      set early [expr {$latency - ([tcl::mathfunc::max {*}[dict values [dict get [::clock_arrival::sinks $clock] slow]]] - $macro_trim_skew)}]
      set short [expr {min($short, int(floor($early / $macro_trim_step)))}]
      if {$short > 0} {
        foreach trim [trims_ahead $inst] {
          if {$short <= 0} break
          remove_trim $trim
          incr short -1
          incr read_removed
        }
      } elseif {$miss > 0 || $early < 0} {
        set miss [expr {max($miss, -$early + $macro_trim_step / 2.0)}]
        if {$table_loop_floor ne ""} {
          set room [expr {int(floor(($loop - $table_loop_floor) / $macro_trim_step))}]
          set miss [expr {min($miss, $room * $macro_trim_step - 1)}]
        }
        if {$miss > 0} { lappend misses [list $inst $clock $miss] }
      } else {
        foreach trim [trims_ahead $inst] {
          if {$miss > -$macro_trim_step / 2} break
          remove_trim $trim
          set miss [expr {$miss + $macro_trim_step}]
          incr read_removed
        }
      }
      continue
    }
    set miss [expr {[mean_clock_arrival $clock slow] - $latency - $macro_clock_lead}]
    set spread [expr {[tcl::mathfunc::max {*}[dict values [dict get [::clock_arrival::sinks $clock] slow]]] - $latency}]
    puts [format "eco: %s %s lead %.1f ps against the aim of %.1f ps, %.1f ps before the latest register" \
      [get_full_name [macro_pin $inst]] $clock [expr {$miss + $macro_clock_lead}] $macro_clock_lead $spread]
    if {$macro_trim_by_spread} {
      set miss [expr {$spread - $macro_trim_skew}]
    } else {
      set miss [expr {min($miss, $spread - $macro_trim_skew)}]
    }
    if {$miss > 0} { lappend misses [list $inst $clock $miss] }
  }
}

# A trial trim takes the routed wires off the net it lands on, so the
# round below reroutes whenever one was made, even if no trim stays.
set trims 0
set trial_made 0
if {[llength $misses]} {
  lassign [lindex $misses 0] inst clock miss
  estimate_parasitics -placement
  set before [clock_pin_latency [macro_pin $inst] $clock slow]
  set trial [add_trim $inst]
  set trim_delay [expr {[clock_pin_latency [macro_pin $inst] $clock slow] - $before}]
  remove_trim $trial
  set trial_made 1
  puts [format "eco: a macro clock trim adds %.1f ps" $trim_delay]

  foreach entry $misses {
    lassign $entry inst clock miss
    set count [expr {min($macro_trim_limit, round($miss / $trim_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      add_trim $inst
      incr trims
    }
    puts [format "eco: %s %s gets %d trims for %.1f ps" [$inst getName] $clock $count $miss]
  }

  extract_corners
}
puts "eco: $trims macro clock trims, $read_removed taken out"
set trims [expr {$trims + $read_removed + $tail_raised}]

# ----------------------------------------------------------------------------
# Leaf trims on the routed wires
# ----------------------------------------------------------------------------

# On the twelve-bank die the leaves nearest the clk_core root (capture,
# index and request registers, west) came 80 ps and more before the latest
# registers behind the middle and east gates, which no tree setting closed.
# A level may put a trim at the root of each leaf net whose registers all
# lie more than leaf_trim_skew before the latest register of their clock.
set leaf_trims 0
if {$leaf_trim_skew > 0} {
  foreach clock $domain_clocks {
    set times [dict get [::clock_arrival::sinks $clock] slow]
    set bound [expr {[tcl::mathfunc::max {*}[dict values $times]] - $leaf_trim_skew}]
    set leaves [dict create]
    dict for {pin time} $times {
      if {[get_cells -quiet -of_objects $pin -filter "is_memory"] ne ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      dict lappend leaves [get_full_name $net] $time
    }
    dict for {name leaf_times} $leaves {
      set net [$block findNet $name]
      if {$net eq "NULL" || [tcl::mathfunc::max {*}$leaf_times] >= $bound} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads != [llength $leaf_times]} continue
      set place {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [$iterm getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
      if {$place eq ""} continue
      insert_buffer -buffer_cell $leaf_trim_cell -net $name -location $place \
        -buffer_name leaf_trim -net_name leaf_trim_net
      incr leaf_trims
    }
  }
  if {$leaf_trims} {
    detailed_placement
    extract_corners
    set setup [worst_slack max]
    set hold  [worst_slack min]
  }
}
puts "eco: $leaf_trims leaf clock trims"
set trims [expr {$trims + $leaf_trims}]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Timing repair where the slack is under the margin that repair keeps in
# hand, since a hold slack of a few ps on these wires (run 32: +0.7 ps)
# came out negative once fill was in
if {$setup < $eco_setup_margin || $hold < $hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
  set_dont_use $hold_cells
}

# Reroute after repair, gate sizes, trims or a trial trim
if {$setup < $eco_setup_margin || $hold < $hold_margin || $gates_raised || $trims || $trial_made} {
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $build_dir/reports/5_3_eco_drc.rpt \
    -droute_end_iter      $detail_rounds \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] end]

  extract_corners
  puts [format "eco: after the round setup %.1f ps, hold %.1f ps" \
    [worst_slack max] [worst_slack min]]
}

# ----------------------------------------------------------------------------
# Slew repair on the rerouted wires
# ----------------------------------------------------------------------------

# Repair buffers stand on estimated wires until the reroute. On the
# twelve-bank die repair_design drove an engine's result to the return
# crossbar from a buffer 90 um west of its loads, and the route left 12
# slews over the limit at SS. A level may repeat repair_design on the
# rerouted, extracted wires, and size up the driver of a long wire that
# still comes near the limit.
proc slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  regexp -all {VIOLATED} $text
}

# A buffer that drives a two-pin net over more than eco_slew_wire um is
# taken to the strongest buffer where its load's slew is over 60% of the
# limit. The command's extraction put one such load (a BUFx3 driving
# 90 um) at 0.47 ns where this stage's saw it under 0.32 ns.
proc long_wire_drivers {} {
  global block dbu eco_slew_wire
  set_max_transition 192 [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition $::eco_slew_aim [current_design]
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set sized 0
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set places {}
    set driver NULL
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend places [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign $places x0 y0 x1 y1
    if {$driver eq "NULL" || abs($x1 - $x0) + abs($y1 - $y0) <= $eco_slew_wire} continue
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver getMaster] eq $strong} continue
    $driver swapMaster $strong
    incr sized
  }
  puts "eco: $sized long-wire drivers sized up"
}

# A pin that repair_design leaves over the limit gets a stronger driver:
# a buffer the strongest one, a gate the next drive of its own function.
proc next_drive {master} {
  if {![regexp {^(.*?)(xp|x)([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function kind size fast suffix]} {
    return NULL
  }
  set current [expr {$kind eq "xp" ? "0.$size" : $size}]
  set best NULL
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^[string map {[ \\[ ] \\]} $function](xp|x)(\[0-9\]+)f?_$suffix\$" [$candidate getName] -> other_kind other_size]} continue
      set drive [expr {$other_kind eq "xp" ? "0.$other_size" : $other_size}]
      if {$drive > $current && $drive < $best_drive} {
        set best $candidate
        set best_drive $drive
      }
    }
  }
  return $best
}

proc slew_drivers {} {
  global block
  with_output_to_variable text {report_check_types -max_slew -violators}
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set sized 0
  set seen {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver getName] in $seen} continue
    lappend seen [$driver getName]
    set master [$driver getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [expr {$master eq $strong ? "NULL" : $strong}]
    } else {
      set next [next_drive $master]
    }
    if {$next eq "NULL"} continue
    $driver swapMaster $next
    incr sized
  }
  puts "eco: $sized drivers of pins over the slew limit sized up"
}

# The rounds count and repair slews against an aim under the limit
if {$eco_slew_rounds > 0} { set_max_transition $eco_slew_aim [current_design] }
for {set round 0} {$round < $eco_slew_rounds && [slew_violations] > 0} {incr round} {
  puts "eco: [slew_violations] slew violations after the reroute"
  global_route -start_incremental
  repair_design
  long_wire_drivers
  slew_drivers
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $build_dir/reports/5_3_eco_drc.rpt \
    -droute_end_iter      $detail_rounds \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] end]
  extract_corners
  puts [format "eco: after slew round %d, %d slew violations, setup %.1f ps, hold %.1f ps" \
    [expr {$round + 1}] [slew_violations] [worst_slack max] [worst_slack min]]
}
if {$eco_slew_rounds > 0} { set_max_transition 100000 [current_design] }

write_db  $layout_dir/5_3_eco.odb
write_def $layout_dir/5_3_eco.def
