# ============================================================================
# branches.tcl : core_clk gate branches balanced at the slow corner
# ============================================================================

namespace eval branches {
  variable gates_root     clkbuf_core_gates
  variable registers_root clkbuf_core_registers
  variable masters        {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  variable tolerance      0.03
  variable rounds         5
  variable count          0
}

proc branches::is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc branches::location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ============================================================================
# Ahead of the tree
# ============================================================================

# The clock gates and the ungated registers go on nets of their own, each
# behind an sg13g2_buf_16 at the middle of their loads. The tree builder,
# run with -no_insertion_delay, then builds a tree for each and adds no
# delay buffers of its own.
proc branches::split {} {
  variable gates_root
  variable registers_root
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm core_clk] getNet]
  set gates {}
  set registers {}
  foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[is_gate [$pin getInst]]} {
      lappend gates $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $gates] || ![llength $registers]} {
    error "branches: core_clk drives [llength $gates] clock gates and [llength $registers] other pins"
  }

  # Each buffer sits at the middle of its own loads. Placed at one point,
  # the two were taken as one sink and the tree builder left the second
  # one unconnected.
  foreach {name net_name pins} [list $gates_root core_clk_gates $gates $registers_root core_clk_registers $registers] {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    [$inst findITerm A] connect $clock_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
    $inst setPlacementStatus PLACED
  }
  puts [format "branches: %d clock gates on core_clk_gates, %d pins on core_clk_registers" [llength $gates] [llength $registers]]
}

# ============================================================================
# After the tree
# ============================================================================

# Without insertion delays the tree builder put the root buffer of each
# gate's tree at the middle of its registers, up to 500 um from the gate,
# and the gate's weak output then had up to 0.35 ns of slew. The root
# buffer goes beside its gate instead.
proc branches::place_gate_roots {} {
  set moved 0
  set longest 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![is_gate $gate]} continue
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap pin [[$output getNet] getITerms] {expr {[$pin isInputSignal] ? [$pin getInst] : ""}}] ""]
    if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} continue
    set root [lindex $loads 0]
    lassign [$gate getLocation] x y
    lassign [$root getLocation] root_x root_y
    set longest [expr {max($longest, (abs($root_x - $x) + abs($root_y - $y)) / double($dbu))}]
    $root setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    incr moved
  }
  estimate_parasitics -placement
  puts [format "branches: %d gate tree roots placed beside their gates, the farthest was %.0f um away" $moved $longest]
}

# The branch that a register belongs to: its clock gate, or for an
# ungated register the leaf buffer that drives it. In run t34 the ungated
# tree alone spread its 1,093 registers over 0.408 ns at the slow corner,
# most of the top's 0.513 ns, so each of its leaves is balanced apart.
proc branches::root_of {pin} {
  variable registers_root
  set leaf ""
  while {1} {
    set net [$pin getNet]
    set driver "NULL"
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
    }
    if {$driver eq "NULL"} {
      error "branches: [[$pin getInst] getName] reaches no clock gate and no $registers_root"
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [$inst getName]
    }
    if {$leaf eq "" && ![string match *core_clk_branch_* [$inst getName]]} {
      set leaf [$inst getName]
    }
    if {[$inst getName] eq $registers_root} {
      return $leaf
    }
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
      error "branches: [$inst getName] on the core_clk tree is neither a buffer nor a clock gate"
    }
  }
}

# register clock pins by branch root
proc branches::members {} {
  set members [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend members [root_of [$inst findITerm [get_property $pin lib_pin_name]]] $pin
  }
  return $members
}

# Middle of the earliest and the latest register of each branch, which
# the branches are aligned on, since skew is the latest less the earliest.
proc branches::middles {members} {
  set middles [dict create]
  dict for {root pins} $members {
    set low 1e9
    set high -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "branches: no arrival at [get_full_name $pin]"
      }
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    dict set middles $root [expr {($low + $high) / 2.0}]
  }
  return $middles
}

