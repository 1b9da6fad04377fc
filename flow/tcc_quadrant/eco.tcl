# ============================================================================
# eco.tcl : repair round on the routed partition database (trial, not in the flow)
# ============================================================================

# Written to run after the final stage has copied 5_route.odb to
# 6_1_fill.odb (POST_DENSITY_FILL_TCL), with the routed database loaded.
# It repairs what sign-off found on the routed partition and the flow's
# estimates did not show (run q04: hold -0.0009 ns from cfg_addr[8] at the
# fast corner, slew 0.663 ns at one memory address pin at the slow corner),
# with parasitics extracted from the routed wires:
#
#   - repair_design and repair_timing -hold with the routed parasitics,
#     every cell that was there before locked in place;
#   - the wires of each net whose pins changed are removed, global route
#     completes them incrementally, and detailed route finishes them;
#   - fill cells again, supplies joined, and 6_1_fill.odb written over the
#     stage's copy.
#
# Run q05 tried it on a copy of run q04's database. With the extracted
# parasitics it found the same two misses as sign-off (hold 0.00 ns, one
# slew violation) and added 25 buffers, but detailed route refused the
# stored wires of nets on off-grid memory and port pins (DRT-1010) and,
# with those nets routed again as well, began with 156,653 violations, so
# the round was stopped. The config does not source this file; the two
# misses stand in signoff/pending.

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set ::eco_hold_margin 0.05
set ::eco_slew_margin 15

# ============================================================================
# Constraints and routed parasitics
# ============================================================================

set ::clock_tree_built 1
source $::env(QUADRANT_SDC)
set_propagated_clock [all_clocks]
if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "eco: no extraction rules (RCX_RULES)"
}
proc eco_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_parasitics

proc eco_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Nets whose stored wire has a segment that is neither horizontal nor
# vertical, which detailed route refuses to read (DRT-1010).
proc diagonal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
          lappend nets $net
          break
        }
        set last $point
      }
    }
  }
  return $nets
}

puts "eco: before repair, [llength [diagonal_nets]] nets with diagonal wires"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ============================================================================
# Repair
# ============================================================================

remove_fillers
if {[catch {check_placement -verbose} message]} {
  puts "eco: placement check before repair: $message"
}
global_route -start_incremental
set before [eco_state]

set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}

repair_design -slew_margin $::eco_slew_margin
repair_timing -hold -hold_margin $::eco_hold_margin -skip_pin_swap

set after [eco_state]
set changed {}
dict for {name entry} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
    lappend changed $name
  }
}
set removed [llength [lmap name [dict keys $before] {
  if {[dict exists $after $name]} continue
  set name
}]]
puts "eco: [llength $changed] cells new or resized, $removed removed, [llength [diagonal_nets]] nets with diagonal wires"

detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
# Antenna diodes that detailed route put against padded cells already
# break the padding check on the routed database (the rule report lists
# them), so the check is reported here and judged by the rule report.
if {[catch {check_placement -verbose} message]} {
  puts "eco: placement check after repair: $message"
}

# Nets whose pins were added, moved or resized lose their wires.
set touched [dict create]
foreach name $changed {
  set inst [$block findInst $name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Detailed route, started again on this database, refuses the stored
# wires of nets on the memories' and the ports' off-grid pins (DRT-1010),
# so those nets are routed again as well.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set edge [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set edge 1
    }
  }
  if {$edge} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, [llength [diagonal_nets]] nets with diagonal wires"

global_route -end_incremental
puts "eco: after global route, [llength [diagonal_nets]] nets with diagonal wires"
detailed_route -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# ============================================================================
# Result
# ============================================================================

eco_parasitics
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
