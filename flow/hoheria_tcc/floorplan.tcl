# ============================================================================
# floorplan.tcl : top outline, partition row, strip and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flip-flops
# ============================================================================

set swapped [scan_swap $::top_scan_enable]
set plain {}
foreach name [plain_flops] {
  if {[[[$block findInst $name] getMaster] getType] ne "BLOCK"} {
    lappend plain $name
  }
}
if {[llength $plain]} {
  error "floorplan: [llength $plain] flip-flops have no scan twin, first [lindex $plain 0]"
}
puts "floorplan: $swapped flip-flops swapped for scan flip-flops"

# ============================================================================
# Outline
# ============================================================================

set partitions [partition_instances $::top_partition]
if {[llength $partitions] == 0} {
  error "floorplan: no instance of $::top_partition"
}
set master      [[lindex $partitions 0] getMaster]
set part_width  [$master getWidth]
set part_height [$master getHeight]

# Cell area of the top's own logic, scan flip-flops included.
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_master [$inst getMaster]
  if {[$cell_master getType] eq "BLOCK"} continue
  set cell_area [expr {$cell_area + double([$cell_master getWidth]) * [$cell_master getHeight] / ($dbu * $dbu)}]
}

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
lassign $::top_margin_um margin_x margin_y
set margin_x    [micron_to_dbu $margin_x]
set margin_y    [micron_to_dbu $margin_y]
lassign $::top_channel_um channel_min channel_max
set channel_min [micron_to_dbu $channel_min]
set channel_max [micron_to_dbu $channel_max]

# The partitions stand on the reserved TopMetal1 period, so that each one
# meets the same pattern of reserved tracks. The period is 13.12 um, so the
# partitions' columns, and their pins on them, stand 0.16 um off the 0.48
# um site grid. The top's rows and its tracks below TopMetal1 are shifted
# by the same offset, which puts every partition pin on a top track.
set period  [micron_to_dbu [dict get $::rules::reserved $::top_supply_layer period]]
set pitch   [grid_value [expr {$part_width + $channel_min}] [expr {$part_width + $channel_max}] $period $site_width]
set channel [expr {$pitch - $part_width}]
set west_x  [grid_value $channel_min $channel_max $period $site_width]
if {$pitch % $site_width} {
  error "floorplan: partition pitch [expr {double($pitch) / $dbu}] um is off the site grid"
}
set shift    [expr {$west_x % $site_width}]
set margin_x [expr {$margin_x + $shift}]

