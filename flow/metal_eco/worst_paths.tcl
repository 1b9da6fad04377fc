# ============================================================================
# worst_paths.tcl : five worst paths of one corner, mode func
# ============================================================================

# usage: openroad -exit worst_paths.tcl, with KIND (max or min) and the
# CHECK_DATABASE, CHECK_SPEF, CHECK_LIBS and CHECK_SDC of eco_check.tcl

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set kind $::env(KIND)
foreach path [find_timing_paths -path_delay $kind -group_path_count 5 -endpoint_path_count 1] {
  puts [format "worst: %s %+.4f %s <- %s" $kind [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
report_checks -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} -digits 3
