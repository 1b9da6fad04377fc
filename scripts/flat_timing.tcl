# ============================================================================
# flat_timing.tcl : top and partitions timed flat, one mode and corner
# ============================================================================

# usage: sta -exit flat_timing.tcl, with SIGNOFF_MODE, CORNER, LIBS, SDC,
# TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST, PARTITION_SPEF, REPORT and ROW set

set mode        $::env(SIGNOFF_MODE)
set corner      $::env(CORNER)
set top         hoheria_tcc
set partition   tcc_quadrant
set development [expr {[info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT) eq "1"}]
set top_spef    [expr {$development ? "" : $::env(TOP_SPEF)}]

# ============================================================================
# Inputs
# ============================================================================

set inputs [concat $::env(LIBS) [list $::env(SDC) $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) \
                                     $::env(PARTITION_SPEF)]]
if {!$development} {
  lappend inputs $top_spef
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat_timing: $path is missing or empty"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)

# Without black boxes a cell or module that has no definition stops the
# link instead of leaving its instance out.
if {![link_design -no_black_boxes $top]} {
  error "flat_timing: $top does not link, see the warnings above"
}

set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {![llength $copies]} {
  error "flat_timing: $top holds no instance of $partition"
}
foreach copy $copies {
  if {![get_property [get_cells $copy] is_hierarchical]} {
    error "flat_timing: $copy is not linked to the netlist of $partition"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# The partition's SPEF names pins of its antenna diodes. The netlists are
# therefore written from the final databases with the diodes kept, and a
# name that the SPEF cannot find shows up below as an unannotated load.
proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach copy $::copies {
    read_spef -path $copy $::env(PARTITION_SPEF)
  }
}

# The region of a pin: a partition copy, or top.
proc region {name} {
  foreach copy $::copies {
    if {[string first "$copy/" $name] == 0} {
      return $copy
    }
  }
  return top
}

# A driver whose net has no load needs no parasitics (dummy clock loads,
# unused inputs).
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin eq ""} {
    error "flat_timing: driver $name of the annotation report is not in the design"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Counts of drivers without parasitics and of drivers with some loads
# outside their parasitic network. A gap is the partition's when the
# driver and every load it misses lie in one copy, else the top's.
proc annotation_gaps {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text]} {
    error "flat_timing: the annotation report could not be read:\n$text"
  }
  set gaps [dict create partition,none 0 partition,partial 0 top,none 0 top,partial 0]
  set section ""
  set driver ""
  set lines [split $text \n]
  lappend lines "Found end"
  foreach line $lines {
    if {[regexp {^ (\S.*)$} $line -> name] || [string match "Found *" $line]} {
      if {$driver ne ""} {
        dict incr gaps $where,$section
        set driver ""
      }
    }
    if {[string match "Found * partially unannotated*" $line]} {
      set section partial
    } elseif {[string match "Found * unannotated*" $line]} {
      set section none
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "partial" || [has_load $name]} {
        set driver $name
        set where [expr {[region $name] eq "top" ? "top" : "partition"}]
      }
    } elseif {[regexp {^  (\S.*)$} $line -> name] && $driver ne "" && [region $name] ne [region $driver]} {
      set where top
    }
  }
  return $gaps
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# The SDC places its port budgets at the mean clock arrival of the built
# tree, which it measures while it is read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read again, because once the SDC has asked for arrivals the timer keeps
# each net's reduced model, which the later set_load does not reach.
read_parasitics

set gaps [annotation_gaps]
if {[dict get $gaps partition,none] || [dict get $gaps partition,partial]} {
  error "flat_timing: partition nets without full parasitics:\
         [dict get $gaps partition,none] unannotated, [dict get $gaps partition,partial] partly"
}
if {!$development && ([dict get $gaps top,none] || [dict get $gaps top,partial])} {
  error "flat_timing: top nets without full parasitics:\
         [dict get $gaps top,none] unannotated, [dict get $gaps top,partial] partly"
}

with_output_to_variable setup_text { check_setup -verbose }
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  error "flat_timing: check_setup reports unconstrained or unclocked logic"
}

# ============================================================================
# Slack
# ============================================================================

# The timer gives slack in seconds here, and an infinite one where no
# path is constrained.
set figures [dict create]
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    error "flat_timing: no constrained $side path"
  }
  dict set figures $side worst [sta::time_sta_ui $worst]
  dict set figures $side tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# Worst path end of each class: inside one partition, across a partition
# edge, or within the top logic.
proc classify {side} {
  set classes [dict create]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "flat_timing: no $side path ends"
  }
  foreach end $ends {
    set from  [get_full_name [get_property $end startpoint]]
    set to    [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set start_region [region $from]
    set end_region   [region $to]
    if {$start_region eq $end_region} {
      set class [expr {$end_region eq "top" ? "top" : "partition"}]
    } else {
      set class boundary
    }
    dict incr classes $class,count
    if {$slack < 0} {
      dict incr classes $class,failing
    }
    if {![dict exists $classes $class,slack] || $slack < [dict get $classes $class,slack]} {
      dict set classes $class,slack $slack
      dict set classes $class,path "$from -> $to"
    }
  }
  dict set classes ends [llength $ends]
  return $classes
}

