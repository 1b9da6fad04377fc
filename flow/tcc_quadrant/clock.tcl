# ============================================================================
# clock.tcl : partition clock tree, memory clock lead and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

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
# Memory clock lead
# ============================================================================

# The tree builder balances each memory against the registers with a chain
# of delay buffers. The memory read (6.8 ns clock to output at the slow
# corner) binds, so each memory clock pin is moved up its chain until it
# leads the registers that capture its read data by about 0.5 ns, and the
# buffers left without a load are removed. Two memories whose chains share
# their upper part can end on one net, which then has to pass the memory
# between their pins.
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

foreach memory [get_cells -hierarchical -filter "is_memory == 1" *] {
  set name [get_full_name $memory]

  set read_data [get_pins -of_objects $memory -filter "direction == output"]
  set captures [get_pins -of_objects [get_nets -of_objects $read_data] -filter "direction == input"]
  set register_clocks [get_pins -of_objects [get_cells -of_objects $captures] -filter "is_clock"]
  if {![llength $register_clocks]} {
    error "clock: no register captures the read data of $name"
  }
  set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $register_clocks {late_arrival $pin}]] / [llength $register_clocks]}]
  set target [expr {$register_mean - $memory_lead}]

  # the memory clock pin that the clock reaches, not the tied BIST clock
  set clock_pin ""
  foreach pin [get_pins -of_objects $memory -filter "is_clock"] {
    if {[late_arrival $pin] > -1e9} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    error "clock: $name has no clock pin on the tree"
  }
  set before [late_arrival $clock_pin]

  # Climb the buffers above the pin to the first net that is early enough,
  # through nets that can take one more load.
  set net [get_nets -of_objects $clock_pin]
  set chosen $net
  while {1} {
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {[$driver is_top_level_port] || ![get_property [$driver instance] is_buffer]} break
    set upper [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
    set upper_driver [lindex [sta::net_driver_pins $upper] 0]
    if {$upper_driver eq "" || [llength [get_pins -of_objects $upper]] > 8} break
    set net $upper
    set chosen $upper
    if {[late_arrival $upper_driver] <= $target} break
  }

  set db_pin [sta::sta_to_db_pin $clock_pin]
  set old_net [$db_pin getNet]
  set new_net [sta::sta_to_db_net $chosen]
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
  puts [format "clock: %s at %.3f ns, was %.3f, read registers at %.3f, lead %.3f" \
          $name $after $before $register_mean [expr {$register_mean - $after}]]
}

# ============================================================================
# Repair with the tree
# ============================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
