# ============================================================================
# loop_cone.tcl
# Cells and nets of each bank's table loop
# ============================================================================

# A bank's loop runs from its table macro's read data to the data pins of
# its own engine's registers. The cone holds every cell that lies on such
# a path, and the nets between them.
proc loop_cone {bank} {
  set macro [get_cells "g_bank\[$bank\].u_engine.u_table_ram.u_macro"]
  if {[llength $macro] != 1} {
    error "loop cone: bank $bank has no table macro"
  }
  set engine "g_bank\[$bank\].u_engine."

  # Forward from the read data, stopping at registers and macros
  set forward [dict create]
  set ends {}
  set queue [get_pins -of_objects $macro -filter "direction == output"]
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[get_property $cell is_memory]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
          if {[string first $engine $name] == 0 && [get_property $load lib_pin_name] eq "D"} {
            lappend ends $load
          }
          continue
        }
        dict lappend forward $name $load
        if {[dict get $forward $name] ne [list $load]} continue
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set queue $next
  }

  # Backward from the engine's data pins, within the forward cone
  set cone [dict create]
  set queue $ends
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      dict set cone nets [get_full_name $net] 1
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $forward $name] || [dict exists $cone cells $name]} continue
        dict set cone cells $name 1
        lappend next {*}[dict get $forward $name]
      }
    }
    set queue $next
  }
  list [dict keys [dict get $cone cells]] [dict keys [dict get $cone nets]] $ends
}

# Cells that hold repair added, by the name it gives them
proc is_hold_cell {name} {
  string match hold* $name
}
