# ============================================================================
# clock.tcl : partition clock tree, memory clock lead and repair
# ============================================================================

source [file dirname [info script]]/channel.tcl

# Clock nets from the clock pin to the last buffer level route on the trunk
# layers of the rules only, so the tree is estimated with their resistance.
set trunk_layers $::rules::clock_layers
set_routing_layers -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layers $trunk_layers

# The flow sources this file once ahead of the tree and once after it.
if {![llength [get_cells -quiet clkbuf_*]]} {
  return
}

# ============================================================================
# Constraints with the tree
# ============================================================================

set ::clock_tree_built 1
source $::env(QUADRANT_SDC)
estimate_parasitics -placement

# ============================================================================
# Port buffer and long nets
# ============================================================================

# The port drove the tree's first buffer 850 um away with 0.309 ns of slew
# at the slow corner (run q30). A buffer beside the port drives the tree.
# No repeaters follow: the partition's tree has no branch balance after
# the tree builder's own, and two repeaters on one subtree put its
# registers 0.14 ns late (run q31, skew 0.599 ns).
source [file dirname [info script]]/../lib/clock_nets.tcl
clock_nets::port_buffer core_clk

# ============================================================================
# Registers on trunk nets
# ============================================================================

# The tree builder hangs a few registers on nets that also drive further
# tree buffers. Such a net spans the branch: in run q03 the channel
# register g_lane[3].u_lane/coef_word[3] sat on a level-4 net 430 um wide
# and saw 235 ps of clock slew. Each such register moves to the output net
# of the nearest buffer that the same net drives, where that buffer has
# room for one more load below the fanout limit of 8. It then sits one
# buffer level lower, as the other registers of the branch do.
proc tree_buffer {inst} {
  if {![string match clkbuf_* [$inst getName]]} {
    return 0
  }
  set library_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$library_cell ne "" && [get_property $library_cell is_buffer]}]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

proc move_trunk_sinks {} {
  set moved 0
  set kept  {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![tree_buffer $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set sinks {}
    set children {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      if {[tree_buffer $load]} {
        lappend children $load
      } elseif {[string match {sg13g2_*df*} [[$load getMaster] getName]]} {
        lappend sinks $pin
      }
    }
    if {![llength $children] || ![llength $sinks]} continue
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] sx sy
      set best ""
      foreach child $children {
        set child_net [output_net $child]
        if {$child_net eq "NULL" || [llength [$child_net getITerms]] - 1 >= 8} continue
        lassign [$child getLocation] cx cy
        set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $child_net]
        }
      }
      if {$best eq ""} {
        lappend kept [[$sink getInst] getName]
        continue
      }
      $sink disconnect
      $sink connect [lindex $best 1]
      incr moved
    }
  }
  puts "clock: $moved registers moved from trunk nets to a leaf net, [llength $kept] kept"
  foreach name $kept {
    puts "clock: no leaf net with room for $name"
  }
}
move_trunk_sinks
estimate_parasitics -placement

# ============================================================================
# Leaf drivers
# ============================================================================

# A leaf of sg13g2_buf_4 whose registers are spread out, or that took
# registers from a trunk net above, can exceed the clock slew limit of
# 150 ps. Such a leaf driver becomes sg13g2_buf_8. The estimate read 176 ps
# where run q24 signed off 57 ps against its 85, so 120 ps is the bar. The
# memory clock lead below is set after this, on the final leaf delays.
source [file dirname [info script]]/../lib/clock_leaves.tcl
clock_leaves::resize 0.12

# ============================================================================
# Memory clock lead
# ============================================================================

