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

# Cells named in a file, one a line, are marked, and a window in um
# narrows the picture
if {[info exists ::env(PICTURE_MARKS)]} {
  set marks [open $::env(PICTURE_MARKS)]
  while {[gets $marks name] >= 0} {
    if {$name ne ""} { select -type Inst -name $name -highlight 0 }
  }
  close $marks
}
if {[info exists ::env(PICTURE_NETS)]} {
  set nets [open $::env(PICTURE_NETS)]
  while {[gets $nets name] >= 0} {
    if {$name ne ""} { select -type Net -name $name -highlight 1 }
  }
  close $nets
}
set window {}
if {[info exists ::env(PICTURE_AREA)]} {
  set window [list -area $::env(PICTURE_AREA)]
}

# With marks the wires are left out, so the cells show; a picture of the
# clock trees shows their wires alone
set wires {}
if {[info exists ::env(PICTURE_MARKS)]} {
  set wires {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
} elseif {[info exists ::env(PICTURE_CLOCKS)]} {
  set wires {-display_option {Nets/Signal false}}
}

# Cells and macros only, without the supply straps
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
save_image -resolution $resolution {*}$window {*}$wires \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
