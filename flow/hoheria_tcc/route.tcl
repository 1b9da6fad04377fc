# ============================================================================
# route.tcl : top routing layers and partition pin antennas
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# ============================================================================
# Layers
# ============================================================================

set trunk_layers $::rules::clock_layers
set_routing_layers -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# ============================================================================
# Partition pin antennas
# ============================================================================

# A diode is put beside each partition input and beside each gate that a
# partition output drives, then legalized. They were placed while the
# partition's abstract carried no antenna values; with the areas on its
# pins the router's own repair counts the partition's gates and drivers
# and these diodes together.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "route: sg13g2_antennanp is not loaded"
}
set index 0
set places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::top_partition} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      lappend places [list $net [$box xMin] [$box yMin]]
    } elseif {[$pin isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $pin || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        lappend places [list $net $x $y]
      }
    }
  }
}
set core [$block getCoreArea]
foreach place $places {
  lassign $place net x y
  set cell [odb::dbInst_create $block $diode partition_antenna_$index]
  [$cell findITerm A] connect $net
  set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], $y))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
check_placement -verbose
puts "route: $index antenna diodes at partition pins"

# ============================================================================
# Repair margin
# ============================================================================

# Run t07 read 2.695 ns of slew against 2.507 ns on partition output nets,
# which carry the diodes above, so the repair after global route aims half
# way under each slew limit. Set for every stage, it added 324 buffers to
# the repair after placement (run t08), so it is set here only.
set ::env(SLEW_MARGIN) 50

# ============================================================================
# Antennas
# ============================================================================

# The stage's own antenna repair at global route legalizes its diodes
# without the padding, and its check_placement then stops the run. It is
# left out here; antenna.tcl repairs after global route and legalizes with
# the padding.
unset -nocomplain ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)

# ============================================================================
# Reset tree
# ============================================================================

# the top's reset tree into the partitions, from its synchronizer
source [file dirname [info script]]/../lib/reset_tree.tcl
set reset_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm rst_sync_n]
  if {[[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend reset_roots [reset_tree::root $pin]
  }
}
foreach net [lsort -unique $reset_roots] {
  reset_tree::strengthen $net 250
}

# ============================================================================
# Room for the trunk's via stacks
# ============================================================================

set clock_ports [trunk::clock_ports]
trunk::clear_stacks [trunk::nets $clock_ports]
check_placement -verbose
