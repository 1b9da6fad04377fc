# ============================================================================
# trunk_step.tcl : clock trunks routed between global and detailed route
# ============================================================================

# Run by the flow's 'run' target on the global routes: the trunk nets are
# routed alone and written back into 5_1_grt.odb, held as special wires,
# for the stage's detailed route of the other nets. Detailed route run
# twice in one session lost the other nets' pins (DRT-0218), so this is a
# session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LEVEL_DIR)/setup.tcl

set clock_ports [trunk::clock_ports]
set markers [trunk::route [trunk::nets $clock_ports] $::env(REPORTS_DIR)/5_1_trunk_drc.rpt 20]
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
