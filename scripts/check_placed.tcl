# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed level
# ============================================================================

# usage: openroad -exit check_placed.tcl, with DATABASE, LEVEL, PROJECT_DIR,
# FLOW_HOME and SIGNOFF_MODE (func or shift) set

set level    $::env(LEVEL)
set mode     $::env(SIGNOFF_MODE)
set project  $::env(PROJECT_DIR)
set database $::env(DATABASE)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# ============================================================================
# Design
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
if {![file exists $database]} {
  error "check_placed: $database is missing"
}
read_db $database
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# A query in the SDC that matches nothing stops the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $project/constraints/$level.sdc

# check_setup returns 1 when it finds nothing: unclocked registers, missing
# port delays, unconstrained endpoints, loops
if {[check_setup -verbose]} {
  puts "check_setup: mode $mode clean"
} else {
  fail "check_setup reports problems in mode $mode"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins have no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "check_power_grid [$net getName]: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures in $database"
  exit 1
}
puts "check_placed: $level passes in mode $mode ([llength $macros] macros)"