# buffer or inverter with no output net: the tree builder's dummy loads
proc branches::is_dummy {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The clock input at which a branch's delay cells go in: a gate's clock
# pin, a leaf's input, or the register pins of a leaf net that also drives
# further tree buffers, so that the rest of its tree keeps its timing.
# The tree builder's dummy loads count as neither. One taken for a tree
# buffer put the chain after leaf 65's buffer, so that an sg13g2_dlygate4sd1_1
# drove a register 560 um away at 0.98 ns of slew (run t40).
proc branches::root_pin {root} {
  set inst [[ord::get_db_block] findInst $root]
  if {[is_gate $inst]} {
    return [get_pins $root/CLK]
  }
  set loads {}
  set mixed 0
  set chain ""
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set load [$pin getInst]
    if {[is_dummy $load]} {
      continue
    } elseif {[string match *core_clk_branch_* [$load getName]]} {
      set chain [$load getName]
    } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]] || [string match sg13g2_dlygate* [[$load getMaster] getName]]} {
      set mixed 1
    } else {
      lappend loads [get_pins [$load getName]/[[$pin getMTerm] getName]]
    }
  }
  # A mixed leaf's registers already behind their first cell get the next
  # cell ahead of it.
  if {$mixed && $chain ne ""} {
    return [get_pins $chain/A]
  }
  return [expr {$mixed ? $loads : [get_pins $root/A]}]
}

# The chain of up to five delay cells whose steps add up closest to a
# shortfall, with a charge of 10 ps for each cell. A chain of more than
# 0.15 ns without an sg13g2_dlygate4sd1_1 or sd2_1 is charged 50 ps more,
# so that the trim on the routed top finds a cell to swap on most
# branches.
proc branches::plan {shortfall steps} {
  variable masters
  set best {}
  set best_score [expr {abs($shortfall)}]
  set pending [list [list {} 0.0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] chain sum first
    set pending [lrange $pending 0 end-1]
    set score [expr {abs($shortfall - $sum) + 0.01 * [llength $chain]}]
    if {$sum > 0.15 && ![llength [lsearch -all -inline -regexp $chain {dlygate4sd[12]_1}]]} {
      set score [expr {$score + 0.05}]
    }
    if {$score < $best_score} {
      set best $chain
      set best_score $score
    }
    if {[llength $chain] == 5} continue
    for {set index $first} {$index < [llength $masters]} {incr index} {
      set master [lindex $masters $index]
      set next [expr {$sum + [dict get $steps $master]}]
      if {$next < $shortfall + 0.1} {
        lappend pending [list [concat $chain [list $master]] $next $index]
      }
    }
  }
  return $best
}

# one delay cell at a root pin, placed beside the cell that owns the pin
# The branch that a cell serves is kept on it as a property, which the
# trim on the routed top reads.
proc branches::insert {pins master root} {
  variable count
  set owner [sta::sta_to_db_inst [[lindex $pins 0] instance]]
  insert_buffer -buffer_cell $master -load_pins $pins -location [location $owner] \
    -buffer_name core_clk_branch_$count -net_name core_clk_branch_$count
  incr count
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  odb::dbStringProperty_create [sta::sta_to_db_inst $cell] branch_root $root
  return $cell
}

# A new cell stands on the cell beside which it was put until it is
# legalized, and legalized chains moved up to 90 um apart in the dividers'
# dense rows, 0.2 ns later than the estimate that planned them (run a4).
# Each round is therefore planned on legal places.
proc branches::legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

