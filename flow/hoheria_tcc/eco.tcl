# ============================================================================
# eco.tcl : timing ECO round on the routed top
# ============================================================================

# Run by the flow's 'run' target after detailed route and fill, with the
# flow's environment: it reads 5_3_fillcell.odb and writes 5_route.odb, so
# a second call starts again from the same routed database.
#
# The routed top is timed at both corners on the parasitics that
# eco_extract.tcl wrote in a session of its own. The axi_clk chain is
# trimmed by swapping delay cells of one footprint in place. Where
# setup, hold, slew or capacitance miss their ECO margins, the fill is taken
# out, repair runs on the extracted parasitics, the new and changed cells
# are legalized with every other cell locked, the wires of the nets whose
# pins changed are removed and routed again, antennas are repaired, and the
# fill is put back. With nothing to repair the database is written with
# the swaps alone.
#
# Run t10 signed off with setup -0.069 ns and hold -0.001 ns where the
# flow's estimate after global route had kept 0.35 ns and 0.15 ns, and
# with slew over the limit on partition output nets.

# With ECO_MEND set to the list that eco_check.tcl wrote, the round mends
# what the check of its own result found: it reads 5_route.odb and the
# check's parasitics, trims the clocks again where the list says so, and
# gives each listed data pin a delay cell.
set mend_list [expr {[info exists ::env(ECO_MEND)] ? $::env(ECO_MEND) : ""}]
set mend_round [expr {[info exists ::env(ECO_MEND_ROUND)] ? $::env(ECO_MEND_ROUND) : 0}]
set mend_items {}
if {$mend_list ne ""} {
  set channel [open $mend_list]
  set mend_items [split [string trim [read $channel]] \n]
  close $channel
}

# The flow's own SDC of this stage is left out. It holds the port budgets
# of the registers that the tree stage chose, 92.5 ps later at the slow
# corner than sign-off's choice on the routed t34, it leaves scan_en free
# and it lost the ends of the reset ports' maximum delays. The round reads
# the constraints as sign-off does instead: mode func, on the routed
# parasitics, which the budgets are measured on.
set spef_dir $::env(RESULTS_DIR)/eco
file mkdir $spef_dir
close [open $spef_dir/none.sdc w]
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design [expr {$mend_list eq "" ? "5_3_fillcell.odb" : "5_route.odb"}] eco/none.sdc
source $::env(LEVEL_DIR)/setup.tcl
set_routing_layers -clock [lindex $::rules::clock_layers 0]-[lindex $::rules::clock_layers end]

set block [ord::get_db_block]

# ECO margins over the extracted timing, for the nets that the round
# routes again after its timing. The check after the round reads its
# result one corner to a session and mends what they moved.
set setup_margin 0.15
set hold_margin  0.06
set slew_margin  10
set cap_margin   10

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

set spef_tag [expr {$mend_list eq "" ? "routed" : "check"}]
proc read_parasitics {} {
  foreach corner {slow fast} {
    set path $::spef_dir/${::spef_tag}_$corner.spef
    if {![file readable $path]} {
      error "eco: $path is missing, run eco_extract.tcl first"
    }
    read_spef -corner $corner $path
  }
}
read_parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_parasitics

