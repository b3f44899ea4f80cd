# ============================================================================
# synth.tcl
# gatesyn script: RTL to ASAP7 slow-corner netlist
# ============================================================================

# Words: output folder, top, parameter and define lists (NAME=VALUE, may be
# empty), sources
lassign $argv out_dir top parameters defines
set sources [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner. RVT and LVT carry the logic, SLVT is left to the late paths.
# The first file sets the time unit (ps), so the register files (ns) go last.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Delay cells are kept for hold repair. DFFHQx4 has no scan twin, scan flops
# come in by the swap after the floorplan, and clock gates only as written.
set_thread_count 8
read_liberty {*}$cell_libs {*}$macro_libs
set_dont_use {*HB* DFFHQx4* SDF* ICG*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
foreach define $defines {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$sources

# Registers stay as written, with the stored value of the source, so that
# the register checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Module borders stay open to optimisation; cells keep their module's path
# for the area split by region.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/kaval_dte.func.sdc

# Clock gates with a tied enable would otherwise fold away
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record -flat $out_dir/registers.tsv

report_results                  > $out_dir/results.txt
report_cell_usage -flat         > $out_dir/cell_usage.txt
report_estimate                 > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/paths.txt

# ----------------------------------------------------------------------------
# Area by unit
# ----------------------------------------------------------------------------

# One line per top-level instance, for the region widths of the floorplan.
# Queries name kept modules with "/", so the unit is the path before the
# first one, and cells of the top itself count as "top".
set units {}
foreach cell [get_cells *] {
  set unit top
  regexp {^([^/]+)/} [get_full_name $cell] -> unit
  if {$unit ni $units} {
    lappend units $unit
    set cells($unit)       0
    set cell_area($unit)   0.0
    set macro_area($unit)  0.0
  }
  incr cells($unit)
  if {[get_property $cell is_macro]} {
    set macro_area($unit) [expr {$macro_area($unit) + [get_property $cell area]}]
  } else {
    set cell_area($unit) [expr {$cell_area($unit) + [get_property $cell area]}]
  }
}

set report [open $out_dir/unit_area.tsv w]
puts $report "unit\tcells\tcell_area_um2\tmacro_area_um2"
foreach unit [lsort $units] {
  puts $report [format "%s\t%d\t%.2f\t%.2f" $unit $cells($unit) $cell_area($unit) $macro_area($unit)]
}
close $report
