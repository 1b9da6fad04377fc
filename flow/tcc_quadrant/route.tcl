# ============================================================================
# route.tcl : partition routing layers and reserved Metal5 tracks
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech  [$block getTech]

# ============================================================================
# Layers
# ============================================================================

set trunk_layers $::rules::clock_layers
set_routing_layers -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# ============================================================================
# Reserved Metal5 tracks
# ============================================================================

# The floorplan blocks each reserved track one minimum wire wide, and the
# router then keeps only the minimum spacing (0.21 um) to it, which lets a
# wire onto the neighbouring track inside the rule's keep-out. Each
# obstruction is widened so that the router's own spacing ends exactly at
# the keep-out.
set layer   [$tech findLayer Metal5]
set rule    [dict get $::rules::reserved Metal5]
set half    [expr {[micron_to_dbu [dict get $rule keepout]] - [$layer getSpacing]}]
set die     [$block getDieArea]
set widened 0

foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach centre [reserved_centres Metal5] {
  set low  [expr {max([$die yMin], $centre - $half)}]
  set high [expr {min([$die yMax], $centre + $half)}]
  odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
  incr widened
}
puts [format "route: %d reserved Metal5 tracks blocked %.3f um wide" $widened [expr {2.0 * $half / [$block getDbUnitsPerMicron]}]]

# Metal5 tracks on the 0.42 um grid would leave only one track in four
# clear of the keep-outs. Two tracks a period fit instead, each a minimum
# wire clear of the keep-out on its side, so the layer is given those. The
# global router counts only the first pattern, so it sees half of them.
set period  [micron_to_dbu [dict get $rule period]]
set first   [expr {[micron_to_dbu [dict get $rule keepout]] + [$layer getWidth] / 2}]
set second  [expr {$period - $first}]
set grid    [$block findTrackGrid $layer]
set columns [$grid getGridPatternX 0]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX {*}$columns
foreach offset [list $first $second] {
  set start [expr {[$die yMin] + $offset}]
  $grid addGridPatternY $start [expr {([$die yMax] - $start) / $period + 1}] $period
}
puts [format "route: Metal5 tracks at %.2f and %.2f um in every %.2f um" \
        [expr {double($first) / [$block getDbUnitsPerMicron]}] [expr {double($second) / [$block getDbUnitsPerMicron]}] \
        [expr {double($period) / [$block getDbUnitsPerMicron]}]]

# Metal3 carries the routes out of the memory channels, so it keeps more of
# its tracks than the placement setting allows.
set_global_routing_layer_adjustment Metal3 0.3
