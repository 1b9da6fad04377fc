# ============================================================================
# level_figures.tcl : outline, clock and IR figures of one level
# ============================================================================

# usage: openroad -exit level_figures.tcl, with LEVEL, DATABASE, CORNER,
# LIBS, SPEF, SDC, SECTIONS, SIGNOFF_REPORT, LIMITS and OUT set

package require json
source [file dirname [info script]]/../flow/lib/clock_figures.tcl

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set database $::env(DATABASE)
set sections $::env(SECTIONS)
set failures 0
set lines    {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc within {name value text goal tolerance} {
  set result [expr {abs($value - $goal) <= $tolerance ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr ::failures
  }
  say [format "  %-22s %9.3f  %-30s %5.2f +- %-5.2f %s" $name $value $text $goal $tolerance $result]
}

proc at_most {name value text limit} {
  set result [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr ::failures
  }
  say [format "  %-22s %9.3f  %-30s at most %-5.3f %s" $name $value $text $limit $result]
}

proc at_least {name value text limit} {
  set result [expr {$value >= $limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr ::failures
  }
  say [format "  %-22s %9.3f  %-30s at least %-5.3f %s" $name $value $text $limit $result]
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "level_figures: $path is missing or empty"
  }
}

# ============================================================================
# Targets
# ============================================================================

# Utilization counts cell and macro area over the core, as at placement,
# with fill cells left out. Aspect is outline height over width.
set targets [dict create \
  tcc_quadrant [dict create \
    utilization {52.0 2.0} \
    aspect      {1.40 0.05}]]

# ============================================================================
# Design
# ============================================================================

foreach path [concat $::env(LIBS) [list $database $::env(SPEF) $::env(SDC)]] {
  need $path
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um2   [expr {double($dbu) * $dbu}]
say "level $level, corner $corner, [file tail $database]"

# ============================================================================
# Outline and utilization
# ============================================================================

if {"outline" in $sections} {
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set cell_area   0.0
  set macro_area 0.0
  set fill_area   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
  say [format "  %-22s %9.2f x %.2f um" outline [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  say [format "  %-22s %9.2f x %.2f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  say [format "  %-22s %9.0f um2" "cell area" $cell_area]
  say [format "  %-22s %9.0f um2" "macro area" $macro_area]
  say [format "  %-22s %9.0f um2" "fill area, left out" $fill_area]

  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set cells_only  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set aspect      [expr {double([$die dy]) / [$die dx]}]
  set core_aspect [expr {double([$core dy]) / [$core dx]}]
  if {[dict exists $targets $level]} {
    lassign [dict get $targets $level utilization] goal tolerance
    within "utilization %" $utilization "(cells + macros) / core" $goal $tolerance
    lassign [dict get $targets $level aspect] goal tolerance
    within "aspect" $aspect "outline height / width" $goal $tolerance
  } else {
    say [format "  %-22s %9.3f  %s" "utilization %" $utilization "(cells + macros) / core"]
    say [format "  %-22s %9.3f  %s" "aspect" $aspect "outline height / width"]
  }
  say [format "  %-22s %9.3f  %s" "cells only %" $cells_only "cells / (core - macros)"]
  say [format "  %-22s %9.3f  %s" "core aspect" $core_aspect "core height / width"]
}

# ============================================================================
# Clock arrival at the registers
# ============================================================================

if {"clocks" in $sections} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)

  # Flip-flops and macros (memories, or partition copies at the top) are
  # listed apart, because memory clocks are planned ahead of the flops.
  # An arrival is midway between early and late, which leaves the derates
  # out. Insertion is the mean arrival at the flip-flops.
  say "  insertion is the mean arrival, skew is the latest less the earliest"
  set arrivals [dict create]
  say [format "  %-10s %-10s %6s %8s %8s %8s %8s  %s" clock sinks pins "min ns" "max ns" "mean ns" "skew ns" "latest pin"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [clock_figures::arrivals $clock]
    foreach kind {flops macros} {
      if {![dict exists $found $kind]} continue
      lassign [dict get $found $kind] low high mean count latest
      say [format "  %-10s %-10s %6d %8.3f %8.3f %8.3f %8.3f  %s" $name $kind $count \
             $low $high $mean [expr {$high - $low}] $latest]
      dict set arrivals $name $kind [list $low $high $mean]
    }
  }

  # The flip-flops of each clock, spares included, lie within 0.5 ns of
  # each other at the slow corner.
  if {$corner eq "slow"} {
    dict for {name kinds} $arrivals {
      lassign [dict get $kinds flops] low high
      at_most "$name skew" [expr {$high - $low}] "flops, latest less earliest, ns" 0.5
    }
  }

  # Every net of each clock's tree, from the port through buffers,
  # inverters, delay cells and clock gates to the register, gate and macro
  # clock pins, has at most 0.3 ns of slew at each of its load pins at the
  # slow corner. Sign-off's clock slew figure counts register pins only.
  if {$corner eq "slow"} {
    set rows [clock_figures::net_slews]
    set over [lsearch -all -inline -regexp [lmap row $rows {expr {[lindex $row 2] > 0.300 ? $row : ""}}] .]
    foreach row [lrange $over 0 19] {
      puts [format "  clock net over 0.300 ns: %-10s %-48s %.3f ns at %s" {*}$row]
    }
    set worst [lindex $rows 0]
    at_most "clock net slew" [lindex $worst 2] \
      [format "worst of %d nets, ns, %s" [llength $rows] [lindex $worst 1]] 0.300
    say [format "  %-22s %9d  %s" "clock nets over bound" [llength $over] "of [llength $rows] clock tree nets"]
  }

  # At the top, the partitions' clock pins lie within 150 ps of each other
  # at each corner, and at the slow corner neither the latest pin nor the
  # registers' mean arrival is later than at release 1.1.
  if {$level eq "hoheria_tcc"} {
    if {![dict exists $arrivals core_clk macros]} {
      error "level_figures: core_clk reaches no partition clock pin"
    }
    lassign [dict get $arrivals core_clk macros] low high
    at_most "partition pin spread" [expr {$high - $low}] "core_clk, latest less earliest, ns" 0.15
    if {$corner eq "slow"} {
      at_most "latest partition pin" $high "core_clk arrival, ns" 2.736
      at_most "register insertion" [lindex [dict get $arrivals core_clk flops] 2] "core_clk flops, mean arrival, ns" 4.489
    }
  }
}

# ============================================================================
# Balance of the two clocks at the top
# ============================================================================

# The registers that cross between axi_clk and core_clk are those of every
# path from one clock to the other. The mean arrival of the axi_clk ones
# must lie within 0.1 ns of the core_clk ones at each corner.
if {"clocks" in $sections && [llength [get_clocks -quiet axi_clk]] && [llength [get_clocks -quiet core_clk]]} {
  set means [clock_figures::crossing_means]
  foreach clock {axi_clk core_clk} mean $means {
    say [format "  %-22s %9.3f  %-30s" "$clock crossing" [lindex $mean 0] "mean of [lindex $mean 1] registers, ns"]
  }
  set balance [expr {[lindex $means 0 0] - [lindex $means 1 0]}]
  at_most "axi_clk - core_clk" [expr {abs($balance)}] [format "|%+.3f| ns at crossing registers" $balance] 0.10
}

# ============================================================================
# Static IR drop
# ============================================================================

# The figure of the level's sign-off run, which must be of this database.
proc ir_figures {report database} {
  need $report
  set channel [open $report]
  set data [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $data figures ir_drop_pct]} {
    error "level_figures: $report has no ir_drop_pct (ir did not run or failed to run)"
  }
  set digest [lindex [exec sha256sum $database] 0]
  set matched 0
  dict for {path hash} [dict get $data inputs] {
    if {[file tail $path] eq [file tail $database] && $hash eq $digest} {
      set matched 1
    }
  }
  if {!$matched} {
    error "level_figures: $report was not run on $database"
  }
  set rails {}
  foreach item [dict get $data checks ir items] {
    if {[regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
      if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
        error "level_figures: $report: drop of $rail could not be read"
      }
      lappend rails $rail $value
    }
  }
  return [list [dict get $data figures ir_drop_pct] $rails]
}

if {"ir" in $sections} {
  need $::env(LIMITS)
  set channel [open $::env(LIMITS)]
  set limits [read $channel]
  close $channel
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> share]} {
    error "level_figures: $::env(LIMITS) gives no ir_drop_pct"
  }
  lassign [ir_figures $::env(SIGNOFF_REPORT) $database] worst rails
  foreach {rail value} $rails {
    say [format "  %-22s %9.3f  %s" "IR drop $rail %" $value "static, from [file tail [file dirname $::env(SIGNOFF_REPORT)]]"]
  }
  at_most "IR drop worst %" $worst "share of this level" $share


  # The drops of both levels add at the partition's cells.
  if {[info exists ::env(PARTITION_REPORT)] && $::env(PARTITION_REPORT) ne ""} {
    need $::env(PARTITION_REPORT)
    set channel [open $::env(PARTITION_REPORT)]
    set partition [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $partition figures ir_drop_pct]} {
      error "level_figures: $::env(PARTITION_REPORT) has no ir_drop_pct"
    }
    set total [expr {$worst + [dict get $partition figures ir_drop_pct]}]
    say [format "  %-22s %9.3f  %s" "IR drop both levels %" $total "partition worst + top worst"]
  }
}

