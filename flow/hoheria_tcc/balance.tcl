# ============================================================================
# balance.tcl : axi_clk against core_clk at the registers that cross
# ============================================================================

# The specification allows 0.1 ns between the mean clock arrival of the
# axi_clk registers and of the core_clk registers that cross between the
# two clocks, at each corner (review finding R13). The core_clk registers
# of the top are balanced to the partitions' insertion delay; axi_clk has
# no partition load, so a chain of delay cells at its root makes up the
# difference. Its cells are named axi_clk_delay_N.
#
# Procedures only: clock.tcl builds the chain on placement estimates, and
# eco.tcl trims it on extracted parasitics at both corners.
#
# The trim swaps chain cells between delay cells of one footprint, so
# that on the routed top it only changes masters in place. Resized cells of
# another width were moved by the ECO's legalization (17 and 49 um in run
# t22, +0.095 ns at the slow corner), and cells resized in place still had
# their nets routed again with the other nets, off the trunk layers. Chain
# cells of other masters are left as they are.

namespace eval balance {
  # trimmed to within this at each corner, for the difference between the
  # flow's extraction and sign-off's
  variable goal 0.05
  # offsets that the measurement should read, fast and slow: zero on
  # extracted parasitics, the estimate's known difference from sign-off
  # ahead of routing
  variable targets {0.0 0.0}
  # masters that a trimmed chain cell may take, all of one footprint with
  # their pins in the same places; the cell that drives the tree stays a
  # buffer, since a delay cell's output is slower than the clock slew limit
  # allows at the tree's load, and is sized ahead of routing only
  variable masters        {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  variable driver_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

# The chain's masters must share size and pins, or a swap on the routed
# top would leave wires that miss the new pins.
proc balance::check_footprint {} {
  variable masters
  set first [[ord::get_db] findMaster [lindex $masters 0]]
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "balance: $name is not loaded"
    }
    if {[$master getWidth] != [$first getWidth] || [$master getHeight] != [$first getHeight]} {
      error "balance: $name differs in size from [$first getName]"
    }
    foreach mterm [$first getMTerms] {
      set other [$master findMTerm [$mterm getName]]
      if {$other eq "NULL" || [$other getIoType] ne [$mterm getIoType]} {
        error "balance: $name has no pin [$mterm getName] like [$first getName]"
      }
      set box [$mterm getBBox]
      set other_box [$other getBBox]
      if {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] ||
          [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]} {
        error "balance: pin [$mterm getName] of $name lies apart from that of [$first getName]"
      }
    }
  }
}

# Register clock pins on both sides of every path between the two clocks,
# partition copies left out, as the level figures count them.
proc balance::crossing_pins {} {
  set crossing [dict create axi_clk {} core_clk {}]
  foreach {from to} {axi_clk core_clk core_clk axi_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      foreach {point clock} [list [get_property $path startpoint] $from [get_property $path endpoint] $to] {
        # Ports have the top as their instance, which has no database
        # instance, and are left out.
        set inst [$point instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || $db_inst eq "" || [[$db_inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
          dict set crossing $clock [get_full_name $pin] 1
        }
      }
    }
  }
  foreach clock {axi_clk core_clk} {
    if {![dict size [dict get $crossing $clock]]} {
      error "balance: no $clock register crosses to the other clock"
    }
  }
  return [dict create axi_clk [get_pins [dict keys [dict get $crossing axi_clk]]] \
                      core_clk [get_pins [dict keys [dict get $crossing core_clk]]]]
}

# The SDC's derates, to be put back after a measurement without them.
proc balance::sdc_derates {sdc} {
  set channel [open $sdc]
  set lines [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s*set_timing_derate\s}]
  close $channel
  return $lines
}

# Mean axi_clk less mean core_clk arrival, as {fast slow}, with both
# corners loaded. Derates are taken off while measuring, so the late
# arrival (the latest over the corners) is the slow corner's nominal one
# and the early arrival (the earliest) the fast corner's.
proc balance::offsets {pins derates} {
  unset_timing_derate
  set result {}
  foreach {property} {arrival_min_rise arrival_max_rise} {
    set means {}
    foreach clock {axi_clk core_clk} {
      set total 0.0
      set count 0
      foreach pin [dict get $pins $clock] {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "balance: no arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
        incr count
      }
      lappend means [expr {$total / $count}]
    }
    lappend result [expr {[lindex $means 0] - [lindex $means 1]}]
  }
  foreach line $derates {
    eval $line
  }
  return $result
}

# The worse corner's distance from its target.
proc balance::score {offsets} {
  variable targets
  lassign $offsets fast slow
  lassign $targets fast_target slow_target
  return [expr {max(abs($fast - $fast_target), abs($slow - $slow_target))}]
}

# Chain cells, and the one among them that drives the tree.
proc balance::chain {} {
  set block [ord::get_db_block]
  set cells {}
  set driver ""
  foreach inst [$block getInsts] {
    if {![string match axi_clk_delay_* [$inst getName]]} continue
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {![string match axi_clk_delay_* [[$load getInst] getName]]} {
          set driver [$inst getName]
        }
      }
    }
  }
  return [list $cells $driver]
}

# Trims the chain on the loaded parasitics: each round tries every other
# master on every trimmed chain cell, keeps the one change that brings the
# worse corner closest to its target, and stops when no change gains 3 ps
# or both corners are within the goal. On a routed top (routed 1) the
# driver is left as it is. Returns the changes made.
proc balance::trim {pins derates {routed 0} {rounds 8}} {
  variable goal
  variable masters
  variable driver_masters
  set current [balance::offsets $pins $derates]
  puts [format "balance: axi_clk less core_clk %+.3f ns fast, %+.3f ns slow" {*}$current]
  set changes {}
  for {set round 0} {$round < $rounds && [balance::score $current] > $goal} {incr round} {
    lassign [balance::chain] cells driver
    if {![llength $cells]} {
      error "balance: no axi_clk_delay cell to trim"
    }
    set best {}
    set best_score [balance::score $current]
    set tried [dict create]
    foreach inst $cells {
      set name [$inst getName]
      set original [[$inst getMaster] getName]
      if {$name eq $driver} {
        if {$routed} continue
        set choices $driver_masters
      } elseif {$original in $masters} {
        set choices $masters
      } else {
        continue
      }
      foreach master $choices {
        # Chain cells of one master at one place behave alike: one of each
        # is tried.
        set key [list $original $master [expr {$name eq $driver}]]
        if {$master eq $original || [dict exists $tried $key]} continue
        dict set tried $key 1
        replace_cell $name $master
        set trial [balance::offsets $pins $derates]
        replace_cell $name $original
        if {[balance::score $trial] < $best_score - 0.003} {
          set best_score [balance::score $trial]
          set best [list $name $original $master $trial]
        }
      }
    }
    if {![llength $best]} break
    lassign $best name original master current
    replace_cell $name $master
    lappend changes [list $name $original $master]
    puts [format "balance: %s %s -> %s, %+.3f ns fast, %+.3f ns slow" $name $original $master {*}$current]
  }
  return $changes
}
