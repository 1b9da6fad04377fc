# ============================================================================
# abstract.tcl : partition LEF and one corner's timing view
# ============================================================================

# usage: openroad -exit abstract.tcl, with VIEW_DATABASE, VIEW_SDC,
# VIEW_CORNER, VIEW_LIBS, VIEW_DIR and FLOW_HOME set

set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

foreach path [concat $::env(VIEW_LIBS) [list $::env(VIEW_DATABASE) $::env(VIEW_SDC)]] {
  if {![file exists $path]} {
    error "abstract: $path is missing"
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# ============================================================================
# Constraints
# ============================================================================

# The partition's SDC is read with its driving cells left out. A driving
# cell on the clock port would be counted into every arc of the view, and
# the top drives the partition's ports with its own cells.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# The clock is ideal up to the tree. A view written from stage 4 on takes
# the propagated latency of the partition's own tree.
regexp {^(\d+)_} [file tail $::env(VIEW_DATABASE)] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name tcc_quadrant_$corner $out/tcc_quadrant_$corner.lib
puts "abstract: wrote $out/tcc_quadrant_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/tcc_quadrant.lef
  puts "abstract: wrote $out/tcc_quadrant.lef"
}
