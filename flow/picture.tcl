# ============================================================================
# picture.tcl
# Layout picture of a stage's DEF
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, without the supply straps
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
