#!/usr/bin/env tclsh
# ============================================================================
# antenna_worst.tcl : worst antenna ratio of each checked net
# ============================================================================

# usage: antenna_worst.tcl REPORT... (check_antennas -verbose reports)
# Prints, for each net, the ratio nearest its required ratio, as the
# ratio over the required one (1.0 is the limit).

set worst_all 0.0
foreach path $argv {
  set channel [open $path]
  set net ""
  set pin ""
  set layer ""
  set worst [list 0.0 "" "" "" ""]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {^\s+(Partial|Cumulative) (?:side )?area ratio:\s+([0-9.]+)} $line -> kind ratio]} continue
    if {[regexp {^\s+Required ratio:\s+([0-9.]+) \(([^)]+)\)} $line -> required rule] && $required > 0} {
      set share [expr {$ratio / $required}]
      if {$share > [lindex $worst 0]} {
        set worst [list $share $ratio $required "$rule" "$pin on $layer"]
      }
    }
  }
  close $channel
  lassign $worst share ratio required rule where
  puts [format "%-36s %6.3f  %9.2f of %9.2f  %-24s %s" $net $share $ratio $required $rule $where]
  set worst_all [expr {max($worst_all, $share)}]
}
puts [format "antenna_worst: worst share of the required ratio %.3f" $worst_all]
