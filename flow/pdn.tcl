# ============================================================================
# pdn.tcl
# Supply grid from the rails to the cluster straps
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/2_4_taps.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer \
    -width       [dict get $strap width] \
    -spacing     [dict get $strap spacing] \
    -pitch       [dict get $strap pitch] \
    -offset      [dict get $strap offset] \
    -starts_with [dict get $strap first]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Table macro grid
# ----------------------------------------------------------------------------

# The register files have their supply on M4 stripes across the whole
# macro. M5 straps cross them and meet the core grid's M6.
define_pdn_grid -name tables -voltage_domains CORE -macro \
  -cells [list $table_master] \
  -halo  $macro_grid_halo

add_pdn_stripe -grid tables -layer M5 \
  -width   [dict get $macro_strap_m5 width] \
  -spacing [dict get $macro_strap_m5 spacing] \
  -pitch   [dict get $macro_strap_m5 pitch] \
  -offset  [dict get $macro_strap_m5 offset]

add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

# ----------------------------------------------------------------------------
# Packet buffer grid
# ----------------------------------------------------------------------------

define_pdn_grid -name buffers -voltage_domains CORE -macro \
  -cells [list $buffer_master] \
  -halo  $macro_grid_halo

add_pdn_stripe -grid buffers -layer M5 \
  -width   [dict get $macro_strap_m5 width] \
  -spacing [dict get $macro_strap_m5 spacing] \
  -pitch   [dict get $macro_strap_m5 pitch] \
  -offset  [dict get $macro_strap_m5 offset]
add_pdn_stripe -grid buffers -layer M7 \
  -width   [dict get $macro_strap_m7 width] \
  -spacing [dict get $macro_strap_m7 spacing] \
  -pitch   [dict get $macro_strap_m7 pitch] \
  -offset  [dict get $macro_strap_m7 offset]

add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid buffers -layers {M7 M8}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $layout_dir/2_5_pdn.odb
write_def $layout_dir/2_5_pdn.def
