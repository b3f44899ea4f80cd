# ============================================================================
# check_hold_share.tcl
# Hold buffers as a share of standard-cell area, by source
# ============================================================================

source flow/settings.tcl

set limit_pct 8.0

proc fail {text} {
  puts "CHECK hold-share FAIL $text"
  exit 1
}

# ============================================================================
# Layout
# ============================================================================

# HOLD_SDC holds both modes at once, as hold repair saw them
foreach variable {HOLD_DEF HOLD_SDC HOLD_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach path [list $::env(HOLD_DEF) $::env(HOLD_SDC)] {
  if {![file readable $path]} {
    fail "no input file $path"
  }
}
file mkdir $::env(HOLD_DIR)

set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs(fast) $macro_libs] {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_sdc $::env(HOLD_SDC)
report_worst_slack -min > /dev/null

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ============================================================================
# Hold buffers and cell area
# ============================================================================

# A hold buffer is a cell that the repair named hold<number>, or an HB
# delay cell, which the flow keeps for hold repair alone. Macros, taps,
# fill and decap are no standard-cell area.
set cell_area 0.0
set hold_insts {}
set by_name 0
set by_master 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  set named    [regexp {^hold[0-9]+$} [$inst getName]]
  set delaying [string match HB* [$master getName]]
  incr by_name   $named
  incr by_master $delaying
  if {$named || $delaying} {
    lappend hold_insts $inst
  }
}
if {$cell_area <= 0} {
  fail "the layout holds no standard cell"
}
if {[llength $hold_insts] == 0} {
  fail "no cell named hold<number> and no HB cell; the rule no longer matches the repair"
}

# ============================================================================
# Sources
# ============================================================================

# Each buffer is judged by the ends of the paths through it: first a macro
# input among its endpoints, then a scan input, then a port at either end,
# then a clk_core register at one end and a clk_atb register at the other,
# then clk_ring at one end and another domain clock at the other, which
# scan_clk times in test mode. Anything else is within one domain.
proc pin_clocks {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

set classes {macro port crossing shift ring other}
set class_label {
  macro    "macro inputs"
  port     "ports"
  crossing "core/ATB crossings"
  shift    "shift paths"
  ring     "clk_ring crossings"
  other    "within a domain"
}
foreach class $classes {
  set class_count($class) 0
  set class_area($class)  0.0
}

set table [open $::env(HOLD_DIR)/buffers.tsv w]
puts $table "cell\tmaster\tarea_um2\tsource\tendpoint\tstart_clocks\tend_clocks"
set hold_area 0.0
foreach inst $hold_insts {
  set name [$inst getName]
  set cell [get_cells $name]
  set input  [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    fail "hold buffer $name ([[$inst getMaster] getName]) has no single input and output"
  }

  set start_clocks {}
  set start_port 0
  foreach pin [get_fanin -to $input -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      set start_port 1
    } else {
      lappend start_clocks {*}[pin_clocks $pin]
    }
  }

  set end_clocks {}
  set end_macro 0
  set end_shift 0
  set end_port  0
  set first_end ""
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {$first_end eq ""} {
      set first_end [get_full_name $pin]
    }
    if {[$pin is_top_level_port]} {
      set end_port 1
      continue
    }
    set end_cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $end_cell] is_memory]} {
      set end_macro 1
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      set end_shift 1
    } else {
      foreach end_pin [get_pins -of_objects $end_cell -filter "direction == input"] {
        set port [$end_pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_register_clock]} {
          lappend end_clocks {*}[pin_clocks $end_pin]
        }
      }
    }
  }

  if {$end_macro} {
    set class macro
  } elseif {$end_shift} {
    set class shift
  } elseif {$start_port || $end_port} {
    set class port
  } elseif {("clk_core" in $start_clocks && "clk_atb" in $end_clocks)
            || ("clk_atb" in $start_clocks && "clk_core" in $end_clocks)} {
    set class crossing
  } elseif {("clk_ring" in $start_clocks && [llength [lsearch -all -inline -regexp $end_clocks {^clk_(core|atb)$}]])
            || ("clk_ring" in $end_clocks && [llength [lsearch -all -inline -regexp $start_clocks {^clk_(core|atb)$}]])} {
    set class ring
  } else {
    set class other
  }

  set area [master_area [$inst getMaster]]
  set hold_area [expr {$hold_area + $area}]
  incr class_count($class)
  set class_area($class) [expr {$class_area($class) + $area}]
  puts $table [format "%s\t%s\t%.4f\t%s\t%s\t%s\t%s" [string map {\\ ""} $name] [[$inst getMaster] getName] $area $class \
    $first_end [join [lsort -unique $start_clocks] ,] [join [lsort -unique $end_clocks] ,]]
}
close $table

# ============================================================================
# Verdict
# ============================================================================

set parts {}
foreach class $classes {
  lappend parts [format "%s %.2f%% (%d)" [dict get $class_label $class] \
    [expr {100.0 * $class_area($class) / $cell_area}] $class_count($class)]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f%% of standard-cell area (%d buffers, %.1f of %.1f um2), limit %.0f%%: %s; %d by name, %d HB cells" \
  $share [llength $hold_insts] $hold_area $cell_area $limit_pct [join $parts {, }] $by_name $by_master]
if {$share >= $limit_pct} {
  puts "CHECK hold-share FAIL $figure"
  exit 1
}
puts "CHECK hold-share PASS $figure"
