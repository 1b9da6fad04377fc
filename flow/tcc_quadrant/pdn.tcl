# ============================================================================
# pdn.tcl : partition power grid between the reserved tracks
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Pattern
# ============================================================================

# TopMetal1 straps stand in the middle of the windows between reserved
# TopMetal1 tracks, VDD and VSS in neighbouring windows, a pair every six
# windows. Metal5 straps and landings stand in the middle of the windows
# between reserved Metal5 tracks, VDD and VSS four windows apart.
set top_rule    [dict get $::rules::reserved TopMetal1]
set top_period  [dict get $top_rule period]
set top_window  [expr {[dict get $top_rule offset] + $top_period / 2}]
set top_width   4.0
set top_pitch   [expr {6 * $top_period}]
set top_spacing [expr {$top_period - $top_width}]

set m4_width    2.0
set m4_spacing  [expr {$top_period - $m4_width}]

set m5_rule     [dict get $::rules::reserved Metal5]
set m5_period   [dict get $m5_rule period]
set m5_window   [expr {[dict get $m5_rule offset] + $m5_period / 2}]
set m5_width    0.9
set m5_pitch    [expr {8 * $m5_period}]
set m5_spacing  [expr {$m5_pitch / 2 - $m5_width}]

set core     [$block getCoreArea]
set core_x   [expr {double([$core xMin]) / $dbu}]
set core_y   [expr {double([$core yMin]) / $dbu}]

# Offset of the first strap's centre line from the grid's lower edge, at
# the first window centre that lies clear of the edge.
proc strap_offset {window period clearance origin} {
  set centre [expr {$window + ceil(($origin + $clearance - $window) / $period) * $period}]
  return [format %.3f [expr {$centre - $origin}]]
}

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -spacing $m4_spacing -pitch $top_pitch \
  -offset [strap_offset $top_window $top_period $top_width $core_x]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [strap_offset $m5_window $m5_period $m5_width $core_y]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch -extend_to_boundary \
  -offset [strap_offset $top_window $top_period $top_width $core_x]

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# Memory grid
# ============================================================================

# Metal5 straps across the Metal4 supply pins of each memory. The memories
# stand on the reserved Metal5 period, so one offset serves all of them.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memories $inst
  }
}
set memory_y [expr {double([[[lindex $memories 0] getBBox] yMin]) / $dbu}]

define_pdn_grid -name memory -macro -cells [lsort -unique [lmap inst $memories {[$inst getMaster] getName}]] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid memory -layer Metal5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [strap_offset $m5_window $m5_period $m5_width $memory_y]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Landings
# ============================================================================

# pdngen runs the core Metal5 straps across the whole core. Keep only the
# pieces under a TopMetal1 strap of the same net, where Metal4 climbs to
# TopMetal1, and none over the memories, whose own grid serves them.
proc inside_any {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

set memory_boxes [lmap inst $memories {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set m5_layer [[$block getTech] findLayer Metal5]
set landings 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5_layer} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set whole [list $x1 $y1 $x2 $y2]
      set inside 0
      foreach memory $memory_boxes {
        lassign $memory mx1 my1 mx2 my2
        if {$x1 >= $mx1 && $x2 <= $mx2 && $y1 >= $my1 && $y2 <= $my2} {
          set inside 1
        }
      }
      if {$inside} continue
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach column $columns {
        lassign $column cx1 cx2
        set px1 [expr {max($x1, $cx1)}]
        set px2 [expr {min($x2, $cx2)}]
        if {$px1 >= $px2 || [inside_any $px1 $y1 $px2 $y2 $memory_boxes]} continue
        odb::dbSBox_create $swire $m5_layer $px1 $y1 $px2 $y2 $shape
        incr landings
      }
    }
  }
}
puts "pdn: $landings Metal5 landings"

# ============================================================================
# Checks
# ============================================================================

set blocked [block_reserved_tracks Metal5]
puts "pdn: $blocked reserved Metal5 tracks blocked for routing"

foreach layer {Metal5 TopMetal1} {
  set found [reserved_intrusions $layer]
  if {[llength $found]} {
    error "pdn: [llength $found] supply shapes on reserved $layer tracks, first [lindex $found 0]"
  }
}

# The stock step runs pdngen once more after this script. With the grid
# definitions reset it has nothing to build, so the landings stay as cut.
pdngen -reset
