# ============================================================================
# check_idle_power.tcl
# Idle standard-cell power against the full-load workload's
# ============================================================================

set limit_pct        15.0
set idle_cycles      2000
set workload_cycles  2000
set warm_up_cycles   500
set least_cycles     1000
set least_annotated  95.0

proc fail {text} {
  puts "CHECK idle-power FAIL $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach variable {POWER_NETLIST POWER_DEF POWER_SPEF POWER_DIR CELL_MODELS MACRO_MODELS
                  IDLE_BENCH WORKLOAD_BENCH WORKLOAD_ARGS ACTIVITY_TOP VERILATOR OPENROAD} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
foreach path [concat $::env(POWER_NETLIST) $::env(POWER_DEF) $::env(POWER_SPEF) $::env(CELL_MODELS) \
                $::env(MACRO_MODELS) $::env(IDLE_BENCH) $::env(WORKLOAD_BENCH) $::env(ACTIVITY_TOP)] {
  if {![file readable $path]} {
    fail "no input file $path"
  }
}
set dir $::env(POWER_DIR)
file mkdir $dir

# ============================================================================
# Simulation
# ============================================================================

# Traced builds compile at -O0: at -O1 the trace code alone took longer
# than a layout run.
proc build {name top sources} {
  global dir
  set sim_dir $dir/${name}_sim
  file delete -force $sim_dir
  set command [list {*}$::env(VERILATOR) --binary --timing -j 4 --threads 1 \
    --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -CFLAGS -O0 --timescale 1ns/1ps \
    --top-module $top -Mdir $sim_dir -o $name {*}$sources \
    $::env(CELL_MODELS) {*}$::env(MACRO_MODELS) $::env(POWER_NETLIST)]
  if {[catch {exec {*}$command > $dir/${name}_build.log 2>@1}]} {
    fail "the $name simulation did not build, see $dir/${name}_build.log"
  }
  return $sim_dir/$name
}

proc run {name binary arguments} {
  global dir
  set log $dir/$name.log
  if {[catch {exec $binary {*}$arguments +verilator+rand+reset+2 +verilator+seed+5 > $log 2>@1}]} {
    fail "the $name simulation stopped with an error, see $log"
  }
  return $log
}

# The idle bench prints only its own lines beside the simulator's report.
set idle_binary [build idle idle_trace_tb $::env(IDLE_BENCH)]
set log [run idle $idle_binary [list +dump=$dir/idle_raw.saif +window_cycles=$idle_cycles]]
set idle_window ""
set file [open $log]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^IDLE WINDOW START (\S+) END (\S+) NS CYCLES (\d+) BEATS (\d+)$} $line -> start end cycles beats]} {
    set idle_window [list $start $end $cycles $beats]
  } elseif {[regexp {^IDLE ERROR (.*)$} $line -> text]} {
    fail "the idle bench stopped: $text"
  } elseif {![regexp {^- } $line]} {
    fail "idle log line $number not understood: $line"
  }
}
close $file
if {$idle_window eq ""} {
  fail "the idle log $log has no window line"
}

# The workload bench prints lines of its own, which are passed over; its
# errors and the window line are read.
set workload_binary [build workload activity_dump [concat $::env(WORKLOAD_BENCH) $::env(ACTIVITY_TOP)]]
set log [run workload $workload_binary [concat $::env(WORKLOAD_ARGS) \
  +dump=$dir/workload_raw.saif +window_cycles=$workload_cycles +warm_up=$warm_up_cycles]]
set workload_window ""
set file [open $log]
while {[gets $file line] >= 0} {
  if {[regexp {^ACTIVITY WINDOW START (\S+) END (\S+) NS CYCLES (\d+)$} $line -> start end cycles]} {
    set workload_window [list $start $end $cycles]
  } elseif {[regexp {ERROR|BENCH FAIL|watchdog} $line]} {
    close $file
    fail "the workload bench failed on the netlist, see $log: $line"
  }
}
close $file
if {$workload_window eq ""} {
  fail "the workload log $log has no window line; full load never lasted $warm_up_cycles cycles"
}
if {[lindex $workload_window 2] < $least_cycles} {
  fail "the workload held four operations a cycle for [lindex $workload_window 2] cycles after warm-up, fewer than $least_cycles"
}

# ============================================================================
# Activity windows
# ============================================================================

