# ============================================================================
# chain_order.tcl
# Scan chain order traced through the final layout
# ============================================================================

source flow/settings.tcl

# A level handed off under another cell name keeps the views of the
# layout's own cell out of its hand-off folder
if {[info exists ::env(VIEW_DIR)]} {
  set handoff_dir $::env(VIEW_DIR)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout_dir/6_1_fill.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Domains from the stitching
# ----------------------------------------------------------------------------

set file [open $scan_chain_file]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position cell domain gate
  dict set stitched $cell [list $chain $position $domain]
}
close $file

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# The chain is followed from each scan_in port through the buffers that
# repair put on its nets, to the next scan input, lockup latch or scan_out
# port. Every other load of a flop's output is functional and is passed
# over. An inverter on the way flips the polarity.
proc next_stage {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list lockup $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}

set rows {}
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input "$scan_in_port\[$chain\]"
  set net [[$block findBTerm $input] getNet]
  set inverted 0
  set position 0
  set flops 0
  set lockups 0
  set members {}
  while 1 {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      error "chain order: chain $chain after position $position reaches [llength $stages] scan stages"
    }
    lassign [lindex $stages 0] kind item through
    set inverted [expr {$inverted ^ $through}]
    if {$kind eq "port"} {
      set output $item
      break
    }
    set name [$item getName]
    if {![dict exists $stitched $name]} {
      error "chain order: $name is not in the stitched order"
    }
    lassign [dict get $stitched $name] stitched_chain stitched_position domain
    if {$stitched_chain != $chain || $stitched_position != $position} {
      error "chain order: $name is at chain $chain position $position, stitched at $stitched_chain $stitched_position"
    }
    lassign [split $domain /] clock edge
    if {$kind eq "flop"} {
      set out_pin [expr {[$item findITerm QN] ne "NULL" && [[$item findITerm QN] getNet] ne "NULL" ? "QN" : "Q"}]
      incr flops
    } else {
      set out_pin Q
      incr lockups
    }
    lappend members [list $position $kind $name [[$item getMaster] getName] $clock $edge $inverted]
    if {$out_pin eq "QN"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$item findITerm $out_pin] getNet]
    incr position
  }

  # A stored bit meets every inversion behind it on its way out, which is
  # the chain's whole polarity less the part ahead of it
  foreach member $members {
    set from_in [lindex $member end]
    lappend rows [list $chain {*}$member [expr {$inverted ^ $from_in}]]
  }
  lappend summary [list $chain $input $output $flops $lockups]
}

# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

set order [open $handoff_dir/scan_chains.tsv w]
puts $order "# Kaval-DTE scan chains, traced through the final layout by flow/chain_order.tcl"
puts $order "#"
puts $order "# Shift with test_mode = 1 and scan_en = 1 on scan_clk (rising edge). Position 0 is"
puts $order "# next to scan_in, so the last position leaves at scan_out first. Flops shift on the"
puts $order "# edge given; a lockup latch is transparent while its clock is low and adds no shift"
puts $order "# cycle. Clock is the functional clock whose mux the flop's clock passes; in shift"
puts $order "# every mux selects scan_clk. Each flop passes its inverted output (QN) on, so"
puts $order "# from_scan_in tells whether the bit stored is the inverse of the bit shifted in, and"
puts $order "# to_scan_out whether the stored bit leaves scan_out inverted."
puts $order "#"
puts $order "# chain\tscan_in\tscan_out\tflops\tlockup_latches"
foreach line $summary {
  puts $order "# [join $line \t]"
}
puts $order "#"
puts $order "chain\tposition\tkind\tinstance\tcell\tclock\tedge\tfrom_scan_in\tto_scan_out"
foreach row $rows {
  lassign $row chain position kind name master clock edge from_in to_out
  set name [string map {\\ {}} $name]
  puts $order [join [list $chain $position $kind $name $master $clock $edge \
    [expr {$from_in ? "inverted" : "true"}] [expr {$to_out ? "inverted" : "true"}]] \t]
}
close $order
puts "chain order: [llength $rows] stages in $scan_chains chains"
