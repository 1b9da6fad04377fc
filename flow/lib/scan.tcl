# ============================================================================
# scan.tcl : scan flip-flop swap and chain stitching by location
# ============================================================================

# Swap every flip-flop for its scan twin and tie its scan enable to the
# enable port. On this kit scan_replace must run before the power grid.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [$block findBTerm $enable_port]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    error "scan_swap: port $enable_port has no net"
  }
  scan_replace
  set count 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    $pin connect [$enable getNet]
    incr count
  }
  return $count
}

# Flip-flops that are not scan flip-flops, by their timing model. Memories
# have registers of their own and are left out.
proc plain_flops {} {
  set plain {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCE] eq "NULL"} {
      lappend plain [$inst getName]
    }
  }
  return $plain
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc output_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin_name"]
    $pin connect $net
  }
  return [$pin getNet]
}

# Remove a net that only a tie cell still drives, with the tie cell.
proc remove_tied_net {net} {
  set ties {}
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![string match *tie* [$master getName]]} {
      return
    }
    lappend ties [$pin getInst]
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Stitch the scan flip-flops band by band, south first. The band edges
# (DBU, south to north) are the memories' south and north edges, so that
# no link has to pass over a memory. Each band is cut into an even number
# of stripes about stripe_um high, run west and east by turns from the
# east end, so that every band is entered and left at its east end. Chains
# change at the band edge nearest an even share. The first flip-flop of
# chain c reads in_ports c, and its last drives out_ports c in place of
# the tie that the RTL left there.
proc scan_stitch {in_ports out_ports stripe_um edges} {
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  set stripe [micron_to_dbu $stripe_um]

  # flip-flops of each band in stitch order
  set bands {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend bands [list $low $high [expr {2 * max(1, int(ceil(double($high - $low) / (2 * $stripe))))}] {}]
  }
  set total 0
  foreach inst [scan_flops] {
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    set found -1
    for {set index 0} {$index < [llength $bands]} {incr index} {
      lassign [lindex $bands $index] low high
      if {$y >= $low && ($y < $high || $index == [llength $bands] - 1)} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      error "scan_stitch: [$inst getName] lies outside the bands"
    }
    lassign [lindex $bands $found] low high stripes entries
    set row [expr {min($stripes - 1, ($y - $low) * $stripes / ($high - $low))}]
    lappend entries [list $inst $x $row]
    lset bands $found 3 $entries
    incr total
  }
  if {$total < $chains} {
    error "scan_stitch: $total scan flip-flops for $chains chains"
  }

  set ordered_bands {}
  foreach band $bands {
    lassign $band low high stripes entries
    set ordered {}
    for {set row 0} {$row < $stripes} {incr row} {
      set order [expr {$row % 2 ? "-increasing" : "-decreasing"}]
      set in_row [lsearch -all -inline -integer -index 2 $entries $row]
      foreach entry [lsort -integer $order -index 1 $in_row] {
        lappend ordered [lindex $entry 0]
      }
    }
    lappend ordered_bands $ordered
  }

  # band index at which each chain starts
  set prefix {0}
  foreach ordered $ordered_bands {
    lappend prefix [expr {[lindex $prefix end] + [llength $ordered]}]
  }
  set starts {0}
  for {set chain 1} {$chain < $chains} {incr chain} {
    set share [expr {$chain * $total / $chains}]
    set best [expr {[lindex $starts end] + 1}]
    for {set index $best} {$index < [llength $ordered_bands]} {incr index} {
      if {abs([lindex $prefix $index] - $share) < abs([lindex $prefix $best] - $share)} {
        set best $index
      }
    }
    lappend starts $best
  }
  lappend starts [llength $ordered_bands]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered [concat {*}[lrange $ordered_bands [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]]
    if {![llength $ordered]} {
      error "scan_stitch: chain $chain has no flip-flops"
    }

    set in_port [$block findBTerm [lindex $in_ports $chain]]
    set out_port [$block findBTerm [lindex $out_ports $chain]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan_stitch: port [lindex $in_ports $chain] or [lindex $out_ports $chain] is missing"
    }
    if {[$in_port getNet] eq "NULL"} {
      $in_port connect [odb::dbNet_create $block [$in_port getName]]
    }

    set previous [$in_port getNet]
    foreach inst $ordered {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [output_net $inst Q]
    }

    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL"} {
      remove_tied_net $tied
    }
    lappend lengths [llength $ordered]
  }
  return $lengths
}

proc is_buffer {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

# Walk each chain back from its output port, through the buffers that
# repair may have put on a link, and return its length, or fail where it
# breaks.
proc scan_trace {in_ports out_ports} {
  set block [ord::get_db_block]
  set lengths {}
  foreach in_name $in_ports out_name $out_ports {
    set in_net [[$block findBTerm $in_name] getNet]
    set net [[$block findBTerm $out_name] getNet]
    set length 0
    set seen [dict create]
    while {$net ne $in_net} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || [dict exists $seen [$driver getName]]} {
        error "scan_trace: chain $out_name breaks at net [$net getName]"
      }
      dict set seen [$driver getName] 1
      if {[$driver findITerm SCD] ne "NULL"} {
        incr length
        set net [[$driver findITerm SCD] getNet]
      } elseif {[is_buffer [$driver getMaster]]} {
        set net ""
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal]} {
            set net [$pin getNet]
          }
        }
      } else {
        error "scan_trace: chain $out_name passes [$driver getName], which is neither a scan flip-flop nor a buffer"
      }
      if {$net eq "" || $net eq "NULL"} {
        error "scan_trace: chain $out_name breaks at [$driver getName]"
      }
    }
    lappend lengths $length
  }
  return $lengths
}
