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

# Split the scan flip-flops by height into one group a chain, south first,
# and order each group in stripes that run east and west by turns. The
# first flip-flop of chain c reads in_ports c, and its last drives
# out_ports c in place of the tie that the RTL left there.
proc scan_stitch {in_ports out_ports stripe_um} {
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  set stripe [micron_to_dbu $stripe_um]

  set located {}
  foreach inst [scan_flops] {
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 2 [lsort -integer -index 1 $located]]
  set total [llength $located]
  if {$total < $chains} {
    error "scan_stitch: $total scan flip-flops for $chains chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]

    set ordered {}
    set rows [dict create]
    foreach entry [lrange $located $first $last] {
      dict lappend rows [expr {[lindex $entry 2] / $stripe}] $entry
    }
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set order [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $order -index 1 [dict get $rows $row]] {
        lappend ordered [lindex $entry 0]
      }
      incr turn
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
