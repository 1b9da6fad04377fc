# ============================================================================
# eco_extract.tcl : parasitics of the routed top for the ECO round
# ============================================================================

# Extraction reorders the wires of the database it runs on and drops the
# router's minimum-area patches from them (run t21: axi_clk had 2 before
# and 0 after), so it runs in a session of its own, and the ECO round
# reads its SPEF onto the routed database as detailed route left it.

# ECO_EXTRACT_INPUT and ECO_EXTRACT_TAG choose the database and the names
# of the SPEFs: the round's own input (routed_*) or its result for the
# check (check_*).
set input [expr {[info exists ::env(ECO_EXTRACT_INPUT)] ? $::env(ECO_EXTRACT_INPUT) : "5_3_fillcell.odb"}]
set tag   [expr {[info exists ::env(ECO_EXTRACT_TAG)] ? $::env(ECO_EXTRACT_TAG) : "routed"}]

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $input 5_route.sdc

set spef_dir $::env(RESULTS_DIR)/eco
file mkdir $spef_dir

# The capacitance of each corner is the nominal one scaled by the spread of
# the kit's rule sets, as for the partition's views. adjust_rc scales the
# extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $spef_dir/${tag}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $spef_dir/${tag}_fast.spef
puts "eco_extract: wrote $spef_dir/${tag}_slow.spef and ${tag}_fast.spef from $input"
