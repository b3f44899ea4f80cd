# ============================================================================
# clock_tree_measure.tcl
# Clock arrival at every sink and macro clock pin, one corner and mode
# ============================================================================

source flow/settings.tcl

proc fail {text} {
  puts "clock tree: error: $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach variable {CLOCK_DEF CLOCK_SPEF CLOCK_CORNER CLOCK_MODE CLOCK_OUT CLOCK_MACRO_OUT} {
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
set macro_pins {}
foreach cell [get_cells *] {
  set names [sink_pins [get_property $cell ref_name]]
  if {[llength $names] == 0} continue
  set macro [get_property [get_lib_cells -of_objects $cell] is_memory]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni $names} continue
    if {$macro} {
      lappend macro_pins $pin
    }
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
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

# Every sink's arrival, where a comparison of two layouts asks for them
if {[info exists ::env(CLOCK_SINKS_OUT)] && $::env(CLOCK_SINKS_OUT) ne ""} {
  set listing [open $::env(CLOCK_SINKS_OUT) w]
  dict for {clock sinks} $arrivals {
    foreach sink $sinks {
      puts $listing [format "%s\t%s\t%.4f" $clock [lindex $sink 0] [lindex $sink 1]]
    }
  }
  close $listing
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

# ============================================================================
# Macro clock pins
# ============================================================================

# The timer applies a library's default_max_transition to outputs only, so
# the limit at a macro's clock pin is read from the macro's Liberty: the
# pin's own max_transition, else the library default.
proc liberty_group {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [string range $text $open $index] } }
    }
  }
  fail "unbalanced Liberty group at character $start"
}

set slew_limits [dict create]
proc macro_slew_limit {master pin_name} {
  global slew_limits macro_libs
  if {[dict exists $slew_limits $master/$pin_name]} {
    return [dict get $slew_limits $master/$pin_name]
  }
  foreach path $macro_libs {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices "\\ycell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text cell_at]} continue
    if {![regexp {time_unit\s*:\s*"?([0-9.]+)\s*(ps|ns)"?} $text -> scale unit]} {
      fail "$path gives no time_unit"
    }
    set scale [expr {$scale * ($unit eq "ns" ? 1000.0 : 1.0)}]
    set cell [liberty_group $text [lindex $cell_at 0]]
    set limit ""
    if {[regexp -indices "\\ypin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $cell pin_at]} {
      regexp {\ymax_transition\s*:\s*([0-9.eE+-]+)} [liberty_group $cell [lindex $pin_at 0]] -> limit
    }
    if {$limit eq ""} {
      regexp {\ydefault_max_transition\s*:\s*([0-9.eE+-]+)} $text -> limit
    }
    if {$limit eq ""} {
      fail "$path gives no max_transition for $master/$pin_name"
    }
    dict set slew_limits $master/$pin_name [expr {$limit * $scale}]
    return [dict get $slew_limits $master/$pin_name]
  }
  fail "no macro Liberty holds the cell $master"
}

# Cell kinds on a clock path, by master: buffer, inverter, gate (a clock
# input that clocks no register of the cell's own) or other, and the input
# that the clock passes through
set cell_kinds [dict create]
proc cell_kind {cell} {
  global cell_kinds
  set master [get_property $cell ref_name]
  if {![dict exists $cell_kinds $master]} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set inputs {}
    foreach port [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $port direction] eq "input"} { lappend inputs $port }
    }
    set kind other
    set through ""
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind [expr {[get_property $lib_cell is_buffer] ? "buffer" : "inverter"}]
      set through [get_property [lindex $inputs 0] name]
    } elseif {![get_property $lib_cell is_memory]} {
      foreach port $inputs {
        if {[get_property $port is_clock] && ![get_property $port is_register_clock]} {
          set kind gate
          set through [get_property $port name]
        }
      }
    }
    dict set cell_kinds $master [list $kind $through]
  }
  dict get $cell_kinds $master
}

# The pin or input port that drives a pin's net
proc pin_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [list pin $driver]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    return [list port $port]
  }
  return {}
}

proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
}