proc branches::balance {} {
  variable registers_root
  variable masters
  variable tolerance
  variable rounds
  set start [clock seconds]

  set members [members]
  set gates [lmap root [dict keys $members] {expr {[is_gate [[ord::get_db_block] findInst $root]] ? $root : [continue]}}]
  if {[llength $gates] == [dict size $members]} {
    error "branches: no register reaches $registers_root"
  }
  set before [middles $members]
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $before] 0]

  # Step of each master, measured at the earliest gate, which keeps the
  # cell. Removing a cell here left the parasitics inconsistent for the
  # next insertion (EST-0104).
  set earliest [lindex [lsort -real -stride 2 -index 1 [dict filter $before script {root middle} {expr {$root in $gates}}]] 0]
  set cell [insert [root_pin $earliest] [lindex $masters 0] $earliest]
  set steps [dict create]
  foreach master $masters {
    replace_cell $cell $master
    estimate_parasitics -placement
    dict set steps $master [expr {[dict get [middles [dict create $earliest [dict get $members $earliest]]] $earliest] - [dict get $before $earliest]}]
  }
  puts "branches: steps [join [lmap {master step} $steps {format "%s %.3f" $master $step}] ", "] ns"

  # The latest branch gets an sg13g2_dlygate4sd2_1 too, so that the trim
  # on the routed top can move it earlier, and the target moves with it.
  set latest_cell [insert [root_pin $latest] sg13g2_dlygate4sd2_1 $latest]
  legalize
  set target [dict get [middles [dict create $latest [dict get $members $latest]]] $latest]
  puts [format "branches: %d branches, latest %s at %.3f ns, %.3f with its trim cell" [dict size $members] $latest \
          [dict get $before $latest] $target]
  set kept [lindex $masters end]
  foreach master $masters {
    if {[dict get $steps $master] <= $target - [dict get $before $earliest] + $tolerance} {
      set kept $master
      break
    }
  }
  replace_cell $cell $kept
  estimate_parasitics -placement
  set cells [dict create $earliest [list $cell] $latest [list $latest_cell]]

  # The ungated leaves first share a chain at the ungated root that brings
  # the latest of them to one sg13g2_dlygate4sd1_1 step under the target,
  # so that the common part of their delay is on the path that they share
  # and every leaf keeps a cell of its own that the routed trim can swap.
  # With the whole difference shared, 140 of the 190 branches of run a4
  # had no such cell, and the trim could not move its extremes.
  set leaves [lsearch -all -inline -not -regexp [lmap root [dict keys $members] {expr {$root in $gates ? "" : $root}}] {^$}]
  set leaf_high [tcl::mathfunc::max {*}[lmap leaf $leaves {dict get $before $leaf}]]
  set shared {}
  foreach master [plan [expr {$target - $leaf_high - [dict get $steps sg13g2_dlygate4sd1_1]}] $steps] {
    lappend shared [insert [get_pins $registers_root/A] $master ungated]
  }
  legalize
  puts [format "branches: latest ungated leaf at %.3f ns, %d cells shared by the ungated leaves: %s" $leaf_high \
          [llength $shared] [lmap cell $shared {get_property $cell ref_name}]]

  # Each branch's chain planned again from its error, a few rounds. An
  # insertion after a swap or a removal needs the parasitics estimated
  # again first (EST-0104), so swaps and removals go first in each round.
  for {set round 0} {$round < $rounds} {incr round} {
    set current [middles $members]
    set swaps {}
    set removals {}
    set insertions {}
    dict for {root middle} $current {
      set error [expr {$middle - $target}]
      if {abs($error) <= $tolerance} continue
      set own [expr {[dict exists $cells $root] ? [dict get $cells $root] : {}}]
      set sum [tcl::mathop::+ 0.0 {*}[lmap cell $own {dict get $steps [get_property $cell ref_name]}]]
      set wanted [plan [expr {$sum - $error}] $steps]
      set expected [expr {$error + [tcl::mathop::+ 0.0 {*}[lmap master $wanted {dict get $steps $master}]] - $sum}]
      if {abs($expected) > abs($error) - 0.01} continue
      # cells whose master the new chain keeps stay as they are
      set spare {}
      foreach cell $own {
        set index [lsearch -exact $wanted [get_property $cell ref_name]]
        if {$index >= 0} {
          set wanted [lreplace $wanted $index $index]
        } else {
          lappend spare $cell
        }
      }
      foreach cell $spare {
        if {[llength $wanted]} {
          lappend swaps [list $cell [lindex $wanted 0]]
          set wanted [lrange $wanted 1 end]
        } else {
          lappend removals [list $root $cell]
        }
      }
      foreach master $wanted {
        lappend insertions [list $root $master]
      }
    }
    puts [format "branches: round %d, %d swaps, %d removals, %d insertions" $round [llength $swaps] [llength $removals] [llength $insertions]]
    if {![llength $swaps] && ![llength $removals] && ![llength $insertions]} break
    foreach swap $swaps {
      replace_cell {*}$swap
    }
    foreach removal $removals {
      lassign $removal root cell
      dict set cells $root [lsearch -all -inline -not -exact [dict get $cells $root] $cell]
      partition_clock::remove_cell $cell
    }
    estimate_parasitics -placement
    foreach insertion $insertions {
      lassign $insertion root master
      dict lappend cells $root [insert [root_pin $root] $master $root]
    }
    legalize
  }

  set after [middles $members]
  set total [llength $shared]
  dict for {root middle} $before {
    set added [expr {[dict exists $cells $root] ? [llength [dict get $cells $root]] : 0}]
    incr total $added
    puts [format "branches: %-36s %4d registers, %.3f -> %.3f ns, %d cells %s" $root \
            [llength [dict get $members $root]] $middle [dict get $after $root] $added \
            [expr {$added ? [lmap cell [dict get $cells $root] {string range [get_property $cell ref_name] 7 end}] : ""}]]
  }
  set low  [tcl::mathfunc::min {*}[dict values $after]]
  set high [tcl::mathfunc::max {*}[dict values $after]]
  puts [format "branches: %d delay cells, branch middles %.3f to %.3f ns, target %.3f, %d s" $total $low $high $target [expr {[clock seconds] - $start}]]
}

