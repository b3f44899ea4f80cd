# ============================================================================
# scan_swap.tcl
# Plain flops to their scan twins, scan enable wired
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/2_5_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# Every twin keeps D, CLK and QN, so the swap leaves the function alone.
# The twin has two pins more, so it is a new instance under the old name
# rather than a master swap. SE joins the scan enable port's net; SI stays
# open for chain stitching after global placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]
      || ![dict exists $scan_twins $base]} {
    if {[$master isSequential]} {
      incr kept
    }
    continue
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]$flavour] $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops to scan twins, $kept sequential cells kept"

global_connect

write_db  $layout_dir/2_6_scan.odb
write_def $layout_dir/2_6_scan.def
write_verilog $layout_dir/2_6_scan.v
