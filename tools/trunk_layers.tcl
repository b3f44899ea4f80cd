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
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $clock_layers [get_nets $trunk_nets]
puts "global route: [llength $trunk_nets] trunk nets held to $clock_layers"