# Port that reaches a pin through buffers and inverters alone
proc source_port {pin} {
  for {set step 0} {$step < 200} {incr step} {
    lassign [pin_driver $pin] type driver
    if {$type eq "port"} { return [get_full_name $driver] }
    if {$type ne "pin"} { return "" }
    set cell [get_cells -of_objects $driver]
    lassign [cell_kind $cell] kind through
    if {$kind ni {buffer inverter}} { return "" }
    set pin [cell_pin $cell $through]
  }
  return ""
}

# Clock path of a macro pin back to the clock mux of its domain, the cell
# whose inputs come from scan_clk and from one domain port. Returns the
# mux, its domain and the cell types from the mux output to the pin.
proc macro_clock_path {pin} {
  set cells {}
  for {set step 0} {$step < 200} {incr step} {
    lassign [pin_driver $pin] type driver
    if {$type ne "pin"} {
      return [list "" "" $cells]
    }
    set cell [get_cells -of_objects $driver]
    lassign [cell_kind $cell] kind through
    if {$kind ne "other"} {
      set cells [linsert $cells 0 [list [get_property $cell ref_name] $kind]]
      set pin [cell_pin $cell $through]
      continue
    }
    set ports {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend ports [source_port $input]
    }
    set domains {}
    foreach port $ports {
      if {$port in $::domain_clocks} { lappend domains $port }
    }
    if {"scan_clk" ni $ports || [llength [lsort -unique $domains]] != 1} {
      set cells [linsert $cells 0 [list [get_property $cell ref_name] other]]
      return [list "" "" $cells]
    }
    return [list [get_full_name $cell] [lindex $domains 0] $cells]
  }
  return [list "" "" $cells]
}

# Register mean of each clock, macro pins left out
set register_mean [dict create]
dict for {clock sinks} $arrivals {
  set times {}
  foreach sink $sinks {
    if {![lindex $sink 2]} { lappend times [lindex $sink 1] }
  }
  if {[llength $times]} {
    dict set register_mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

proc ps {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.1f $value] : "-"}
}

set table [open $::env(CLOCK_MACRO_OUT) w]
puts $table "pin\tcorner\tmode\tclock\tarrival_ps\tregister_mean_ps\tlead_ps\tslew_ps\tslew_limit_ps\tmux\tdomain\tgates\tgate_drives\tpath"
foreach pin $macro_pins {
  set limit [format %.1f [macro_slew_limit [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin lib_pin_name]]]
  set clock  "-"
  set arrival "-"
  set mean   "-"
  set lead   "-"
  set slew   "-"
  set path   {}
  set mux    ""
  set domain ""
  if {[get_nets -quiet -of_objects $pin] ne ""} {
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {[llength $clocks] == 1} {
      set clock [lindex $clocks 0]
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {[ps $early] ne "-" && [ps $late] ne "-"} {
        set arrival [ps [expr {($early + $late) / 2.0}]]
      }
      if {[dict exists $register_mean $clock]} {
        set mean [ps [dict get $register_mean $clock]]
      }
      if {$arrival ne "-" && $mean ne "-"} {
        set lead [format %.1f [expr {$mean - $arrival}]]
      }
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {[string is double -strict $rise] && [string is double -strict $fall]} {
      set slew [ps [expr {max($rise, $fall)}]]
    }
    lassign [macro_clock_path $pin] mux domain path
  }
  set gates [llength [lsearch -all -index 1 $path gate]]
  set gate_drives [expr {[llength $path] && [lindex $path end 1] eq "gate"}]
  puts $table [join [list [get_full_name $pin] $corner $mode $clock $arrival $mean $lead $slew $limit \
    [expr {$mux eq "" ? "-" : $mux}] [expr {$domain eq "" ? "-" : $domain}] $gates $gate_drives \
    [expr {[llength $path] ? [join [lmap cell $path { lindex $cell 0 }] " > "] : "-"}]] \t]
}
close $table
puts "clock tree: $corner $mode measured [llength $macro_pins] macro clock pins"
puts "clock tree: $corner $mode measured [dict size $arrivals] clocks"
