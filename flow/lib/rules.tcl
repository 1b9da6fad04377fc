# ============================================================================
# rules.tcl : padding, tracks and reserved tracks from the rules
# ============================================================================

proc load_rules {} {
  set path $::env(RULES_DIR)/rules.tcl
  if {![file exists $path]} {
    error "load_rules: $path is missing, run make rules"
  }
  uplevel #0 [list source $path]
}

proc micron_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Placement padding
# ============================================================================

# The padding lives in the placer, not in the database, so every session
# sets it again before it legalizes.
proc apply_padding {} {
  set present {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] in $::rules::padded_masters} {
        lappend present [$master getName]
      }
    }
  }
  if {![llength $present]} {
    error "apply_padding: no padded master is loaded"
  }
  set_placement_padding -masters $present -left $::rules::pad_sites -right $::rules::pad_sites
  return [llength $present]
}

# ============================================================================
# Routing tracks
# ============================================================================

# Each layer's own pitch in its direction. Across it, the pitch of the
# nearest layer below that runs the other way, so that Metal1 to Metal5 share
# the cells' 0.48 um column grid and the 0.42 um row grid. A level whose
# blocks stand off that column grid gives the offset of their columns as
# x_shift (microns). It moves every track whose column grid comes from a
# layer without reserved tracks, and leaves the reserved layers on the
# period of the rules.
proc make_level_tracks {top_layer {x_shift 0.0}} {
  set names [dict keys $::rules::layers]
  set last [lsearch $names $top_layer]
  for {set index 0} {$index <= $last} {incr index} {
    set name [lindex $names $index]
    set own [dict get $::rules::layers $name]
    set other $own
    set other_name $name
    foreach candidate [concat [lreverse [lrange $names 0 [expr {$index - 1}]]] [lrange $names [expr {$index + 1}] end]] {
      set fields [dict get $::rules::layers $candidate]
      if {[dict get $fields direction] ne [dict get $own direction]} {
        set other $fields
        set other_name $candidate
        break
      }
    }
    if {[dict get $own direction] eq "horizontal"} {
      set x $other
      set x_name $other_name
      set y $own
    } else {
      set x $own
      set x_name $name
      set y $other
    }
    set x_offset [dict get $x offset]
    if {![dict exists $::rules::reserved $x_name]} {
      set x_offset [expr {$x_offset + $x_shift}]
    }
    make_tracks $name -x_offset $x_offset -x_pitch [dict get $x pitch] \
      -y_offset [dict get $y offset] -y_pitch [dict get $y pitch]
  }
}

# Origin and step (DBU) of a layer's tracks across its direction.
proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    error "track_pattern: $layer_name has no tracks"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  return [list $origin $step]
}

# A coordinate (microns) moved to the nearest track of a layer.
proc snap_to_track {layer_name along} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [track_pattern $layer_name] origin step
  set value [expr {round($along * $dbu)}]
  return [expr {double($origin + round(double($value - $origin) / $step) * $step) / $dbu}]
}

