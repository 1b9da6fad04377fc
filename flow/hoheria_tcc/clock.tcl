# ============================================================================
# clock.tcl : top clock tree settings ahead of the tree
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Clock nets from the clock pin to the last buffer level route on the trunk
# layers of the rules only, so the tree is estimated with their resistance.
set trunk_layers $::rules::clock_layers
set_routing_layers -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layers $trunk_layers

# The flow sources this file once ahead of the tree and once after it. The
# partitions' clock pins are held out of the tree and get a branch of their
# own afterwards (partition_clock.tcl).
source [file dirname [info script]]/partition_clock.tcl
if {![llength [get_cells -quiet clkbuf_*]]} {
  partition_clock::detach
  source [file dirname [info script]]/branches.tcl
  branches::split
  return
}

# ============================================================================
# Constraints with the tree
# ============================================================================

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Clock net fanout and leaf drivers
# ============================================================================

# With buffers 200 um apart the tree builder drove the small axi_clk tree's
# 16 leaves from its root buffer, against the kit's fanout limit of 8 (run
# t30). A tree net with more than 8 loads is split into groups by x, each
# behind a new buffer of the driver's master, so every load gains the same
# stage.
proc tree_cell_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}
set split 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [tree_cell_output $inst]
  if {$net eq "NULL"} continue
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lappend loads [list [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0] $pin]
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set master [[$inst getMaster] getName]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 1}]
    insert_buffer -buffer_cell $master -load_pins $pins \
      -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    incr split
  }
  puts "clock: [$inst getName] drove [llength $loads] loads, split into $groups groups"
}
estimate_parasitics -placement

# ============================================================================
# Port buffer and long nets
# ============================================================================

# The port drove the tree's first buffer 1,041 um away with 0.453 ns of
# slew at the slow corner, and a net of the clock gates' tree drove six
# gates over 2,310 um with 0.389 ns (run t34). A buffer beside the port
# drives the tree (the partition branch gets its own root beside the port
# below), and long tree nets get repeaters ahead of the branch balance.
# The gate tree roots go beside their gates first, since a gate's weak
# output would otherwise drive the long wire.
source [file dirname [info script]]/branches.tcl
branches::place_gate_roots
source [file dirname [info script]]/../lib/clock_nets.tcl
clock_nets::port_buffer core_clk
clock_nets::repeat

# A leaf of sg13g2_buf_4 whose registers are spread out can exceed the
# clock slew limit of 150 ps (185 ps at the typical corner in run t30).
# Such a leaf driver becomes sg13g2_buf_8, at 120 ps of estimated slew at
# the slow corner, as in the partition.
source [file dirname [info script]]/../lib/clock_leaves.tcl
clock_leaves::resize 0.12

# ============================================================================
# Branch balance
# ============================================================================

# The registers behind each clock gate, and the ungated registers, form
# one branch. Delay cells at each gate's clock pin or at the ungated root
# bring the middle of every branch, halfway between its earliest and latest
# register at the slow corner, to that of the latest branch.
source [file dirname [info script]]/branches.tcl
branches::balance

# ============================================================================
# Partition branch
# ============================================================================

