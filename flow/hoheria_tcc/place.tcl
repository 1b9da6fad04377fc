# ============================================================================
# place.tcl : top scan chains and groups after global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Spare groups: one row of groups at the middle of the strip's rows, with
# flip-flops on core_clk, and axi_clk ones as well where axi_clk registers
# lie within reach, and one row in the south port rows, gates only. The
# axi_clk reach is taken 40 um wider than the specification's 200 um,
# because legalization still moves the registers.
proc top_spare_groups {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set south [$core yMax]
  set top [$core yMin]
  foreach inst [partition_instances $::top_partition] {
    set south [expr {min($south, [[$inst getBBox] yMin])}]
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
  set north [$core yMax]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $top} {
      set north [expr {min($north, [[$row getBBox] yMin])}]
    }
  }
  set core_root [[$block findBTerm core_clk] getNet]
  set axi_root  [[$block findBTerm axi_clk] getNet]
  set axi_registers {}
  foreach pin [$axi_root getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK"} {
      lappend axi_registers [[$pin getInst] getLocation]
    }
  }
  set reach [micron_to_dbu 240.0]

  set groups {}
  set index 0
  foreach centre [spare_grid [list [$core xMin] $north [$core xMax] [$core yMax]] 29 1] {
    set clocks [list [list core $core_root]]
    lassign $centre x y
    set cx [micron_to_dbu $x]
    set cy [micron_to_dbu $y]
    foreach location $axi_registers {
      lassign $location ax ay
      if {abs($ax - $cx) + abs($ay - $cy) <= $reach} {
        lappend clocks [list axi $axi_root]
        break
      }
    }
    lappend groups [list [format n%02d $index] $x $y $clocks]
    incr index
  }
  set index 0
  foreach centre [spare_grid [list [$core xMin] [$core yMin] [$core xMax] $south] 13 1] {
    lappend groups [list [format s%02d $index] {*}$centre {}]
    incr index
  }
  return $groups
}

spare_build top [top_spare_groups]

# Chains are ordered by location once the cells have places. Each clock
# has chains of its own, so no chain crosses between core_clk and axi_clk.
set lengths [stitch_top_chains $::top_scan_chains $::top_reset_ports]
puts "place: scan chains of [join $lengths { and }] flip-flops"

# The regions guide global placement only. The legalizer stops on a group
# together with cell padding (signal 11 in its padding check), so they are
# removed once the cells have places and every cell stays near its own.
set block [ord::get_db_block]
set removed [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "place: $removed placement regions removed after global placement"

# ============================================================================
# Partition output buffers
# ============================================================================

# A partition output drives the top through its view's output cell alone.
# Repair left such nets unbuffered across the strip, up to 427 fF and
# 2.757 ns of slew against 2.507 ns (cfg_rdata[63] from u_quadrant1 to
# u_regfile, run t10), so each output whose loads lie over 100 um away gets
# a buffer at its pin, and repair sizes and buffers the net from there.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::top_partition} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach sink [$net getITerms] {
      if {$sink eq $pin} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > 100 * $dbu} {
        set far 1
      }
    }
    if {!$far} continue
    set top_net [get_nets -quiet [$net getName]]
    if {[llength $top_net] != 1} {
      error "place: partition output net [$net getName] not found by the timer"
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $top_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name partition_output_$buffered -net_name partition_output_net_$buffered
    incr buffered
  }
}
puts "place: $buffered partition outputs buffered at their pins"

# ============================================================================
# Output port buffers
# ============================================================================

# Each output port's buffer is put beside its pin, so that every port net
# is short. In run t37 global routing detoured the net from output606,
# placed at the formatter 370 um from its port, around a congested row at
# the north edge, and repair at global route buffered the detour 950 um
# east of the port: the port net carried 0.57 pF, which a Liberty view
# lumps at the pin, and the hand-off view's clock-to-output arc of
# ser_frame[79] read 27 ps (1.08%) under the routed top at the fast corner.
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set drivers [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  if {![string match output* [$inst getName]] || [$inst isFixed]} continue
  set box  [$port getBBox]
  set cell [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$cell getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$cell getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place: $moved output port buffers put beside their ports"

estimate_parasitics -placement
