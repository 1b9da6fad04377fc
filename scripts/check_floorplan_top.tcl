# ============================================================================
# check_floorplan_top.tcl : placed top against its floorplan targets
# ============================================================================

# usage: openroad -exit check_floorplan_top.tcl, with DATABASE set

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

# ============================================================================
# Targets
# ============================================================================

set partition_master tcc_quadrant
set partition_count  4
set channel_max_um   30.0
set supply_layer     TopMetal1
set reserve_every    4
set sides {
  dig_       S
  ser_       N
  s_axi_     W
  core_clk   W
  axi_clk    W
  core_rst_n W
  axi_rst_n  W
  scan_      W
  test_mode  W
}

# ============================================================================
# Database
# ============================================================================

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  error "check_floorplan_top: no readable database in DATABASE"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_floorplan_top: $::env(DATABASE) holds no block"
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# ============================================================================
# Partition row
# ============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] == $partition_count} {
  pass "$partition_count instances of $partition_master: [join [lmap inst $partitions {$inst getName}] {, }]"
} else {
  fail "[llength $partitions] instances of $partition_master, not $partition_count"
}

# TopMetal1 track pitch from the kit's technology LEF, whose pitch the
# reserved tracks follow (the flow platform's copy gives another)
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {![file readable $tech_lef]} {
  error "check_floorplan_top: $tech_lef is not readable"
}
set file [open $tech_lef r]
set lef [read $file]
close $file
if {![regexp "LAYER $supply_layer\\s.*?PITCH\\s+(\\S+)\\s*;" $lef -> track_pitch]} {
  error "check_floorplan_top: no pitch for $supply_layer in $tech_lef"
}
set period [expr {round($reserve_every * $track_pitch * $dbu)}]
pass "reserved $supply_layer period [um $period] um, $reserve_every x $track_pitch um from $tech_lef"

set previous ""
set row_y ""
foreach inst $partitions {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    pass "$name unrotated"
  } else {
    fail "$name has orientation [$inst getOrient], not R0"
  }
  if {[expr {([$box xMin] - [$die xMin]) % $period}] == 0} {
    pass "$name west edge at [um [$box xMin]] um, on the reserved $supply_layer period of [um $period] um"
  } else {
    fail "$name west edge at [um [$box xMin]] um is off the reserved $supply_layer period of [um $period] um"
  }
  if {$row_y eq ""} {
    set row_y [$box yMin]
  } elseif {[$box yMin] != $row_y} {
    fail "$name stands at y [um [$box yMin]] um, out of the row at [um $row_y] um"
  }
  if {$previous ne ""} {
    set last [$previous getBBox]
    set channel [expr {[$box xMin] - [$last xMax]}]
    set pitch [expr {[$box xMin] - [$last xMin]}]
    if {$channel <= 0} {
      fail "$name is not east of [$previous getName]"
    } elseif {$channel > round($channel_max_um * $dbu)} {
      fail "channel [$previous getName] to $name is [um $channel] um, over $channel_max_um um"
    } else {
      pass "channel [$previous getName] to $name is [um $channel] um"
    }
    if {$pitch % $period == 0} {
      pass "pitch [$previous getName] to $name is [um $pitch] um, [expr {$pitch / $period}] x [um $period] um"
    } else {
      fail "pitch [$previous getName] to $name is [um $pitch] um, not a multiple of [um $period] um"
    }
  }
  set previous $inst
}

# ============================================================================
# South margin and strip
# ============================================================================

if {[llength $partitions]} {
  set low  [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMin}]] 0]
  set high [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMax}]] end]
  set south_rows 0
  set strip_rows 0
  set strip_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $low} {
      incr south_rows
    } elseif {[$box yMin] >= $high} {
      incr strip_rows
      set strip_width [expr {max($strip_width, [$box dx])}]
    } else {
      fail "row [$row getName] lies beside the partitions"
    }
  }
  if {$south_rows > 0} {
    pass "south margin of $south_rows rows under the partitions"
  } else {
    fail "no south margin under the partitions"
  }
  if {$strip_rows > 0 && $strip_width >= [$core dx] * 0.95} {
    pass "strip of $strip_rows rows on the north, [um $strip_width] um wide"
  } else {
    fail "no strip across the north: $strip_rows rows, [um $strip_width] um wide"
  }
}

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box yMax] >= [$die yMax]} { return N }
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  return inside
}

set counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {prefix side} $sides {
    if {[string match $prefix* $name]} {
      set want $side
      set group $prefix
      break
    }
  }
  if {$want eq ""} {
    fail "port $name has no target side"
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set side [pin_side $bterm $die]
  if {$side ne $want} {
    fail "port $name on side $side, not $want"
    continue
  }
  dict incr counts $group

  set box [$bterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^dig_q(\d+)_} $name -> quadrant]} {
    set partition [lindex $partitions $quadrant]
    if {$partition eq "" || $centre < [[$partition getBBox] xMin] || $centre > [[$partition getBBox] xMax]} {
      fail "port $name at x [um $centre] um is not under partition $quadrant"
    }
  }
  if {$group eq "ser_"} {
    lappend frame_x $centre
  }
}
if {[info exists frame_x]} {
  set frame_x [lsort -integer $frame_x]
  set frame_middle [expr {([lindex $frame_x 0] + [lindex $frame_x end]) / 2}]
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs($frame_middle - $die_middle) <= [$die dx] / 20} {
    pass "frame pins centred at [um $frame_middle] um, die middle [um $die_middle] um"
  } else {
    fail "frame pins centred at [um $frame_middle] um, away from the die middle at [um $die_middle] um"
  }
}
foreach {prefix side} $sides {
  if {[dict exists $counts $prefix]} {
    pass "[dict get $counts $prefix] ports $prefix* on side $side"
  } else {
    fail "no port $prefix* on side $side"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_floorplan_top: [llength $failures] failures"
  exit 1
}
puts "check_floorplan_top: all targets met"
