# ============================================================================
# check_utilisation.tcl
# Utilisation of the final and the starting layout
# ============================================================================

source flow/settings.tcl

# The outline was sized at 54% for the 900 MHz grade and frozen, and the
# 1 GHz grade keeps it with a larger netlist. The start may lie from one
# point under the plan up to the density that the regions are given.
set target_pct    54.0
set tolerance_pct 1.0
set frozen_core   [expr {[lindex $frozen_core 0] * [lindex $frozen_core 1]}]
set ceiling_pct   [expr {100.0 * $region_density}]

proc fail {text} {
  puts "CHECK utilisation FAIL $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

# UTIL_START_DEF is the scan netlist on the floorplan
foreach variable {UTIL_FINAL_DEF UTIL_START_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "no DEF $::env($variable)"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set db [ord::get_db]

# ============================================================================
# DEF reading
# ============================================================================

# Statements are read up to their semicolon, so a component may span lines.
proc def_statement {file} {
  set text ""
  while {[gets $file line] >= 0} {
    append text " " [string trim $line]
    if {[string match "*;" [string trim $line]] || [regexp {^\s*END\s} $line]} {
      return [string trim $text]
    }
  }
  if {[string trim $text] ne ""} {
    return [string trim $text]
  }
  return ""
}

# Standard cells and macros over the core, the core being the rows'
# bounding box; taps, fill and decap are left out, at both ends alike.
proc def_utilisation {path} {
  global db
  set file [open $path]
  set units ""
  set rows 0
  set left  1e18
  set lower 1e18
  set right -1e18
  set upper -1e18
  set components ""
  set cell_area  0.0
  set macro_area 0.0
  set left_out   0
  while {[set statement [def_statement $file]] ne ""} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)\s*;$} $statement -> units]} {
      continue
    }
    if {[regexp {^ROW } $statement]} {
      if {![regexp {^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$} \
              $statement -> site x y count_x count_y step_x step_y]} {
        close $file
        fail "$path: row not understood: $statement"
      }
      set site_master ""
      foreach lib [$db getLibs] {
        if {[set found [$lib findSite $site]] ne "NULL"} {
          set site_master $found
        }
      }
      if {$site_master eq ""} {
        close $file
        fail "$path: row on unknown site $site"
      }
      set width  [expr {$count_x > 1 ? $count_x * $step_x : [$site_master getWidth]}]
      set height [expr {$count_y > 1 ? $count_y * $step_y : [$site_master getHeight]}]
      set left  [expr {min($left, $x)}]
      set lower [expr {min($lower, $y)}]
      set right [expr {max($right, $x + $width)}]
      set upper [expr {max($upper, $y + $height)}]
      incr rows
      continue
    }
    if {[regexp {^COMPONENTS (\d+)\s*;$} $statement -> components]} {
      set seen 0
      while {[set statement [def_statement $file]] ne "END COMPONENTS"} {
        if {$statement eq ""} {
          close $file
          fail "$path: the COMPONENTS section has no end"
        }
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master_name]} {
          close $file
          fail "$path: component not understood: $statement"
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          close $file
          fail "$path: component $name has the unknown master $master_name"
        }
        incr seen
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
          set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
          incr left_out
        } else {
          set cell_area [expr {$cell_area + $area}]
        }
      }
      if {$seen != $components} {
        close $file
        fail "$path: COMPONENTS announces $components and holds $seen"
      }
    }
  }
  close $file

  if {$units eq ""} {
    fail "$path has no UNITS DISTANCE MICRONS line"
  }
  if {$rows == 0} {
    fail "$path has no rows"
  }
  if {$components eq ""} {
    fail "$path has no COMPONENTS section"
  }
  # The LEF masters count in database units of the technology, the rows in
  # those of the DEF.
  set lef_units [[$db getTech] getDbUnitsPerMicron]
  set core_area [expr {double($right - $left) * ($upper - $lower) / $units / $units}]
  set cell_um2  [expr {$cell_area / $lef_units / $lef_units}]
  set macro_um2 [expr {$macro_area / $lef_units / $lef_units}]
  list [expr {100.0 * ($cell_um2 + $macro_um2) / $core_area}] $cell_um2 $macro_um2 $core_area
}

# ============================================================================
# Verdict
# ============================================================================

lassign [def_utilisation $::env(UTIL_START_DEF)] start_pct start_cells start_macros start_core
lassign [def_utilisation $::env(UTIL_FINAL_DEF)] final_pct final_cells final_macros final_core

puts [format "utilisation: start %.1f um2 of cells and %.1f um2 of macros in %.1f um2" $start_cells $start_macros $start_core]
puts [format "utilisation: final %.1f um2 of cells and %.1f um2 of macros in %.1f um2" $final_cells $final_macros $final_core]

set figure [format "final %.1f%%, start %.1f%% (from %.0f%% to %.0f%%), cells %.0f to %.0f um2" \
  $final_pct $start_pct [expr {$target_pct - $tolerance_pct}] $ceiling_pct $start_cells $final_cells]
if {abs($final_core - $start_core) > 1e-3} {
  puts "CHECK utilisation FAIL $figure; the core changed from $start_core to $final_core um2"
  exit 1
}
if {abs($start_core - $frozen_core) > 1e-3} {
  puts "CHECK utilisation FAIL $figure; the core of $start_core um2 is not the frozen $frozen_core um2"
  exit 1
}
if {$start_pct < $target_pct - $tolerance_pct || $start_pct > $ceiling_pct} {
  puts "CHECK utilisation FAIL $figure"
  exit 1
}
puts "CHECK utilisation PASS $figure"
