# ============================================================================
# fanout_room.tcl : free fanout on reset and scan enable trees
# ============================================================================

# usage: openroad -no_init -exit -threads 1 fanout_room.tcl, with LEVEL,
# DATABASE and REPORT set

foreach name {LEVEL DATABASE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fanout_room: $name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  error "fanout_room: $::env(DATABASE) is missing"
}

# The kit's Liberty gives every cell input a fanout limit of 8
set limit 8

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(LEVEL)} {
  error "fanout_room: $::env(DATABASE) does not hold $::env(LEVEL)"
}

# ============================================================================
# Cells
# ============================================================================

proc kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} { return pass }
  if {[regexp {^sg13g2_antenna} $name]} { return diode }
  if {[regexp {^sg13g2_tie} $name]} { return tie }
  return other
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    if {[kind [$pin getInst]] eq "diode"} continue
    lappend found $pin
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
  }
  return $found
}

# Root of a net: the first net up the tree that a buffer or delay cell
# does not drive
proc root_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    set pin [driver $net]
    if {$pin eq "NULL" || [kind [$pin getInst]] ne "pass"} { return $net }
    set input NULL
    foreach term [[$pin getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input [$term getNet] }
    }
    if {$input eq "NULL"} { return $net }
    set net $input
  }
  error "fanout_room: loop above [$net getName]"
}

# Nets of the tree below a root
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach pin [loads $net] {
      if {[string match *dbBTerm* $pin]} continue
      set inst [$pin getInst]
      if {[kind $inst] ne "pass"} continue
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
      }
    }
  }
  return $nets
}

# ============================================================================
# Trees
# ============================================================================

set trees [dict create]
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SCE} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set root [root_of [$pin getNet]]
    set source [driver $root]
    if {$source ne "NULL" && [kind [$source getInst]] eq "tie"} continue
    set type [expr {$pin_name eq "SCE" ? "scan enable" : "reset"}]
    dict set trees [$root getName] [list $type $root]
  }
}
if {![dict size $trees]} {
  error "fanout_room: no reset or scan enable pin found in $::env(LEVEL)"
}

# A tree of one net (a clock gate's test enable, a synchronizer's reset)
# is counted on one line.
set report [open $::env(REPORT) w]
puts $report [format "%-12s %-40s %6s %6s %9s %8s" type root nets loads "min room" "no room"]
set worst_any $limit
set single [dict create]
dict for {name entry} $trees {
  lassign $entry type root
  set nets [tree_nets $root]
  set total 0
  set least $limit
  set full 0
  foreach net $nets {
    set count [llength [loads $net]]
    incr total $count
    set free [expr {$limit - $count}]
    if {$free < $least} { set least $free }
    if {$free <= 0} { incr full }
  }
  if {$least < $worst_any} { set worst_any $least }
  if {[llength $nets] == 1} {
    dict lappend single $type $least
    continue
  }
  puts $report [format "%-12s %-40s %6d %6d %9d %8d" $type $name [llength $nets] $total $least $full]
}
dict for {type rooms} $single {
  puts $report [format "%-12s %-40s %6d %6s %9d %8s" $type "([llength $rooms] trees of one net)" [llength $rooms] - [tcl::mathfunc::min {*}$rooms] -]
}
close $report
puts "fanout_room: [dict size $trees] trees of $::env(LEVEL) written to $::env(REPORT), least room $worst_any"
if {$worst_any < 0} {
  puts "fanout_room: FAIL a reset or scan enable net is over the fanout limit of $limit"
  exit 1
}
