# ============================================================================
# channel.tcl : legal placement of each lane's memory interface cells
# ============================================================================

# Global placement keeps every cell out of the lane channels (hard
# blockages from floorplan.tcl). pack_channels then places each lane's
# interface cells in its channel itself, on legal sites, and locks them.
# The blockages stay, so that no later legalization, after repair, the
# clock tree or global route, can move another cell into a channel or an
# interface cell out of it. Buffers that repair or the tree put on these
# nets stand outside the channel.
#
# Each cell is put on the free site of a channel row, top row first, that
# lands nearest the memory pin it serves, east or west of the cells
# already there. Neighbours keep a gap of
# 2 * pad_sites + 2 sites, which covers the padding of padded masters on
# both sides and leaves room if repair resizes a cell in place.

source [file dirname [info script]]/setup.tcl

# Returns {x of the memory pin} for an interface cell, or its own x.
proc channel_target_x {inst} {
  set x [lindex [$inst getLocation] 0]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND CLOCK} || [[$pin getMTerm] getName] eq "CLK"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return [[$other getBBox] xMin]
      }
    }
  }
  return $x
}

proc snap_up {x origin step} {
  return [expr {$origin + int(ceil(double($x - $origin) / $step)) * $step}]
}

proc snap_down {x origin step} {
  return [expr {$origin + int(floor(double($x - $origin) / $step)) * $step}]
}

# whether x1 to x2 overlaps none of the spans
proc span_free {spans x1 x2} {
  foreach span $spans {
    lassign $span a b
    if {$x1 < $b && $x2 > $a} {
      return 0
    }
  }
  return 1
}

proc pack_channels {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set step  [$site getWidth]
  set gap   [expr {(2 * $::rules::pad_sites + 2) * $step}]
  set origin [[[lindex [$block getRows] 0] getBBox] xMin]

  set members [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $::quadrant_interface_pattern [$inst getName] -> lane]} {
      dict lappend members $lane $inst
    }
  }

  set total 0
  foreach channel [lane_channels] {
    lassign $channel lane x1 y1 x2 y2
    if {![dict exists $members $lane]} {
      error "pack_channels: lane $lane has no interface cells"
    }
    # rows inside the channel, top first, with their orientation
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y1 && [$box yMax] <= $y2} {
        lappend rows [list [$box yMin] [$row getOrient]]
      }
    }
    set rows [lsort -integer -decreasing -index 0 $rows]
    if {![llength $rows]} {
      error "pack_channels: the channel of lane $lane holds no row"
    }
    set first [snap_up $x1 $origin $step]
    set last  [expr {$x2}]
    # occupied spans of each row, gap included on both sides
    set spans [lrepeat [llength $rows] {}]

    set order {}
    foreach inst [dict get $members $lane] {
      lappend order [list $inst [channel_target_x $inst]]
    }
    foreach entry [lsort -integer -index 1 $order] {
      lassign $entry inst target
      set width  [[$inst getMaster] getWidth]
      set target [snap_up [expr {max($first, min($target, $last - $width))}] $origin $step]
      set best ""
      for {set r 0} {$r < [llength $rows]} {incr r} {
        # the free site nearest the target, east or west of the spans in the way
        set candidates [list $target]
        foreach span [lindex $spans $r] {
          lassign $span a b
          lappend candidates [snap_up $b $origin $step] [snap_down [expr {$a - $width}] $origin $step]
        }
        foreach x $candidates {
          if {$x < $first || $x + $width > $last} continue
          if {![span_free [lindex $spans $r] $x [expr {$x + $width}]]} continue
          # cost: distance from the pin, plus one row height for each row down
          set cost [expr {abs($x - $target) + $r * [$site getHeight]}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $r $x]
          }
        }
      }
      if {$best eq ""} {
        error "pack_channels: the channel of lane $lane is full at [$inst getName]"
      }
      lassign $best cost r x
      lassign [lindex $rows $r] y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lset spans $r [concat [lindex $spans $r] [list [list [expr {$x - $gap}] [expr {$x + $width + $gap}]]]]
      incr total
    }
    puts "pack_channels: [llength [dict get $members $lane]] interface cells locked in the channel of lane $lane"
  }
  return $total
}

# Legalization after repair or the clock tree can push a few logic cells
# from the crowded mouth into a channel's free rows. clear_channels moves
# every logic cell in a channel (neither an interface cell nor a buffer or
# inverter on the lane's nets) just past the channel's mouth and legalizes
# once with hard blockages over the channels, so that none can be pushed
# in again. Buffers and inverters already in the channel stay where they
# are (locked for that legalization). The blockages are taken away again
# afterwards, because a later repair step may put its buffers there and
# the default legalization reaches only 500 sites. Returns the count.
proc clear_channels {} {
  set block [ord::get_db_block]
  set held {}
  set moved 0
  set blockages {}
  foreach channel [lane_channels] {
    lassign $channel lane x1 y1 x2 y2
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
      set library_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$library_cell eq ""} {
        error "clear_channels: no Liberty cell for [$master getName]"
      }
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      } else {
        $inst setLocation [expr {$x2 + [micron_to_dbu 2.0]}] [$box yMin]
        incr moved
      }
    }
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  if {$moved} {
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "clear_channels: $moved logic cells moved out of the lane channels, [llength $held] buffers kept in them"
  return $moved
}
