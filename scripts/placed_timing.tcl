# ============================================================================
# placed_timing.tcl : slack of a placed level at one corner and mode
# ============================================================================

# usage: openroad -exit placed_timing.tcl, with DATABASE, LEVEL, CORNER
# (slow or fast), SIGNOFF_MODE (func or shift) and PROJECT_DIR set

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set database $::env(DATABASE)
set project  $::env(PROJECT_DIR)

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_names   {slow slow_1p08V_125C fast fast_1p32V_m55C}
set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_[dict get $sram_names $corner].lib
if {$level eq "hoheria_tcc"} {
  set view $project/build/tcc_quadrant/views/tcc_quadrant_$corner.lib
  if {![file exists $view]} {
    error "placed_timing: partition view $view is missing"
  }
  read_liberty $view
}
if {![file exists $database]} {
  error "placed_timing: $database is missing"
}
read_db $database
read_sdc $project/constraints/$level.sdc

# placement parasitics on the kit's layer values
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# figures
puts "placed_timing $level $::env(SIGNOFF_MODE) $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