# ============================================================================
# Hold margin at the top
# ============================================================================

# The top's hold at the fast corner keeps 30 ps over sign-off's bar in
# both modes, as sign-off of this database read it.
if {"hold" in $sections && $level eq "hoheria_tcc"} {
  need $::env(SIGNOFF_REPORT)
  set channel [open $::env(SIGNOFF_REPORT)]
  set data [json::json2dict [read $channel]]
  close $channel
  set digest [lindex [exec sha256sum $database] 0]
  if {$digest ni [dict values [dict get $data inputs]]} {
    error "level_figures: $::env(SIGNOFF_REPORT) was not run on $database"
  }
  foreach mode {func shift} {
    set key hold_slack_${mode}_fast_1p32V_m40C_ns
    if {![dict exists $data figures $key]} {
      error "level_figures: $::env(SIGNOFF_REPORT) has no $key"
    }
    at_least "sign-off hold, $mode" [dict get $data figures $key] "fast corner, worst, ns" 0.030
  }
}

# ============================================================================
# Result
# ============================================================================

set channel [open $::env(OUT) w]
puts $channel [join $lines \n]
close $channel
if {$failures} {
  puts "level figures: $level $corner, $failures outside their targets"
  exit 1
}
puts "level figures: $level $corner, all within their targets"
