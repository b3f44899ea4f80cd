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
