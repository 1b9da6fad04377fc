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
# about 4 ns at the slow corner at the top's registers, while the axi_clk
# tree has no partition load and stays short. The two clocks cross with
# single-cycle paths, and the specification holds the crossing registers'
# mean arrivals within 0.1 ns at each corner (balance.tcl). A chain at the
# axi_clk root makes up the difference.
#
# Run t15 built it of 28 sg13g2_buf_4, whose delay grows 2.4 times from
# the fast to the slow corner, while the core_clk registers' arrival grows
# 2.2 times: balanced at the slow corner, axi_clk led by 0.11 ns at the
# fast one. sg13g2_dlygate4sd3_1 grows 2.3 times, so the chain is made of
# those, with a buffer at its end to drive the tree at a sharp edge, and is
# sized with both corners at once.
#
# The estimate here reads the crossing registers' offsets differently from
# sign-off: on run t15's tree, +0.045 ns fast and +0.370 ns slow here
# against -0.112 ns and -0.024 ns at sign-off, since the core_clk paths
# gain delay from the routed wires and the repairs after the tree. The
# chain is sized to those differences, and trimmed again on the extracted
# routed top (eco.tcl).
source [file dirname [info script]]/balance.tcl
set balance::targets {0.157 0.394}

set port [[ord::get_db_block] findBTerm axi_clk]
set port_box [$port getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::axi_chain_location [list [expr {double([$port_box xMax]) / $dbu + 5.0}] [expr {double([$port_box yMin]) / $dbu}]]
proc insert_chain_cell {master index} {
  set port [[ord::get_db_block] findBTerm axi_clk]
  insert_buffer -buffer_cell $master -net [get_nets [[$port getNet] getName]] -location $::axi_chain_location \
    -buffer_name axi_clk_delay_$index -net_name axi_clk_delayed_$index
  estimate_parasitics -placement
}

set derates [balance::sdc_derates $::env(TOP_SDC)]
set pins [balance::crossing_pins]
# The driver of the tree; two small buffers that the trims can resize to
# delay cells, since they only resize and the chain may need to grow after
# routing (run t19's trunk-routed top read -0.113 ns fast and -0.123 ns
# slow on a chain of delay cells alone); then one delay cell to measure its
# step.
insert_chain_cell sg13g2_buf_4 0
insert_chain_cell sg13g2_buf_2 1
insert_chain_cell sg13g2_buf_2 2
set first [balance::offsets $pins $derates]
insert_chain_cell sg13g2_dlygate4sd3_1 3
set second [balance::offsets $pins $derates]
set step [lmap a $second b $first {expr {$a - $b}}]
set best_count 0
set best_score [balance::score $second]
for {set count 1} {$count <= 40} {incr count} {
  set score [balance::score [lmap a $second d $step {expr {$a + $count * $d}}]]
  if {$score < $best_score} {
    set best_score $score
    set best_count $count
  }
}
for {set count 1} {$count <= $best_count} {incr count} {
  insert_chain_cell sg13g2_dlygate4sd3_1 [expr {$count + 3}]
}
# The two small buffers are kept for the trim after routing.
set changes [balance::trim $pins $derates {sg13g2_buf_2}]
# Resizing left the parasitics of the chain's nets to be estimated again,
# which repair needs first (EST-0104).
estimate_parasitics -placement
lassign [balance::chain] cells driver
set final [balance::offsets $pins $derates]
puts [format "clock: %d cells in the axi_clk chain (%d swapped), axi_clk less core_clk %+.3f ns fast, %+.3f ns slow in this estimate, against %+.3f and %+.3f" \
        [llength $cells] [llength $changes] {*}$final {*}$balance::targets]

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
