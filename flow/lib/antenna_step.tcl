# ============================================================================
# antenna_step.tcl : antenna repair on the detailed routes
# ============================================================================

# Run by the flow's 'run' target after detailed route, in a session of its
# own: detailed route started a second time in the stage's session crashed
# writing access points back (odb::dbITerm::setAccessPoint). The trunks are
# plain wires again here, which the router keeps where no new diode or
# marker lies.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(LEVEL_DIR)/setup.tcl

# The trunks come without global routes, and get guides along their own
# wires. Each round gives the new diodes global routes and routes again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set guides 0
foreach net [trunk::nets $clock_ports] {
  incr guides [trunk::guide_wire $net]
}
puts "antenna: $guides guides along the trunks"

set rounds 0
while {[check_antennas] && $rounds < 3} {
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt -verbose 1
  incr rounds
}
set left [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna.log]
puts "antenna: $rounds repair rounds on the detailed routes, $left nets still over"
if {![design_is_routed]} {
  error "antenna: the database has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
