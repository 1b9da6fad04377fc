# ============================================================================
# trunk.tcl : clock trunks routed ahead of the other nets
# ============================================================================

namespace eval trunk {}

# ============================================================================
# Trunk nets
# ============================================================================

# Same reach as the rule report: from each clock port through buffers,
# inverters and clock gates, every net that drives a further tree cell,
# and the port's own net.
proc trunk::tree_cell {pin} {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return 1
  }
  set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$pin getMTerm] getName]] 0]
  return [expr {$port ne "" && [get_property $port is_clock] && ![get_property $port is_register_clock]}]
}

# the source ports of the design's clocks
proc trunk::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

proc trunk::nets {ports} {
  set block [ord::get_db_block]
  set trunk {}
  foreach name $ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "trunk: clock port $name has no net"
    }
    set pending [list [$port getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      set is_trunk [expr {[llength [$net getBTerms]] > 0}]
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || ![tree_cell $pin]} continue
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set is_trunk 1
            lappend pending [$output getNet]
          }
        }
      }
      if {$is_trunk} {
        lappend trunk $net
      }
    }
  }
  return $trunk
}

# ============================================================================
# Wires as special wires
# ============================================================================

# A held net keeps its wire only as a list of encoder steps in a property,
# from which the release writes it again. Detailed route would otherwise
# read the plain wire of a special net as its own and remove it.
proc trunk::save_wire {net} {
  set block [ord::get_db_block]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        # the decoder gives a patch's corners only by reference, so they are
        # read from the wire's data at the step
        set index [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {[$net getWire] getData [expr {$index + $offset}]}]]
      }
      9 { lappend steps [list iterm [[$decoder getITerm] getId]] }
      10 { lappend steps [list bterm [[$decoder getBTerm] getId]] }
      11 {
        # a non-default rule belongs to the path step before it
        set rule [$decoder getRule]
        set last [lindex $steps end]
        lset steps end [linsert $last 1 [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]]
      }
      default { error "trunk: [$net getName] has a wire step ($op) that cannot be kept" }
    }
  }
  set old [odb::dbStringProperty_find $net trunk_wire]
  if {$old ne "NULL"} {
    odb::dbProperty_destroy $old
  }
  odb::dbStringProperty_create $net trunk_wire $steps
}

proc trunk::restore_wire {net} {
  set block [ord::get_db_block]
  set tech  [$block getTech]
  set property [odb::dbStringProperty_find $net trunk_wire]
  if {$property eq "NULL"} {
    error "trunk: [$net getName] holds no kept wire"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step [$property getValue] {
    set kind [lindex $step 0]
    set args [lrange $step 1 end]
    set rule {}
    if {$kind in {path junction short virtual} && [llength [lindex $args 0]] == 2} {
      lassign [lindex $args 0] rule_name rule_layer
      set ndr [$block findNonDefaultRule $rule_name]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $rule_name]
      }
      set rule [list [$ndr getLayerRule [$tech findLayer $rule_layer]]]
      set args [lrange $args 1 end]
    }
    switch $kind {
      path     { $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1] {*}$rule }
      junction { $encoder newPath [dict get $junctions [lindex $args 0]] [lindex $args 1] {*}$rule }
      short    { $encoder newPathShort [dict get $junctions [lindex $args 0]] [$tech findLayer [lindex $args 1]] [lindex $args 2] {*}$rule }
      virtual  { $encoder newPathVirtualWire [dict get $junctions [lindex $args 0]] [$tech findLayer [lindex $args 1]] [lindex $args 2] {*}$rule }
      point    { dict set junctions [lindex $args 0] [$encoder addPoint [lindex $args 1] [lindex $args 2]] }
      point_ext { dict set junctions [lindex $args 0] [$encoder addPoint [lindex $args 1] [lindex $args 2] [lindex $args 3]] }
      via      { dict set junctions [lindex $args 0] [$encoder addVia [$block findVia [lindex $args 1]]] }
      tech_via { dict set junctions [lindex $args 0] [$encoder addTechVia [$tech findVia [lindex $args 1]]] }
      rect     { $encoder addRect {*}$args }
      iterm    { $encoder addITerm [odb::dbITerm_getITerm $block [lindex $args 0]] }
      bterm    { $encoder addBTerm [odb::dbBTerm_getBTerm $block [lindex $args 0]] }
    }
  }
  $encoder end
  odb::dbProperty_destroy $property
}

