# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location with lockup latches
# ============================================================================

# Sourced by the placement stage on the globally placed design.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain and clock-gate group of each scan flop
# ----------------------------------------------------------------------------

# The clock is traced up through buffers, inverters and clock gates to the
# clock mux or port that roots its domain. The first gate met names the
# flop's group; flops without one form their domain's free group.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_clock_root {net} {
  set gate ""
  set inverted 0
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $gate $inverted]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master -> kind]} {
      if {$kind in {INV CKINV}} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [scan_domain_name $inst $net] $gate $inverted]
    }
  }
}

# A domain takes the name of the clock port at its mux, else its net's
proc scan_domain_name {mux net} {
  foreach iterm [$mux getITerms] {
    set input [$iterm getNet]
    if {![$iterm isInputSignal] || $input eq "NULL"} continue
    foreach bterm [$input getBTerms] {
      if {[$bterm getName] in $::domain_clocks} { return [$bterm getName] }
    }
  }
  return [$net getName]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [scan_clock_root [[$inst findITerm CLK] getNet]] root gate inverted
  set falling [expr {[string match SDFL* [[$inst getMaster] getName]] != $inverted}]
  set domain "$root/[expr {$falling ? "fall" : "rise"}]"
  if {$gate eq ""} {
    set gate "$domain/free"
  }
  dict set flop_domain $inst $domain
  dict set flop_gate   $inst $gate
  dict lappend domain_gates $domain $gate
  dict lappend gate_flops $gate $inst
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over rows of the given height: rows run south to north, west
# to east in even rows and back in odd ones. lsort is stable, so sorting by
# the place along the row first and by row last gives that order.
proc serpentine_order {points row} {
  set keyed {}
  foreach point $points {
    lassign $point item x y
    set band [expr {int(floor($y / $row))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  lmap entry $keyed { lindex $entry 2 }
}

# Domains in order of size, so that the few chains that change domain do
# so near the end. Gate groups follow a serpentine over their centres, and
# the flops of a group a finer one over their own places.
set sequence {}
set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domain_gates $b]] - [llength [dict get $::domain_gates $a]]}
}}} [dict keys $domain_gates]]
foreach domain $domains {
  set centres {}
  foreach gate [lsort -unique [dict get $domain_gates $domain]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict get $gate_flops $gate] {
      lassign [scan_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $gate_flops $gate]]
    lappend centres [list $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach gate [serpentine_order $centres $scan_group_row] {
    set points [lmap inst [dict get $gate_flops $gate] {
      concat [list $inst] [scan_centre $inst]
    }]
    lappend sequence {*}[serpentine_order $points $scan_flop_row]
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Equal shares of the sequence, with each cut moved on past the first stage
# of a synchroniser, so that no chain starts or ends on one.
proc is_sync_first {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set total [llength $sequence]
set cuts  [list 0]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set cut [expr {$chain * $total / $scan_chains}]
  while {[is_sync_first [lindex $sequence [expr {$cut - 1}]]] || [is_sync_first [lindex $sequence $cut]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  foreach end {0 end} step {1 end-1} {
    if {[is_sync_first [lindex $members $end]]} {
      set swap [lindex $members $step]
      lset members $step [lindex $members $end]
      lset members $end $swap
    }
  }
  lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc place_beside {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $port_buffer_cell]
set lockups 0
set order [open $scan_chain_file w]
puts $order "chain\tposition\tcell\tdomain\tgate"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [scan_port_net "$scan_in_port\[$chain\]"]
  set previous ""
  set position 0
  foreach inst [lindex $chains $chain] {
    set domain [dict get $flop_domain $inst]

    # A lockup latch on the launching flop's clock holds the bit for half
    # a cycle where the chain passes into another domain's tree.
    if {$previous ne "" && $domain ne [dict get $flop_domain $previous]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D]   connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q]   connect $net
      place_beside $latch $previous
      puts $order "$chain\t$position\t[$latch getName]\t[dict get $flop_domain $previous]\tlockup"
      incr position
      incr lockups
    }

    [$inst findITerm SI] connect $net
    puts $order "$chain\t$position\t[$inst getName]\t$domain\t[dict get $flop_gate $inst]"
    set net [scan_net [$inst findITerm QN] "scan_${chain}_${position}_qn"]
    set previous $inst
    incr position
  }

  # The port's tie-off buffer from synthesis now drives it from the chain
  set port_net [scan_port_net "$scan_out_port\[$chain\]"]
  set driver [scan_driver $port_net]
  if {$driver eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    place_beside $buffer $previous
  } else {
    set buffer [$driver getInst]
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
close $order

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lengths [lmap members $chains { llength $members }]
set wires {}
foreach members $chains {
  set length 0.0
  set last ""
  foreach inst $members {
    set here [scan_centre $inst]
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  lappend wires [format %.0f $length]
}
puts "scan stitch: [llength $flops] flops in [dict size $domain_gates] domains, [dict size $gate_flops] gate groups"
puts "scan stitch: chain lengths $lengths, $lockups lockup latches"
puts "scan stitch: chain wire estimates $wires um"
