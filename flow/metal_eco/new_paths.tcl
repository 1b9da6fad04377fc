# ============================================================================
# new_paths.tcl : slack at the registers that the change feeds
# ============================================================================

# usage: openroad -exit new_paths.tcl, with the CHECK_* settings of
# eco_check.tcl (corner, mode, database, SPEF, libraries, SDC)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set endpoints {
  spare_top_n00_dff_core_1/D
  {u_regfile/access_rdata\[1\]$_DFFE_PN0P_/D}
  {u_regfile/access_rdata\[16\]$_DFFE_PN0P_/D}
  {u_formatter/ser_valid$_DFF_PN0_/D}
  {u_formatter/ser_frame\[124\]$_DFF_PN0_/D}
  {u_formatter/ser_frame\[125\]$_DFF_PN0_/D}
  {u_formatter/ser_frame\[126\]$_DFF_PN0_/D}
  {u_formatter/ser_frame\[127\]$_DFF_PN0_/D}
}
foreach name $endpoints {
  set pin [get_pins $name]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  set start [get_full_name [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] startpoint]]
  puts [format "new_paths: %s %s %-44s setup %+.4f hold %+.4f (hold from %s)" $::env(CHECK_CORNER) \
          $::env(CHECK_MODE) $name $setup $hold $start]
}
report_checks -path_delay min -to spare_top_n00_dff_core_1/D -format full_clock_expanded -fields {slew cap}