set classes [dict create max [classify max] min [classify min]]

# ============================================================================
# Clock arrival at every register
# ============================================================================

# Midway between early and late arrival of the rising edge, which leaves
# the derates out, for flip-flops and memories alike.
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    set where [region [get_full_name $pin]]
    set where [expr {$where eq "top" ? "top" : "partitions"}]
    dict lappend arrivals $name,$where [expr {($late + $early) / 2.0}]
  }
}

# ============================================================================
# Report
# ============================================================================

proc slack_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set parasitics [expr {$top_spef eq "" ? "none (development)" : [file tail $top_spef]}]
set report [open $::env(REPORT) w]
puts $report "flat timing of $top, mode $mode, corner $corner"
if {$development} {
  puts $report "DEVELOPMENT RUN: the top has no parasitics, its nets count pin loads only"
}
puts $report ""
puts $report [format "%-22s %s" "top netlist" $::env(TOP_NETLIST)]
puts $report [format "%-22s %s" "top parasitics" [expr {$top_spef eq "" ? "none" : $top_spef}]]
puts $report [format "%-22s %s" "partition netlist" $::env(PARTITION_NETLIST)]
puts $report [format "%-22s %s" "partition parasitics" $::env(PARTITION_SPEF)]
puts $report [format "%-22s %s" "partition copies" [join $copies]]
puts $report [format "%-22s %s" "constraints" $::env(SDC)]
puts $report [format "%-22s %d unannotated, %d partly (top nets)" "annotation gaps" \
                [dict get $gaps top,none] [dict get $gaps top,partial]]
puts $report ""
puts $report [format "%-10s %10s %12s %10s" check "worst ns" "total ns" "path ends"]
foreach {check side} {setup max hold min} {
  puts $report [format "%-10s %10.3f %12.3f %10d" $check [dict get $figures $side worst] \
                  [dict get $figures $side tns] [dict get $classes $side ends]]
}

puts $report ""
puts $report [format "%-6s %-10s %10s %8s %8s  %s" check class "worst ns" ends failing "worst path"]
foreach {check side} {setup max hold min} {
  set found [dict get $classes $side]
  foreach class {partition boundary top} {
    if {![dict exists $found $class,count]} {
      puts $report [format "%-6s %-10s %10s %8d %8d" $check $class - 0 0]
      continue
    }
    set failing [expr {[dict exists $found $class,failing] ? [dict get $found $class,failing] : 0}]
    puts $report [format "%-6s %-10s %10.3f %8d %8d  %s" $check $class [dict get $found $class,slack] \
                    [dict get $found $class,count] $failing [dict get $found $class,path]]
  }
}

puts $report ""
puts $report [format "%-10s %-11s %8s %8s %8s %8s %8s" clock registers pins "min ns" "max ns" "mean ns" "skew ns"]
foreach key [lsort [dict keys $arrivals]] {
  lassign [split $key ,] clock where
  set values [dict get $arrivals $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-10s %-11s %8d %8.3f %8.3f %8.3f %8.3f" $clock $where [llength $values] \
                  $low $high $mean [expr {$high - $low}]]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORT)

# one line of the summary table
proc class_slack {side class} {
  set found [dict get $::classes $side]
  return [slack_text [expr {[dict exists $found $class,slack] ? [dict get $found $class,slack] : ""}]]
}
set row [open $::env(ROW) w]
puts $row [format "%-6s %-5s %9.3f %10.3f %9.3f %10.3f %15s %15s %15s %15s %15s %15s  %s" $mode $corner \
             [dict get $figures max worst] [dict get $figures max tns] \
             [dict get $figures min worst] [dict get $figures min tns] \
             [class_slack max partition] [class_slack min partition] \
             [class_slack max boundary] [class_slack min boundary] \
             [class_slack max top] [class_slack min top] $parasitics]
close $row

puts [format "flat timing: %s %s setup %.3f hold %.3f%s" $mode $corner [dict get $figures max worst] \
        [dict get $figures min worst] [expr {$development ? " (development, no top parasitics)" : ""}]]

# Hold at the fast corner keeps 30 ps over the bar, in both modes, and
# setup at the slow corner in mode func keeps 200 ps, so that a metal-only
# fix has room across the partitions' edge.
set failed 0
if {$corner eq "fast" && !$development && [dict get $figures min worst] < 0.030} {
  puts [format "flat timing: %s %s hold %.3f ns is under the 0.030 ns target" $mode $corner [dict get $figures min worst]]
  set failed 1
}
if {$corner eq "slow" && $mode eq "func" && !$development && [dict get $figures max worst] < 0.200} {
  puts [format "flat timing: %s %s setup %.3f ns is under the 0.200 ns target" $mode $corner [dict get $figures max worst]]
  set failed 1
}
if {!$development && [dict get $figures max worst] < 0.0} {
  puts [format "flat timing: %s %s setup %.3f ns is negative" $mode $corner [dict get $figures max worst]]
  set failed 1
}
exit $failed
