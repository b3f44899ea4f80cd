# ============================================================================
# worst_paths.tcl
# Worst path of each budget of the specification, one corner
# ============================================================================

source flow/settings.tcl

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

set delay [expr {$corner eq "fast" ? "min" : "max"}]
set ring_cells   [get_cells {u_ring_node.*}]
set memories     [get_cells * -filter "is_memory"]
set tables       [get_cells * -filter "ref_name == fakeregfile_128x64"]
set core_flops   [all_registers -clock clk_core]
set atb_flops    [all_registers -clock clk_atb]
set port_gates   [get_pins -quiet {*u_table_ram.u_*_gate.u_icg/ENA u_buffer_ram.u_*_gate.u_icg/ENA}]
# Releases before 2.2 have no port gates; a partial set is an error. Each
# table has a read and a write gate, and the packet buffer four.
set gate_count [expr {2 * [llength $tables] + 4}]
if {[llength $port_gates] ni [list 0 $gate_count]} {
  error "worst paths: [llength $port_gates] register-file port gates found, $gate_count expected"
}
set selections [list \
  "commit inputs"             [list -from [get_ports {cmt_*}]] \
  "ATB inputs"                [list -from [get_ports {atb_ready atb_afvalid}]] \
  "ATB outputs"               [list -to [get_ports {atb_data* atb_bytes* atb_id* atb_valid atb_afready}]] \
  "from ring_in_*"            [list -from [get_ports {ring_in_*}]] \
  "to ring_out_*"             [list -to [get_ports {ring_out_*}]] \
  "into the ring node"        [list -to [get_pins -of_objects $ring_cells -filter "direction == input"]] \
  "out of the ring node"      [list -from [get_pins -of_objects $ring_cells -filter "direction == output"]] \
  "register-file reads"       [list -from $memories] \
  "table reads (table loop)"  [list -from $tables] \
  "into the register files"   [list -to [get_pins -of_objects $memories -filter "direction == input"]] \
  "into the port clock gates" [list -to $port_gates] \
  "into the holder delta"     [list -to [get_pins u_holder_delta.*/D]] \
  "clk_core to clk_atb"       [list -from $core_flops -to $atb_flops] \
  "clk_atb to clk_core"       [list -from $atb_flops -to $core_flops] \
  "clk_core to clk_core"      [list -from $core_flops -to $core_flops]]

foreach {name selection} $selections {
  set path ""
  if {[llength [lindex $selection 1]]} {
    set path [lindex [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] 0]
  }
  if {$path eq ""} {
    puts "PATH\t$corner\t$delay\t$name\tnone"
    continue
  }
  puts [format "PATH\t%s\t%s\t%s\t%.1f\t%s\t%s" $corner $delay $name [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ============================================================================
# Table loop by bank and the units around the banks
# ============================================================================

# Banks by their table macros, as the layout has them
set banks {}
foreach table $tables {
  if {![regexp {^g_bank\[(\d+)\]\.u_engine\.u_table_ram\.} [get_full_name $table] -> bank]} {
    error "worst paths: table macro [get_full_name $table] lies in no bank engine"
  }
  lappend banks $bank
}
set banks [lsort -integer -unique $banks]
if {[llength $banks] == 0 || [llength $banks] != [llength $tables]} {
  error "worst paths: [llength $tables] table macros in [llength $banks] banks"
}

# Registers of a unit, register files left out, and the outputs of the
# unit's other cells
foreach cell [all_registers -cells] {
  set is_register($cell) [expr {![get_property $cell is_memory]}]
}
proc unit_registers {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[info exists ::is_register($cell)] && $::is_register($cell)} {
      lappend cells $cell
    }
  }
  return $cells
}
proc unit_logic_outputs {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {![info exists ::is_register($cell)]} {
      lappend cells $cell
    }
  }
  get_pins -quiet -of_objects $cells -filter "direction == output"
}

# Each line takes the worst path of its selections. The table loop of a
# bank runs from its own table macro to its own engine's registers. The
# request crossbar covers paths through its claim and select logic and
# paths from its E2 registers into the engines. The return crossbar and
# encoder line covers paths from its E5 result registers or through its
# logic that end in the encoders, the group assembly or the packer, so the
# scan paths among its own registers are left out. The index covers paths
# ending at its registers and clock gate enables or passing its logic, and
# the packer every path ending in it.
set unit_selections {}
foreach bank $banks {
  lappend unit_selections "table loop bank $bank" [list \
    [list -from [get_cells "g_bank\[$bank\].u_engine.u_table_ram.u_macro"] \
          -to [unit_registers "g_bank\[$bank\].u_engine.*"]]]
}
set engines       [get_cells {g_bank[*].u_engine.*}]
set beyond_return [get_cells {g_encoder[*].* u_group_assembly.* u_packer.*}]
lappend unit_selections \
  "request crossbar" [list \
    [list -through [unit_logic_outputs {u_request_xbar.*}]] \
    [list -from [unit_registers {u_request_xbar.*}] -to $engines]] \
  "return crossbar and encoder" [list \
    [list -from [unit_registers {u_return_xbar.*}] -to $beyond_return] \
    [list -through [unit_logic_outputs {u_return_xbar.*}] -to $beyond_return]] \
  "index" [list \
    [list -to [get_cells {u_filter_index.*}]] \
    [list -through [unit_logic_outputs {u_filter_index.*}]]] \
  "packer" [list \
    [list -to [get_cells {u_packer.*}]]]

# Paths are read at once, since the next search frees them
foreach {name alternatives} $unit_selections {
  set worst {}
  foreach selection $alternatives {
    foreach objects [dict values $selection] {
      if {[llength $objects] == 0} {
        error "worst paths: a selection of $name finds no cells or pins"
      }
    }
    foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
      set slack [expr {[get_property $path slack] * 1.0}]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {![llength $worst]} {
    puts "PATH\t$corner\t$delay\t$name\tnone"
    continue
  }
  puts [format "PATH\t%s\t%s\t%s\t%.1f\t%s\t%s" $corner $delay $name {*}$worst]
}
