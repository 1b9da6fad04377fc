#!/usr/bin/env tclsh
# ============================================================================
# make_rules.tcl : manufacturability rules from the installed kit
# ============================================================================

set kit_lef  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set tech_lef $kit_lef/sg13g2_tech.lef
set cell_lef $kit_lef/sg13g2_stdcell.lef
set out_dir  [expr {$argc > 0 ? [lindex $argv 0] : "build/rules"}]

set pad_sites     1
set pad_min_pins  5
set reserve_every 4
set clock_layers  {Metal4 Metal5}

proc read_lines {path} {
  set file [open $path r]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# ============================================================================
# Routing layers
# ============================================================================

# Every routing layer's direction, pitch, offset and minimum width, and its
# spacing table as pairs of shape width and spacing. A row's spacing is its
# largest, whatever the parallel run, and a plain SPACING gives one row.
set layer ""
set layers {}
foreach line [read_lines $tech_lef] {
  set words [regexp -all -inline {\S+} $line]
  set key [lindex $words 0]
  if {$key eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
    set fields [dict create]
    set table 0
    continue
  }
  if {$layer eq ""} continue
  switch -- $key {
    TYPE      { dict set fields type [lindex $words 1] }
    DIRECTION { dict set fields direction [string tolower [lindex $words 1]] }
    PITCH     { dict set fields pitch [lindex $words 1] }
    OFFSET    { dict set fields offset [lindex $words 1] }
    WIDTH {
      if {$table} {
        set values [regexp -all -inline {[0-9.]+} [lrange $words 2 end]]
        dict lappend fields spacings [lindex $words 1] [tcl::mathfunc::max {*}$values]
      } elseif {![dict exists $fields width]} {
        dict set fields width [lindex $words 1]
      }
    }
    SPACING {
      if {![dict exists $fields spacings] && [llength $words] == 3} {
        dict set fields spacings [list 0.0 [lindex $words 1]]
      }
    }
    SPACINGTABLE {
      set table 1
      dict unset fields spacings
    }
    END {
      if {[lindex $words 1] eq $layer} {
        if {[dict exists $fields type] && [dict get $fields type] eq "ROUTING"} {
          dict set layers $layer $fields
        }
        set layer ""
      }
    }
  }
}

foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $layers $name]} {
    error "make_rules: $name not found in $tech_lef"
  }
  foreach field {direction pitch offset width spacings} {
    if {![dict exists $layers $name $field]} {
      error "make_rules: $name has no $field in $tech_lef"
    }
  }
  if {[lindex [dict get $layers $name spacings] 0] != 0.0} {
    error "make_rules: the spacing table of $name has no row for minimum-width shapes"
  }
  dict set layers $name spacing [lindex [dict get $layers $name spacings] 1]
}

# ============================================================================
# Padded masters
# ============================================================================

# Core cells with five or more PIN entries, supply pins counted, and every
# scan flip-flop (a cell with SCD and SCE pins).
set padded {}
set scan {}
set macro ""
foreach line [read_lines $cell_lef] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      set macro [lindex $words 1]
      set class ""
      set pins {}
    }
    CLASS {
      if {$macro ne "" && $class eq ""} {
        set class [lindex $words 1]
      }
    }
    PIN {
      if {$macro ne ""} {
        lappend pins [lindex $words 1]
      }
    }
    END {
      if {$macro ne "" && [lindex $words 1] eq $macro} {
        set is_scan [expr {"SCD" in $pins && "SCE" in $pins}]
        if {$class eq "CORE" && ($is_scan || [llength $pins] >= $pad_min_pins)} {
          lappend padded $macro
        }
        if {$is_scan} {
          lappend scan $macro
        }
        set macro ""
      }
    }
  }
}

if {![llength $scan]} {
  error "make_rules: no scan flip-flop found in $cell_lef"
}

# ============================================================================
# Reserved tracks
# ============================================================================

# Track k of a layer lies at offset + k x pitch from the die origin, and
# every track with k a multiple of four is reserved. The chip must be able
# to route a minimum-width wire on the track, so a shape keeps half that
# width plus the spacing that the table asks between the two shapes away
# from the centre line. A minimum-width wire needs the first row's spacing
# (keepout). A wider shape needs the spacing of its own width's row (wide,
# pairs of shape width and keep-out).
#
# Metal5: width 0.20 um, spacing 0.21 um up to 0.39 um wide, 0.24 um from
# there and 0.60 um from 10 um. The keep-out is 0.10 + 0.21 = 0.31 um. A
# wire on the next track, 0.42 um away, ends 0.42 - 0.10 = 0.32 um from the
# centre line, so three tracks in four stay free for the partition. Straps
# keep 0.34 um, or 0.70 um from 10 um wide.
proc reserved_entry {layers name level every} {
  set fields [dict get $layers $name]
  set pitch  [dict get $fields pitch]
  set half   [expr {[dict get $fields width] / 2.0}]
  set wide   {}
  foreach {width spacing} [lrange [dict get $fields spacings] 2 end] {
    lappend wide $width [format %.3f [expr {$half + $spacing}]]
  }
  return [list level $level direction [dict get $fields direction] \
            pitch $pitch offset [dict get $fields offset] period [expr {$every * $pitch}] \
            spacing [dict get $fields spacing] keepout [format %.3f [expr {$half + [dict get $fields spacing]}]] \
            wide $wide]
}

set reserved [dict create]
dict set reserved Metal5    [reserved_entry $layers Metal5 tcc_quadrant $reserve_every]
dict set reserved TopMetal1 [reserved_entry $layers TopMetal1 hoheria_tcc $reserve_every]

# ============================================================================
# Output
# ============================================================================

file mkdir $out_dir
set out [open $out_dir/rules.tcl w]
puts $out "# rules.tcl : generated by flow/rules/make_rules.tcl"
puts $out "# technology $tech_lef"
puts $out "# cells      $cell_lef"
puts $out ""
puts $out "namespace eval ::rules {}"
puts $out ""
puts $out "set ::rules::pad_sites    $pad_sites"
puts $out "set ::rules::clock_layers [list $clock_layers]"
puts $out "set ::rules::scan_masters [list [lsort $scan]]"
puts $out ""
puts $out "set ::rules::padded_masters {"
foreach master [lsort $padded] {
  puts $out "  $master"
}
puts $out "}"
puts $out ""
puts $out "set ::rules::layers {"
foreach name [dict keys $layers] {
  puts $out "  [format %-10s $name] {[dict get $layers $name]}"
}
puts $out "}"
puts $out ""
puts $out "set ::rules::reserved {"
foreach name [dict keys $reserved] {
  puts $out "  [format %-10s $name] {[dict get $reserved $name]}"
}
puts $out "}"
close $out

puts "make_rules: [llength $padded] padded masters, [llength $scan] scan masters, reserved [dict keys $reserved]"
