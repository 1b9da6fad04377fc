# ============================================================================
# clock_nets.tcl : port buffers and repeaters on long clock tree nets
# ============================================================================

# The specification (section 9.1, clock net slew) bounds the slew of every
# clock tree net, port nets included, at 0.3 ns at the slow corner. Two
# kinds of net broke it in runs q30 and t34: the net from a clock port to
# the tree's first buffer, which the tree builder placed at the middle of
# its sinks (850 um away in the partition, 1,041 um at the top), and a few
# nets of the top's clock gate tree, whose few sinks lie far apart (one
# net drove six gates over 2,310 um). Both are fixed after the tree, ahead
# of the branch balance, which then balances what they add.

namespace eval clock_nets {
  variable master     sg13g2_buf_16
  variable reach_um   400.0
  variable long_um    800.0
  variable slew_limit 0.18
  variable rounds     5
  variable count      0
}

proc clock_nets::um {dbu value} {
  return [expr {double($value) / $dbu}]
}

proc clock_nets::output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# A clock's port net drives one buffer placed beside the port, so that
# every long wire of the tree is driven by a tree cell. The buffer takes
# every load of the port net but those listed in keep.
proc clock_nets::port_buffer {port_name {keep {}}} {
  variable master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_nets: no net on port $port_name"
  }
  set net [$port getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [[$pin getInst] getName] in $keep} continue
    lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  if {![llength $loads]} {
    error "clock_nets: port $port_name drives no load to buffer"
  }
  # beside the port, inside the core
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set location [list [um $dbu $x] [um $dbu $y]]
  insert_buffer -buffer_cell $master -load_pins $loads -location $location \
    -buffer_name clkbuf_port_$port_name -net_name clknet_port_$port_name
  estimate_parasitics -placement
  puts [format "clock_nets: %d loads of port %s behind a %s at (%.1f, %.1f) um" \
          [llength $loads] $port_name $master {*}$location]
}

# the clock tree nets below the clock ports: through buffers, inverters,
# delay cells and clock gates, to register and macro pins
proc clock_nets::tree_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend pending [$port getNet]
      }
    }
  }
  set seen [dict create]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[passes_clock $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# driver point, load points and load pins of a net, in um
proc clock_nets::geometry {net dbu} {
  set driver {}
  set loads {}
  foreach pin [$net getITerms] {
    lassign [[$pin getInst] getLocation] x y
    set point [list [um $dbu $x] [um $dbu $y]]
    if {[$pin isOutputSignal]} {
      set driver $point
    } elseif {[$pin isInputSignal]} {
      lappend loads [list {*}$point [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    set driver [list [um $dbu [$box xMin]] [um $dbu [$box yMin]]]
  }
  return [list $driver $loads]
}

proc clock_nets::worst_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set pin [lindex $load 2]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

proc clock_nets::centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc clock_nets::span {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# a buffer, an inverter, a delay cell or a clock gate
proc clock_nets::passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]
                || [string match sg13g2_dlygate* $name] || [string match sg13g2_*lgcp_* $name]}]
}

proc clock_nets::is_leaf {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![passes_clock [$pin getInst]]} {
      return 1
    }
  }
  return 0
}

proc clock_nets::insert {pins location} {
  variable master
  variable count
  insert_buffer -buffer_cell $master -load_pins $pins -location $location \
    -buffer_name clkbuf_repeat_$count -net_name clknet_repeat_$count
  incr count
}

# A tree net whose driver and loads span more than reach_um and whose
# worst load reads more than slew_limit ns in this session's estimate, or
# that spans more than long_um, gets repeaters. The estimate reads long
# trunk nets well under their routed slew (0.221 against 0.389 ns on a
# gate tree net of run t34), so the bounds are set low. Loads that lie
# apart are split in two at the middle of their longer side, and each
# half, or the loads together if they lie close, get a repeater halfway
# between the driver and their centre. The new nets are judged again in
# the next round. A repeater on a leaf net would delay some registers of a
# branch against the rest, so leaf nets (those with a register or macro
# load) are left to the leaf sizing of the tree stage.
proc clock_nets::repeat {} {
  variable reach_um
  variable long_um
  variable slew_limit
  variable rounds
  variable count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first $count
  for {set round 0} {$round < $rounds} {incr round} {
    set changes {}
    foreach net [tree_nets] {
      lassign [geometry $net $dbu] driver loads
      if {$driver eq "" || ![llength $loads]} continue
      set points [concat [list $driver] [lmap load $loads {lrange $load 0 1}]]
      lassign [span $points] dx dy
      if {$dx + $dy <= $reach_um} continue
      set slew [worst_slew $loads]
      if {$slew <= $slew_limit && $dx + $dy <= $long_um} continue
      if {[is_leaf $net]} continue
      lassign [span [lmap load $loads {lrange $load 0 1}]] lx ly
      set groups [list $loads]
      set kind halfway
      if {[llength $loads] > 1 && $lx + $ly > $reach_um / 2.0} {
        set axis [expr {$lx >= $ly ? 0 : 1}]
        set sorted [lsort -real -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        set kind split
      }
      foreach group $groups {
        lassign [centre $group] cx cy
        lappend changes [list [lmap load $group {lindex $load 2}] \
                           [list [expr {([lindex $driver 0] + $cx) / 2.0}] [expr {([lindex $driver 1] + $cy) / 2.0}]]]
      }
      puts [format "clock_nets: round %d, %s (%d loads over %.0f um, %.3f ns estimated), %s" \
              $round [$net getName] [llength $loads] [expr {$dx + $dy}] $slew $kind]
    }
    if {![llength $changes]} break
    foreach change $changes {
      insert {*}$change
    }
    estimate_parasitics -placement
  }
  set left {}
  foreach net [tree_nets] {
    lassign [geometry $net $dbu] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set slew [worst_slew $loads]
    if {$slew > $slew_limit && ![is_leaf $net]} {
      lappend left [format "%s %.3f" [$net getName] $slew]
    }
  }
  puts [format "clock_nets: %d repeaters, %d nets above the leaves still over %.3f ns estimated%s" \
          [expr {$count - $first}] [llength $left] $slew_limit [expr {[llength $left] ? ": [join $left {, }]" : ""}]]
}
