# ============================================================================
# spares.tcl : spare gate and flip-flop groups
# ============================================================================

# Group contents, in placement order. Flip-flops are added per group.
set ::spare_gates {
  nand2 sg13g2_nand2_1  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1   nor2  sg13g2_nor2_1
  inv   sg13g2_inv_1    inv   sg13g2_inv_1
  xor2  sg13g2_xor2_1   xnor2 sg13g2_xnor2_1
  mux2  sg13g2_mux2_1   a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1  buf   sg13g2_buf_4
}
set ::spare_flop_master sg13g2_sdfrbpq_1
set ::spare_flops_per_clock 2
set ::spare_tie_master sg13g2_tielo
set ::spare_tie_fanout 8

# Group centres (microns) at the middle of each cell of a grid of columns
# by rows over a box (DBU), west to east and then south to north.
proc spare_grid {box columns rows} {
  lassign $box x1 y1 x2 y2
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list \
        [expr {($x1 + ($x2 - $x1) * (2 * $column + 1) / (2.0 * $columns)) / $dbu}] \
        [expr {($y1 + ($y2 - $y1) * (2 * $row + 1) / (2.0 * $rows)) / $dbu}]]
    }
  }
  return $centres
}

# Places and nets of one pin of every register that passes the filter (a
# proc taking the instance), for spare_nearest_net.
proc spare_pin_nets {pin_name filter} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {![$filter $inst]} continue
    lappend found [list {*}[$inst getLocation] [$pin getNet]]
  }
  if {![llength $found]} {
    error "spare_pin_nets: no register with $pin_name on a net"
  }
  return $found
}

# The net of the entry nearest to x, y. With room given, only nets with
# fewer loads than that count, if there is one.
proc spare_nearest_net {x y entries {room 0}} {
  set best ""
  if {$room > 0} {
    set free {}
    foreach entry $entries {
      set loads 0
      foreach pin [[lindex $entry 2] getITerms] {
        incr loads [$pin isInputSignal]
      }
      if {$loads < $room} {
        lappend free $entry
      }
    }
    if {[llength $free]} {
      set entries $free
    }
  }
  foreach entry $entries {
    lassign $entry ix iy net
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Spans (DBU) that placed cells, locked or fixed, and hard blockages take
# from each row, with the padding gap on both sides.
proc spare_obstacles {gap} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED COVER}} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# First x at or after x, on the site grid, where a cell of the width fits
# in the row between the obstacles, or "" if none before the row's end.
proc spare_fit {row x width obstacles} {
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + max(0, int(ceil(double($x - $origin) / $step))) * $step}]
  while {$x + $width <= [$box xMax]} {
    set blocked ""
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$oy1 < [$box yMax] && $oy2 > [$box yMin] && $ox1 < $x + $width && $ox2 > $x} {
        set blocked $ox2
        break
      }
    }
    if {$blocked eq ""} {
      return $x
    }
    set x [expr {$origin + int(ceil(double($blocked - $origin) / $step)) * $step}]
  }
  return ""
}

# Place the instances of one group in two neighbouring rows around the
# centre, on free sites, and lock them. The legalizer's padding check wants
# both cells' padding free between two padded neighbours, so the gap is
# twice the padding, and a flip-flop keeps one site more, so that repair
# can size it up in place. The two row pairs nearest the centre are tried,
# and no cell may give way more than 5 um to an obstacle, so that a group
# stands within 9 um of its grid point.
proc spare_place {insts cx cy} {
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap [expr {2 * $::rules::pad_sites * $step}]
  if {![info exists ::spare_obstacle_boxes]} {
    set ::spare_obstacle_boxes [spare_obstacles $gap]
  }
  set obstacles $::spare_obstacle_boxes

  set total 0
  foreach inst $insts {
    incr total [expr {[[$inst getMaster] getWidth] + $gap}]
  }
  set halves {{} {}}
  set width 0
  foreach inst $insts {
    set half [expr {$width < $total / 2 ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $inst]]
    incr width [expr {[[$inst getMaster] getWidth] + $gap}]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $cx && [$box xMax] >= $cx} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set order {}
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    set y [lindex $rows $index 0]
    set next [lindex $rows [expr {$index + 1}]]
    if {[lindex $next 0] != [[[lindex $rows $index 1] getBBox] yMax]} continue
    lappend order [list [expr {abs([lindex $next 0] - $cy)}] $index]
  }
  set reach [micron_to_dbu 5.0]
  set height [[[lindex $rows 0 1] getSite] getHeight]
  foreach entry [lsort -integer -index 0 $order] {
    if {[lindex $entry 0] > $height} break
    set index [lindex $entry 1]
    set places {}
    set fits 1
    foreach half $halves offset {0 1} {
      set row [lindex $rows [expr {$index + $offset}] 1]
      set width 0
      foreach inst $half {
        incr width [expr {[[$inst getMaster] getWidth] + $gap}]
      }
      set x [expr {$cx - $width / 2}]
      foreach inst $half {
        set fit [spare_fit $row $x [[$inst getMaster] getWidth] $obstacles]
        if {$fit eq "" || $fit - $x > $reach} {
          set fits 0
          break
        }
        lappend places [list $inst $row $fit]
        set x [expr {$fit + [[$inst getMaster] getWidth] + $gap}]
        if {[$inst findITerm SCD] ne "NULL"} {
          incr x $step
        }
      }
      if {!$fits} break
    }
    if {!$fits} continue
    foreach place $places {
      lassign $place inst row x
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus LOCKED
      odb::dbIntProperty_create $inst spare_x $x
      odb::dbIntProperty_create $inst spare_y [[$row getBBox] yMin]
      set box [$inst getBBox]
      lappend ::spare_obstacle_boxes [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
    }
    return
  }
  error "spare_place: no free row pair within reach of ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}]) for [[lindex $insts 0] getName]"
}