proc eco_figures {tag} {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  puts [format "eco: %-6s setup %+.3f ns, hold %+.3f ns, slew violators %d, capacitance violators %d" \
          $tag $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

# ============================================================================
# Clock balance
# ============================================================================

# The axi_clk chain was sized on placement estimates (clock.tcl). It is
# trimmed here on the extracted parasitics of both corners, before the
# timing repair, which then sees the trimmed clocks. The swaps keep each
# cell's footprint and pins, so no chain cell moves and no chain wire is
# routed again.
# The core_clk branches are trimmed first (branches.tcl), since the
# axi_clk balance is measured against the core_clk registers.
source $::env(LEVEL_DIR)/partition_clock.tcl
source $::env(LEVEL_DIR)/branches.tcl
if {$mend_list eq "" || [lsearch -glob $mend_items "trim skew *"] >= 0} {
  branches::trim
}
source $::env(LEVEL_DIR)/balance.tcl
balance::check_footprint
set balance_changes {}
if {$mend_list eq "" || [lsearch -glob $mend_items "trim *"] >= 0} {
  set balance_pins [balance::crossing_pins]
  set balance_changes [balance::trim $balance_pins [balance::sdc_derates $::env(TOP_SDC)] 1]
  lassign [balance::offsets $balance_pins [balance::sdc_derates $::env(TOP_SDC)]] balance_fast balance_slow
  puts [format "eco: %d chain cells swapped, axi_clk less core_clk %+.3f ns fast, %+.3f ns slow" \
          [llength $balance_changes] $balance_fast $balance_slow]
}

# Each cell's master, place and pin connections before repair, to find
# what changed (repair also swaps the pins of commutative inputs).
proc eco_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_state $inst]
}

lassign [eco_figures before] setup hold slew cap
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

