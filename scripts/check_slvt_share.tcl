# ============================================================================
# check_slvt_share.tcl
# SLVT cells as a share of the netlist's cells
# ============================================================================

source flow/settings.tcl

set limit_pct 28.0

proc fail {text} {
  puts "CHECK slvt-share FAIL $text"
  exit 1
}

if {![info exists ::env(SLVT_NETLIST)] || $::env(SLVT_NETLIST) eq ""} {
  fail "SLVT_NETLIST is not set"
}
if {![file readable $::env(SLVT_NETLIST)]} {
  fail "no netlist $::env(SLVT_NETLIST)"
}

set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(SLVT_NETLIST)
link_design $design

# Standard cells only, macros, taps, fill and decap left out. ASAP7 names
# each flavour by the suffix of the cell name.
set count [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_R$}  { dict incr count RVT }
    {_ASAP7_75t_L$}  { dict incr count LVT }
    {_ASAP7_75t_SL$} { dict incr count SLVT }
    default {
      fail "cell [$inst getName] of master [$master getName] has no known flavour"
    }
  }
}

set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
  fail "the netlist holds no standard cell"
}
set share [expr {100.0 * [dict get $count SLVT] / $total}]
set figure [format "%.1f%% SLVT (%d of %d cells; LVT %.1f%%, RVT %.1f%%), limit %.0f%%" \
  $share [dict get $count SLVT] $total \
  [expr {100.0 * [dict get $count LVT] / $total}] [expr {100.0 * [dict get $count RVT] / $total}] $limit_pct]
if {$share > $limit_pct} {
  puts "CHECK slvt-share FAIL $figure"
  exit 1
}
puts "CHECK slvt-share PASS $figure"
