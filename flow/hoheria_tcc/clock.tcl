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
# axi_clk delayed to core_clk
# ============================================================================

# The core_clk tree is balanced against the partitions' insertion delay,
# about 2 ns at the slow corner, while the axi_clk tree has no partition
# load and stays short. The two clocks cross with single-cycle paths, so
# buffers are put at the axi_clk root until its registers' mean arrival
# is 0.1 ns past the core_clk registers' in this estimate. The estimate
# puts the core_clk registers early: sign-off of run t07, balanced here to
# within 50 ps, read the core_clk port registers' mean 0.19 ns after the
# axi_clk ones at the slow corner and 0.18 ns at the fast one, because the
# core_clk trunk nets detour round the partitions and came out up to 2.6
# times their estimated capacitance. Each sg13g2_buf_4 of the chain adds
# about 0.12 ns at the slow corner and 0.05 ns at the fast one (run t07).
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::top_partition} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < -1e9 || $arrival > 1e9} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "clock: no timed register clock pin on $clock"
  }
  return [expr {$total / $count}]
}

set port [[ord::get_db_block] findBTerm axi_clk]
set root [get_nets [[$port getNet] getName]]
set port_box [$port getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double([$port_box xMax]) / $dbu + 5.0}] [expr {double([$port_box yMin]) / $dbu}]]
set core_arrival [mean_register_arrival core_clk]
for {set count 0} {$count < 80} {incr count} {
  set axi_arrival [mean_register_arrival axi_clk]
  if {$axi_arrival - $core_arrival > 0.1} break
  insert_buffer -buffer_cell sg13g2_buf_4 -net $root -location $location \
    -buffer_name axi_clk_delay_$count -net_name axi_clk_delayed_$count
  estimate_parasitics -placement
}
puts [format "clock: %d buffers at the axi_clk root, axi_clk registers at %.3f ns, core_clk registers at %.3f ns" \
        $count [mean_register_arrival axi_clk] $core_arrival]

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
