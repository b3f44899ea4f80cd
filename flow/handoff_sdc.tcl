# ============================================================================
# handoff_sdc.tcl
# Mode constraints with port budgets resolved on the final layout
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

# A level handed off under another cell name keeps the views of the
# layout's own cell out of its hand-off folder
if {[info exists ::env(VIEW_DIR)]} {
  set handoff_dir $::env(VIEW_DIR)
}

read_db $layout_dir/6_1_fill.odb
read_spef -corner slow $final_dir/$design.spef
read_spef -corner fast $final_dir/$design.spef

set mode   $::env(SDC_MODE)
set source constraints/$design.$mode.sdc

set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# Port budgets count from the register nearest each clock's mean arrival.
# The constraints find it with a procedure of the sign-off environment,
# which the cluster does not have, so each call is replaced by the register
# pin it picks on this layout.
set file [open $source]
set text [read $file]
close $file

set lines {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+/opt/signoff/} $line]} {
    lappend lines "# Reference registers of the port budgets, resolved on the final layout"
    continue
  }
  while {[regexp {\[at_mean_arrival (\w+)\]} $line match clock]} {
    lassign [at_mean_arrival $clock] clock_option clock_name pin_option pin
    if {$pin_option ne "-reference_pin"} {
      error "handoff_sdc: no reference register for $clock"
    }
    set resolved "\[list -clock $clock_name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
    set line [string map [list $match $resolved] $line]
    puts "handoff_sdc: $clock from [get_full_name $pin]"
  }
  lappend lines $line
}

file mkdir $handoff_dir
set file [open $handoff_dir/$design.$mode.sdc w]
puts -nonewline $file [join $lines \n]
close $file
