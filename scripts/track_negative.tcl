# ============================================================================
# track_negative.tcl : pins moved off their tracks must be found
# ============================================================================

# usage: openroad -exit track_negative.tcl, with DATABASE, RULES_DIR and
# PROJECT_DIR set; DATABASE is the top's floorplan

source $::env(PROJECT_DIR)/flow/lib/rules.tcl
load_rules
if {![file readable $::env(DATABASE)]} {
  error "track negative: $::env(DATABASE) is not readable"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set found [off_track_pins TopMetal1]
if {[llength $found]} {
  error "track negative: the floorplan already has [llength $found] pins off their tracks"
}
puts "track negative: floorplan clean"

# One top port 0.16 um along its edge
set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} {
    lappend ports $port
  }
}
set port [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports] 0]
set bpin [lindex [$port getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
if {[$layer getDirection] eq "VERTICAL"} {
  odb::dbBox_create $bpin $layer [expr {$x1 + 160}] $y1 [expr {$x2 + 160}] $y2
} else {
  odb::dbBox_create $bpin $layer $x1 [expr {$y1 + 160}] $x2 [expr {$y2 + 160}]
}
set found [off_track_pins TopMetal1]
puts "track negative: port [$port getName] moved, found $found"
if {[llength $found] != 1 || [lindex $found 0 0] ne [$port getName]} {
  error "track negative: the moved port was not found alone"
}

# One partition 0.16 um east, off the top's columns
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition $inst
    break
  }
}
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 160}] $y
set found [off_track_pins TopMetal1]
set own [lsearch -all -inline -glob -index 0 $found [$partition getName]/*]
puts "track negative: [$partition getName] moved, [llength $own] of its pins found off their tracks"
if {![llength $own]} {
  error "track negative: the moved partition's pins were not found"
}
puts "track negative: both moved inputs were found"
