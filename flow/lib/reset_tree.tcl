# ============================================================================
# reset_tree.tcl : strong drivers on the long nets of a reset tree
# ============================================================================

# Repair at global route times setup, not recovery, so it left the reset
# trees' long nets as placement repair drew them. In run q29 a reset
# buffer drove 246 fF across two lane channels where q27's repair had put
# a repeater (0.446 ns of recovery slack lost), and in t34 the top's reset
# trunk ran 1,339 um beside a data net. Every buffer of a reset tree whose
# net spans more than reach_um becomes sg13g2_buf_16, and is legalized.

namespace eval reset_tree {}

proc reset_tree::strengthen {net reach_um} {
  set first [$net getName]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pending [list $net]
  set seen [dict create]
  set resized 0
  set nets 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    incr nets
    set xs {}
    set ys {}
    set driver "NULL"
    foreach pin [$net getITerms] {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        continue
      }
      set load [$pin getInst]
      if {[[$load getMaster] isBlock]} continue
      set cell [get_lib_cells -quiet */[[$load getMaster] getName]]
      if {$cell ne "" && [get_property [lindex $cell 0] is_buffer]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$driver eq "NULL" || [llength $xs] < 2} continue
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set master [[$driver getMaster] getName]
    if {$span > $reach_um && [string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"
        && ![$driver isDoNotTouch]} {
      replace_cell [get_cells [$driver getName]] sg13g2_buf_16
      incr resized
    }
  }
  if {$resized} {
    detailed_placement
  }
  estimate_parasitics -placement
  puts "reset_tree: $resized of $nets nets from $first given an sg13g2_buf_16"
}

# the net at the head of the buffers that lead to a pin
proc reset_tree::root {pin} {
  set net [$pin getNet]
  while {1} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
    if {$cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
