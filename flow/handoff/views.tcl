# ============================================================================
# views.tcl : hand-off views of one routed level at one corner
# ============================================================================

# usage: openroad -exit views.tcl, with LEVEL, CORNER, DATABASE, LIBS, SDC,
# RULES, RULES_DIR, OUT and WORK set; at the top also PARTITION,
# PARTITION_LEF and TECH_LEF

set level  $::env(LEVEL)
set corner $::env(CORNER)
set out    $::env(OUT)
set work   $::env(WORK)

set inputs [concat $::env(LIBS) [list $::env(DATABASE) $::env(SDC) $::env(RULES) $::env(RULES_DIR)/rules.tcl]]
if {[info exists ::env(PARTITION_LEF)]} {
  lappend inputs $::env(PARTITION_LEF) $::env(TECH_LEF)
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "views: $path is missing or empty"
  }
}
file mkdir $out $work

# Only this corner's libraries are loaded. With several corners in one
# session every view gets the slow clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "views: $::env(DATABASE) does not hold $level"
}

# ============================================================================
# Partition abstract
# ============================================================================

# The top's database holds the partition abstract that the top was routed
# with. The partition's hand-off LEF must match it in size and in every pin
# shape, or the top's views would describe another partition. Pins are only
# told apart as supply or signal, because the top's database marks the
# partition's clock pin CLOCK where the LEF says SIGNAL.
proc master_shapes {master} {
  set shapes [list size [$master getWidth] [$master getHeight]]
  foreach term [$master getMTerms] {
    set use [expr {[$term getSigType] in {POWER GROUND} ? [$term getSigType] : "SIGNAL"}]
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$term getName] [$term getIoType] $use [lsort $boxes]]
  }
  return [lsort $shapes]
}

if {[info exists ::env(PARTITION_LEF)]} {
  set placed [[ord::get_db] findMaster $::env(PARTITION)]
  if {$placed eq "NULL"} {
    error "views: $level holds no master $::env(PARTITION)"
  }
  set scratch [odb::dbDatabase_create]
  odb::read_lef $scratch $::env(TECH_LEF)
  odb::read_lef $scratch $::env(PARTITION_LEF)
  set handed [$scratch findMaster $::env(PARTITION)]
  if {$handed eq "NULL"} {
    error "views: $::env(PARTITION_LEF) holds no macro $::env(PARTITION)"
  }
  set differ {}
  foreach item [master_shapes $placed] other [master_shapes $handed] {
    if {$item ne $other} {
      lappend differ "  routed: $item\n  hand-off: $other"
    }
  }
  if {[llength $differ]} {
    error "views: $::env(PARTITION_LEF) differs from the partition in $level:\n[join [lrange $differ 0 4] \n]"
  }
  odb::dbDatabase_destroy $scratch
  puts "views: $::env(PARTITION_LEF) matches the partition abstract of $level"
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules are nominal. Capacitance is scaled to the
# corner as the flow's partition views and sign-off do.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef  $out/${level}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $spef
read_spef $spef

# ============================================================================
# Constraints
# ============================================================================

# Driving cells and output loads are left out. A driving cell on the clock
# port would be counted into every arc. write_timing_model sets the output
# loads aside, but with the SPEF read first, as here, the loads stayed in
# its clock-to-output arrivals, and each arc would carry the 20 fF twice
# once a user of the model adds its own load.
foreach command {set_driving_cell set_load} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_skipped $command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "views: wrote $out/${level}_$corner.lib"

# ============================================================================
# Corner-free views
# ============================================================================

# LEF, netlists, pin order and the port connections for the antenna values
# are written once, in the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/${level}_abstract.lef

  # netlists without fill cells
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $out/$level.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/${level}_pg.v

  # pin order
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows [dict create N {} S {} E {} W {} none {}]
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach pin [$port getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "views: port [$port getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] == [$die yMax]} {
      set edge N
      set along $x
    } elseif {[$box yMin] == [$die yMin]} {
      set edge S
      set along $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge W
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge E
      set along $y
    } else {
      set edge none
      set along $x
    }
    dict lappend rows $edge [list $along [$port getName] [[$box getTechLayer] getName] $x $y]
  }
  set file [open $out/${level}_pins.txt w]
  puts $file "# $level pins from $::env(DATABASE)"
  puts $file "# die [expr {[$die xMax] / double($dbu)}] x [expr {[$die yMax] / double($dbu)}] um,\
    north and south edges west to east, east and west edges south to north"
  puts $file [format "%-24s %-5s %6s %-10s %12s %12s" pin edge order layer x y]
  foreach edge {N S E W none} {
    set order 0
    foreach row [lsort -real -index 0 [dict get $rows $edge]] {
      lassign $row along name layer x y
      puts $file [format "%-24s %-5s %6d %-10s %12.3f %12.3f" $name $edge $order $layer $x $y]
      incr order
    }
  }
  close $file

  # pins on each port's net, for the antenna values
  source [file join [file dirname [file normalize [info script]]] .. lib pins.tcl]
  write_port_pins $work/${level}_ports.txt

  # placed macros, for the merged GDS
  set file [open $work/${level}_macros.txt w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
  }
  close $file
  puts "views: wrote the LEF abstract, netlists and pin order of $level"
}