# A hold line holds the slack and then the pin's full name, which may hold
# escaped brackets.
set mend_pins {}
foreach item $mend_items {
  set fields [split $item " "]
  if {[lindex $fields 0] eq "hold"} {
    lappend mend_pins [join [lrange $fields 2 end] " "]
  }
}
set mend_pins [lsort -unique $mend_pins]
if {$mend_list ne "" && ![llength $mend_pins]} {
  puts "eco: mend with the trims alone, the routed database is written with [llength $balance_changes] chain swaps"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
if {$mend_list eq "" && $setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0} {
  puts "eco: nothing to repair, the routed database is written with [llength $balance_changes] chain swaps"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ============================================================================
# Repair
# ============================================================================

# With the flow's trunk routing the trunks keep their wires through the
# round, so each is kept with its minimum-area patches first, and written
# back before it is held for the round's detailed route.
set trunk_route [expr {[info exists ::env(TRUNK_ROUTE)] && $::env(TRUNK_ROUTE) eq "1"}]
set kept_trunks {}
if {$trunk_route} {
  set clock_ports [trunk::clock_ports]
  set kept_trunks [trunk::nets $clock_ports]
  foreach net $kept_trunks {
    trunk::save_wire $net
  }
}

remove_fillers
global_route -start_incremental

if {$mend_list eq ""} {
  if {$slew > 0 || $cap > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint -verbose
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -match_cell_footprint -verbose
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_buffer_removal -match_cell_footprint -verbose
  }
}

# Hold repair leaves a few endpoints under its margin (RSZ-0064): in run
# t33 u_rank/cell_sum_e[182] stayed 0.022 ns under it and signed off at
# +0.021 ns. Each such data pin gets a delay cell of its own, beside its
# register, where the pin's setup slack keeps the setup margin with the
# cell's slow delay added.
# In a mend, the pins are those that the check listed, and the check has
# judged their setup room on its own timing.
set mend_master sg13g2_dlygate4sd1_1
set mend_delay  0.25
set mend_prefix [expr {$mend_list eq "" ? "hold_mend" : "check_mend_$mend_round"}]
set mended {}
if {$mend_list eq ""} {
  set candidates [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
} else {
  set candidates [lmap name $mend_pins {get_pins $name}]
}
foreach pin $candidates {
  if {[catch {get_property $pin lib_pin_name} name] || $name ni {D SCD}} {
    if {$mend_list ne ""} {
      error "eco: [get_full_name $pin] is listed for a mend but is no register data pin"
    }
    continue
  }
  if {$mend_list eq "" && [get_property $pin slack_max] < $setup_margin + $mend_delay} {
    puts "eco: [get_full_name $pin] left under the hold margin, no setup room for a delay cell"
    continue
  }
  set register [sta::sta_to_db_inst [$pin instance]]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell $mend_master -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${mend_prefix}_[llength $mended] -net_name ${mend_prefix}_net_[llength $mended]
  lappend mended [get_full_name $pin]
}
puts "eco: [llength $mended] data pins under the hold margin after repair given a delay cell each"
eco_figures mended

# Only new and resized cells move: every other cell is locked while they
# are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Antenna diodes that detailed route put against padded cells already
# break the padding check on the routed database (the rule report counts
# them), so the check's verdict is printed here and judged by the rule
# report.
if {[catch {check_placement -verbose} message]} {
  puts "eco: placement check after repair: $message"
}

# Nets whose pins changed: those of every new, resized, moved or rewired
# cell, before and after repair. Their wires are removed; every other wire
# stays as it was timed.
set changed [dict create]
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [eco_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr touched
  set names [lindex $now end]
  if {[dict exists $before $name]} {
    lappend names {*}[lindex [dict get $before $name] end]
  }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed $net_name $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: $touched new, resized, moved or rewired cells; wires of [dict size $changed] nets removed"

# ============================================================================
# Routing, antennas, fill
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]

# Only the changed nets are routed. With the partitions' pins and the ports
# off the top's tracks, detailed route refused the stored wires there
# (DRT-1010, 47 nets in runs t12 and t13), and the round routed the whole
# top again, which lost the setup margin of the repair (run t22: +0.10 ns
# at this round's extraction, -0.102 ns at sign-off); the floorplan now
# puts every pin on a track. A detailed route that stops, there or on a
# pin without an access point (DRT-1231), falls back to removing every
# signal wire and routing the whole top again along its global routes.
#
# With the flow's trunk routing (TRUNK_ROUTE=1) the trunks that the round
# did not change keep the routes of their own step (trunk_step.tcl), held
# as special wires with their pins taken off them (trunk::detach) until the
# antennas are repaired, since detailed route also moves neighbouring
# wires. Detailed route then takes its access points from pin_access, as
# after global route: computing its own, it reached the partitions' clock
# pins sideways on Metal5 (DRT-1010, run t19).
proc eco_route_all {} {
  global block route_args trunk_route
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: fallback, wires of $removed nets removed, the top is routed again"
  eco_route
}
proc eco_route {} {
  global route_args trunk_route
  if {$trunk_route} {
    pin_access
    detailed_route {*}$route_args -no_pin_access
  } else {
    detailed_route {*}$route_args
  }
}
set detached {}
if {$trunk_route} {
  # The trunks that the round did not change get their kept wires back and
  # are held; a changed one is routed again with the other nets. Without
  # the kept wires, run t20 signed off with 1,599 minimum-area markers on
  # Metal2 and Metal3 at the trunks' via stacks.
  set held {}
  foreach net $kept_trunks {
    if {[dict exists $changed [$net getName]]} {
      odb::dbProperty_destroy [odb::dbStringProperty_find $net trunk_wire]
      continue
    }
    trunk::restore_wire $net
    lappend held $net
  }
  set detached [trunk::detach $held]
  puts "eco: [llength $held] trunks held, [llength $detached] of their pins taken off"
}
if {[catch {eco_route} message]} {
  puts "eco: detailed route of the [dict size $changed] changed nets stopped: $message"
  eco_route_all
} else {
  puts "eco: the [dict size $changed] changed nets routed, every other wire kept"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  trunk::repair_antennas_locked [trunk::detached_cells $detached]
  eco_route
  incr rounds
}
if {[llength $detached]} {
  puts "eco: [trunk::attach $detached] trunks released to plain wires"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} {
  error "eco: the database has unrouted nets after the ECO"
}

# The result is timed by the final stage's report and by sign-off. Timed
# again in this session, with parasitics extracted and read a second time,
# run t12's top read setup -1.349 ns where a session of its own read
# -0.062 ns, so it is not timed again here.
puts "eco: $antennas nets over the antenna ratio after $rounds repair rounds"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