# The tree builder balances each memory against the registers with a chain
# of delay buffers. The memory read (6.8 ns clock to output at the slow
# corner) binds, so each memory clock pin is moved up its chain until it
# leads the registers that capture its read data by about 0.5 ns, and the
# buffers left without a load are removed. The climb stops below a net
# that also leads to another memory, because such a net would have to
# cross a memory between the two channels. Where the private part of the
# chain is too late, a new tree buffer at the mouth of the channel drives
# the memory alone, fed from a tree net of the right arrival whose pins lie
# east of the column or in this channel.
set memory_lead 0.5

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# the memory clock pin that the clock reaches, not the tied BIST clock
proc memory_clock_pin {memory} {
  foreach pin [get_pins -of_objects $memory -filter "is_clock"] {
    if {[late_arrival $pin] > -1e9} {
      return $pin
    }
  }
  error "clock: [get_full_name $memory] has no clock pin on the tree"
}

# the buffer driving a net, or "" at a port or a gate
proc buffer_driver {net} {
  set driver [lindex [sta::net_driver_pins $net] 0]
  if {$driver eq "" || [$driver is_top_level_port] || ![get_property [$driver instance] is_buffer]} {
    return ""
  }
  return $driver
}

# A net that only buffers separate from the clock port. Nets behind a
# clock gate are refused, because the memories run on the free clock.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set library_cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if {$library_cell eq "" || ![get_property $library_cell is_buffer]} {
      return 0
    }
    set net [input_net [$driver getInst]]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Tree nets that can feed a buffer at (x, y) without crossing a memory, as
# {net arrival distance}: driven by a tree buffer on the free clock, with
# room for one more load, and every pin east of column_east or between low
# and high.
proc lead_feeds {x y column_east low high} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] > 8 || ![ungated $net]} continue
    set clear 1
    foreach pin [$net getITerms] {
      lassign [[$pin getInst] getLocation] px py
      if {$px < $column_east && ($py < $low || $py > $high)} {
        set clear 0
      }
    }
    if {!$clear} continue
    lassign [$inst getLocation] px py
    set driver [get_pins [$inst getName]/[[[$net getFirstOutput] getMTerm] getName]]
    lappend feeds [list $net [late_arrival $driver] [expr {abs($px - $x) + abs($py - $y)}]]
  }
  return $feeds
}

# the feed whose arrival plus the buffer delay comes nearest the target,
# the nearest one among those within 20 ps of it
proc best_feed {feeds target delay} {
  set best ""
  foreach feed $feeds {
    set error [expr {abs([lindex $feed 1] + $delay - $target)}]
    if {$best eq "" || $error < [lindex $best 0] - 0.02 ||
        ($error < [lindex $best 0] + 0.02 && [lindex $feed 2] < [lindex $best 1 2])} {
      set best [list $error $feed]
    }
  }
  return [lindex $best 1 0]
}

set memories [get_cells -hierarchical -filter "is_memory == 1" *]

# how many memory clock paths pass each net
set users [dict create]
foreach memory $memories {
  set net [get_nets -of_objects [memory_clock_pin $memory]]
  while {1} {
    dict incr users [get_full_name $net]
    set driver [buffer_driver $net]
    if {$driver eq ""} break
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
  }
}