# Build one group: gates, a buffer, tie cells and flip-flops on each clock
# given. clocks is a list of {tag root_net}. Every input of a gate and
# every flip-flop D is tied low, at most spare_tie_fanout pins a tie cell.
# A flip-flop's scan enable and reset are the nets of the nearest register
# of its own clock, so that repair buffers them with the rest. The reset
# is taken from a net with room under the kit's fanout limit of 8: in run
# q29 two spares pushed lane reset nets over it, and repair put two fanout
# buffers in series on the partition's worst reset recovery path.
set ::spare_reset_room 8
proc spare_group {level group x y clocks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix spare_${level}_$group
  set cx [micron_to_dbu $x]
  set cy [micron_to_dbu $y]

  set insts {}
  set tied {}
  set counts [dict create]
  foreach {kind master_name} $::spare_gates {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
    lappend insts $inst
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend tied $pin
      }
    }
  }

  set flops {}
  foreach clock $clocks {
    lassign $clock tag root
    for {set index 0} {$index < $::spare_flops_per_clock} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $::spare_flop_master] ${prefix}_dff_${tag}_$index]
      lappend flops [list $inst $root]
      lappend tied [$inst findITerm D]
    }
  }

  set ties {}
  for {set index 0} {$index * $::spare_tie_fanout < [llength $tied]} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie_$index]
    set net [odb::dbNet_create $block ${prefix}_tied_$index]
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    foreach pin [lrange $tied [expr {$index * $::spare_tie_fanout}] [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
      $pin connect $net
    }
    lappend ties $tie
  }

  foreach entry $flops {
    lassign $entry inst root
    if {![dict exists $::spare_resets $root]} {
      set ::spare_clock_root $root
      dict set ::spare_resets $root [spare_pin_nets RESET_B spare_same_clock]
    }
    if {![info exists ::spare_enables]} {
      set ::spare_enables [spare_pin_nets SCE spare_scan_flop]
    }
    [$inst findITerm CLK] connect $root
    [$inst findITerm SCE] connect [spare_nearest_net $cx $cy $::spare_enables]
    [$inst findITerm RESET_B] connect [spare_nearest_net $cx $cy [dict get $::spare_resets $root] $::spare_reset_room]
  }

  spare_place [concat [lmap entry $flops {lindex $entry 0}] $insts $ties] $cx $cy
  return [concat $insts $ties]
}

# Scan flip-flops only: a clock gate's SCE is scan_en or test_mode.
proc spare_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# Registers whose clock pin is on the same root net and whose reset is not
# tied off (the synchronizers' own stages), so that a spare takes the reset
# of its own clock.
proc spare_same_clock {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] ne $::spare_clock_root} {
    return 0
  }
  foreach driver [[[$inst findITerm RESET_B] getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Every group of a level. groups is a list of {name x y clocks}. Gates and
# tie cells are marked don't-touch once connected, so that repair neither
# removes nor resizes them. The flip-flops stay free, because a don't-touch
# sink stops the tree builder.
proc spare_build {level groups} {
  set ::spare_resets [dict create]
  unset -nocomplain ::spare_enables ::spare_obstacle_boxes
  set held {}
  foreach group $groups {
    lassign $group name x y clocks
    lappend held {*}[spare_group $level $name $x $y $clocks]
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
  set count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_${level}_*]]
  puts "spares: [llength $groups] groups of $level, $count cells, placed and locked"
  return $count
}

# Every spare of the database.
proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Lock every spare again where it was placed. Antenna repair sets a locked
# cell whose pin takes a diode back to PLACED, and the legalization after
# it would then move the cell. A spare found moved is put back, and one
# without its place stops the flow.
proc spare_hold {} {
  set moved {}
  set count 0
  foreach inst [spare_insts] {
    set x [odb::dbIntProperty_find $inst spare_x]
    set y [odb::dbIntProperty_find $inst spare_y]
    if {$x eq "NULL" || $y eq "NULL"} {
      error "spare_hold: [$inst getName] has no recorded place"
    }
    lassign [$inst getLocation] ix iy
    if {$ix != [$x getValue] || $iy != [$y getValue]} {
      $inst setLocation [$x getValue] [$y getValue]
      lappend moved [$inst getName]
    }
    $inst setPlacementStatus LOCKED
    incr count
  }
  if {[llength $moved]} {
    puts "spares: [llength $moved] moved and put back: [join $moved {, }]"
  }
  return $count
}