# Verilator's SAIF counts DURATION from time 0 and books the time before
# the dump started as T0, while the toggles count from the dump alone. Both
# are taken back to the window here, and every net must then add up to it.
# The file also holds every traced scope of the bench, class packages among
# them, which the reader refuses; only the design's own subtree is kept.
proc window_saif {raw fixed path start_ns end_ns} {
  set start [expr {round($start_ns * 1000)}]
  set end   [expr {round($end_ns * 1000)}]
  set file [open $raw]
  set text [read $file]
  close $file
  if {![regexp {\(TIMESCALE 1ps\)} $text]} {
    fail "$raw is not in ps"
  }
  if {![regexp {\(DURATION (\d+)\)} $text -> duration]} {
    fail "$raw has no DURATION"
  }
  if {$duration != $end} {
    fail "$raw lasts $duration ps, the window ends at $end ps; the SAIF writer no longer counts from time 0"
  }
  set length [expr {$end - $start}]

  set header {}
  set kept   {}
  set stack  {}
  set depth  -1
  set nets   0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[llength $stack] == 0 && ![regexp {^\s*\(INSTANCE } $line]} {
      if {[regexp {^\(DURATION } $line]} {
        set line "(DURATION $length)"
      }
      if {[string trim $line] ne ")"} {
        lappend header $line
      }
      continue
    }
    if {[regexp {^\s*\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack $name
      if {$depth < 0 && $stack eq $path} {
        set depth [llength $stack]
      }
    } elseif {[regexp {^\s*\(NET$} $line]} {
      lappend stack (NET
    } elseif {[string trim $line] eq ")"} {
      if {[llength $stack] == 0} {
        fail "$raw line $number closes more than it opened"
      }
      if {$depth > 0} {
        lappend kept $line
        if {[llength $stack] == $depth} {
          set depth 0
        }
      }
      set stack [lrange $stack 0 end-1]
      continue
    } elseif {[regexp {^(\s*\(\S+ \(T0 )(\d+)(\) \(T1 )(\d+)(\) \(TZ )(\d+)(\) \(TX )(\d+)(\).*)$} $line \
                 -> head t0 mid1 t1 mid2 tz mid3 tx tail]} {
      if {$depth > 0} {
        set t0 [expr {$t0 - $start}]
        if {$t0 < 0 || $t0 + $t1 + $tz + $tx != $length} {
          fail "$raw line $number: net times do not add up to the window: $line"
        }
        set line "$head$t0$mid1$t1$mid2$tz$mid3$tx$tail"
        incr nets
      }
    } elseif {[string trim $line] ne ""} {
      fail "$raw line $number not understood: $line"
    }
    if {$depth > 0} {
      lappend kept $line
    }
  }
  if {$depth != 0} {
    fail "$raw has no complete scope [join $path /]"
  }
  if {$nets == 0} {
    fail "$raw holds no net under [join $path /]"
  }
  set file [open $fixed w]
  puts $file [join $header \n]
  puts $file [join $kept \n]
  puts $file ")"
  close $file
}

window_saif $dir/idle_raw.saif $dir/idle.saif {idle_trace_tb dut} {*}[lrange $idle_window 0 1]
window_saif $dir/workload_raw.saif $dir/workload.saif {activity_dump bench dut} {*}[lrange $workload_window 0 1]

# ============================================================================
# Power
# ============================================================================

proc power {name scope} {
  global dir least_annotated
  set table $dir/${name}_power.tsv
  file delete $table
  set ::env(POWER_SAIF)  $dir/$name.saif
  set ::env(POWER_SCOPE) $scope
  set ::env(POWER_OUT)   $table
  if {[catch {exec {*}$::env(OPENROAD) scripts/power_measure.tcl > $dir/${name}_power.log 2>@1}]} {
    fail "the $name power report stopped, see $dir/${name}_power.log"
  }
  if {![file readable $table]} {
    fail "the $name power report wrote no table"
  }
  set file [open $table]
  gets $file header
  if {$header ne "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table has the header '$header'"
  }
  set cells ""
  set pins ""
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      Sequential - Combinational - Clock - Macro - Pad - Total { }
      cells { set cells [lindex $fields 4] }
      pins  { set pins [list [lindex $fields 1] [lindex $fields 3] [lindex $fields 5]] }
      default { fail "$table line not understood: $line" }
    }
  }
  close $file
  if {![string is double -strict $cells] || [llength $pins] != 3} {
    fail "$table has no standard-cell power or pin count"
  }
  lassign $pins total annotated clocked
  set share [expr {100.0 * ($annotated + $clocked) / $total}]
  if {$share < $least_annotated} {
    fail [format "the %s activity reaches %.1f%% of the standard-cell pins, under %.0f%%" $name $share $least_annotated]
  }
  list $cells $share
}

lassign [power idle dut] idle_w idle_annotated
lassign [power workload dut] workload_w workload_annotated
if {$workload_w <= 0} {
  fail "the workload's standard-cell power is $workload_w W"
}

# ============================================================================
# Verdict
# ============================================================================

set ratio [expr {100.0 * $idle_w / $workload_w}]
set figure [format "idle %.3f mW is %.1f%% of full load %.3f mW (standard cells, typical corner), limit %.0f%%; windows %d and %d clk_core cycles, %.1f%% and %.1f%% of pins annotated, %d idle beats" \
  [expr {$idle_w * 1e3}] $ratio [expr {$workload_w * 1e3}] $limit_pct \
  [lindex $idle_window 2] [lindex $workload_window 2] $idle_annotated $workload_annotated [lindex $idle_window 3]]
if {$ratio > $limit_pct} {
  puts "CHECK idle-power FAIL $figure"
  exit 1
}
puts "CHECK idle-power PASS $figure"
