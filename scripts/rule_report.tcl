# ============================================================================
# rule_report.tcl : manufacturability rule exceptions of a routed level
# ============================================================================

# usage: openroad -exit rule_report.tcl, with DATABASE, LEVEL, PROJECT_DIR,
# FLOW_HOME and RULES_DIR set; REPORT names an optional copy of the report

foreach name {DATABASE LEVEL PROJECT_DIR FLOW_HOME RULES_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rule_report: $name is not set"
  }
}
set level    $::env(LEVEL)
set project  $::env(PROJECT_DIR)
set database $::env(DATABASE)

source $project/flow/lib/rules.tcl
load_rules

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set design  $project/designs/$level.json
foreach path [list $liberty $design $database] {
  if {![file readable $path]} {
    error "rule_report: $path is not readable"
  }
}
read_liberty $liberty
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "rule_report: $database holds no block"
}
set tech [$block getTech]
set dbu  [$block getDbUnitsPerMicron]

set clock_ports [exec python3 -c {
import json, sys
print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))
} $design]

set lines {}
set counts [dict create]

proc exception {rule text} {
  dict incr ::counts $rule
  if {[dict get $::counts $rule] <= 20} {
    lappend ::lines "  $rule: $text"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}


# ============================================================================
# Clock trunks
# ============================================================================

# The trunk runs from each clock port through buffers, inverters and clock
# gates. Every net on it that drives a further tree cell, and the port's
# own net, is routed on the trunk layers only. Via stacks down to pins are
# allowed, wires on other layers are exceptions. Nets that drive only
# register or memory clock pins are the leaves below the last buffer level.
proc tree_cell {pin} {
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

set trunk_nets {}
set leaf_nets 0
foreach port_name $clock_ports {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "rule_report: clock port $port_name has no net"
  }
  set pending [list [$port getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set trunk [expr {[llength [$net getBTerms]] > 0}]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || ![tree_cell $pin]} continue
      # a dummy load of the tree builder drives nothing
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          set trunk 1
          lappend pending [$output getNet]
        }
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
    } else {
      incr leaf_nets
    }
  }
}

# routed shapes of the reserved layers, decoded once
set reserved_layers [dict keys $::rules::reserved]
set routed [dict create]
foreach layer $reserved_layers {
  dict set routed $layer {}
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    set layer [lindex $shape 0]
    if {$layer in $reserved_layers} {
      dict lappend routed $layer [list [$net getName] {*}[lrange $shape 2 5]]
    }
  }
}

# A minimum-area patch belongs to the via stack whose landing it covers,
# up to the length that the specification allows.
set clock_layers $::rules::clock_layers
set patch_length [micron_to_dbu 0.75]
dict set counts clock_trunk_layers 0
set wires 0
set patches 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    exception clock_trunk_layers "[$net getName] is not routed"
    continue
  }
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    lassign $shape layer kind x1 y1 x2 y2
    if {$kind == 1 || $layer in $clock_layers} continue
    if {$kind == 2 && max($x2 - $x1, $y2 - $y1) <= $patch_length} {
      set landing 0
      foreach other $shapes {
        lassign $other other_layer other_kind a1 b1 a2 b2
        if {$other_kind == 1 && $other_layer eq $layer && $a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
          set landing 1
          break
        }
      }
      if {$landing} {
        incr patches
        continue
      }
    }
    incr wires
    set what [expr {$kind == 2 ? "patch" : "wire"}]
    exception clock_trunk_layers "[$net getName] has a $layer $what at ([um $x1] [um $y1]) ([um $x2] [um $y2])"
  }
}
set clock_summary "[llength $trunk_nets] trunk nets from [join $clock_ports {, }] on [join $clock_layers { and }], $patches patches on stack landings, $leaf_nets leaf nets not held"

# ============================================================================
# Padding
# ============================================================================

# Every placed instance of a padded master keeps the padding free of other
# cells on both sides in its row. Fill cells may stand in it.
set padded [dict create]
foreach name $::rules::padded_masters {
  dict set padded $name 1
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    exception padding "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set site [[lindex [$block getRows] 0] getSite]
set gap  [expr {$::rules::pad_sites * [$site getWidth]}]
dict set counts padding 0
set padded_count 0
dict for {row entries} $rows {
  set entries [lsort -integer -index 0 $entries]
  for {set index 0} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] x1 x2 is_padded name
    if {!$is_padded} continue
    incr padded_count
    if {$index > 0} {
      lassign [lindex $entries [expr {$index - 1}]] left_x1 left_x2 left_padded left_name
      if {$x1 - $left_x2 < $gap} {
        exception padding "$left_name is [um [expr {$x1 - $left_x2}]] um left of $name"
      }
    }
    if {$index < [llength $entries] - 1} {
      lassign [lindex $entries [expr {$index + 1}]] right_x1 right_x2 right_padded right_name
      if {$right_x1 - $x2 < $gap && !$right_padded} {
        exception padding "$right_name is [um [expr {$right_x1 - $x2}]] um right of $name"
      }
    }
  }
}
set padding_summary "$padded_count placed instances of [llength $::rules::padded_masters] padded masters, $::rules::pad_sites site each side"

