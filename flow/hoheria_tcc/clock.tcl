# ============================================================================
# clock.tcl : top clock tree settings ahead of the tree
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Clock nets from the clock pin to the last buffer level route on the trunk
# layers of the rules only, so the tree is estimated with their resistance.
set trunk_layers $::rules::clock_layers
set_routing_layers -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layers $trunk_layers
