#!/usr/bin/env tclsh
# ============================================================================
# wire_compare.tcl : unchanged wires and cells against the original
# ============================================================================

# usage: wire_compare.tcl BEFORE.dump AFTER.dump CHANGED_NETS
# Exits 1 when a net outside the list gained, lost or moved a shape, when
# any net's TopMetal1 or TopMetal2 shapes differ, or when a cell differs.

lassign $argv before_path after_path changed_path

set changed [dict create]
# Names hold escaped brackets, so lines are split, not read as lists.
set channel [open $changed_path]
foreach line [split [string trim [read $channel]] \n] {
  dict set changed [lindex [split $line " "] 0] 1
}
close $channel

# the layer of a shape line, the via's top layer for a via
proc top_layer {line} {
  set fields [split $line " "]
  return [string match Top* [lindex $fields [expr {[lindex $fields 0] eq "V" ? 3 : 2}]]]
}

# Shapes by net, and the cell lines
proc load {path} {
  set nets [dict create]
  set cells {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "C"} {
      lappend cells $line
    } else {
      dict lappend nets [lindex $fields 1] $line
    }
  }
  close $channel
  return [list $nets $cells]
}
lassign [load $before_path] before before_cells
lassign [load $after_path] after after_cells

# ============================================================================
# Nets
# ============================================================================

set compared 0
set shapes 0
set differing {}
set top_differing {}
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
  if {![dict exists $changed $name]} {
    incr compared
    incr shapes [llength $old]
    if {$old ne $new} {
      lappend differing $name
    }
  }
  set old_top [lmap line $old {expr {[top_layer $line] ? $line : [continue]}}]
  set new_top [lmap line $new {expr {[top_layer $line] ? $line : [continue]}}]
  if {$old_top ne $new_top} {
    lappend top_differing $name
  }
}

puts "wire_compare: $compared unchanged nets, $shapes shapes compared, [llength $differing] nets differ"
foreach name [lrange $differing 0 19] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
  set lost [lmap line $old {expr {$line in $new ? [continue] : $line}}]
  set gained [lmap line $new {expr {$line in $old ? [continue] : $line}}]
  puts "wire_compare: $name differs, [llength $lost] shapes lost, [llength $gained] gained"
  foreach line [lrange $lost 0 2] {
    puts "wire_compare:   - $line"
  }
  foreach line [lrange $gained 0 2] {
    puts "wire_compare:   + $line"
  }
}
puts "wire_compare: [llength $top_differing] nets differ on TopMetal1 or TopMetal2 [join [lrange $top_differing 0 9] { }]"

# ============================================================================
# Cells
# ============================================================================

set cell_differences [expr {[llength $before_cells] != [llength $after_cells]}]
foreach old $before_cells new $after_cells {
  if {$old ne $new} {
    incr cell_differences
    if {$cell_differences <= 5} {
      puts "wire_compare: cell differs: $old | $new"
    }
  }
}
puts "wire_compare: [llength $before_cells] cells before, [llength $after_cells] after, $cell_differences differ"

if {[llength $differing] || [llength $top_differing] || $cell_differences} {
  puts "wire_compare: FAIL"
  exit 1
}
puts "wire_compare: PASS"
