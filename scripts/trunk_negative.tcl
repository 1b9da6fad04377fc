# ============================================================================
# trunk_negative.tcl : routed level with one trunk net run sideways
# ============================================================================

# usage: openroad -exit trunk_negative.tcl, with DATABASE, NET, LAYER and
# OUT set. A 5 um wire on LAYER is added to NET's routing, starting at its
# first via, and the database is written to OUT.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "trunk_negative: $::env(NET) is not a routed net"
}
set layer [[$block getTech] findLayer $::env(LAYER)]

set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
$paths begin [$net getWire]
$paths getNextPath $path
set point [odb::dbWirePath_point_get $path]
set x [$point x]
set y [$point y]

set extra [odb::dbNet_create $block trunk_negative_extra]
set wire [odb::dbWire_create $extra]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $extra

write_db $::env(OUT)
puts "trunk_negative: a 5 um $::env(LAYER) wire added to $::env(NET)"
