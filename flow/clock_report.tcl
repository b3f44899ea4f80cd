# ============================================================================
# clock_report.tcl
# Insertion and skew per clock, macros included
# ============================================================================

# Sourced by the stages behind the tree; write_clock_report wants
# propagated clocks and parasitics in place.

# Latency of a clock's rising edge at a pin, midway between early and late
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Clock pins of the macros; each counts for the clocks that reach it. The
# register files are memories to the timer, not macros.
proc clock_macro_pins {} {
  set pins {}
  foreach inst [get_cells -quiet * -filter "is_macro || is_memory"] {
    lappend pins {*}[get_pins -quiet -of_objects $inst -filter "direction == input && name =~ *clk"]
  }
  return $pins
}

# One row per clock and corner
proc write_clock_report {path} {
  set clock_report [open $path w]
  puts $clock_report "clock\tcorner\tregisters\tmean_ps\tmin_ps\tmax_ps\tmacros\tmacro_mean_ps\tmacro_lead_ps\tskew_ps"
  foreach clock {clk_core clk_atb clk_ring scan_clk} {
    if {[get_clocks -quiet $clock] eq ""} continue
    set sinks [::clock_arrival::sinks $clock]
    set macro_pins [clock_macro_pins]
    set macro_names [lmap pin $macro_pins { get_full_name $pin }]
    dict for {corner pins} $sinks {
      set times {}
      dict for {pin time} $pins {
        if {[get_full_name $pin] ni $macro_names} { lappend times $time }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set macro_times {}
      foreach pin $macro_pins {
        set time [clock_pin_latency $pin $clock $corner]
        if {$time ne ""} { lappend macro_times $time }
      }
      set macro_mean ""
      set lead ""
      if {[llength $macro_times]} {
        set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
        set lead [format %.1f [expr {$mean - $macro_mean}]]
        set macro_mean [format %.1f $macro_mean]
        set low  [tcl::mathfunc::min $low {*}$macro_times]
        set high [tcl::mathfunc::max $high {*}$macro_times]
      }
      puts $clock_report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s\t%.1f" \
        $clock $corner [llength $times] $mean $low $high [llength $macro_times] $macro_mean $lead [expr {$high - $low}]]
    }
  }
  close $clock_report
}

# ----------------------------------------------------------------------------
# Late clock gates
# ----------------------------------------------------------------------------

# Registers behind a clock gate, through repeaters and further gates
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc latest_of {pins times} {
  set latest ""
  foreach pin $pins {
    if {[dict exists $times $pin]} {
      set time [dict get $times $pin]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
  }
  return $latest
}

# Each domain's gates whose registers lie later behind the register mean at
# the slow corner than the earliest register lies ahead of it go up the
# clock_gate_sizes ladder one size a round. A size that gains less than
# 1 ps is taken back. The refresh script brings the parasitics up to date
# after a swap; on extracted wires the timer follows the swap alone.
proc raise_late_gates {refresh} {
  global domain_clocks clock_gate_sizes
  set block [ord::get_db_block]
  set report {}
  foreach clock $domain_clocks {
    set gate_pins [dict create]
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      if {[clock_pin_latency [get_pins [$inst getName]/CLK] $clock slow] eq ""} continue
      dict set gate_pins $inst [gate_registers $inst]
    }
    set settled {}
    set raised_count 0
    while 1 {
      set times [dict get [::clock_arrival::sinks $clock] slow]
      set values [dict values $times]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set bound [expr {2 * $mean - [tcl::mathfunc::min {*}$values]}]
      set raised {}
      dict for {gate pins} $gate_pins {
        if {$gate in $settled} continue
        set latest [latest_of $pins $times]
        if {$latest eq "" || $latest <= $bound} continue
        set master [[$gate getMaster] getName]
        regexp {^([^_]+)(_.*)$} $master -> size flavour
        set index [lsearch -exact $clock_gate_sizes $size]
        if {$index < 0 || $index + 1 >= [llength $clock_gate_sizes]} {
          lappend settled $gate
          continue
        }
        set next [[ord::get_db] findMaster [lindex $clock_gate_sizes $index+1]$flavour]
        if {$next eq "NULL"} {
          lappend settled $gate
          continue
        }
        lappend raised [list $gate $latest [$gate getMaster]]
        $gate swapMaster $next
      }
      puts [format "gates: %s register mean %.1f ps, bound %.1f ps, %d gates a size up" \
        $clock $mean $bound [llength $raised]]
      if {![llength $raised]} break
      eval $refresh
      set times [dict get [::clock_arrival::sinks $clock] slow]
      set taken_back 0
      foreach entry $raised {
        lassign $entry gate before master
        if {[latest_of [dict get $gate_pins $gate] $times] > $before - 1} {
          $gate swapMaster $master
          lappend settled $gate
          incr taken_back
        } else {
          incr raised_count
        }
      }
      if {$taken_back} { eval $refresh }
    }
    set latest [tcl::mathfunc::max {*}[dict values [dict get [::clock_arrival::sinks $clock] slow]]]
    lappend report [format "%s: %d gate sizes raised, latest register %.1f ps, bound %.1f ps" \
      $clock $raised_count $latest $bound]
  }
  return $report
}

# ----------------------------------------------------------------------------
# Capture registers of a table's read data
# ----------------------------------------------------------------------------

# Mean latency at the slow corner of the registers that capture a register
# file's read data, by the macro's instance name. The table loop keeps only
# the read clock's lead on these.
proc read_capture_mean {macro clock} {
  global read_capture_pins
  if {![info exists read_capture_pins($macro)]} {
    set block [ord::get_db_block]
    set queue {}
    foreach iterm [[$block findInst $macro] getITerms] {
      if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    set seen [dict create]
    set pins {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {[$inst findITerm CLK] ne "NULL"} { lappend pins [get_pins [$inst getName]/CLK] }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    set read_capture_pins($macro) [lsort -unique $pins]
    if {![llength $read_capture_pins($macro)]} { error "no register captures the read data of $macro" }
  }
  set times {}
  foreach pin $read_capture_pins($macro) {
    set time [clock_pin_latency $pin $clock slow]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "no capture register of $macro is clocked by $clock" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ----------------------------------------------------------------------------
# Clock network edits
# ----------------------------------------------------------------------------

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

proc remove_pad {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc insert_pad {cell pins place name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $place \
    -buffer_name $name -net_name ${name}_net]
  $::block findInst [get_full_name $inst]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

proc upstream_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set up [$driver getInst]
    if {[is_gate $up]} { return 1 }
    if {![is_repeater $up]} { return 0 }
    set net [[$up findITerm A] getNet]
  }
  return 0
}

# Branches are the clock gates at the top of a gated subtree, port gates
# aside, and the leaf nets of registers behind no gate; the macro pins
# keep their own aim. The gates of one bank's engine form one branch, so
# that the bank's registers move together: padded one by one, a bank's
# previous_entry gate once passed its update gate by 60 ps.
proc branch_of {gate} {
  if {[regexp {^(g_bank\\\[[0-9]+\\\]\.u_engine)\.} $gate -> bank]} { return "bank $bank" }
  return "gate $gate"
}

proc balance_branches {clock} {
  set times [dict get [::clock_arrival::sinks $clock] slow]
  set covered [dict create]
  set branches [dict create]
  set ::branch_gates [dict create]
  foreach inst [$::block getInsts] {
    if {![is_gate $inst] || [upstream_gate $inst] || [regexp $::port_gate_pattern [$inst getName]]} continue
    if {[clock_pin_latency [get_pins [$inst getName]/CLK] $clock slow] eq ""} continue
    set key [branch_of [$inst getName]]
    foreach pin [gate_registers $inst] {
      if {![dict exists $times $pin]} continue
      dict lappend branches $key [dict get $times $pin]
      dict set covered [get_full_name $pin] 1
    }
    dict lappend ::branch_gates $key [$inst getName]
  }
  dict for {pin time} $times {
    if {[dict exists $covered [get_full_name $pin]]} continue
    if {[get_cells -quiet -of_objects $pin -filter "is_memory || is_macro"] ne ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict lappend branches "leaf [get_full_name $net]" $time }
  }
  set ::branch_latest [dict map {key branch_times} $branches { tcl::mathfunc::max {*}$branch_times }]
  dict map {key branch_times} $branches {
    expr {[tcl::mathop::+ {*}$branch_times] / [llength $branch_times]}
  }
}

# One pad at the root of a branch: at the clock pin of each of its gates,
# or behind a leaf net's driver. Returns the pads made.
proc add_balance_pad {key} {
  set kind [string range $key 0 [string first " " $key]-1]
  set name [string range $key [string first " " $key]+1 end]
  if {$kind ne "leaf"} {
    set pads {}
    foreach gate [dict get $::branch_gates $key] {
      set inst [$::block findInst $gate]
      lappend pads [insert_pad $::balance_pad_cell [list [get_pins $gate/CLK]] [iterm_place [$inst findITerm CLK]] clock_balance]
    }
    return $pads
  }
  set net [$::block findNet $name]
  set driver [driver_of $net]
  if {[string match clock_balance* [[$driver getInst] getName]]} {
    set pin [get_pins [[$driver getInst] getName]/A]
    return [list [insert_pad $::balance_pad_cell [list $pin] [iterm_place $driver] clock_balance]]
  }
  set inst [insert_buffer -buffer_cell $::balance_leaf_cell -net $name -location [iterm_place $driver] \
    -buffer_name clock_balance_leaf -net_name clock_balance_leaf_net]
  list [$::block findInst [get_full_name $inst]]
}

# Pads each branch of a clock whose registers' mean lies more than half a
# step before the target, the same number again in later rounds while it
# stays early, and takes out the last pad of one that overshoots. With
# below set, a branch is padded only as far as it stays below the target,
# so that no branch passes one it was behind, and none of its registers
# passes the latest register of the clock. The refresh script brings
# placement and parasitics up to date after a round.
proc balance_to {clock target refresh {below 0}} {
  set means [balance_branches $clock]
  set ceiling [tcl::mathfunc::max {*}[dict values $::branch_latest]]
  set pads [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    set removed 0
    dict for {key mean} $means {
      if {![dict exists $pads $key]} { dict set pads $key {} }
      set count [expr {int(floor(($target - $mean) / $::balance_pad_step + ($below ? 0 : 0.5)))}]
      if {$below} {
        set count [expr {min($count, int(floor(($ceiling - [dict get $::branch_latest $key]) / $::balance_pad_step)))}]
      }
      if {$round > 0 && $count > 1} { set count 1 }
      for {set index 0} {$index < $count} {incr index} {
        dict lappend pads $key [add_balance_pad $key]
        incr added
      }
      if {$count < 0 && [llength [dict get $pads $key]]} {
        foreach pad [lindex [dict get $pads $key] end] { remove_pad $pad }
        dict set pads $key [lrange [dict get $pads $key] 0 end-1]
        incr removed
      }
    }
    puts [format "balance: %s round %d, target %.1f ps, %d pads added, %d taken out" \
      $clock $round $target $added $removed]
    if {!$added && !$removed} break
    uplevel #0 $refresh
    set means [balance_branches $clock]
  }
  set values [dict values $means]
  set count [llength [concat {*}[concat {*}[dict values $pads]]]]
  set line [format "%s: %d branches at %.1f to %.1f ps, target %.1f ps, %d pads" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $count]
  puts "balance: $line"
  return $line
}
