# ============================================================================
# loop_hold.tcl
# Table loops' hold cells moved to the short paths
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/clock_report.tcl
source flow/loop_cone.tcl

read_db $layout_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

foreach hook $loop_hold_hooks {
  source $hook
}
proc extract_corners {name} {
  extract_for_timing $::layout_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::layout_dir/$name.spef
  }
}

proc worst_slack {delay} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 3]
  lindex $text end
}

# The start's netlist and parasitics, which the clock comparison reads
write_verilog $layout_dir/5_4_start.v
extract_corners 5_4_start
puts [format "loop hold: start setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]

# ============================================================================
# Clock cells and nets held
# ============================================================================

# Every cell that a clock passes, from the clock ports to the register and
# macro pins, and every net between them
proc is_clock_end {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}
}

set clock_cells [dict create]
set clock_nets  [dict create]
foreach port $all_clock_ports {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {[dict exists $clock_nets [$net getName]]} continue
      dict set clock_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_end $inst] || [dict exists $clock_cells [$inst getName]]} continue
        lassign [$inst getLocation] x y
        dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set queue $next
  }
}
puts "loop hold: [dict size $clock_cells] clock cells and [dict size $clock_nets] clock nets held"

set names [open $layout_dir/5_4_clock_nets.txt w]
puts $names [join [lsort [dict keys $clock_nets]] \n]
close $names
set names [open $layout_dir/5_4_clock_cells.txt w]
puts $names [join [lsort [dict keys $clock_cells]] \n]
close $names

foreach name [dict keys $clock_cells] {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [dict keys $clock_nets]

# ============================================================================
# Hold cells off the loops
# ============================================================================

# Hold repair before routing put delay cells on endpoints that short paths
# share with the loops. Each one in a loop's cone comes out, and the loop's
# nets are held, so the repair below can only pad the short paths on
# their own legs, before they join the loop.
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set banks {}
foreach table [get_cells * -filter "ref_name == $table_master"] {
  regexp {^g_bank\[(\d+)\]} [get_full_name $table] -> bank
  lappend banks $bank
}
set banks [lsort -integer $banks]
if {![llength $banks]} {
  error "loop hold: no table macros"
}

set removed 0
foreach bank $banks {
  lassign [loop_cone $bank] cells nets ends
  set count 0
  foreach name $cells {
    if {![is_hold_cell $name]} continue
    remove_pad [$block findInst $name]
    incr count
  }
  puts "loop hold: bank $bank, $count hold cells taken off the loop"
  incr removed $count
}

set loop_nets [dict create]
set loop_ends {}
foreach bank $banks {
  lassign [loop_cone $bank] cells nets ends
  foreach net $nets { dict set loop_nets $net 1 }
  lappend loop_ends {*}$ends
}
puts [format "loop hold: %d hold cells out; setup %.1f ps, hold %.1f ps" $removed [worst_slack max] [worst_slack min]]

# Each loop register that misses the loop hold margin gets a delay cell on the
# leg of its worst short path, ahead of the first loop cell that the path
# enters, and the cell grows while the miss stays. A cell that leaves
# less than the routed repair's setup margin on any path through it is
# taken back, and the register is listed.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc leg_pin {path} {
  set points [get_property $path points]
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "input"} continue
    if {![dict exists $::loop_nets [get_full_name [get_nets -of_objects $pin]]]} {
      return $pin
    }
  }
  return ""
}

proc hold_of {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

proc setup_through {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

set leg_cells {}
set missed {}
foreach round {1 2 3 4} {
  set misses {}
  foreach path [find_timing_paths -to $loop_ends -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [expr {$loop_hold_margin - 0.05}]] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [leg_pin $path]]
  }
  if {![llength $misses]} break
  foreach miss $misses {
    lassign $miss end slack leg
    if {$end in $missed} continue

    # A cell put in for an earlier register of this round may serve this one
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min] 0]
    set slack [get_property $path slack]
    if {$slack >= $loop_hold_margin - 0.05} continue
    set leg [leg_pin $path]
    if {$leg eq ""} {
      puts "loop hold: $end misses hold by [format %.1f [expr {$loop_hold_margin - $slack}]] ps with no leg outside the loop"
      lappend missed $end
      continue
    }
    set leg_name [get_full_name $leg]
    set cell [lindex $delay_cells 0]
    set inst [insert_buffer -buffer_cell $cell -load_pins [list $leg] -buffer_name hold_leg -net_name hold_leg_net]
    set name [get_full_name $inst]
    foreach cell [lrange $delay_cells 1 end] {
      if {[hold_of [get_pins $end]] >= $loop_hold_margin} break
      replace_cell $inst $cell
    }
    set slack [setup_through [get_pins $name/Y]]
    if {$slack < $eco_setup_margin} {
      remove_pad [$block findInst $name]
      puts [format "loop hold: %s, a delay cell at %s would leave %.1f ps of setup" $end $leg_name $slack]
      lappend missed $end
      continue
    }
    lappend leg_cells $name
    puts [format "loop hold: %s at %s before %s, hold now %.1f ps" $name [get_property [get_cells $name] ref_name] \
      $leg_name [hold_of [get_pins $end]]]
  }
}
puts [format "loop hold: %d delay cells on short legs, %d registers left under %.1f ps; setup %.1f ps, hold %.1f ps" \
  [llength $leg_cells] [llength $missed] $loop_hold_margin [worst_slack max] [worst_slack min]]

# ============================================================================
# Legal places and wires
# ============================================================================

# Only new and resized cells move: every other cell is locked while they
# are placed, and takes its own status back after
set statuses {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[dict exists $clock_cells $name]} {
    lappend statuses $inst [lindex [dict get $clock_cells $name] 4]
    continue
  }
  if {[$inst isPlaced]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
puts "loop hold: $added cells added, $resized resized"
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

global_route -end_incremental
detailed_route \
  -output_drc           $report_dir/5_4_loop_hold_drc.rpt \
  -droute_end_iter      $detail_rounds \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] end]
unset_dont_touch [dict keys $clock_nets]

# ============================================================================
# Clock cells unmoved
# ============================================================================

set moved {}
dict for {name place} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
    continue
  }
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient] [lindex $place 4]]
  if {$now ne $place} { lappend moved "$name $place -> $now" }
}
if {[llength $moved]} {
  error "loop hold: [llength $moved] clock cells changed: [lrange $moved 0 9]"
}

extract_corners 5_4_loop_hold
set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "loop hold: setup %.1f ps, hold %.1f ps on extracted wires" $setup $hold]

write_verilog $layout_dir/5_4_loop_hold.v
write_db  $layout_dir/5_4_loop_hold.odb
write_def $layout_dir/5_4_loop_hold.def
