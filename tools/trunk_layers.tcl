# ============================================================================
# trunk_layers.tcl
# laypnr hook: clock trunk nets held to the clock layers
# ============================================================================

# Sourced by the global-route stage before global_route. A net into clock
# gates counts as a leaf for set_routing_layers -clock, so the router took
# the trunk rule's nets down to M2 and M3 around the double spacing above.
# laypnr's set_net_routing holds every net on the trunk rule to the clock
# layers, where the tree was built to run.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set_net_routing -layers $clock_layers [get_nets [lmap net $trunk_nets {$net getName}]]
puts "global route: [llength $trunk_nets] trunk nets held to $clock_layers"

# The rule's double spacing found no way across the east macro column on
# M6, the only layer over it, and the router took such trunks round the
# column's north end: the clk_core root net's 38 fF became 81 fF, 213 ps
# from root buffer to east branch at SS. A trial route finds the trunks
# whose guides run more than half again their pins' span, and those take
# the default rule before the stage's own route.
global_route -congestion_iterations $congestion_rounds

set trunk_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set detoured  0
foreach net $trunk_nets {
  set box  [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($trunk_dbu)}]
  set length 0.0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    set length [expr {$length + max([$guide_box dx], [$guide_box dy]) / double($trunk_dbu)}]
  }
  if {$length > 1.5 * $span + 20.0} {
    $net setNonDefaultRule NULL
    incr detoured
  }
}
puts "global route: $detoured trunk nets off the trunk rule after a trial route"
