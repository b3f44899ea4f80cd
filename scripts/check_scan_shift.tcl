# ============================================================================
# check_scan_shift.tcl
# Scan shift simulation through every chain of a netlist
# ============================================================================

source flow/settings.tcl

set chain_count 8

proc fail {text} {
  puts "CHECK scan-shift FAIL $text"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

# SCAN_ORDER may be empty, for a netlist whose stitching wrote no order
foreach variable {SCAN_NETLIST SCAN_DIR CELL_MODELS MACRO_MODELS SCAN_BENCH VERILATOR} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
foreach path [concat $::env(SCAN_NETLIST) $::env(CELL_MODELS) $::env(MACRO_MODELS) $::env(SCAN_BENCH)] {
  if {![file readable $path]} {
    fail "no input file $path"
  }
}
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs(slow) $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(SCAN_NETLIST)
link_design $design

set block [ord::get_db_block]

proc plain {name} {
  string map {\\ ""} $name
}

# ============================================================================
# Cell kinds
# ============================================================================

# A chain may pass scan flops (SI in, Q or QN out), buffers, inverters and
# lockup latches. Anything else on the shift path is a stitching fault.
set kind_of [dict create]
proc master_kind {master} {
  global kind_of
  set name [$master getName]
  if {[dict exists $kind_of $name]} {
    return [dict get $kind_of $name]
  }
  set kind other
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    set kind scan
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^D[HL]Lx[0-9]} $name]} {
    set kind latch
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
  }
  dict set kind_of $name $kind
  return $kind
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ============================================================================
# Tracing
# ============================================================================

# Each chain is traced from its output back to its input, since every net
# has one driver. Buffers and inverters are passed, flops and latches
# listed.
set chain_rows {}
set chained [dict create]
set summaries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    fail "the netlist has no port scan_out\[$chain\]"
  }
  set net [$out_port getNet]
  set items {}
  set flops 0
  set latches 0
  set inversions 0
  set start ""
  while {$start eq ""} {
    if {$net eq "NULL"} {
      fail "chain $chain is open after [llength $items] cells back from scan_out\[$chain\]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set start [$bterm getName]
        }
      }
      if {$start eq ""} {
        fail "chain $chain: net [plain [$net getName]] has no driver"
      }
      break
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set pin    [[$driver getMTerm] getName]
    set kind   [master_kind $master]
    if {$kind in {scan latch}} {
      if {[dict exists $chained [$inst getName]]} {
        fail "chain $chain meets [plain [$inst getName]] a second time"
      }
      dict set chained [$inst getName] $chain
      lappend items [list [plain [$inst getName]] [$master getName] $kind]
    }
    switch -- $kind {
      scan {
        if {$pin eq "QN"} {
          incr inversions
        } elseif {$pin ne "Q"} {
          fail "chain $chain leaves [plain [$inst getName]] by pin $pin"
        }
        incr flops
        set net [[$inst findITerm SI] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm D] getNet]
      }
      buffer {
        set net [[signal_input $inst] getNet]
      }
      inverter {
        incr inversions
        set net [[signal_input $inst] getNet]
      }
      default {
        fail "chain $chain passes [plain [$inst getName]] ([$master getName]), which is no scan flop, buffer or lockup latch"
      }
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    fail "scan_out\[$chain\] traces back to $start, not to scan_in\[$chain\]"
  }
  if {$flops == 0} {
    fail "chain $chain holds no scan flop"
  }

  # Positions count from scan_in, latches included, as the order file does
  set position 0
  foreach item [lreverse $items] {
    lappend chain_rows [list $chain $position {*}$item]
    incr position
  }
  lappend summaries [list $chain $flops [expr {$inversions % 2}] $latches]
}

set unchained {}
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "scan" && ![dict exists $chained [$inst getName]]} {
    lappend unchained [plain [$inst getName]]
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, [lindex $unchained 0] among them"
}

# ============================================================================
# Chain order of the stitching
# ============================================================================

