# ============================================================================
# pins.tcl
# Pin plan of every interface, placed pin by pin
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $layout_dir/2_2_macros.odb
read_sdc $flow_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Bits and tracks
# ----------------------------------------------------------------------------

# Bits of a port in ascending index order, or the port itself
proc port_bits {port} {
  set bits [lmap bit [get_ports -quiet "$port\\\[*\\\]"] { get_name $bit }]
  if {[llength $bits] == 0} {
    if {[llength [get_ports -quiet $port]] != 1} {
      error "pins: no port $port"
    }
    return [list $port]
  }
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> first
    regexp {\[(\d+)\]$} $b -> second
    expr {$first - $second}
  }}} $bits
}

# First track of a layer at or above an offset along the edge, with the
# track step; pitches must be whole steps.
proc track_at {layer offset} {
  global block dbu tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$layer eq $::pin_horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {int(ceil((round($offset * $dbu) - $origin) / double($step) - 1e-9))}]
  list [expr {double($origin + $index * $step) / $dbu}] [expr {double($step) / $dbu}]
}

proc check_pitch {layer pitch} {
  lassign [track_at $layer 0] first step
  if {abs($pitch / $step - round($pitch / $step)) > 1e-6} {
    error "pins: pitch $pitch is not a whole number of $layer tracks of $step"
  }
}

# ----------------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------------

set placed [dict create]

# One pin at an offset along its edge: left and right on the horizontal
# layer, top on the vertical one
proc place_on_edge {name edge offset} {
  global pin_horizontal pin_vertical pin_depth die_width die_height tech dbu placed
  set layer [expr {$edge eq "top" ? $pin_vertical : $pin_horizontal}]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  switch -- $edge {
    left  { set location [list [expr {$pin_depth / 2}] $offset]; set size [list $pin_depth $width] }
    right { set location [list [expr {$die_width - $pin_depth / 2}] $offset]; set size [list $pin_depth $width] }
    top   { set location [list $offset [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
    default { error "pins: no plan for edge $edge" }
  }
  if {[dict exists $placed $name]} {
    error "pins: $name placed twice"
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  dict set placed $name [list $edge $offset]
}

# A sequence of pins and empty places ("-") from a first track at a pitch
proc place_sequence {names edge first pitch} {
  set offset $first
  foreach name $names {
    if {$name ne "-"} {
      place_on_edge $name $edge $offset
    }
    set offset [expr {$offset + $pitch}]
  }
  puts [format "pins: %-5s %3d places from %.3f to %.3f um" $edge [llength $names] $first [expr {$offset - $pitch}]]
}

# ----------------------------------------------------------------------------
# Commit port, west
# ----------------------------------------------------------------------------

check_pitch $pin_horizontal $commit_pitch

set slot_fields {cmt_valid cmt_store cmt_size cmt_addr cmt_pc}
set slots [llength [port_bits cmt_valid]]
foreach field $slot_fields {
  set bits($field) [port_bits $field]
  set width($field) [expr {[llength $bits($field)] / $slots}]
}
set gap [lrepeat $commit_gap -]

set commit {}
for {set slot 0} {$slot < $slots} {incr slot} {
  if {$slot == $slots / 2} {
    lappend commit {*}$gap {*}[port_bits cmt_ctx] {*}$gap
  } elseif {$slot > 0} {
    lappend commit {*}$gap
  }
  foreach field $slot_fields {
    set low [expr {$slot * $width($field)}]
    lappend commit {*}[lrange $bits($field) $low [expr {$low + $width($field) - 1}]]
  }
}

# The commit span is centred; the core's reset and clock follow it north.
set span [expr {([llength $commit] - 1) * $commit_pitch}]
lassign [track_at $pin_horizontal [expr {($die_height - $span) / 2}]] commit_first
lassign $core_pin_gaps reset_gap clock_gap
lappend commit {*}[lrepeat $reset_gap -] rst_core_n {*}[lrepeat $clock_gap -] clk_core
set reach [expr {$commit_first + ([llength $commit] - 1) * $commit_pitch}]
if {$commit_first < $pin_corner_space || $reach > $die_height - $pin_corner_space} {
  error "pins: the commit port and core pins do not fit the west edge"
}
place_sequence $commit left $commit_first $commit_pitch

# ----------------------------------------------------------------------------
# ATB master, east
# ----------------------------------------------------------------------------

check_pitch $pin_horizontal $atb_pitch

set buffer_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    set buffer_top [expr {max($buffer_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set atb {}
foreach port $atb_ports {
  lappend atb {*}[port_bits $port]
}
lassign [track_at $pin_horizontal $atb_first_pin] atb_first
if {abs($atb_first - $atb_first_pin) > 1e-6 || $atb_first <= $buffer_top} {
  error [format "pins: the first ATB pin at %.3f um is off its track or not above the packet buffer (%.3f um)" \
    $atb_first_pin $buffer_top]
}
place_sequence $atb right $atb_first $atb_pitch

# ----------------------------------------------------------------------------
# Register ring, north
# ----------------------------------------------------------------------------

check_pitch $pin_vertical $ring_pitch

set ring_in  [concat ring_in_frame [lreverse [port_bits ring_in_data]]]
set ring_out [concat [port_bits ring_out_data] ring_out_frame]
lassign [track_at $pin_vertical $ring_in_west] ring_in_first
lassign [track_at $pin_vertical [expr {$ring_out_east - ([llength $ring_out] - 1) * $ring_pitch}]] ring_out_first
place_sequence $ring_in  top $ring_in_first  $ring_pitch
place_sequence $ring_out top $ring_out_first $ring_pitch

# ----------------------------------------------------------------------------
# Clocks, resets and test pins of release 1.0
# ----------------------------------------------------------------------------

foreach held $held_pins {
  lassign $held port edge offset pitch order
  set layer [expr {$edge eq "top" ? $pin_vertical : $pin_horizontal}]
  lassign [track_at $layer $offset] first
  if {abs($first - $offset) > 1e-6} {
    error "pins: $port at $offset um is off the $layer tracks"
  }
  if {$pitch eq ""} {
    place_on_edge $port $edge $offset
  } else {
    check_pitch $layer $pitch
    place_sequence [lmap bit $order { string cat $port "\[$bit\]" }] $edge $offset $pitch
  }
}

# ----------------------------------------------------------------------------
# Every port placed, none sharing a track
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: [$bterm getName] has no place in the plan"
  }
}

set by_edge [dict create]
dict for {name place} $placed {
  lassign $place edge offset
  dict lappend by_edge $edge [list $offset $name]
}
dict for {edge pins} $by_edge {
  lassign [track_at [expr {$edge eq "top" ? $pin_vertical : $pin_horizontal}] 0] first step
  set previous ""
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin offset name
    if {$previous ne "" && $offset - [lindex $previous 0] < $step - 1e-6} {
      error "pins: $name and [lindex $previous 1] closer than a track on the $edge edge"
    }
    set previous $pin
  }
}
puts "pins: [dict size $placed] ports placed from the plan"

write_db  $layout_dir/2_3_pins.odb
write_def $layout_dir/2_3_pins.def
