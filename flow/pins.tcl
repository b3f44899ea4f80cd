# ============================================================================
# pins.tcl
# Ports on their sides, clear of the packet buffer
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/2_2_macros.odb
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------

# The east pins stay beside the packet buffer, not on its span of the edge,
# so that the ATB read side sits between the buffer's pins and the port.
set buffer_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    set buffer_top [expr {max($buffer_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set east_span [format "%.3f-%.3f" [expr {$buffer_top + $pin_corner_space}] \
  [expr {$die_height - $pin_corner_space}]]

foreach {side patterns} $pin_sides {
  set names [lmap port [get_ports $patterns] { get_name $port }]
  set region $side:*
  if {$side eq "right"} {
    set region $side:$east_span
  }
  set_io_pin_constraint -pin_names $names -region $region
}

place_pins \
  -hor_layers       $pin_horizontal \
  -ver_layers       $pin_vertical \
  -corner_avoidance $pin_corner_space

write_db  $layout_dir/2_3_pins.odb
write_def $layout_dir/2_3_pins.def