# The order file has a header line and one line a flop or lockup latch:
# chain, position from scan_in, cell, domain and gate group.
set order_note "no order file"
if {[info exists ::env(SCAN_ORDER)] && [string trim $::env(SCAN_ORDER)] ne ""} {
  set order_path $::env(SCAN_ORDER)
  if {![file readable $order_path]} {
    fail "no chain order file $order_path"
  }
  set traced [dict create]
  foreach row $chain_rows {
    dict set traced [lindex $row 0],[lindex $row 1] [lindex $row 2]
  }
  set file [open $order_path]
  gets $file header
  if {$header ne "chain\tposition\tcell\tdomain\tgate"} {
    fail "chain order file $order_path has the header '$header'"
  }
  set number 1
  set listed 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]]
        || ![string is integer -strict [lindex $fields 1]]} {
      fail "chain order line $number not understood: $line"
    }
    lassign $fields chain position cell
    set key $chain,$position
    if {![dict exists $traced $key] || [dict get $traced $key] ne [plain $cell]} {
      fail "chain order line $number puts [plain $cell] at chain $chain position $position, the netlist does not"
    }
    incr listed
  }
  close $file
  if {$listed != [llength $chain_rows]} {
    fail "chain order file lists $listed cells, the traced chains hold [llength $chain_rows]"
  }
  set order_note "order file agrees"
}

set table [open $scan_dir/chains.tsv w]
puts $table "chain\tposition\tcell\tmaster\tkind"
foreach row $chain_rows {
  puts $table [join $row \t]
}
close $table

set arguments {}
set lengths {}
set latch_total 0
foreach summary $summaries {
  lassign $summary chain length invert latches
  lappend arguments +chain${chain}_length=$length +chain${chain}_invert=$invert
  dict set lengths $chain $length
  incr latch_total $latches
  puts "scan shift: chain $chain, $length flops, $latches lockup latches, output inverted $invert"
}

# ============================================================================
# Simulation
# ============================================================================

set sim_dir $scan_dir/sim
file delete -force $sim_dir
set build_log $scan_dir/build.log
set build [list {*}$::env(VERILATOR) --binary --timing -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -CFLAGS -O1 \
  --top-module scan_shift_tb -Mdir $sim_dir -o scan_shift \
  $::env(SCAN_BENCH) $::env(CELL_MODELS) {*}$::env(MACRO_MODELS) $::env(SCAN_NETLIST)]
if {[catch {exec {*}$build > $build_log 2>@1}]} {
  fail "the shift bench did not build, see $build_log"
}

# Flops start from random values, which the first chain length of shifting
# clears.
set run_log $scan_dir/shift.log
if {[catch {exec $sim_dir/scan_shift {*}$arguments +verilator+rand+reset+2 +verilator+seed+7 > $run_log 2>@1}]} {
  fail "the shift simulation stopped with an error, see $run_log"
}

# ============================================================================
# Verdict
# ============================================================================

set results [dict create]
set mismatch_lines 0
set done ""
set file [open $run_log]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^SHIFT CHAIN (\d+) LENGTH (\d+) COMPARED (\d+) MISMATCHES (\d+)$} $line -> chain length compared mismatches]} {
    dict set results $chain [list $length $compared $mismatches]
  } elseif {[regexp {^SHIFT MISMATCH } $line]} {
    incr mismatch_lines
  } elseif {[regexp {^SHIFT DONE CYCLES (\d+) PATTERN (\d+)$} $line -> cycles pattern]} {
    set done $pattern
  } elseif {[regexp {^SHIFT ERROR (.*)$} $line -> text]} {
    fail "the shift bench stopped: $text"
  } elseif {[regexp {^- } $line]} {
    continue
  } else {
    fail "shift log line $number not understood: $line"
  }
}
close $file
if {$done eq ""} {
  fail "the shift log $run_log has no closing line"
}

set total_flops 0
set total_bits 0
set total_mismatches 0
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $results $chain]} {
    fail "the shift log has no result for chain $chain"
  }
  lassign [dict get $results $chain] length compared mismatches
  if {$length != [dict get $lengths $chain]} {
    fail "the bench shifted chain $chain as $length flops, the netlist has [dict get $lengths $chain]"
  }
  if {$compared != $done} {
    fail "chain $chain compared $compared bits of $done"
  }
  incr total_flops $length
  incr total_bits $compared
  incr total_mismatches $mismatches
  if {$mismatches > 0} {
    lappend faults "chain $chain $mismatches"
  }
}

set low  [tcl::mathfunc::min {*}[dict values $lengths]]
set high [tcl::mathfunc::max {*}[dict values $lengths]]
set figure "$chain_count chains, $total_flops flops ($low to $high a chain), $latch_total lockup latches, $total_mismatches mismatches in $total_bits bits, $order_note"
if {$total_mismatches > 0} {
  puts "CHECK scan-shift FAIL $figure: [join $faults {, }]"
  exit 1
}
puts "CHECK scan-shift PASS $figure"
