# ============================================================================
# eco_check.tcl : routed top timed one corner and mode at a time
# ============================================================================

# usage: openroad -exit eco_check.tcl, with CHECK_CORNER, CHECK_MODE,
# CHECK_DATABASE, CHECK_SPEF, CHECK_LIBS, CHECK_SDC and CHECK_OUT set, and
# for the judging session CHECK_JUDGE, CHECK_FAST and CHECK_MEND

source [file dirname [info script]]/../lib/clock_figures.tcl

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
foreach path [concat $::env(CHECK_LIBS) [list $::env(CHECK_DATABASE) $::env(CHECK_SPEF) $::env(CHECK_SDC)]] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "eco_check: $path is missing or empty"
  }
}

# Bounds of the specification (section 11) with the check's own margins:
# 5 ps on hold, setup and skew, which the round's extraction may still
# read apart from sign-off's.
set hold_bound  0.035
set setup_bound 0.005
set skew_bound  0.495
set axi_bound   0.095
set slew_bound  0.300

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set lines {}
proc record {args} {
  lappend ::lines [join $args " "]
  puts "eco_check: $::corner $::mode: [join $args { }]"
}

# ============================================================================
# Figures
# ============================================================================

record setup [format %.4f [sta::worst_slack -max]]
record hold  [format %.4f [sta::worst_slack -min]]
record electrical [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]

# A miss line holds the slack, the library pin and the pin's full name,
# which may hold spaces and escaped brackets, so it comes last.
if {$corner eq "fast"} {
  foreach path [find_timing_paths -path_delay min -slack_max $hold_bound -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [expr {[catch {get_property $pin lib_pin_name} lib_pin] ? "port" : $lib_pin}]
    record miss [format %.4f [get_property $path slack]] $name [get_full_name $pin]
  }
} elseif {[sta::worst_slack -min] < 0} {
  record miss_slow [format %.4f [sta::worst_slack -min]]
}
if {$mode eq "func"} {
  lassign [clock_figures::crossing_means] axi core
  record axi [format %.4f [expr {[lindex $axi 0] - [lindex $core 0]}]]
}
if {$corner eq "slow" && $mode eq "func"} {
  lassign [dict get [clock_figures::arrivals [get_clocks core_clk]] flops] low high
  record skew [format %.4f [expr {$high - $low}]]
  lassign [lindex [clock_figures::net_slews] 0] clock net slew
  record slew [format %.4f $slew] $net
}

# The setup slack of each pin that missed hold, which tells the mend
# whether a delay cell fits.
if {[info exists ::env(CHECK_FAST)]} {
  foreach file $::env(CHECK_FAST) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "miss *" $line]} {
        set name [join [lrange [split $line " "] 3 end] " "]
        set slack [get_property [get_pins $name] slack_max]
        record room [format %.4f $slack] $name
      }
    }
    close $channel
  }
}

set channel [open $::env(CHECK_OUT) w]
puts $channel [join $lines \n]
close $channel

# ============================================================================
# Verdict
# ============================================================================

# The judging session reads every session's figures. Hold misses with
# setup room for a delay cell are written to the mend list, and so are a
# skew or an axi_clk offset over its bound while trims are left (CHECK_ROUND
# under 2); the list is then mended (exit 3). A miss that sign-off would
# fail and no mend can take stops the flow with what was missed (exit 1).
# A skew, offset or clock net slew still over its bound is printed and
# left to the level figures, which fail on it.
if {![info exists ::env(CHECK_JUDGE)]} {
  exit 0
}
# Each row is the session, the key, two fields and the rest of the line.
set figures {}
foreach file [concat $::env(CHECK_FAST) [list $::env(CHECK_OUT)]] {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line " "]
    lappend figures [list [file rootname [file tail $file]] [lindex $fields 0] [lindex $fields 1] \
                       [lindex $fields 2] [join [lrange $fields 3 end] " "]]
  }
  close $channel
}
set holds [dict create]
set missed {}
foreach row $figures {
  lassign $row session key slack lib_pin name
  if {$key ne "miss"} continue
  if {$lib_pin ni {D SCD}} {
    lappend missed "$session hold at $name ($slack ns), not a register data pin that a delay cell can take"
  } elseif {![dict exists $holds $name] || $slack < [dict get $holds $name]} {
    dict set holds $name $slack
  }
}
set mend {}
set mend_delay 0.25
set round [expr {[info exists ::env(CHECK_ROUND)] ? $::env(CHECK_ROUND) : 0}]
foreach row $figures {
  lassign $row session key value extra rest
  switch $key {
    setup {
      if {$value < $setup_bound} {
        lappend missed "$session setup $value ns, under $setup_bound"
      }
    }
    skew {
      if {$value > $skew_bound} {
        if {$round < 2} {
          lappend mend "trim skew $value"
        } else {
          puts "eco_check: left to the level figures: core_clk register skew $value ns, over $skew_bound"
        }
      }
    }
    axi {
      if {abs($value) > $axi_bound} {
        if {$round < 2} {
          lappend mend "trim axi $value"
        } else {
          puts "eco_check: left to the level figures: $session axi_clk less core_clk $value ns, over $axi_bound"
        }
      }
    }
    slew {
      if {$value > $slew_bound} {
        puts "eco_check: left to the level figures: clock net $extra slew $value ns, over $slew_bound"
      }
    }
    electrical {
      if {$value > 0 || $extra > 0} {
        lappend missed "$session $value slew and $extra capacitance violations"
      }
    }
    miss_slow {
      lappend missed "$session hold $value ns"
    }
    room {
      set name [string trim "$extra $rest"]
      if {![dict exists $holds $name]} continue
      if {$value < $mend_delay + $setup_bound} {
        lappend missed "hold at $name ([dict get $holds $name] ns) with $value ns of setup room, too little for a delay cell"
      } else {
        lappend mend "hold [dict get $holds $name] $name"
      }
    }
  }
}
set channel [open $::env(CHECK_MEND) w]
puts $channel [join $mend \n]
close $channel
foreach line $missed {
  puts "eco_check: missed: $line"
}
if {[llength $missed]} {
  exit 1
}
puts "eco_check: [llength $mend] items to mend"
exit [expr {[llength $mend] ? 3 : 0}]
