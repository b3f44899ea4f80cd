# ============================================================================
# power_measure.tcl
# Standard-cell power of the layout under one activity file
# ============================================================================

source flow/settings.tcl

proc fail {text} {
  puts "power: error: $text"
  exit 1
}

# ============================================================================
# Layout and activity
# ============================================================================

# POWER_SCOPE is the netlist's instance path in the activity file
foreach variable {POWER_DEF POWER_SPEF POWER_SAIF POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach path [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SAIF)] {
  if {![file readable $path]} {
    fail "no input file $path"
  }
}
# Typical corner, functional constraints
set libs [string map {_SS_ _TT_} $corner_libs(slow)]
foreach path $libs {
  if {![file readable $path]} {
    fail "no Liberty file $path"
  }
}

set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc constraints/kaval_dte.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# ============================================================================
# Annotation
# ============================================================================

# Pins of standard cells must carry the simulated activity; a clock pin
# that takes the clock's own activity counts too.
set annotated 0
set clocked   0
set missing   {}
set total     0
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell in {"" NULL} || [get_property $lib_cell is_memory]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    incr total
    set origin [lindex [get_property $pin activity] 2]
    switch -- $origin {
      saif    { incr annotated }
      vcd     { incr annotated }
      clock   { incr clocked }
      default {
        if {[llength $missing] < 5} {
          lappend missing "[get_full_name $pin] ($origin)"
        }
      }
    }
  }
}
if {$total == 0} {
  fail "no connected standard-cell pin"
}

# ============================================================================
# Power
# ============================================================================

with_output_to_variable report {report_power -digits 6}
set groups {}
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$} $line -> group internal switching leakage sum]} {
    dict set groups $group [list $internal $switching $leakage $sum]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    fail "the power report has no $group line"
  }
  foreach value [dict get $groups $group] {
    if {![string is double -strict $value]} {
      fail "the power report's $group line holds $value"
    }
  }
}
set cells_w [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3] - [lindex [dict get $groups Pad] 3]}]

set table [open $::env(POWER_OUT) w]
puts $table "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  puts $table [join [concat $group [dict get $groups $group]] \t]
}
puts $table "cells\t\t\t\t$cells_w"
puts $table "pins\t$total\tannotated\t$annotated\tclock\t$clocked"
close $table
if {[llength $missing]} {
  puts "power: pins without simulated activity include [join $missing {, }]"
}
puts [format "power: standard cells %.4f mW, %d of %d pins annotated, %d from the clock" \
  [expr {$cells_w * 1e3}] $annotated $total $clocked]
