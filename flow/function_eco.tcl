# ============================================================================
# function_eco.tcl
# Functional ECO on the routed start layout
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/stage_report.tcl
source flow/clock_report.tcl

# The start is the final layout of a build of the previous release
set eco_start_dir $::env(ECO_START)
read_db $eco_start_dir/layout/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set eco_dir $layout_dir/eco

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Each start cell's master, place and status, to restore the statuses after
# legalisation and to prove at the end that none moved or changed size
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# A port is joined behind its port buffer, so the port keeps one load
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set buffer [[lindex $sinks 0] getInst]
    if {[[$buffer getMaster] isBlock] == 0 && [string match {*B*x*} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc resolve {reference} {
  set parts [split $reference :]
  switch [lindex $parts 0] {
    new {
      set name [lindex $parts 1]
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    driver {
      set inst [$::block findInst [lindex $parts 1]]
      if {$inst eq "NULL"} { error "eco: no start cell [lindex $parts 1]" }
      set net [[$inst findITerm [lindex $parts 2]] getNet]
      if {$net eq "NULL"} { error "eco: [lindex $parts 1]/[lindex $parts 2] drives no net" }
      return $net
    }
    port {
      return [port_net [lindex $parts 1]]
    }
  }
  error "eco: reference $reference"
}

set added {}
set old_data_nets {}
set patch [open $eco_dir/patch.tsv]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco: cell $name of $master not created" }
      lappend added $inst
    }
    join {
      lassign $fields - name pin reference
      [[$block findInst $name] findITerm $pin] connect [resolve $reference]
    }
    load {
      lassign $fields - name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      lappend old_data_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [resolve $reference]
    }
  }
}
close $patch
puts "eco: [llength $added] cells added from the patch"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Cells left without a load go with their output nets, and their inputs are
# looked at again. Registers, clock gates, macros, taps and tie cells stay.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

set removed {}
set shrunk {}
set work $old_data_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[lsearch -exact $shrunk [$net getName]] < 0} { lappend shrunk [$net getName] }
  if {[$net isSpecial] || ![unloaded $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} continue
    if {[regexp {^(ICG|TAP|TIE|DFF|SDF|DLL|DHL)} [$master getName]]} continue
    set outputs_free 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} { set outputs_free 0 }
    }
    if {!$outputs_free} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [$iterm getNet] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# refined a few times over the new cells themselves, and legalisation moves
# only the new cells.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {$round == 0 && ![dict exists $placed [$peer getName]]} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

proc legalise {} {
  foreach inst [$::block getInsts] {
    if {[info exists ::start([$inst getName])]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[info exists ::start([$inst getName])]} { $inst setPlacementStatus [lindex $::start([$inst getName]) 3] }
  }
}

# Nets that gained or lost a pin lose their wires, so the router joins
# their pins anew
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {![dict exists $::start_nets [$net getName]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {![info exists ::start([[$iterm getInst] getName])]} { set changed 1; break }
      }
    }
    if {$changed} { lappend nets $net }
  }
  foreach name $::shrunk {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  return $nets
}

proc reroute {round} {
  foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $::build_dir/reports/5_4_function_eco_drc_$round.rpt \
    -droute_end_iter      $::detail_rounds \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer    [lindex [split $::signal_layers -] end]
}

file mkdir $build_dir/reports
legalise
reroute 1

# ----------------------------------------------------------------------------
# Slew and hold on the new nets
# ----------------------------------------------------------------------------

# The copied gates are sized for synthesis's wires, and the new paths from
# the ring inputs lack the hold buffers of the old ones. Repair runs on the
# routed and extracted new nets with every start cell held untouched, so it
# only adds buffers or sizes new cells, and pads only ends that miss hold.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set start_cells {}
foreach name [array names start] {
  if {[$block findInst $name] ne "NULL"} { lappend start_cells $name }
}
set_dont_touch [get_cells $start_cells]
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_size_down -skip_cell_moves \
  -max_buffer_percent $hold_buffer_share
set_dont_use $hold_cells
unset_dont_touch [get_cells $start_cells]
puts "eco: [expr {[llength [$block getInsts]] - $before}] repair buffers"
legalise
reroute 2
set rerouted [changed_nets]
puts "eco: [llength $rerouted] nets rerouted"

set antennas [check_antennas -report_file $build_dir/reports/5_4_function_eco_antennas.rpt]
puts "eco: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Start cells unchanged
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} continue
  lassign $start($name) master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "eco: start cell $name changed"
    incr moved
  }
}
if {$moved} { error "eco: $moved start cells moved or changed size" }

set record [open $eco_dir/changes.tsv w]
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])]} { puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]" }
}
foreach name $removed { puts $record "removed\t$name" }
foreach net $rerouted { puts $record "rerouted\t[$net getName]" }
close $record

write_db  $layout_dir/5_4_function_eco.odb
write_def $layout_dir/5_4_function_eco.def

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

file mkdir $final_dir
write_db  $layout_dir/6_1_fill.odb
write_def $layout_dir/6_1_fill.def

write_def     $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $final_dir/$design.spef

foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design.spef
}
set report_dir $build_dir/reports
write_stage_report $report_dir 6_final
write_clock_report $report_dir/6_final_clocks.tsv
