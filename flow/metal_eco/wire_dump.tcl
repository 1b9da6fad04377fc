# ============================================================================
# wire_dump.tcl : every wire shape and cell of a database
# ============================================================================

# usage: openroad -exit wire_dump.tcl, with DUMP_DATABASE and DUMP_OUT set
#
# One line a shape or cell, sorted, for wire_compare.tcl:
#   W net layer x1 y1 x2 y2    wire segment
#   V net via top x y          via of a wire (top layer), lower left corner
#   P net layer x1 y1 x2 y2    minimum-area patch of a wire
#   S net layer x1 y1 x2 y2    special wire box (via name for a via)
#   C cell master x y orient status

read_db $::env(DUMP_DATABASE)
set block [ord::get_db_block]
set lines {}

foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend lines "V $name [$via getName] [[$via getTopLayer] getName] [$shape xMin] [$shape yMin]"
        } else {
          lappend lines "W $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    # patches, which the path iterator leaves out
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $::odb::dbWireDecoder_RECT} {
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
        lappend lines "P $name [[$decoder getLayer] getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend lines "S $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

foreach inst [$block getInsts] {
  lappend lines "C [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
}

set channel [open $::env(DUMP_OUT) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "wire_dump: [llength $lines] lines from $::env(DUMP_DATABASE)"
