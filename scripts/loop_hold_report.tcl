# ============================================================================
# loop_hold_report.tcl
# Table loops, their hold cells and the short paths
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

set banks {}
foreach table [get_cells * -filter "ref_name == fakeregfile_128x64"] {
  regexp {^g_bank\[(\d+)\]} [get_full_name $table] -> bank
  lappend banks $bank
}
set banks [lsort -integer $banks]
if {![llength $banks]} {
  error "loop hold report: no table macros"
}

# Delay of each cell on a path, in ps, from its input point to its output
proc path_cells {path} {
  set cells {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    set time [get_property $point arrival]
    if {$last ne "" && [lindex $last 0] eq $cell} {
      lappend cells [list $cell [get_property [get_cells $cell] ref_name] [expr {$time - [lindex $last 1]}]]
    }
    set last [list $cell $time]
  }
  return $cells
}

# ============================================================================
# Slow corner: each bank's worst loop path and the hold cells on it
# ============================================================================

# LOOP lines: bank, slack, endpoint, hold cells on the path and their delay,
# cells, hold cells (by the repair's names) and delay cells (HB masters) in
# the cone, then each hold cell of the path with its delay
if {$corner eq "slow"} {
  foreach bank $banks {
    lassign [loop_cone $bank] cells nets ends
    set path [lindex [find_timing_paths -from [get_cells "g_bank\[$bank\].u_engine.u_table_ram.u_macro"] \
      -to $ends -path_delay max] 0]
    set held {}
    set delay 0.0
    foreach item [path_cells $path] {
      lassign $item cell master time
      if {[is_hold_cell $cell]} {
        lappend held [format "%s:%s:%.1f" $cell $master $time]
        set delay [expr {$delay + $time}]
      }
    }
    set cone_hold [llength [lmap cell $cells { expr {[is_hold_cell $cell] ? $cell : [continue]} }]]
    set cone_delay [llength [lmap cell $cells {
      expr {[string match HB* [get_property [get_cells $cell] ref_name]] ? $cell : [continue]}
    }]]
    puts [format "LOOP\t%d\t%.1f\t%s\t%d\t%.1f\t%d\t%d\t%d\t%s" $bank [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [llength $held] $delay [llength $cells] $cone_hold $cone_delay \
      [join $held " "]]
  }
}

# ============================================================================
# Fast corner: the short path that each hold cell of a cone serves
# ============================================================================

# SHORT lines: bank, hold cell, its delay, then the worst hold path through
# it (slack, start and end) and the worst hold path from the table
if {$corner eq "fast"} {
  foreach bank $banks {
    lassign [loop_cone $bank] cells nets ends
    foreach cell $cells {
      if {![is_hold_cell $cell]} continue
      set through [get_pins $cell/Y]

      # Each search frees the paths of the one before, so each is read at once
      set path [lindex [find_timing_paths -through $through -path_delay min] 0]
      set delay 0.0
      foreach item [path_cells $path] {
        if {[lindex $item 0] eq $cell} { set delay [lindex $item 2] }
      }
      set short [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      set own [lindex [find_timing_paths -from [get_cells "g_bank\[$bank\].u_engine.u_table_ram.u_macro"] \
        -through $through -path_delay min] 0]
      set own [expr {$own eq "" ? "none" : [format %.1f [get_property $own slack]]}]
      puts [format "SHORT\t%d\t%s\t%s\t%.1f\t%.1f\t%s\t%s\t%s" $bank $cell [get_property [get_cells $cell] ref_name] $delay \
        {*}$short $own]
    }
  }
}
