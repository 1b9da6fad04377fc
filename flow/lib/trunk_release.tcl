# ============================================================================
# trunk_release.tcl : clock trunks back to plain wires after routing
# ============================================================================

puts "trunk: [trunk::release_wires] trunk nets released to plain wires"
