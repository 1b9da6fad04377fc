# ============================================================================
# wire_negative.tcl : one unchanged wire moved, for wire_compare.tcl
# ============================================================================

# usage: openroad -exit wire_negative.tcl, with NEGATIVE_INPUT,
# NEGATIVE_OUT, NEGATIVE_NET and FLOW_LIB set
#
# The first point of the net's wire moves by one Metal2 pitch (0.48 um),
# which moves the segment that starts there.

source $::env(FLOW_LIB)/rules.tcl
source $::env(FLOW_LIB)/trunk.tcl
read_db $::env(NEGATIVE_INPUT)
set block [ord::get_db_block]
set net [$block findNet $::env(NEGATIVE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "wire_negative: $::env(NEGATIVE_NET) has no wire"
}

trunk::save_wire $net
set property [odb::dbStringProperty_find $net trunk_wire]
set steps [$property getValue]
set index [lsearch -index 0 $steps point]
set step [lindex $steps $index]
lset step 2 [expr {[lindex $step 2] + 480}]
puts "wire_negative: [$net getName] point [lrange [lindex $steps $index] 2 3] moved to [lrange $step 2 3]"
lset steps $index $step
odb::dbProperty_destroy $property
odb::dbStringProperty_create $net trunk_wire $steps
trunk::restore_wire $net

write_db $::env(NEGATIVE_OUT)