set count       [llength $partitions]
set row_width   [expr {$west_x + ($count - 1) * $pitch + $part_width + $west_x - 2 * $margin_x}]
set core_width  [expr {(($row_width + $site_width - 1) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]

# The south margin holds the input port buffers. The strip holds the top
# logic at its target utilization across the whole core width. A rowless
# halo on either side of the partitions keeps the rails off their edges,
# where the grid would cut them on the partitions' obstructions.
set halo        [expr {$::top_halo_rows * $row_height}]
set south_y     [expr {$margin_y + $::top_south_rows * $row_height}]
set part_y      [expr {$south_y + $halo}]
set strip_y     [expr {$part_y + (($part_height + $row_height - 1) / $row_height) * $row_height + $halo}]
set strip_rows  [expr {int(ceil($cell_area / $::top_strip_utilization / ($core_width / double($dbu)) / ($row_height / double($dbu))))}]
set core_top    [expr {$strip_y + $strip_rows * $row_height}]
set die_height  [expr {$core_top + $margin_y}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
                   [expr {double($die_width - $margin_x) / $dbu}] [expr {double($core_top) / $dbu}]]
make_level_tracks $::top_top_layer [expr {double($shift) / $dbu}]

# initialize_floorplan snaps the core to the site grid from the die origin,
# so the rows are made again on the shifted columns.
set core_x1 $margin_x
set sites   [expr {$core_width / $site_width}]
foreach row [$block getRows] {
  set name   [$row getName]
  set orient [$row getOrient]
  set row_y  [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $core_x1 $row_y $orient HORIZONTAL $sites $site_width
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect $core_x1 [$core yMin] [expr {$core_x1 + $core_width}] [$core yMax]]

puts [format "floorplan: cells %.0f um2, partition %.2f x %.2f um, pitch %.2f um, channel %.2f um" \
        $cell_area [expr {double($part_width) / $dbu}] [expr {double($part_height) / $dbu}] \
        [expr {double($pitch) / $dbu}] [expr {double($channel) / $dbu}]]
puts [format "floorplan: die %.2f x %.2f um, south margin %d rows, strip %d rows (%.2f um)" \
        [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
        $::top_south_rows $strip_rows [expr {double($strip_rows * $row_height) / $dbu}]]

# ============================================================================
# Rows
# ============================================================================

# Rows only in the south margin and the strip. The channels stay plain, so
# no cell and no rail sits between the partitions.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_y && [$box yMin] < $strip_y} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows removed beside the partitions"

# ============================================================================
# Partitions
# ============================================================================

set index 0
foreach partition $partitions {
  set x [expr {$west_x + $index * $pitch}]
  $partition setOrient R0
  $partition setLocation $x $part_y
  $partition setPlacementStatus FIRM
  puts [format "floorplan: %s R0 at (%.2f, %.2f)" [$partition getName] \
          [expr {double($x) / $dbu}] [expr {double($part_y) / $dbu}]]
  incr index
}

# The stock step put the tie cells at the corner of its own core. They go
# to the placer with every other cell.
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
    incr released
  }
}
puts "floorplan: $released cells released to the placer"

# ============================================================================
# Reserved tracks
# ============================================================================

set blocked [block_reserved_tracks $::top_supply_layer]
puts "floorplan: $blocked reserved $::top_supply_layer tracks blocked for routing"

# ============================================================================
# Pins
# ============================================================================

set order  [read_pin_order $::top_pin_order]
set middle [expr {double($die_width) / 2 / $dbu}]
set half   [expr {$::top_north_span_um / 2}]

# dig_ ports straight under the partition pins they feed
place_pins_across S [dict get $order S] $::top_partition Metal2

# frame at the middle of the north edge
place_edge_pins N [dict get $order N] [expr {$middle - $half}] [expr {$middle + $half}] Metal2

# AXI, clocks, resets and scan along the strip
place_edge_pins W [dict get $order W] [expr {double($strip_y) / $dbu}] [expr {double($core_top) / $dbu}] Metal3

# clock ports on the trunk's Metal5, where place_edge_pins put them
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$port getName] -layer [lindex $::rules::clock_layers end] \
      -location [list [expr {double([[[ord::get_db_block] getDieArea] xMin]) / $dbu}] $along] \
      -pin_size [list 1.0 [expr {double([$box yMax] - [$box yMin]) / $dbu}]] -force_to_die_boundary
  }
}

if {[llength [dict get $order E]]} {
  error "floorplan: the top has no east pins"
}

# ============================================================================
# Pins on tracks
# ============================================================================

# An ECO's detailed route refuses stored wires at a pin off its layer's
# tracks (DRT-1010) and would route the whole top again.
set off_track [off_track_pins $::top_top_layer]
if {[llength $off_track]} {
  error "floorplan: [llength $off_track] pins off their layer's tracks, first [lindex $off_track 0]"
}
puts [format "floorplan: every port and partition pin on its layer's tracks, columns shifted %.2f um" [expr {double($shift) / $dbu}]]

# ============================================================================
# Placement groups
# ============================================================================

