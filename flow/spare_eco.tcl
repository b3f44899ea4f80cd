# ============================================================================
# spare_eco.tcl
# Metal-only ECO: spare gates joined and their nets routed
# ============================================================================

source flow/settings.tcl
source flow/spare_settings.tcl
source flow/libraries.tcl

# The start is the frozen build's final DEF. Held wires made in a session
# read from a routed .odb are known to crash the router, so the layout comes
# in as DEF.
read_def $::env(SPARE_START_DEF)

set block [ord::get_db_block]
set eco_dir $layout_dir/eco

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set changed [dict create]
set created [dict create]

proc patch_net {reference} {
  lassign [split $reference :] kind name
  set net [$::block findNet $name]
  switch $kind {
    net {
      if {$net eq "NULL"} { error "spare eco: no start net $name" }
      if {[$net isSpecial]} { error "spare eco: $name is a supply net" }
    }
    new {
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::created $name 1
      } elseif {![dict exists $::created $name]} {
        error "spare eco: new net $name already exists in the start"
      }
    }
    default { error "spare eco: reference $reference" }
  }
  dict set ::changed [$net getName] 1
  return $net
}

proc repin {inst_name pin reference} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "spare eco: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spare eco: no pin $inst_name/$pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [patch_net $reference]
}

set used {}
set patch [open $eco_dir/patch.tsv]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    use {
      lassign $fields - name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "spare eco: $name is not a spare $master"
      }
      if {![string match ${spare_prefix}_* $name]} { error "spare eco: $name is not a spare" }
      if {[lsearch -exact $used $name] >= 0} { error "spare eco: $name used twice" }
      lappend used $name
    }
    join -
    load {
      lassign $fields - name pin reference
      repin $name $pin $reference
    }
    default { error "spare eco: unread patch line: $line" }
  }
}
close $patch
puts "spare eco: [llength $used] spare gates used, [dict size $changed] nets changed"

# Every input of a used spare must have left its tie net
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match ${spare_prefix}_*_tie_net [$net getName]]} {
      error "spare eco: $name/[[$iterm getMTerm] getName] is still tied or open"
    }
  }
}

# Every changed net keeps exactly one driver, and every new net a load
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$drivers != 1} { error "spare eco: net $name has $drivers drivers" }
  if {[dict exists $created $name] && $loads == 0} { error "spare eco: new net $name has no load" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set record [open $eco_dir/changed_nets.txt w]
puts $record [join [lsort [dict keys $changed]] \n]
close $record

write_def $layout_dir/7_1_spare_logic.def

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router moves other nets' wires and the clock trunks as it goes, even
# FIXED ones. Every net outside the change becomes special here, with its
# shapes as special wires, so that its wires are obstacles only. Only the
# changed nets' wires are taken from this session.
set held 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spare eco: $held nets held as special wires"

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

set bottom [lindex [split $spare_eco_layers -] 0]
set top    [lindex [split $spare_eco_layers -] end]
set_routing_layers -signal $spare_eco_layers
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -verbose
detailed_route \
  -output_drc           $report_dir/7_2_spare_route_drc.rpt \
  -droute_end_iter      $detail_rounds \
  -bottom_routing_layer $bottom \
  -top_routing_layer    $top \
  -verbose 1

write_def $layout_dir/7_2_spare_route.def

# ----------------------------------------------------------------------------
# Start cells unchanged
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} {
    puts "spare eco: new cell $name"
    incr moved
    continue
  }
  lassign $start($name) master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "spare eco: start cell $name changed"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [array size start]} {
  error "spare eco: $moved cells added, moved or changed"
}
