# ============================================================================
# trunk_classes.tcl : clock trunk pieces off the trunk layers, by cause
# ============================================================================

# usage: openroad -exit trunk_classes.tcl, with DATABASE, LEVEL, PROJECT_DIR,
# FLOW_HOME and RULES_DIR set. Reads the flow's trunk nets and sorts
# each of their wires off the trunk layers by its length and what it
# touches.

set level $::env(LEVEL)
source $::env(PROJECT_DIR)/flow/lib/rules.tcl
source $::env(PROJECT_DIR)/flow/lib/trunk.tcl
load_rules
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [exec python3 -c {
import json, sys
print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))
} $::env(PROJECT_DIR)/designs/$level.json]

set trunk_nets [trunk::nets $clock_ports]

set clock_layers $::rules::clock_layers
set classes [dict create]
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "[$net getName] is not routed"
    continue
  }
  set shapes [wire_shapes $wire]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    lappend pins [list [expr {[[$inst getMaster] isBlock] ? "blockpin" : "cellpin"}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list port [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [$bterm getName] [[$box getTechLayer] getName]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer via x1 y1 x2 y2
    if {$via || $layer in $clock_layers} continue
    set vias 0
    foreach other $shapes {
      lassign $other other_layer other_via a1 b1 a2 b2
      if {!$other_via || $other_layer ne $layer} continue
      if {$a2 < $x1 || $a1 > $x2 || $b2 < $y1 || $b1 > $y2} continue
      incr vias
    }
    set nearest ""
    set nd 1e18
    foreach pin $pins {
      lassign $pin kind px1 py1 px2 py2 pin_name master
      set dx [expr {max(0, max($px1 - $x2, $x1 - $px2))}]
      set dy [expr {max(0, max($py1 - $y2, $y1 - $py2))}]
      set d [expr {hypot($dx, $dy)}]
      if {$d < $nd} {
        set nd $d
        set nearest [list $kind $pin_name $master]
      }
    }
    set length [expr {double(max($x2 - $x1, $y2 - $y1)) / $dbu}]
    set distance [expr {$nd / $dbu}]
    if {[lindex $nearest 0] eq "port"} {
      set class "at a clock port"
    } elseif {[lindex $nearest 0] eq "blockpin"} {
      set class "at a macro or partition clock pin"
    } elseif {$length <= 0.75 && $vias >= 1} {
      set class "stub wire at a via, at most 0.75 um"
    } elseif {$length <= 3.0 && $distance <= 1.0} {
      set class "jog beside a pin's via stack, at most 3 um"
    } elseif {$length <= 3.0} {
      set class "short jog between vias, at most 3 um"
    } else {
      set class "lateral route, over 3 um"
    }
    set key "$layer $class"
    dict lappend classes $key [format "%s %.2f um at (%.2f %.2f)" [$net getName] $length \
                                 [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}
set total 0
foreach key [lsort [dict keys $classes]] {
  set items [dict get $classes $key]
  incr total [llength $items]
  puts [format "%6d  %s" [llength $items] $key]
  foreach item [lrange $items 0 1] {
    puts "        e.g. $item"
  }
}
puts [format "%6d  pieces on [llength $trunk_nets] trunk nets" $total]
