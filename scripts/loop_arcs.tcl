# ============================================================================
# loop_arcs.tcl
# One bank's worst loop path, arc by arc
# ============================================================================

source flow/settings.tcl
source flow/loop_cone.tcl

set corner $::env(PATHS_CORNER)
foreach lib [concat $corner_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design kaval_dte
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/kaval_dte.func.sdc
set_propagated_clock [all_clocks]

# The path is the bank's worst loop path, or the one through the pins that
# ARCS_PINS.BANK.pins lists (start first), so that two parasitics files can be
# compared on the same arcs. The pins of the path taken are written to
# ARCS_OUT.BANK.pins, and its report, in the form of the sign-off path
# reports, to ARCS_OUT.BANK.rpt, then with the input pins to
# ARCS_OUT.BANK.pins.rpt.
set delay [expr {$corner eq "fast" ? "min" : "max"}]
foreach bank $::env(ARCS_BANKS) {
  set given [expr {[info exists ::env(ARCS_PINS)] ? "$::env(ARCS_PINS).$bank.pins" : ""}]
  if {$given ne ""} {
    set pins [split [string trim [read [open $given]]] \n]
  } else {
    lassign [loop_cone $bank] cells nets ends
    set path [lindex [find_timing_paths -from [get_cells "g_bank\[$bank\].u_engine.u_table_ram.u_macro"] \
      -to $ends -path_delay $delay] 0]
    if {$path eq ""} {
      error "loop arcs: no loop path for bank $bank"
    }
    set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  }
  set out [open $::env(ARCS_OUT).$bank.pins w]
  puts $out [join $pins \n]
  close $out

  set selection [list -from [get_cells -of_objects [get_pins [lindex $pins 0]]] -to [get_pins [lindex $pins end]] \
    -path_delay $delay]
  foreach pin [lrange $pins 0 end-1] {
    lappend selection -through [get_pins $pin]
  }
  with_output_to_variable text [list report_checks {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 4]
  set out [open $::env(ARCS_OUT).$bank.rpt w]
  puts $out $text
  close $out
  with_output_to_variable text [list report_checks {*}$selection -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4]
  set out [open $::env(ARCS_OUT).$bank.pins.rpt w]
  puts $out $text
  close $out
  regexp {(-?[0-9.]+)\s+slack} $text -> slack
  puts [format "ARCS\t%d\t%s\t%s" $bank $slack [lindex $pins end]]
}
