# ============================================================================
# place.tcl : top scan chains and groups after global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Chains are ordered by location once the cells have places. Each clock
# has chains of its own, so no chain crosses between core_clk and axi_clk.
set lengths [stitch_top_chains $::top_scan_chains $::top_reset_ports]
puts "place: scan chains of [join $lengths { and }] flip-flops"

# The regions guide global placement only. The legalizer stops on a group
# together with cell padding (signal 11 in its padding check), so they are
# removed once the cells have places and every cell stays near its own.
set block [ord::get_db_block]
set removed [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "place: $removed placement regions removed after global placement"

estimate_parasitics -placement
