# ============================================================================
# floorplan.tcl : partition outline, memory column and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flip-flops
# ============================================================================

set swapped [scan_swap $::quadrant_scan_enable]
set plain [plain_flops]
if {[llength $plain]} {
  error "floorplan: [llength $plain] flip-flops have no scan twin, first [lindex $plain 0]"
}
puts "floorplan: $swapped flip-flops swapped for scan flip-flops"

# ============================================================================
# Outline
# ============================================================================

# The stock step sized the core from the netlist before scan. The outline
# is set again from the areas as they are now, scan flip-flops included.
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    lappend memories $inst
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set memories [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set sized_area  [expr {max($cell_area + $memory_area, $::quadrant_final_area_um2)}]
set core_area   [expr {$sized_area / $::quadrant_utilization}]
set core_width  [expr {round(sqrt($core_area / $::quadrant_aspect) / $site_width) * $site_width}]
set core_height [expr {round($::quadrant_aspect * $core_width / $row_height) * $row_height}]
lassign $::quadrant_margin_um margin_x margin_y
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks $::quadrant_supply_layer

puts [format "floorplan: cells %.0f um2, memories %.0f um2, sized for %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
        $cell_area $memory_area $sized_area $core_width $core_height $die_width $die_height]

# ============================================================================
# Memory column
# ============================================================================

# Column one routing corridor away from the west edge, centred on the
# height, one memory a lane band from south to north. Each stands with its
# pin edge to the south, so that it faces the channel below it. Origins sit
# on the reserved Metal5 period, which gives every memory the same pattern
# of reserved tracks.
set core        [$block getCoreArea]
set corridor    [micron_to_dbu $::quadrant_corridor_um]
set column_x    [expr {[$core xMin] + $corridor}]
set period      [micron_to_dbu [dict get $::rules::reserved Metal5 period]]
set channel     [micron_to_dbu $::quadrant_channel_um]
set master      [[lindex $memories 0] getMaster]
set mem_width   [$master getWidth]
set mem_height  [$master getHeight]
set count       [llength $memories]
set column      [expr {$count * $mem_height + ($count - 1) * $channel}]
set column_y    [expr {[$core yMin] + ([$core dy] - $column) / 2}]

set pin_low  $mem_height
set pin_high 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set pin_low [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
}
if {$pin_high <= $mem_height / 10} {
  set orient R0
} elseif {$pin_low >= $mem_height * 9 / 10} {
  # pins on the north edge, so mirror them to the south
  set orient MX
} else {
  error "floorplan: [$master getName] has pins on neither long edge"
}

set index 0
foreach memory $memories {
  set y [expr {$column_y + $index * ($mem_height + $channel)}]
  set y [expr {round(double($y) / $period) * $period}]
  $memory setOrient $orient
  $memory setLocation $column_x $y
  $memory setPlacementStatus FIRM
  puts [format "floorplan: %s %s at (%.2f, %.2f)" [$memory getName] $orient \
          [expr {double($column_x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}

# ============================================================================
# Keep-outs
# ============================================================================

# Hard placement blockages around each memory, out to the west edge. The
# pin edge keeps only a few microns, so that the read registers can sit
# close to the data pins.
foreach memory $memories {
  set box [$memory getBBox]
  set x1 [$core xMin]
  set y1 [expr {max([$core yMin], [$box yMin] - [micron_to_dbu [dict get $::quadrant_halo_um south]])}]
  set x2 [expr {min([$core xMax], [$box xMax] + [micron_to_dbu [dict get $::quadrant_halo_um east]])}]
  set y2 [expr {min([$core yMax], [$box yMax] + [micron_to_dbu [dict get $::quadrant_halo_um north]])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

set column_east [expr {$column_x + $mem_width + [micron_to_dbu [dict get $::quadrant_halo_um east]]}]

# The corridor stays free of cells over the full height. Metal2 and Metal4
# cannot cross a memory, so nets between channels pass it here.
odb::dbBlockage_create $block [$core xMin] [$core yMin] $column_x [$core yMax]

# ============================================================================
# Lane channels
# ============================================================================

# Global placement keeps every cell out of the channels. Once it is done,
# place.tcl lifts these blockages and moves each lane's memory interface
# registers into its channel, so that the channel mouths carry only that
# lane's nets.
foreach channel [lane_channels] {
  lassign $channel lane x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "floorplan: channel of lane %d (%.2f %.2f) (%.2f %.2f)" $lane \
          [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# ============================================================================
# Pins
# ============================================================================

set order   [read_pin_order $::quadrant_pin_order]
set clocks  {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set middle  [expr {$die_width / 2}]

# dig_ words east of the memory column, beside the lane bands
place_edge_pins S [dict get $order S] [expr {double($column_east) / $dbu}] $core_x2 Metal2

# clock pin at the middle of the north edge on the trunk's Metal4, the rest
# on either side
set north [dict get $order N]
set clock_index -1
foreach name $clocks {
  set found [lsearch -exact $north $name]
  if {$found >= 0} {
    set clock_index $found
    place_pin -pin_name $name -layer [lindex $::rules::clock_layers 0] -location [list $middle $die_height] \
      -pin_size {0.4 1.0} -force_to_die_boundary
  }
}
if {$clock_index < 0} {
  error "floorplan: no clock pin on the north edge"
}
set gap 5.0
place_edge_pins N [lrange $north 0 [expr {$clock_index - 1}]] $core_x1 [expr {$middle - $gap}] Metal2
place_edge_pins N [lrange $north [expr {$clock_index + 1}] end] [expr {$middle + $gap}] $core_x2 Metal2

# scan and test pins in the channel under the lowest memory
set first_memory [[lindex $memories 0] getBBox]
place_edge_pins W [dict get $order W] $core_y1 [expr {double([$first_memory yMin]) / $dbu - 10.0}] Metal3

if {[llength [dict get $order E]]} {
  error "floorplan: the partition has no east pins"
}
