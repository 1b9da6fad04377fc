# ============================================================================
# metal_eco_reroute.tcl : one changed net mended in the scratch top
# ============================================================================

# usage: openroad -exit metal_eco_reroute.tcl, with ECO_OUT, FLOW_LIB,
# REROUTE_NET, REROUTE_SEED and, to start from a given wire, REROUTE_WIRE
#
# Reads the scratch database of metal_eco_route.tcl, in which every held
# net is still special, and gives one changed net a new wire: the one in
# REROUTE_WIRE (a line in the form of routed_wires.tcl), or none. Detailed
# route then finishes it and reports what is left. The wires of every
# changed net are written again to routed_wires.tcl.

global block
set out_dir $::env(ECO_OUT)
source $::env(FLOW_LIB)/rules.tcl
source $::env(FLOW_LIB)/trunk.tcl
read_db $out_dir/scratch.odb
set block [ord::get_db_block]

set net [$block findNet $::env(REROUTE_NET)]
odb::dbWire_destroy [$net getWire]
if {[info exists ::env(REROUTE_WIRE)]} {
  set channel [open $::env(REROUTE_WIRE)]
  lassign [gets $channel] name steps
  close $channel
  set ids {}
  foreach step $steps {
    if {[lindex $step 0] eq "iterm"} {
      set step [list iterm [[[$block findInst [lindex $step 1]] findITerm [lindex $step 2]] getId]]
    }
    lappend ids $step
  }
  odb::dbStringProperty_create $net trunk_wire $ids
  trunk::restore_wire $net
  puts "metal_eco_reroute: [$net getName] given the wire of $::env(REROUTE_WIRE)"
}

set_routing_layers -signal Metal1-Metal5
detailed_route -output_drc $out_dir/reroute_drc.rpt -droute_end_iter 20 -or_seed $::env(REROUTE_SEED) -verbose 1
check_antennas -report_file $out_dir/reroute_antennas.rpt

# wires of every changed net, as metal_eco_route.tcl writes them
set channel [open $out_dir/changed_nets.txt]
set names [lmap line [split [string trim [read $channel]] \n] {lindex [split $line " "] 0}]
close $channel
set channel [open $out_dir/routed_wires.tcl w]
foreach name $names {
  set changed_net [$block findNet $name]
  if {[$changed_net getWire] eq "NULL"} continue
  trunk::save_wire $changed_net
  set steps {}
  foreach step [[odb::dbStringProperty_find $changed_net trunk_wire] getValue] {
    if {[lindex $step 0] eq "iterm"} {
      set pin [odb::dbITerm_getITerm $block [lindex $step 1]]
      set step [list iterm [[$pin getInst] getName] [[$pin getMTerm] getName]]
    } elseif {[lindex $step 0] eq "via"} {
      error "metal_eco_reroute: $name uses a design via"
    }
    lappend steps $step
  }
  puts $channel [list $name $steps]
}
close $channel
write_db $out_dir/scratch_reroute.odb
