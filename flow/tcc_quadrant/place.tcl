# ============================================================================
# place.tcl : scan chains and supplies during placement
# ============================================================================

source [file dirname [info script]]/channel.tcl

# Chains are stitched once, after global placement, and ordered by location
# so that each link is short. The stripes are about five rows high, and the
# bands end at the memories' edges.
set stitched 0
foreach inst [scan_flops] {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  set block [ord::get_db_block]

  # Lane channels. The blockages that kept global placement out of them
  # are lifted, and each lane's interface cells are placed and locked in
  # its channel by pack_channels, nearest the memory pins they serve.
  foreach channel [lane_channels] {
    lassign $channel lane x1 y1 x2 y2
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
  pack_channels

  set edges [list [[$block getCoreArea] yMin] [[$block getCoreArea] yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  set lengths [scan_stitch $::quadrant_scan_in $::quadrant_scan_out 20.0 [lsort -integer $edges]]
  puts "place: scan chains of [join $lengths { and }] flip-flops"

  # Each scan port gets a buffer of its own, placed just east of the
  # corridor, so that no port meets a flip-flop directly.
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set x [expr {[[$block getCoreArea] xMin] + [micron_to_dbu [expr {$::quadrant_corridor_um + 1.0}]]}]
  set index 0
  foreach name [concat $::quadrant_scan_in $::quadrant_scan_out] {
    set port  [$block findBTerm $name]
    set outer [$port getNet]
    set inner [odb::dbNet_create $block scan_port_$index]
    set buffer [odb::dbInst_create $block $master scan_port_buffer_$index]
    foreach pin [$outer getITerms] {
      $pin disconnect
      $pin connect $inner
    }
    set input [expr {[$port getIoType] eq "INPUT"}]
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect [expr {$input ? $outer : $inner}]
      } elseif {[$pin isOutputSignal]} {
        $pin connect [expr {$input ? $inner : $outer}]
      }
    }
    $buffer setLocation $x [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement
}

# Legalization after repair can push a few logic cells of the neighbouring
# logic into a channel; clear_channels moves them out for good.
if {$stitched} {
  clear_channels
}

# Buffers that repair has added take their supplies from the stored rules.
global_connect