# ============================================================================
# Reserved tracks
# ============================================================================

# Each layer's reserved tracks are counted from the origin of the level
# that the rule names: the die of this level, or each placed instance of
# that level here. A shape is on a reserved track when it comes within the
# keep-out of the track's centre line, which grows with the shape's width
# as the spacing table does.
proc track_hits {rule origin low high width} {
  set keep   [reserved_keepout $rule $width]
  set period [micron_to_dbu [dict get $rule period]]
  set first  [expr {$origin + [micron_to_dbu [dict get $rule offset]]}]
  set index  [expr {int(floor(double($low - $keep - $first) / $period))}]
  set centre [expr {$first + $index * $period}]
  while {$centre - $keep < $high} {
    if {$centre + $keep > $low} {
      return [um $centre]
    }
    incr centre $period
  }
  return ""
}

# Shapes of this block on a layer as {owner x1 y1 x2 y2}: signal wires and
# their vias, supply wires and vias, ports, and the pins of placed
# instances.
proc layer_shapes {layer} {
  set block [ord::get_db_block]
  set shapes [dict get $::routed $layer]
  foreach net [$block getNets] {
    foreach shape [supply_shapes_of $net $layer] {
      lappend shapes $shape
    }
  }
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list "port [$port getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    foreach pin [$inst getITerms] {
      foreach box [pin_boxes $pin $layer] {
        lappend shapes [list "[$inst getName]/[[$pin getMTerm] getName]" {*}$box]
      }
    }
  }
  return $shapes
}

proc supply_shapes_of {net layer} {
  set shapes {}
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
  return $shapes
}

# Pin shapes of an instance pin on a layer, placed by the instance's
# orientation.
proc pin_boxes {pin layer} {
  set boxes {}
  set inst [$pin getInst]
  set master [$inst getMaster]
  lassign [$inst getOrigin] ox oy
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0   { }
        MX   { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY   { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
        default { error "rule_report: [$inst getName] has orientation $orient" }
      }
      lappend boxes [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]]
    }
  }
  return $boxes
}

set die [$block getDieArea]
set track_summary {}
dict for {layer rule} $::rules::reserved {
  set key "reserved_$layer"
  dict set counts $key 0
  set horizontal [expr {[dict get $rule direction] eq "horizontal"}]

  # origins of the areas that the rule covers, with their boxes
  set areas {}
  if {[dict get $rule level] eq $level} {
    lappend areas [list $level [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  } else {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $rule level]} continue
      if {[$inst getOrient] ne "R0"} {
        exception $key "[$inst getName] has orientation [$inst getOrient], so its tracks are not checked"
        continue
      }
      set box [$inst getBBox]
      lappend areas [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[dict get $rule level] ne $level && ![llength $areas]} {
      # The rule belongs to the level above. This level's shapes lie on
      # the same tracks, because it is placed on the rule's period.
      lappend areas [list $level [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
  }

  set shapes [layer_shapes $layer]
  foreach area $areas {
    lassign $area area_name ax1 ay1 ax2 ay2
    foreach shape $shapes {
      lassign $shape owner x1 y1 x2 y2
      if {$x2 <= $ax1 || $x1 >= $ax2 || $y2 <= $ay1 || $y1 >= $ay2} continue
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      if {$horizontal} {
        set hit [track_hits $rule $ay1 $y1 $y2 $width]
      } else {
        set hit [track_hits $rule $ax1 $x1 $x2 $width]
      }
      if {$hit ne ""} {
        exception $key "$owner at ([um $x1] [um $y1]) ([um $x2] [um $y2]) on the track at $hit um in $area_name"
      }
    }
  }
  lappend track_summary "[llength $shapes] $layer shapes over [llength $areas] areas, one track in [expr {round([dict get $rule period] / [dict get $rule pitch])}] reserved"
}

# ============================================================================
# Report
# ============================================================================

set total [tcl::mathop::+ {*}[dict values $counts]]
set report {}
lappend report "Rule report of $level"
lappend report "database $database"
lappend report "rules    $::env(RULES_DIR)/rules.tcl"
lappend report ""
lappend report [format "%-26s %10s" Rule Exceptions]
dict for {rule count} $counts {
  lappend report [format "%-26s %10d" $rule $count]
}
lappend report [format "%-26s %10d" total $total]
lappend report ""
lappend report "clock trunks: $clock_summary"
lappend report "padding: $padding_summary"
foreach line $track_summary {
  lappend report "reserved tracks: $line"
}
if {[llength $lines]} {
  lappend report ""
  lappend report "First exceptions of each rule:"
  lappend report {*}$lines
}
set text [join $report "\n"]
puts $text
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set file [open $::env(REPORT) w]
  puts $file $text
  close $file
}

if {$total} {
  puts "rule_report: $total exceptions in $level"
  exit 1
}
puts "rule_report: $level has no exception"
