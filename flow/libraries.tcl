# ============================================================================
# libraries.tcl
# Technology, cells, corners and wire values
# ============================================================================

set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $dont_use_cells

# Wire values
source $platform/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
