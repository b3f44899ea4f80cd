# ============================================================================
# abstract.tcl
# LEF abstract of the routed block
# ============================================================================

source flow/settings.tcl

# A level handed off under another cell name keeps the views of the
# layout's own cell out of its hand-off folder
if {[info exists ::env(VIEW_DIR)]} {
  set handoff_dir $::env(VIEW_DIR)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $layout_dir/6_1_fill.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

file mkdir $handoff_dir
set raw_lef $handoff_dir/$design.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The cluster grid lands on the block's M8 and M9 straps, so every strap
# shape on those layers is a port of its supply pin.
set supply_layers {M8 M9}

proc supply_pin {block dbu name use layers} {
  set text [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer $layers {
    set rects {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
    if {![llength $rects]} {
      error "abstract: $name has no strap on $layer"
    }
    # M8 straps are sorted south to north, M9 straps west to east
    set across [expr {$layer eq "M8" ? 2 : 1}]
    lappend text "      LAYER $layer ;" {*}[lsort -unique -real -index $across $rects]
  }
  lappend text "    END" "  END $name"
  return $text
}

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------

# The written abstract blocks every layer the block uses, M8 and M9 and the
# threshold implants included. Only the routing layers M1 to M7 stay
# blocked, since the cluster routes its grid on M8 and M9 over the block.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

set file [open $raw_lef]
set lines [split [read $file] \n]
close $file

set output   {}
set section  ""
set skipping 0
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line]} {
    set section supply
    continue
  }
  if {$section eq "supply"} {
    if {[regexp {^  END (VDD|VSS)$} $line]} {
      set section ""
    }
    continue
  }
  if {[regexp {^  OBS$} $line]} {
    lappend output {*}[supply_pin $block $dbu VDD POWER $supply_layers]
    lappend output {*}[supply_pin $block $dbu VSS GROUND $supply_layers]
    set section obstruction
    lappend output $line
    continue
  }
  if {$section eq "obstruction"} {
    if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set skipping [expr {$layer ni $obstruction_layers}]
    } elseif {[regexp {^  END$} $line]} {
      set section ""
      set skipping 0
    }
    if {$skipping} continue
  }
  lappend output $line
}

set file [open $handoff_dir/$design.lef w]
puts -nonewline $file [join $output \n]
close $file
file delete $raw_lef