# Each segment and via of a routed wire is copied into a special wire of
# the same net, so that a later detailed route sees it as fixed.
proc trunk::hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk: [$net getName] is not routed"
  }
  save_wire $net
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {![$shape isVia]} {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] NONE
    }
  }
  # the router's minimum-area patches, which the path iterator leaves out
  foreach shape [wire_shapes $wire] {
    lassign $shape layer kind x1 y1 x2 y2
    if {$kind == 2} {
      odb::dbSBox_create $swire [[[ord::get_db_block] getTech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }

  # The global router stops on a special net that has guides, and the
  # routed trunk needs none.
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach pin [$net getITerms] {
    $pin clearSpecial
  }
}

# Guides along a trunk's own wires and vias, so that a later detailed
# route can take the net as routed and mend it where it must.
proc trunk::guide_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set count 0
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 0
        incr count
      }
    }
  }
  # each pin's whole box on the layers of its stack, where the router may
  # choose another access point than the stack stands on
  set tech [[ord::get_db_block] getTech]
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} continue
    set box [$pin getBBox]
    foreach name {Metal1 Metal2 Metal3 Metal4} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
      incr count
    }
  }
  return $count
}

# Marking a net special marks its pins too, and clearing it leaves them
# marked, which hides them from detailed route.
proc trunk::clear_special {net} {
  $net clearSpecial
  foreach pin [$net getITerms] {
    $pin clearSpecial
  }
}

# Held trunk nets are the special nets that carry signals, found again in
# the database, so the release can run in a later session.
proc trunk::release_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[odb::dbStringProperty_find $net trunk_wire] eq "NULL"} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    clear_special $net
    restore_wire $net
    incr count
  }
  return $count
}

# Detailed route crashes writing access points back to the pins of a
# special net (odb::dbITerm::setAccessPoint). For a detailed route that
# must compute access points (new cells) with the trunks fixed, each trunk
# is held as special wires and its pins are taken off it; the router sees
# the trunks and their cells' pins as obstructions only. Returns the pins
# and nets to join again with trunk::attach.
proc trunk::detach {nets} {
  set detached {}
  foreach net $nets {
    hold_wire $net
    foreach pin [$net getITerms] {
      lappend detached [list $pin $net]
      $pin disconnect
    }
  }
  return $detached
}

# Joins the pins again and gives the trunks their plain wires back.
proc trunk::attach {detached} {
  foreach item $detached {
    lassign $item pin net
    $pin connect $net
  }
  return [release_wires]
}