# Each group stands in a region over the strip's full height, as wide as
# its area needs at its own utilization. Run t04 had the ranking's group
# in a 68 um band across 2,855 um of the strip, and global route overflowed
# there first (x 1,250 to 2,250 um), so no group is split into bands. The
# middle group keeps the middle, under the frame pins. The others take the
# place nearest their wish, a divider above its partition's cell_ pins,
# and give way outward from the middle where two would overlap.
set core_x1    $margin_x
set core_x2    [expr {$die_width - $margin_x}]
set die_middle [expr {$die_width / 2}]
set strip_um   [expr {($core_top - $strip_y) / double($dbu)}]

set wishes {}
foreach {name place utilization modules} $::top_groups {
  lassign [module_cells $modules] cells area
  if {![llength $cells]} {
    error "floorplan: group $name holds no cell"
  }
  set width [expr {round($area / $utilization / $strip_um * $dbu)}]
  switch -glob $place {
    west {
      set centre [expr {$core_x1 + $width / 2}]
    }
    middle {
      set centre $die_middle
    }
    cell:* {
      set partition [lindex $partitions [lindex [split $place :] 1]]
      lassign [partition_pin_span $partition cell_*] low high
      set centre [expr {($low + $high) / 2}]
    }
    default {
      error "floorplan: unknown place $place of group $name"
    }
  }
  dict set wishes $name [dict create place $place cells $cells area $area width $width centre $centre]
}

set anchors [dict keys [dict filter $wishes script {name wish} {expr {[dict get $wish place] eq "middle"}}]]
if {[llength $anchors] != 1} {
  error "floorplan: [llength $anchors] middle groups, one expected"
}
set anchor [lindex $anchors 0]
set anchor_centre [dict get $wishes $anchor centre]
set anchor_width  [dict get $wishes $anchor width]
set boxes [dict create $anchor [list [expr {$anchor_centre - $anchor_width / 2}] [expr {$anchor_centre - $anchor_width / 2 + $anchor_width}]]]

# west of the middle, nearest first, each ending at most where the last began
set limit [lindex [dict get $boxes $anchor] 0]
set west_side [lsort -integer -decreasing -index 1 [lmap name [dict keys $wishes] {
  if {$name eq $anchor || [dict get $wishes $name centre] >= $anchor_centre} continue
  list $name [dict get $wishes $name centre]}]]
foreach entry $west_side {
  set name  [lindex $entry 0]
  set width [dict get $wishes $name width]
  set x2    [expr {min([dict get $wishes $name centre] - $width / 2 + $width, $limit)}]
  dict set boxes $name [list [expr {$x2 - $width}] $x2]
  set limit [expr {$x2 - $width}]
}
# east of the middle, nearest first, each beginning at least where the last ended
set limit [lindex [dict get $boxes $anchor] 1]
set east_side [lsort -integer -increasing -index 1 [lmap name [dict keys $wishes] {
  if {$name eq $anchor || [dict get $wishes $name centre] < $anchor_centre} continue
  list $name [dict get $wishes $name centre]}]]
foreach entry $east_side {
  set name  [lindex $entry 0]
  set width [dict get $wishes $name width]
  set x1    [expr {max([dict get $wishes $name centre] - $width / 2, $limit)}]
  dict set boxes $name [list $x1 [expr {$x1 + $width}]]
  set limit [expr {$x1 + $width}]
}

foreach name [dict keys $wishes] {
  lassign [dict get $boxes $name] x1 x2
  if {$x1 < $core_x1 || $x2 > $core_x2} {
    error [format "floorplan: group %s at %.2f to %.2f um leaves the core" $name \
             [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
  }
  make_group $name [dict get $wishes $name cells] [list $x1 $strip_y $x2 $core_top]
  puts [format "floorplan: group %s, %d cells, %.0f um2, (%.2f, %.2f) to (%.2f, %.2f), %.0f um from its wish" $name \
          [llength [dict get $wishes $name cells]] [dict get $wishes $name area] \
          [expr {double($x1) / $dbu}] [expr {double($strip_y) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($core_top) / $dbu}] \
          [expr {abs(($x1 + $x2) / 2 - [dict get $wishes $name centre]) / double($dbu)}]]
}
