# ============================================================================
# clock_tree_measure.tcl
# Clock arrival at every sink for one corner and mode
# ============================================================================

source flow/settings.tcl

proc fail {text} {
  puts "clock tree: error: $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach variable {CLOCK_DEF CLOCK_SPEF CLOCK_CORNER CLOCK_MODE CLOCK_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach path [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF)] {
  if {![file readable $path]} {
    fail "no input file $path"
  }
}

set corner $::env(CLOCK_CORNER)
switch -- $corner {
  ss      { set libs $corner_libs(slow) }
  ff      { set libs $corner_libs(fast) }
  tt      { set libs [string map {_SS_ _TT_} $corner_libs(slow)] }
  default { fail "unknown corner $corner" }
}
set mode $::env(CLOCK_MODE)
switch -- $mode {
  func    { set sdc constraints/kaval_dte.func.sdc }
  shift   { set sdc constraints/kaval_dte.shift.sdc }
  default { fail "unknown mode $mode" }
}
foreach path [concat $libs $macro_libs] {
  if {![file readable $path]} {
    fail "no Liberty file $path"
  }
}

# ============================================================================
# Design
# ============================================================================

set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $sdc

# The timer passes no rising edge through a clock gate whose SE is held at
# 1, which would leave every gated register of shift mode without an
# arrival. scan_en is freed for the measurement; it reaches no clock pin
# other than the gates' SE.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# Every clock net must carry extracted parasitics in full. The report lists
# each driver without them, then under a partly annotated driver its loads.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_clock_nets {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {[regexp {^  \S} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    fail "parasitic annotation line not understood: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[sta::is_clock $pin]} {
      lappend bare_clock_nets $name
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    if {$name in {clk_core clk_atb clk_ring scan_clk}} {
      lappend bare_clock_nets $name
    }
  } else {
    fail "parasitic annotation names $name, which is no pin or port"
  }
}
if {[llength $bare_clock_nets]} {
  fail "[llength $bare_clock_nets] clock nets lack extracted parasitics in whole or part, such as the net driven by [lindex $bare_clock_nets 0]"
}

# ============================================================================
# Sinks
# ============================================================================

# A sink is a register clock pin or a clock pin of a macro; clock gates are
# part of the tree. Each arrival is the rising edge's, midway between the
# early and the late path.
set sink_pins_of [dict create]
proc sink_pins {master_name} {
  global sink_pins_of
  if {![dict exists $sink_pins_of $master_name]} {
    set names {}
    set cell [get_lib_cells -quiet */$master_name]
    if {$cell ne ""} {
      set memory [get_property $cell is_memory]
      foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] ne "input"} continue
        if {[get_property $port is_register_clock] || ($memory && [get_property $port is_clock])} {
          lappend names [get_property $port name]
        }
      }
    }
    dict set sink_pins_of $master_name $names
  }
  dict get $sink_pins_of $master_name
}

set arrivals [dict create]
set unclocked {}
set no_rise {}
foreach cell [get_cells *] {
  set names [sink_pins [get_property $cell ref_name]]
  if {[llength $names] == 0} continue
  set macro [get_property [get_lib_cells -of_objects $cell] is_memory]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni $names || [get_nets -quiet -of_objects $pin] eq ""} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[llength $clocks] > 1} {
      fail "[get_full_name $pin] has the clocks $clocks in mode $mode"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
      lappend no_rise "[get_full_name $pin] ($early, $late)"
      continue
    }
    dict lappend arrivals [lindex $clocks 0] [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $macro]
  }
}

# Sinks that no clock reaches, or no rising edge, are counted in every row
# for the judgement, since their insertion cannot be measured.
set table [open $::env(CLOCK_OUT) w]
puts $table "clock\tcorner\tmode\tsinks\tmacro_sinks\tmean_ps\tmin_ps\tmax_ps\tskew_ps\tearliest\tlatest\tunclocked\tno_rise"
dict for {clock sinks} $arrivals {
  set times  [lmap sink $sinks { lindex $sink 1 }]
  set macros [llength [lsearch -all -index 2 $sinks 1]]
  set ordered [lsort -real -index 1 $sinks]
  set low  [lindex $ordered 0 1]
  set high [lindex $ordered end 1]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $table [format "%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%d\t%d" \
    $clock $corner $mode [llength $sinks] $macros $mean $low $high [expr {$high - $low}] \
    [lindex $ordered 0 0] [lindex $ordered end 0] [llength $unclocked] [llength $no_rise]]
}
close $table
if {[llength $unclocked]} {
  puts "clock tree: [llength $unclocked] sinks without a clock in mode $mode, [lindex $unclocked 0] among them"
}
if {[llength $no_rise]} {
  puts "clock tree: [llength $no_rise] sinks without a rising arrival in mode $mode, [lindex $no_rise 0] among them"
}
puts "clock tree: $corner $mode measured [dict size $arrivals] clocks"