# Cells with a pin on a detached trunk, to be locked while new cells are
# legalized.
proc trunk::detached_cells {detached} {
  set cells [dict create]
  foreach item $detached {
    set inst [[lindex $item 0] getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# Places of cells, to find and undo moves of cells that must stay
proc trunk::locations {insts} {
  set homes {}
  foreach inst $insts {
    lappend homes [list $inst [$inst getLocation] [$inst getOrient]]
  }
  return $homes
}

proc trunk::moved {homes} {
  set names {}
  foreach home $homes {
    lassign $home inst location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc trunk::put_back {homes} {
  foreach home $homes {
    lassign $home inst location orient
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
}

# Antenna repair and legalization with the given cells locked in place.
# repair_antennas sets the cell whose pin takes a diode back to PLACED,
# and the legalization then moves it: in run q20 a lane's clock gate,
# locked, moved 2.88 um away from the trunks' via stacks on its pins,
# which were then open (run q21 found the cause). The cells are locked
# again, and any that moved is put back, before legalizing.
proc trunk::repair_antennas_locked {locked} {
  set homes [locations $locked]
  set statuses {}
  foreach inst $locked {
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  repair_antennas
  set moved [moved $homes]
  if {[llength $moved]} {
    puts "antenna: [llength $moved] locked cells moved by the repair, put back: [join $moved {, }]"
    put_back $homes
  }
  set unlocked 0
  foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
      incr unlocked
    }
  }
  puts "antenna: $unlocked of [llength $locked] locked cells locked again after the repair"
  detailed_placement
  set moved [moved $homes]
  foreach inst $locked status $statuses {
    $inst setPlacementStatus [expr {$status eq "LOCKED" ? "LOCKED" : "PLACED"}]
  }
  if {[llength $moved]} {
    error "antenna: locked cells moved by the legalization: [join $moved {, }]"
  }
}

# ============================================================================
# Room for the via stacks
# ============================================================================

# A trunk pin connects to the trunk by a via stack straight up to Metal4.
# The stack cannot stand under a supply strap or a macro, so each cell with
# a trunk pin there moves along its row to the nearest place where all its
# trunk pins are clear. Trunk cells are held FIRM while the others are
# legalized round them.
# Supply wires and vias on the layers of the stack, obstructions and
# macros, bloated and sorted into 10 um columns
proc trunk::keepouts {layer_names bloat} {
  set block [ord::get_db_block]
  set boxes [dict create]
  set column [micron_to_dbu 10.0]
  proc add {x1 y1 x2 y2} {
    upvar boxes boxes column column bloat bloat
    set box [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
    for {set index [expr {[lindex $box 0] / $column}]} {$index <= [lindex $box 2] / $column} {incr index} {
      dict lappend boxes $index $box
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] in $layer_names} {
            add [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq "NULL" || [[$part getTechLayer] getName] ni $layer_names} continue
          add [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $layer_names} continue
    add [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    add [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [list $column $boxes]
}

proc trunk::blocked {keepouts x1 y1 x2 y2} {
  lassign $keepouts column boxes
  for {set index [expr {$x1 / $column}]} {$index <= $x2 / $column} {incr index} {
    if {![dict exists $boxes $index]} continue
    foreach box [dict get $boxes $index] {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
        return 1
      }
    }
  }
  return 0
}

# trunk pin boxes of a cell relative to its origin
proc trunk::pin_offsets {inst ids} {
  lassign [$inst getLocation] x y
  set offsets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $ids [$net getId]]} continue
    set box [$pin getBBox]
    lappend offsets [list [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
  }
  return $offsets
}

proc trunk::clear_at {boxes offsets x y} {
  foreach offset $offsets {
    lassign $offset x1 y1 x2 y2
    if {[blocked $boxes [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} {
      return 0
    }
  }
  return 1
}

proc trunk::clear_stacks {nets} {
  set block [ord::get_db_block]
  set site  [[lindex [$block getRows] 0] getSite]
  set step  [$site getWidth]
  set core  [$block getCoreArea]
  set ids [dict create]
  foreach net $nets {
    dict set ids [$net getId] 1
  }
  set boxes [keepouts {Metal2 Metal3 Metal4} [micron_to_dbu 0.5]]

  # trunk cells, each held where it ends up
  set cells [dict create]
  foreach net $nets {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
      dict set cells [$inst getId] $inst
    }
  }
  set taken {}
  dict for {id inst} $cells {
    set box [$inst getBBox]
    lappend taken [list $id [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Locked cells (spares, a partition's channel cells) are not moved and
  # must not be covered.
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getId]] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "LOCKED"} continue
    set box [$inst getBBox]
    lappend taken [list -1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set height [[lindex [$block getRows] 0] getSite]
  set height [$height getHeight]

  set moved 0
  set stuck {}
  dict for {id inst} $cells {
    set offsets [pin_offsets $inst $ids]
    lassign [$inst getLocation] x y
    if {[clear_at $boxes $offsets $x $y]} continue
    set width [[$inst getMaster] getWidth]
    set found 0
    for {set k 1} {$k <= 60 && !$found} {incr k} {
      foreach dy [list 0 $height [expr {-$height}]] {
        set ny [expr {$y + $dy}]
        if {![dict exists $rows $ny]} continue
        # a cell in the next row is mirrored, so its pins are too
        set candidate $offsets
        if {$dy != 0} {
          set candidate [lmap offset $offsets {
            lassign $offset x1 y1 x2 y2
            list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]
          }]
        }
        foreach sign {-1 1} {
          set nx [expr {$x + $sign * $k * $step}]
          if {$nx < [$core xMin] || $nx + $width > [$core xMax]} continue
          if {![clear_at $boxes $candidate $nx $ny]} continue
          set overlap 0
          foreach other $taken {
            lassign $other oid ox1 oy1 ox2 oy2
            if {$oid == $id} continue
            if {$oy1 < $ny + $height && $oy2 > $ny && $ox1 < $nx + $width + 2 * $step && $ox2 > $nx - 2 * $step} {
              set overlap 1
              break
            }
          }
          if {$overlap} continue
          $inst setOrient [dict get $rows $ny]
          $inst setLocation $nx $ny
          set found 1
          set index [lsearch -index 0 $taken $id]
          set taken [lreplace $taken $index $index [list $id $nx $ny [expr {$nx + $width}] [expr {$ny + $height}]]]
          incr moved
          break
        }
        if {$found} break
      }
    }
    if {!$found} {
      lappend stuck [$inst getName]
    }
  }

  dict for {id inst} $cells {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  dict for {id inst} $cells {
    $inst setPlacementStatus PLACED
  }
  puts "trunk: [dict size $cells] trunk cells, $moved moved clear of Metal4 supply and macros, [llength $stuck] without a clear place"
  foreach name $stuck {
    puts "trunk: no clear place for $name"
  }
  return $moved
}

# ============================================================================
# Trunk routing
# ============================================================================

# The trunk nets are routed alone first, on Metal4 and Metal5, so that every
# pin joins them by a plain via stack. All other nets are held as special
# nets with their guides put aside meanwhile. The routed trunks are then
# held as special wires for the detailed route of the other nets, and
# released after it.
proc trunk::route {nets report iterations} {
  set block [ord::get_db_block]
  set tech  [$block getTech]
  set ids [dict create]
  foreach net $nets {
    dict set ids [$net getId] 1
  }

  set others {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $ids [$net getId]]} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    $net setSpecial
    lappend others $net
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
  }

  # A trunk net's guide above the trunk layers (one TopMetal1 box on two
  # of the top's register tree nets in run t36, after the antenna repair's
  # incremental global route) stops the router with DRT-0155. Each such
  # guide is put on the top trunk layer, over the same box.
  set top_layer [$tech findLayer [lindex $::rules::clock_layers end]]
  set lifted 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] <= [$top_layer getRoutingLevel]} continue
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $top_layer $top_layer [odb::new_Rect {*}$corners] $congested
      incr lifted
    }
  }
  if {$lifted} {
    puts "trunk: $lifted guides above [$top_layer getName] put on it"
  }

  set low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set_routing_layers -signal [lindex $::rules::clock_layers 0]-[lindex $::rules::clock_layers end]
  detailed_route -output_drc $report -droute_end_iter $iterations -no_pin_access -verbose 1
  set_routing_layers -signal $low-$high

  foreach net $others {
    clear_special $net
  }
  foreach entry $guides {
    lassign $entry net layer via box congested term jumper
    set guide [odb::dbGuide_create $net $layer $via $box $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }

  # A trunk in a marker that the pass left is not held: its wire is removed
  # and the detailed route of the other nets routes it with them. Held, a
  # trunk that the pass had left over a Metal4 supply strap shorted to it
  # in the final database (run q17).
  set markers 0
  set marked [dict create]
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers [llength [regexp -all -inline {violation type} $text]]
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
      dict set marked $name 1
      dict set marked [string map {\\ {}} $name] 1
    }
  }
  set held 0
  set released {}
  foreach net $nets {
    if {[dict exists $marked [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend released [$net getName]
      continue
    }
    hold_wire $net
    incr held
  }
  puts "trunk: [llength $nets] trunk nets routed on [join $::rules::clock_layers { and }], $markers markers, $held held for the other nets"
  if {[llength $released]} {
    puts "trunk: [llength $released] in markers left to the detailed route of the other nets: [join $released {, }]"
  }
  return $markers
}
