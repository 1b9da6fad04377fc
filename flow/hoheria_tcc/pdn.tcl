# ============================================================================
# pdn.tcl : top power grid joined to the partitions' straps
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Partition straps
# ============================================================================

# The partitions' supply pins are full-height TopMetal1 straps. Each strap
# is read from the first partition's view as {x1 x2 net}, in DBU from the
# partition's west edge, with the height of the pin boxes at its ends.
set partitions [partition_instances $::top_partition]
set master     [[lindex $partitions 0] getMaster]
set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $::top_supply_layer} continue
      if {[$box getDY] < [$master getHeight]} {
        set end_height [$box getDY]
        continue
      }
      lappend straps [list [$box xMin] [$box xMax] [$mterm getName]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 2} {
  error "pdn: $::top_partition has fewer than two $::top_supply_layer supply straps"
}

lassign [lindex $straps 0] first_x1 first_x2 first_net
set second_x1 [lindex $straps 1 0]
set width   [expr {$first_x2 - $first_x1}]
set spacing [expr {$second_x1 - $first_x2}]
set pairs   [expr {[llength $straps] / 2}]
set pitch   [expr {$pairs > 1 ? [lindex $straps 2 0] - $first_x1 : 2 * ($width + $spacing)}]
set starts  [expr {[[$master findMTerm $first_net] getSigType] eq "POWER" ? "POWER" : "GROUND"}]

set core   [$block getCoreArea]
set core_x [$core xMin]

# ============================================================================
# Core grid
# ============================================================================

# Metal1 rails in the south margin and the strip. Above and below each
# partition, TopMetal1 straps continue the partition's own straps, so the
# strip meets them at the partitions' north edges. The channels carry none.
define_pdn_grid -name core -voltage_domains CORE -pins $::top_supply_layer

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# pdngen takes the offset to the centre of the first strap.
foreach partition $partitions {
  set origin [lindex [$partition getLocation] 0]
  set offset [expr {double($origin + $first_x1 + $width / 2 - $core_x) / $dbu}]
  add_pdn_stripe -grid core -layer $::top_supply_layer -starts_with $starts -number_of_straps $pairs \
    -width [expr {double($width) / $dbu}] -spacing [expr {double($spacing) / $dbu}] \
    -pitch [expr {double($pitch) / $dbu}] -offset $offset -extend_to_boundary
}

add_pdn_connect -grid core -layers [list Metal1 $::top_supply_layer]

pdngen

# ============================================================================
# Joints
# ============================================================================

# pdngen stops each strap short of a partition, at the spacing to its
# obstruction. Every strap that ends just above or below a partition is
# stretched onto the end box of the partition's strap beneath it, which
# joins the two grids.
set layer  [[$block getTech] findLayer $::top_supply_layer]
set reach  [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set joints 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      foreach partition $partitions {
        set outline [$partition getBBox]
        if {$x1 < [$outline xMin] || $x2 > [$outline xMax]} continue
        set strap [lsearch -inline -index 0 -integer $straps [expr {$x1 - [$outline xMin]}]]
        if {$strap eq "" || [lindex $strap 1] != $x2 - [$outline xMin] || [lindex $strap 2] ne $net_name} {
          error "pdn: $net_name strap at x [expr {double($x1) / $dbu}] um meets no strap of [$partition getName]"
        }
        if {$y2 <= [$outline yMin] && [$outline yMin] - $y2 < $reach} {
          set y2 [expr {[$outline yMin] + $end_height}]
        } elseif {$y1 >= [$outline yMax] && $y1 - [$outline yMax] < $reach} {
          set y1 [expr {[$outline yMax] - $end_height}]
        } else {
          continue
        }
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
        incr joints
        break
      }
    }
  }
}
set expected [expr {2 * [llength $partitions] * [llength $straps]}]
if {$joints != $expected} {
  error "pdn: $joints straps joined to the partitions, $expected expected"
}
puts "pdn: $joints straps joined to the partitions"

# ============================================================================
# Checks
# ============================================================================

set found [reserved_intrusions $::top_supply_layer]
if {[llength $found]} {
  error "pdn: [llength $found] supply shapes on reserved $::top_supply_layer tracks, first [lindex $found 0]"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# The stock step runs pdngen once more after this script. With the grid
# definitions reset it has nothing to build.
pdngen -reset
