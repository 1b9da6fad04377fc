# ============================================================================
# top.tcl : partition queries, pins, groups and scan of the top
# ============================================================================

# Instances of a hardened partition, in name order, which is quadrant order.
proc partition_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Smallest multiple of step between low and high (DBU) that is also a
# multiple of preferred, or else the smallest multiple of step.
proc grid_value {low high step preferred} {
  set first ""
  for {set value [expr {(($low + $step - 1) / $step) * $step}]} {$value <= $high} {incr value $step} {
    if {$first eq ""} {
      set first $value
    }
    if {$value % $preferred == 0} {
      return $value
    }
  }
  if {$first eq ""} {
    error "grid_value: no multiple of $step between $low and $high"
  }
  return $first
}

# ============================================================================
# Pins
# ============================================================================

# The partition pin, if any, on the net of a top port.
proc partition_pin_of {port_name master_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return ""
  }
  foreach pin [[$port getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq $master_name} {
      return $pin
    }
  }
  return ""
}

# Each port straight across the edge from the partition pin it feeds, on a
# track of the layer. A port that feeds no partition pin is an error.
proc place_pins_across {edge names master_name layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rule [dict get $::rules::layers $layer]
  set size [list [expr {2 * [dict get $rule width]}] 1.0]
  foreach name $names {
    set pin [partition_pin_of $name $master_name]
    if {$pin eq ""} {
      error "place_pins_across: port $name feeds no $master_name pin"
    }
    set box [$pin getBBox]
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set along [snap_to_track $layer $along]
    switch $edge {
      S { set y [expr {double([$die yMin]) / $dbu}] }
      N { set y [expr {double([$die yMax]) / $dbu}] }
      default { error "place_pins_across: edge $edge is not north or south" }
    }
    place_pin -pin_name $name -layer $layer -location [list $along $y] -pin_size $size -force_to_die_boundary
  }
}

# x range (DBU) of the partition pins whose names match a pattern.
proc partition_pin_span {inst pattern} {
  set low ""
  set high ""
  foreach pin [$inst getITerms] {
    if {![string match $pattern [[$pin getMTerm] getName]]} continue
    set box [$pin getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  if {$low eq ""} {
    error "partition_pin_span: [$inst getName] has no pin $pattern"
  }
  return [list $low $high]
}

# ============================================================================
# Placement groups
# ============================================================================

# Instances under the given module instances, with their total area (um2).
proc module_cells {modules} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach module $modules {
      if {[string match "$module/*" $name]} {
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        break
      }
    }
  }
  return [list $cells $area]
}

# A region with one box (DBU) and a group that holds the cells.
proc make_group {name cells box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  return $group
}

# ============================================================================
# Scan chains
# ============================================================================

# Net that a chain starts from: the port's own net, or the output of the
# buffer that port buffering put behind it.
proc chain_input_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "chain_input_net: port $port_name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] in [buffer_masters]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          return [$pin getNet]
        }
      }
    }
  }
  return $net
}

# The pin that the chain's last flip-flop drives in place of the tie cell:
# the input of the buffer in front of the output port. A port that a tie
# cell drives has no buffer, since port buffering leaves constant ports
# alone; linked straight to the last flip-flop, the port met functional
# logic on that flip-flop's output net (scan_out[1] and scan_out[2], runs
# t10 and t13). Such a port gets a buffer of its own at its pin, which
# legalization places, and the buffer's input is the sink.
proc chain_output_sink {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "chain_output_sink: port $port_name is missing or unconnected"
  }
  foreach pin [[$port getNet] getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] && [[$inst getMaster] getName] in [buffer_masters]} {
      return [$inst findITerm A]
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  if {$master eq "NULL"} {
    error "chain_output_sink: sg13g2_buf_2 is not loaded"
  }
  set tied [$port getNet]
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set net [odb::dbNet_create $block ${name}_port_net]
  $port disconnect
  $port connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $tied
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "chain_output_sink: buffer ${name}_port_buffer put in front of $port_name"
  return [$buffer findITerm A]
}

# Buffer cells of the loaded libraries, by name.
proc buffer_masters {} {
  set names {}
  foreach cell [get_lib_cells */sg13g2_buf_*] {
    lappend names [get_name $cell]
  }
  return $names
}

# Order the flip-flops in stripes of the given height (DBU) above low that
# run east and west by turns, south first.
proc stripe_order {insts low stripe} {
  set rows [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {($y - $low) / $stripe}] [list $inst $x]
  }
  set ordered {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set order [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $order -index 1 [dict get $rows $row]] {
      lappend ordered [lindex $entry 0]
    }
    incr turn
  }
  return $ordered
}

# Connect one chain through the flip-flops in the order given.
proc stitch_chain {insts in_port out_port} {
  set previous [chain_input_net $in_port]
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst Q]
  }
  set sink [chain_output_sink $out_port]
  set tied [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tied ne "NULL"} {
    remove_tied_net $tied
  }
  return [llength $insts]
}

# Flip-flops whose data input is a reset port, straight or through a buffer.
proc first_stages {reset_ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port_name $reset_ports {
    set nets [list [[$block findBTerm $port_name] getNet]]
    foreach pin [[lindex $nets 0] getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] getName] in [buffer_masters]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "D" && [[$pin getInst] findITerm SCD] ne "NULL"} {
          lappend found [$pin getInst]
        }
      }
    }
  }
  return $found
}

# Stitch the top's chains, one clock at a time. A clock's scan flip-flops
# are split by height between its chains. Each chain runs east along the
# south half of its band and back west along the north half, so that both
# its ends lie near the west-edge scan ports. A chain never ends on a reset
# synchronizer's first stage.
proc stitch_top_chains {chains reset_ports} {
  set avoid [first_stages $reset_ports]
  set lengths {}
  dict for {clock ports} $chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops [list $inst {*}[$inst getLocation]]
      }
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
    set total [llength $flops]
    set count [llength $ports]
    if {$total < $count} {
      error "stitch_top_chains: $total scan flip-flops on $clock for $count chains"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set low [lindex $band 0 2]
      set stripe [expr {([lindex $band end 2] - $low) / 2 + 1}]
      set ordered [stripe_order [lmap entry $band {lindex $entry 0}] $low $stripe]
      if {[lindex $ordered end] in $avoid} {
        set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
      }
      lassign [lindex $ports $chain] in_port out_port
      lappend lengths [stitch_chain $ordered $in_port $out_port]
    }
  }
  return $lengths
}