# The tree builder balanced the partitions' pins among the gates' clock
# pins and left them 0.71 ns apart at the slow corner (run t28). A matched
# branch reaches all four at once, and the top's registers are then
# delayed to the partitions' registers: the pins' mean arrival plus the
# partition's mean flip-flop insertion at the slow corner.
partition_clock::build
estimate_parasitics -placement
partition_clock::balance $::env(PARTITION_INSERTION)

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
# The chain is a buffer that drives the tree, a trim section of delay cells
# of one footprint (balance.tcl), half of each master, so that the trim on
# the routed top can swap either way in place, and a bulk of
# sg13g2_dlygate4sd3_1. The bulk's delay grows from the fast to the slow
# corner about as the core_clk registers' arrival does (2.3 and 2.2 times),
# the trim section's more steeply: run t26, a chain of trim cells alone,
# read -0.004 ns fast and +0.313 ns slow on the routed top, and no swap
# could bring both corners within 0.1 ns. The estimate here reads the
# crossing registers' offsets differently from the routed top, +0.189 ns
# fast and +0.671 ns slow here against -0.004 and +0.313 there in run t26,
# since the core_clk paths gain delay from the routed wires and the
# repairs after the tree. The chain is sized to those differences. With
# the tree of sg13g2_buf_8 and sg13g2_buf_4 and the partition branch the
# routed top read 0.211 ns fast and 0.624 ns slow below the estimate in
# run y1, and 0.151 and 0.475 ns below in run t30, where the trim then had
# one swap left in that direction and ended at +0.090 ns slow. With the
# core_clk branches' delay cells of release 1.3 the routed top read 0.139
# ns fast and 0.335 ns slow below the estimate (run t36), and the trim
# section, pushed to its short end by this stage, left +0.134 ns slow. The
# targets are that run's.
source [file dirname [info script]]/balance.tcl
balance::check_footprint
set balance::targets {0.139 0.335}
set trim_pairs 4
lassign $balance::masters short long

set port [[ord::get_db_block] findBTerm axi_clk]
set port_box [$port getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::axi_chain_location [list [expr {double([$port_box xMax]) / $dbu + 5.0}] [expr {double([$port_box yMin]) / $dbu}]]
# insert_buffer appends a number to the names it is given, so the new
# cell's name is returned.
proc insert_chain_cell {master index} {
  set known [lmap inst [lindex [balance::chain] 0] {$inst getName}]
  set port [[ord::get_db_block] findBTerm axi_clk]
  insert_buffer -buffer_cell $master -net [get_nets [[$port getNet] getName]] -location $::axi_chain_location \
    -buffer_name axi_clk_delay_$index -net_name axi_clk_delayed_$index
  estimate_parasitics -placement
  foreach inst [lindex [balance::chain] 0] {
    if {[$inst getName] ni $known} {
      return [$inst getName]
    }
  }
  error "clock: no axi_clk chain cell was inserted"
}

# Driver and trim section, then the bulk's step measured
set derates [balance::sdc_derates $::env(TOP_SDC)]
set pins [balance::crossing_pins]
insert_chain_cell sg13g2_buf_4 0
for {set index 1} {$index <= 2 * $trim_pairs} {incr index} {
  set cell [insert_chain_cell $short $index]
  if {$index % 2 == 0} {
    replace_cell $cell $long
    estimate_parasitics -placement
  }
}
set first [balance::offsets $pins $derates]
set index [expr {2 * $trim_pairs + 1}]
insert_chain_cell sg13g2_dlygate4sd3_1 $index
set second [balance::offsets $pins $derates]
set step [lmap a $second b $first {expr {$a - $b}}]

# Bulk length
set best_count 1
set best_score [balance::score $second]
for {set count 2} {$count <= 40} {incr count} {
  set score [balance::score [lmap a $second d $step {expr {$a + ($count - 1) * $d}}]]
  if {$score < $best_score} {
    set best_score $score
    set best_count $count
  }
}
for {set count 2} {$count <= $best_count} {incr count} {
  insert_chain_cell sg13g2_dlygate4sd3_1 [incr index]
}
set changes [balance::trim $pins $derates]
# Resizing left the parasitics of the chain's nets to be estimated again,
# which repair needs first (EST-0104).
estimate_parasitics -placement
lassign [balance::chain] cells driver
set final [balance::offsets $pins $derates]
set masters [lmap cell $cells {[$cell getMaster] getName}]
puts [format "clock: %d cells in the axi_clk chain (%d %s, %d %s, %d sg13g2_dlygate4sd3_1, %d swapped by the trim), axi_clk less core_clk %+.3f ns fast, %+.3f ns slow in this estimate, against %+.3f and %+.3f" \
        [llength $cells] [llength [lsearch -all -exact $masters $short]] $short [llength [lsearch -all -exact $masters $long]] $long \
        [llength [lsearch -all -exact $masters sg13g2_dlygate4sd3_1]] [llength $changes] {*}$final {*}$balance::targets]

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
