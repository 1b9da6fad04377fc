# ============================================================================
# pins.tcl : committed pin order, read and placed by edge
# ============================================================================

# The order file has a line #N, #S, #E or #W ahead of each edge, then one
# pattern a line, matched whole against the port names. North and south run
# west to east, east and west run south to north. Bits of a bus follow in
# index order. Lines that start with ## are comments.
proc read_pin_order {path} {
  set block [ord::get_db_block]
  set names {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    lappend names [$port getName]
  }
  set names [lsort -dictionary $names]

  set order [dict create N {} S {} E {} W {}]
  set placed [dict create]
  set edge ""
  set file [open $path r]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "##*" $line]} continue
    if {[regexp {^#([NSEW])$} $line -> edge]} continue
    if {$edge eq ""} {
      close $file
      error "read_pin_order: pattern $line ahead of any edge in $path"
    }
    set matched 0
    foreach name $names {
      if {[regexp "^(?:$line)\$" $name] && ![dict exists $placed $name]} {
        dict lappend order $edge $name
        dict set placed $name $edge
        incr matched
      }
    }
    if {!$matched} {
      close $file
      error "read_pin_order: $line matches no port"
    }
  }
  close $file

  foreach name $names {
    if {![dict exists $placed $name]} {
      error "read_pin_order: port $name has no edge in $path"
    }
  }
  return $order
}

# Spread the pins evenly between low and high (microns along the edge), each
# on a track of its layer.
proc place_edge_pins {edge names low high layer} {
  if {![llength $names]} return
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rule [dict get $::rules::layers $layer]
  set pitch [dict get $rule pitch]
  set width [expr {2 * [dict get $rule width]}]
  set depth 1.0
  set step [expr {($high - $low) / double([llength $names])}]
  if {$step < 2 * $pitch} {
    error "place_edge_pins: [llength $names] pins do not fit on edge $edge between $low and $high"
  }
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [snap_to_track $layer $along]
    switch $edge {
      N {
        set location [list $along [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $depth]
      }
      S {
        set location [list $along [expr {[$die yMin] / double($dbu)}]]
        set size [list $width $depth]
      }
      E {
        set location [list [expr {[$die xMax] / double($dbu)}] $along]
        set size [list $depth $width]
      }
      W {
        set location [list [expr {[$die xMin] / double($dbu)}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# Pins behind the ports
# ============================================================================

# Each port with the pins on its net, a line each, from which the antenna
# areas of a LEF abstract's pins are summed: port, direction, master, pin
# and the pin's direction, tab separated, with dashes for an open port.
proc write_port_pins {path} {
  set file [open $path w]
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      puts $file [join [list [$port getName] [$port getIoType] - - -] \t]
      continue
    }
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      puts $file [join [list [$port getName] [$port getIoType] [$master getName] [[$pin getMTerm] getName] [$pin getIoType]] \t]
    }
    foreach other [$net getBTerms] {
      if {$other ne $port} {
        puts $file [join [list [$port getName] [$port getIoType] PORT [$other getName] [$other getIoType]] \t]
      }
    }
  }
  close $file
}