# ============================================================================
# Trim on the routed top
# ============================================================================

# The routed wires grow the branches unevenly, so the ECO round trims them
# on the extracted parasitics of the slow corner. A trim only swaps a
# branch cell between sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1, which
# share footprint and pins (about 84 ps apart at the slow corner), so no
# cell moves and no wire is routed again.
namespace eval branches {
  variable trim_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
}

# The round's session holds both corners, and a pin's early arrival is
# then the fast corner's, so the late arrival alone is used, which is the
# slow corner's with the late derate on every stage.
proc branches::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# earliest and latest register of each branch
proc branches::extremes {members} {
  set result [dict create]
  dict for {root pins} $members {
    set times [lmap pin $pins {arrival $pin}]
    dict set result $root [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $result
}

# the swappable cells of each branch, from the property that the tree
# stage left on them
proc branches::trim_cells {} {
  variable trim_masters
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $trim_masters} continue
    set property [odb::dbStringProperty_find $inst branch_root]
    if {$property eq "NULL"} continue
    dict lappend cells [$property getValue] $inst
  }
  return $cells
}

proc branches::spread {members} {
  set lows {}
  set highs {}
  dict for {root range} [extremes $members] {
    lappend lows [lindex $range 0]
    lappend highs [lindex $range 1]
  }
  return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

# Each pass picks the swaps of every branch at once: for a common target,
# each branch takes the number of swaps (sd2_1 to sd1_1 earlier, sd1_1 to
# sd2_1 later) that brings its middle closest to it, and the target that
# gives the smallest spread of the clock's registers is applied. A pass is
# kept only if the routed timing then reads a spread at least 2 ps
# smaller, and the next pass plans with the step that it measured.
proc branches::trim {} {
  variable trim_masters
  lassign $trim_masters short long
  set members [members]
  set cells [trim_cells]
  set spread [spread $members]
  set first $spread
  set step 0.084
  set swaps 0
  set movable 0
  dict for {root pins} $members {
    if {[dict exists $cells $root]} {
      incr movable
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set ranges [extremes $members]
    set plan [trim_plan $ranges $cells $step]
    lassign $plan planned moves
    if {$planned > $spread - 0.002 || ![dict size $moves]} break
    set changes {}
    dict for {root count} $moves {
      set from [expr {$count < 0 ? $long : $short}]
      set to   [expr {$count < 0 ? $short : $long}]
      set left [expr {abs($count)}]
      foreach inst [dict get $cells $root] {
        if {$left == 0} break
        if {[[$inst getMaster] getName] eq $from} {
          lappend changes [list [$inst getName] $from $to]
          incr left -1
        }
      }
    }
    foreach change $changes {
      replace_cell [get_cells [lindex $change 0]] [lindex $change 2]
    }
    set next [spread $members]
    puts [format "branches: trim pass %d, %d swaps, spread %.3f planned, %.3f read" $pass [llength $changes] $planned $next]
    if {$next > $spread - 0.002} {
      foreach change $changes {
        replace_cell [get_cells [lindex $change 0]] [lindex $change 1]
      }
      break
    }
    # the step as the moved branches read it
    set moved [extremes $members]
    set total 0.0
    set count 0
    dict for {root shift} $moves {
      set before [expr {([lindex [dict get $ranges $root] 0] + [lindex [dict get $ranges $root] 1]) / 2.0}]
      set after  [expr {([lindex [dict get $moved $root] 0] + [lindex [dict get $moved $root] 1]) / 2.0}]
      set total [expr {$total + ($after - $before) / $shift}]
      incr count
    }
    set step [expr {$total / $count}]
    set spread $next
    incr swaps [llength $changes]
  }
  # Then the extremes alone: every branch within 5 ps of the latest
  # register one step earlier and every branch within 5 ps of the earliest
  # one step later, kept while the spread falls by 1 ps or more. A planned
  # pass can miss where the step of a swap differs from branch to branch.
  for {set pass 0} {$pass < 40} {incr pass} {
    set ranges [extremes $members]
    set high [tcl::mathfunc::max {*}[lmap {root range} $ranges {lindex $range 1}]]
    set low  [tcl::mathfunc::min {*}[lmap {root range} $ranges {lindex $range 0}]]
    set changes {}
    dict for {root range} $ranges {
      if {![dict exists $cells $root]} continue
      foreach {edge near from to} [list $high [lindex $range 1] $long $short $low [lindex $range 0] $short $long] {
        if {abs($near - $edge) > 0.005} continue
        foreach inst [dict get $cells $root] {
          if {[[$inst getMaster] getName] eq $from} {
            lappend changes [list [$inst getName] $from $to]
            break
          }
        }
      }
    }
    if {![llength $changes]} break
    foreach change $changes {
      replace_cell [get_cells [lindex $change 0]] [lindex $change 2]
    }
    set next [spread $members]
    if {$next > $spread - 0.001} {
      foreach change $changes {
        replace_cell [get_cells [lindex $change 0]] [lindex $change 1]
      }
      break
    }
    set spread $next
    incr swaps [llength $changes]
  }
  puts [format "branches: %d of %d branches with cells to swap, %d trim swaps, core_clk register spread %.3f -> %.3f ns at the slow corner" \
          $movable [dict size $members] $swaps $first $spread]
  return $spread
}

# The planned spread and the swaps of each branch (negative: earlier) for
# the best common target, with each branch's range moved by whole steps.
proc branches::trim_plan {ranges cells step} {
  variable trim_masters
  lassign $trim_masters short long
  set limits [dict create]
  dict for {root range} $ranges {
    set earlier 0
    set later 0
    if {[dict exists $cells $root]} {
      foreach inst [dict get $cells $root] {
        if {[[$inst getMaster] getName] eq $long} {
          incr earlier
        } else {
          incr later
        }
      }
    }
    dict set limits $root [list $earlier $later]
  }
  set best [list 1e9 {}]
  dict for {candidate range} $ranges {
    set target [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
    set low 1e9
    set high -1e9
    set moves [dict create]
    dict for {root range} $ranges {
      lassign $range first last
      lassign [dict get $limits $root] earlier later
      set middle [expr {($first + $last) / 2.0}]
      set count [expr {round(($target - $middle) / $step)}]
      set count [expr {max(-$earlier, min($later, $count))}]
      if {$count != 0} {
        dict set moves $root $count
      }
      set low  [expr {min($low, $first + $count * $step)}]
      set high [expr {max($high, $last + $count * $step)}]
    }
    if {$high - $low < [lindex $best 0]} {
      set best [list [expr {$high - $low}] $moves]
    }
  }
  return $best
}
