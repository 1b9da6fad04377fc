# ============================================================================
# clock_figures.tcl : register arrivals, clock net slew, clock balance
# ============================================================================

# Read by the level figures and by the top's ECO check, each in a session
# that holds one corner, so that a pin's early and late arrivals are both
# that corner's.

source [file dirname [info script]]/../hoheria_tcc/balance.tcl

namespace eval clock_figures {}

# An arrival is midway between early and late, which leaves the derates
# out. Flip-flops and macros (memories, or partition copies at the top)
# are kept apart: kind -> {earliest latest mean count latest_pin}.
proc clock_figures::arrivals {clock} {
  set name [get_name $clock]
  set found [dict create flops {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "clock_figures: $name has no arrival at [get_full_name $pin]"
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind [expr {[$master isBlock] ? "macros" : "flops"}]
    dict lappend found $kind [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
  }
  if {![llength [dict get $found flops]]} {
    error "clock_figures: $name reaches no flip-flop"
  }
  set result [dict create]
  foreach kind {flops macros} {
    set sinks [lsort -real -index 0 [dict get $found $kind]]
    if {![llength $sinks]} continue
    set times [lmap sink $sinks {lindex $sink 0}]
    dict set result $kind [list [lindex $times 0] [lindex $times end] \
                             [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] [lindex $sinks end 1]]
  }
  return $result
}

# the worst slew of a pin, rise or fall, late
proc clock_figures::pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "clock_figures: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Every clock tree net, walked from each clock's source ports through every
# cell that passes the clock on (a buffer, an inverter, a delay cell or a
# clock gate) and ending at register and macro pins, with the worst slew
# of its load pins: {clock net slew pin} rows, worst first.
proc clock_figures::net_slews {} {
  set block [ord::get_db_block]
  set rows {}
  foreach clock [all_clocks] {
    set pending {}
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_figures: [get_name $clock] has no port net at [get_full_name $source]"
      }
      lappend pending [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set worst 0.0
      set worst_pin ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [pin_slew $pin]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
        if {$cell eq ""} continue
        set name [$master getName]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] \
              || [string match sg13g2_dlygate* $name] || [string match sg13g2_*lgcp_* $name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      lappend rows [list [get_name $clock] [$net getName] $worst $worst_pin]
    }
  }
  return [lsort -real -decreasing -index 2 $rows]
}

# The registers that cross between axi_clk and core_clk are those that the
# top's chain balance finds (balance::crossing_pins): {mean count} of each
# clock's crossing registers, axi_clk first.
proc clock_figures::crossing_means {} {
  set crossing [balance::crossing_pins]
  set means {}
  foreach clock {axi_clk core_clk} {
    set pins [dict get $crossing $clock]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    lappend means [list [expr {$total / [llength $pins]}] [llength $pins]]
  }
  return $means
}