# Pins whose centre across their layer's direction misses the layer's
# tracks: every top port, and every pin of every block instance, on the
# routing layers up to top_layer. Each is given as "name layer offset".
proc off_track_pins {top_layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layers [lrange [dict keys $::rules::layers] 0 [lsearch [dict keys $::rules::layers] $top_layer]]
  set shapes {}
  foreach port [$block getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$port getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ne "R0"} {
      error "off_track_pins: [$inst getName] stands [$inst getOrient], only R0 is checked"
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          lappend shapes [list [$inst getName]/[[$iterm getMTerm] getName] [$layer getName] \
                            [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
  set found {}
  foreach shape $shapes {
    lassign $shape name layer x1 y1 x2 y2
    if {$layer ni $layers} continue
    lassign [track_pattern $layer] origin step
    if {[dict get $::rules::layers $layer direction] eq "vertical"} {
      set centre [expr {($x1 + $x2) / 2.0}]
    } else {
      set centre [expr {($y1 + $y2) / 2.0}]
    }
    set miss [expr {fmod($centre - $origin, $step)}]
    if {$miss < 0} {
      set miss [expr {$miss + $step}]
    }
    if {$miss > 0.5 && $miss < $step - 0.5} {
      lappend found [list $name $layer [format %.3f [expr {$miss / $dbu}]]]
    }
  }
  return $found
}

# ============================================================================
# Reserved tracks
# ============================================================================

# Centre lines of the reserved tracks of a layer across the die, in DBU.
proc reserved_centres {layer} {
  set rule [dict get $::rules::reserved $layer]
  set die [[ord::get_db_block] getDieArea]
  if {[dict get $rule direction] eq "horizontal"} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set offset [micron_to_dbu [dict get $rule offset]]
  set period [micron_to_dbu [dict get $rule period]]
  set centres {}
  for {set position [expr {$low + $offset}]} {$position <= $high} {incr position $period} {
    lappend centres $position
  }
  return $centres
}

# Routing obstructions one minimum wire wide on every reserved track. The
# router keeps its own spacing to them, which is the keep-out of the rule.
proc block_reserved_tracks {layer} {
  set block [ord::get_db_block]
  set tech_layer [[$block getTech] findLayer $layer]
  set half [expr {[$tech_layer getWidth] / 2}]
  set rule [dict get $::rules::reserved $layer]
  set die [$block getDieArea]
  set count 0
  foreach centre [reserved_centres $layer] {
    if {[dict get $rule direction] eq "horizontal"} {
      set low [expr {max([$die yMin], $centre - $half)}]
      set high [expr {min([$die yMax], $centre + $half)}]
      odb::dbObstruction_create $block $tech_layer [$die xMin] $low [$die xMax] $high
    } else {
      set low [expr {max([$die xMin], $centre - $half)}]
      set high [expr {min([$die xMax], $centre + $half)}]
      odb::dbObstruction_create $block $tech_layer $low [$die yMin] $high [$die yMax]
    }
    incr count
  }
  return $count
}

# Every supply shape on the layer, via enclosures included, as
# {net xMin yMin xMax yMax}.
proc supply_shapes {layer} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq "NULL" || [[$part getTechLayer] getName] ne $layer} continue
          lappend shapes [list [$net getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  return $shapes
}

# Keep-out in DBU of a shape of the given width from a reserved track.
proc reserved_keepout {rule width} {
  set keep [dict get $rule keepout]
  foreach {wide wide_keep} [dict get $rule wide] {
    if {$width >= [micron_to_dbu $wide]} {
      set keep $wide_keep
    }
  }
  return [micron_to_dbu $keep]
}

# Supply shapes that come within the keep-out of a reserved track.
proc reserved_intrusions {layer} {
  set rule [dict get $::rules::reserved $layer]
  set horizontal [expr {[dict get $rule direction] eq "horizontal"}]
  set centres [reserved_centres $layer]
  set period [micron_to_dbu [dict get $rule period]]
  set first [lindex $centres 0]
  set found {}
  foreach shape [supply_shapes $layer] {
    lassign $shape net x1 y1 x2 y2
    set keep [reserved_keepout $rule [expr {min($x2 - $x1, $y2 - $y1)}]]
    if {$horizontal} {
      set low $y1
      set high $y2
    } else {
      set low $x1
      set high $x2
    }
    set index [expr {int(floor(double($low - $first + $keep) / $period))}]
    set centre [expr {$first + max($index, 0) * $period}]
    while {$centre - $keep < $high} {
      if {$centre + $keep > $low} {
        lappend found $shape
        break
      }
      incr centre $period
    }
  }
  return $found
}

# ============================================================================
# Routed wires
# ============================================================================

# Every shape of a routed wire as {layer kind x1 y1 x2 y2}: kind 0 for a
# wire, 1 for a via box on its own layer, 2 for a patch that the router
# added for minimum area, which the path iterator leaves out.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set x [expr {[$shape xMin] - [$outline xMin]}]
      set y [expr {[$shape yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] 1 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  # A patch is stored as offsets from the last point, on the current layer.
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      lappend shapes [list [[$decoder getLayer] getName] 2 [expr {$x + $dx1}] [expr {$y + $dy1}] \
                        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}
