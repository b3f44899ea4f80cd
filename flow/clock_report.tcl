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
