# ============================================================================
# clock.tcl : top clock tree settings ahead of the tree
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Clock nets from the clock pin to the last buffer level route on the trunk
# layers of the rules only, so the tree is estimated with their resistance.
set trunk_layers $::rules::clock_layers
set_routing_layers -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layers $trunk_layers

# The flow sources this file once ahead of the tree and once after it.
# The tree builder reads each partition's insertion delay from the clock
# tree path arcs of its timing view and balances the partition's clock pins
# against the top's registers with it.
if {![llength [get_cells -quiet clkbuf_*]]} {
  return
}

# ============================================================================
# Constraints with the tree
# ============================================================================

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair with the tree
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