# ============================================================================
# Reserved channels
# ============================================================================

# A rule's tracks count from the die of its own level, or from each placed
# instance of that level here. Each channel is the keep-out of a
# minimum-width wire on both sides of a track's centre line, clipped to the
# area, and is cut from the abstract's obstructions after the antenna step.
if {$corner eq "slow"} {
  source [file join [file dirname [file normalize [info script]]] .. lib rules.tcl]
  load_rules
  set die [$block getDieArea]
  set tech [$block getTech]

  # The abstract keeps the database's coordinates, and a macro's origin is
  # its lower-left corner, so the die must start at the origin.
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views: the die of $level starts at ([$die xMin] [$die yMin]), not at the origin"
  }

  # Partition shapes were checked against this level's rules from the
  # partition's own origin, so each instance must stand on their period.
  set rule_levels {}
  dict for {layer rule} $::rules::reserved {
    lappend rule_levels [dict get $rule level]
  }
  dict for {layer rule} $::rules::reserved {
    if {[dict get $rule level] ne $level} continue
    set period [micron_to_dbu [dict get $rule period]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $rule_levels} continue
      lassign [$inst getOrigin] x y
      set shift [expr {[dict get $rule direction] eq "horizontal" ? $y - [$die yMin] : $x - [$die xMin]}]
      if {$shift % $period != 0} {
        error "views: [$inst getName] stands [expr {$shift / double([$block getDbUnitsPerMicron])}] um from\
          the die edge, which is not a multiple of the $layer period of [dict get $rule period] um"
      }
    }
  }

  set file [open $work/${level}_channels.txt w]
  puts $file "# reserved channels of $level from $::env(RULES_DIR)/rules.tcl, in DBU"
  puts $file [join {layer area direction centre x1 y1 x2 y2} \t]
  dict for {layer rule} $::rules::reserved {
    set areas {}
    if {[dict get $rule level] eq $level} {
      lappend areas [list $level [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $rule level]} continue
      if {[$inst getOrient] ne "R0"} {
        error "views: [$inst getName] has orientation [$inst getOrient], its $layer tracks are not mapped"
      }
      set box [$inst getBBox]
      lappend areas [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set direction [dict get $rule direction]
    set keep      [reserved_keepout $rule [[$tech findLayer $layer] getWidth]]
    set period    [micron_to_dbu [dict get $rule period]]
    set count     0
    foreach area $areas {
      lassign $area name x1 y1 x2 y2
      if {$direction eq "horizontal"} {
        set low $y1
        set high $y2
      } else {
        set low $x1
        set high $x2
      }
      set first  [expr {$low + [micron_to_dbu [dict get $rule offset]]}]
      set centre [expr {$first + int(floor(double($low - $keep - $first) / $period)) * $period}]
      for {} {$centre - $keep < $high} {incr centre $period} {
        if {$centre + $keep <= $low} continue
        set bottom [expr {max($low, $centre - $keep)}]
        set top    [expr {min($high, $centre + $keep)}]
        if {$direction eq "horizontal"} {
          puts $file [join [list $layer $name $direction $centre $x1 $bottom $x2 $top] \t]
        } else {
          puts $file [join [list $layer $name $direction $centre $bottom $y1 $top $y2] \t]
        }
        incr count
      }
    }
    puts "views: $count reserved $layer channels over [llength $areas] areas of $level"
  }
  close $file
}