set block [ord::get_db_block]
set copies 0
foreach memory $memories {
  set name [get_full_name $memory]

  set read_data [get_pins -of_objects $memory -filter "direction == output"]
  set captures [get_pins -of_objects [get_nets -of_objects $read_data] -filter "direction == input"]
  set register_clocks [get_pins -of_objects [get_cells -of_objects $captures] -filter "is_clock"]
  if {![llength $register_clocks]} {
    error "clock: no register captures the read data of $name"
  }
  set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $register_clocks {late_arrival $pin}]] / [llength $register_clocks]}]
  set target [expr {$register_mean - $memory_lead}]

  set clock_pin [memory_clock_pin $memory]
  set before [late_arrival $clock_pin]

  # Climb the buffers above the pin to the first net that is early enough,
  # through nets that can take one more load and serve this memory alone.
  set net [get_nets -of_objects $clock_pin]
  set chosen $net
  while {1} {
    set driver [buffer_driver $net]
    if {$driver eq ""} break
    if {[late_arrival $driver] <= $target} break
    set upper [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
    set upper_driver [lindex [sta::net_driver_pins $upper] 0]
    if {$upper_driver eq "" || [llength [get_pins -of_objects $upper]] > 8} break
    if {[dict get $users [get_full_name $upper]] > 1} break
    set net $upper
    set chosen $upper
  }

  set db_pin [sta::sta_to_db_pin $clock_pin]
  set old_net [$db_pin getNet]
  set new_net [sta::sta_to_db_net $chosen]

  # new buffer at the channel mouth where the private chain is too late
  set late [expr {[late_arrival [lindex [sta::net_driver_pins $chosen] 0]] > $target + 0.1}]
  set lead_buffer ""
  if {$late} {
    set memory_box [[sta::sta_to_db_inst $memory] getBBox]
    set column_east [expr {[$memory_box xMax] + [micron_to_dbu [dict get $::quadrant_halo_um east]]}]
    set x [expr {$column_east + [micron_to_dbu 2.0]}]
    set y [expr {[$memory_box yMin] - [micron_to_dbu 12.0]}]
    set low [expr {[$memory_box yMin] - [micron_to_dbu $::quadrant_channel_um]}]
    set feeds [lead_feeds $x $y $column_east $low [$memory_box yMin]]
    set feed [best_feed $feeds $target 0.12]
    if {$feed ne ""} {
      set master [[[$feed getFirstOutput] getInst] getMaster]
      set lead_buffer [odb::dbInst_create $block $master clkbuf_lead_$copies]
      set new_net [odb::dbNet_create $block clknet_lead_$copies]
      $new_net setSigType CLOCK
      foreach pin [$lead_buffer getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
          $pin connect $new_net
        }
      }
      $lead_buffer setLocation $x $y
      $lead_buffer setPlacementStatus PLACED
      incr copies
    }
  }

  if {$new_net ne $old_net} {
    $db_pin disconnect
    $db_pin connect $new_net
    set removed 0
    set net $old_net
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver_inst [[$net getFirstOutput] getInst]
      set upper [input_net $driver_inst]
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      incr removed
      set net $upper
    }
    puts [format "clock: %s moved to %s, %d buffers removed" $name [$new_net getName] $removed]
  }

  estimate_parasitics -placement
  set after [late_arrival $clock_pin]

  # second pick with the buffer delay as measured
  if {$lead_buffer ne "" && abs($after - $target) > 0.05} {
    set input ""
    foreach pin [$lead_buffer getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set feed_output [[$input getNet] getFirstOutput]
    set delay [expr {$after - [late_arrival [get_pins [[$feed_output getInst] getName]/[[$feed_output getMTerm] getName]]]}]
    set feed [best_feed [lead_feeds $x $y $column_east $low [$memory_box yMin]] $target $delay]
    if {$feed ne "" && $feed ne [$input getNet]} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      set after [late_arrival $clock_pin]
    }
  }
  puts [format "clock: %s at %.3f ns, was %.3f, read registers at %.3f, lead %.3f" \
          $name $after $before $register_mean [expr {$register_mean - $after}]]
}

# A memory on a net that also feeds tree cells would join the trunk at its
# Metal2 clock pin on the memory's edge, where no via stack to the trunk
# fits. Such a memory gets a buffer of its own below the net.
set own 0
foreach memory $memories {
  set clock_pin [memory_clock_pin $memory]
  set db_pin [sta::sta_to_db_pin $clock_pin]
  set shared 0
  foreach pin [[$db_pin getNet] getITerms] {
    if {$pin ne $db_pin && [$pin isInputSignal] && [trunk::tree_cell $pin]} {
      set shared 1
    }
  }
  if {!$shared} continue
  set box [$db_pin getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $clock_pin] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 6.0}]] \
    -buffer_name clkbuf_memory_$own -net_name clknet_memory_$own
  incr own
  estimate_parasitics -placement
  puts [format "clock: %s on a buffer of its own at %.3f ns" [get_full_name $memory] [late_arrival $clock_pin]]
}
global_connect

# ============================================================================
# Repair with the tree
# ============================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
clear_channels
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
