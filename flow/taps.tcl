# ============================================================================
# taps.tcl
# Row cuts around macros, end caps and well taps
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/2_3_pins.odb

# Rows stop short of each macro by the keep-out, and each row piece gets
# taps close enough that every cell lies within the kit's reach of one.
lassign $macro_keepout keepout_x keepout_y
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $keepout_x \
  -halo_width_y   $keepout_y

write_db  $layout_dir/2_4_taps.odb
write_def $layout_dir/2_4_taps.def
