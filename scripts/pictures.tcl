# ============================================================================
# pictures.tcl : layout pictures of one routed level
# ============================================================================

# usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit pictures.tcl,
# with LEVEL, DATABASE, RUN and OUT set (FLOW_HOME is optional)

foreach name {LEVEL DATABASE RUN OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pictures: $name is not set"
  }
}
set level    $::env(LEVEL)
set database $::env(DATABASE)
set run      $::env(RUN)
set out      $::env(OUT)
if {![file readable $database]} {
  error "pictures: $database is not readable"
}
file mkdir $out

set project   [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $project/flow/lib/trunk.tcl

read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "pictures: $database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  set dbu $::dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc count_text {count noun} {
  return "[regsub -all {\d(?=(\d{3})+$)} $count {&,}] $noun"
}

lassign [microns [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

# ============================================================================
# Units
# ============================================================================

# A unit is an instance of the first hierarchy level below the top module,
# or a partition block placed at this level. Cells of the top module itself
# are left uncoloured.
set top_module  [$block getTopModule]
set physical    {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set units       [dict create]
set unit_module [dict create]
set partitions  {}
set loose       0
set placed      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical} continue
  incr placed
  set module [$inst getModule]
  if {$module eq "NULL" || $module eq $top_module} {
    if {[$master isBlock]} {
      dict lappend units [$inst getName] $inst
      dict set unit_module [$inst getName] [$master getName]
      lappend partitions $inst
    } else {
      incr loose
    }
    continue
  }
  set modinst [$module getModInst]
  while {[$modinst getParent] ne $top_module} {
    set modinst [[$modinst getParent] getModInst]
  }
  dict lappend units [$modinst getName] $inst
  dict set unit_module [$modinst getName] [lindex [split [[$modinst getMaster] getName] \$] 0]
}

# Up to eight units get a colour each. Beyond that, units of one module
# share a colour, and each is named at the middle of its cells.
set groups [dict create]
foreach unit [lsort -dictionary [dict keys $units]] {
  dict lappend groups [expr {[dict size $units] <= 8 ? $unit : [dict get $unit_module $unit]}] $unit
}

# Highlight groups of the GUI with the names of their colours. Group 9
# repeats the colour of group 6 and is left out.
set palette {
  0 green  1 yellow  2 cyan  3 magenta  4 red  8 orange  12 pink  10 lime
  7 blue  11 teal  13 brown  15 turquoise  5 dark_green  14 indigo  6 dark_magenta
}
if {[dict size $groups] > [llength $palette] / 2} {
  error "pictures: [dict size $groups] unit groups, but [expr {[llength $palette] / 2}] colours"
}

# Names that differ in one number only are written as a range
# (g_lane[0..3].u_lane).
proc name_range {names} {
  set names [lmap name $names {string map {\\ ""} $name}]
  if {[llength $names] == 1} {
    return [lindex $names 0]
  }
  set numbers {}
  set frames  {}
  foreach name $names {
    if {![regexp {^(.*?)([0-9]+)([^0-9]*)$} $name -> head number tail]} {
      return [join $names ", "]
    }
    lappend frames "$head|$tail"
    lappend numbers $number
  }
  if {[llength [lsort -unique $frames]] > 1} {
    return [join $names ", "]
  }
  set numbers [lsort -integer $numbers]
  return "$head[lindex $numbers 0]..[lindex $numbers end]$tail"
}

set partition_names [lmap inst $partitions {$inst getName}]
set unit_marks  {}
set unit_names  {}
set unit_legend {}
set index 0
foreach key [dict keys $groups] {
  lassign [lrange $palette [expr {2 * $index}] [expr {2 * $index + 1}]] highlight colour
  set members [dict get $groups $key]
  set count 0
  foreach unit $members {
    set x 0.0
    set y 0.0
    set insts [dict get $units $unit]
    foreach inst $insts {
      lappend unit_marks [list [$inst getName] $highlight]
      lassign [microns [$inst getBBox]] x1 y1 x2 y2
      set x [expr {$x + ($x1 + $x2) / 2.0}]
      set y [expr {$y + ($y1 + $y2) / 2.0}]
    }
    incr count [llength $insts]
    if {[llength $members] > 1 && $unit ni $partition_names} {
      lappend unit_names [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $unit]
    }
  }
  set text [name_range $members]
  if {[llength $members] > 1} {
    append text " ([dict get $unit_module [lindex $members 0]])"
  }
  set noun [expr {[lindex $members 0] in $partition_names ? "blocks" : "cells"}]
  lappend unit_legend [list $colour "$text, [count_text $count $noun]"]
  incr index
}
if {$loose} {
  lappend unit_legend [list light_gray "top module, [count_text $loose cells] (outlines)"]
}
puts "pictures: [dict size $units] units in [dict size $groups] colours"

# ============================================================================
# Clock tree
# ============================================================================

set clock_ports [exec python3 -c {
import json, sys
print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))
} $project/designs/$level.json]

# Every net reached from a clock port through tree cells, and those cells.
# Trunk nets are found as the rule report finds them.
set trunk_nets  [trunk::nets $clock_ports]
set clock_nets  {}
set clock_cells [dict create]
foreach port $clock_ports {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $clock_nets} continue
    lappend clock_nets $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || ![trunk::tree_cell $pin]} continue
      set inst [$pin getInst]
      dict set clock_cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set leaf_nets [lmap net $clock_nets {expr {$net in $trunk_nets ? [continue] : $net}}]

set clock_kinds [dict create buffers {} gates {} delays {}]
foreach inst [dict values $clock_cells] {
  set name [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells */$name] 0]
  if {[string match *dly* $name]} {
    dict lappend clock_kinds delays [$inst getName]
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict lappend clock_kinds buffers [$inst getName]
  } else {
    dict lappend clock_kinds gates [$inst getName]
  }
}
puts "pictures: [llength $clock_nets] clock nets, [llength $trunk_nets] of them trunk nets,\
  [dict size $clock_cells] tree cells"

# ============================================================================
# Spare cells
# ============================================================================

proc has_register_clock {master} {
  foreach mterm [$master getMTerms] {
    set port [lindex [get_lib_pins -quiet */[$master getName]/[$mterm getName]] 0]
    if {$port ne "" && [get_property $port is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Spares are named spare_<level>_<group>_<kind>_<index> by the placement
# step, and each group is ringed, since its cells are a few pixels wide
# in a picture of the whole level.
set spare_gates  {}
set spare_flops  {}
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[has_register_clock [$inst getMaster]]} {
    lappend spare_flops [$inst getName]
  } else {
    lappend spare_gates [$inst getName]
  }
  if {![regexp {^spare_[^_]+_[^_]+} [$inst getName] group]} {
    set group [$inst getName]
  }
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  dict lappend spare_groups $group [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
puts "pictures: found [llength $spare_gates] spare gates and tie cells,\
  [llength $spare_flops] spare flip-flops, in [dict size $spare_groups] groups"

# ============================================================================
# Picture frame
# ============================================================================

# Sizes in pixels. Labels are placed in microns, so each margin is turned
# into microns at the picture's scale.
set long_side   2400
set margin      24
set title_row   56
set title_size  30
set legend_row  34
set legend_size 20
set char_width  13.5

# A PNG file under 0.05 bytes a pixel holds little more than its labels.
# Black with labels only comes to about 0.015, the sparsest picture of a
# routed level to 0.12.
set least_bytes 0.05

proc png_size {path} {
  set file [open $path rb]
  set header [read $file 24]
  close $file
  if {[string range $header 1 3] ne "PNG" || [binary scan $header @16IuIu width height] != 2} {
    error "pictures: $path is not a PNG file"
  }
  return [list $width $height]
}

# Save a box of the layout with a title above it and a legend below it.
# A legend entry is {colour text}, or {note text} for a sentence, which
# gets a row of its own under the entries.
# A box shown whole fills the long side of the picture. A window of the
# layout comes with its own scale (microns a pixel) and ends at the north
# edge, so its legend goes above it, under the title.
proc picture {name box title legend drawn {scale ""}} {
  if {$drawn == 0} {
    error "pictures: the $name picture of $::level would be empty"
  }
  lassign $box x1 y1 x2 y2
  set width   [expr {$x2 - $x1}]
  set height  [expr {$y2 - $y1}]
  set window  [expr {$scale ne ""}]
  set entries [lsearch -all -inline -not -index 0 $legend note]
  set notes   [lsearch -all -inline -index 0 $legend note]
  set longest [tcl::mathfunc::max 0 {*}[lmap item $entries {string length [lindex $item 1]}]]
  set column  [expr {$::margin + $::char_width * ($longest + 4)}]
  set rows    1
  foreach pass {1 2} {
    if {!$window && $width >= $height} {
      set scale [expr {$width / ($::long_side - 2.0 * $::margin)}]
    } elseif {!$window} {
      set scale [expr {$height / ($::long_side - 2.0 * $::margin - $::title_row - $rows * $::legend_row)}]
    }
    set columns [expr {max(1, int($width / $scale / $column))}]
    set rows    [expr {([llength $entries] + $columns - 1) / $columns + [llength $notes]}]
  }

  set below [expr {$window ? 0 : $rows}]
  set above [expr {$window ? $rows : 0}]
  set area [list [expr {$x1 - $::margin * $scale}] \
                 [expr {$y1 - ($::margin + $below * $::legend_row) * $scale}] \
                 [expr {$x2 + $::margin * $scale}] \
                 [expr {$y2 + ($::margin + $::title_row + $above * $::legend_row) * $scale}]]
  add_label -position [list $x1 [expr {[lindex $area 3] - $::title_row / 2.0 * $scale}]] \
    -anchor "left center" -color white -size $::title_size "$::level, run $::run: $title"
  set top [expr {$window ? $y2 + ($::margin / 2.0 + $rows * $::legend_row) * $scale
                         : $y1 - $::margin / 2.0 * $scale}]
  set entry 0
  foreach item $entries {
    lassign $item colour text
    set x [expr {$x1 + ($entry % $columns) * $column * $scale}]
    set y [expr {$top - ($entry / $columns + 0.5) * $::legend_row * $scale}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size $::legend_size "\u25a0 $text"
    incr entry
  }
  set row [expr {([llength $entries] + $columns - 1) / $columns}]
  foreach item $notes {
    set y [expr {$top - ($row + 0.5) * $::legend_row * $scale}]
    add_label -position [list $x1 $y] -anchor "left center" -color white -size $::legend_size [lindex $item 1]
    incr row
  }

  set path [file join $::out ${::level}_$name.png]
  file delete $path
  set start [clock milliseconds]
  save_image -area $area -width [expr {round(([lindex $area 2] - [lindex $area 0]) / $scale)}] $path
  if {![file exists $path]} {
    error "pictures: $path was not written"
  }
  lassign [png_size $path] png_width png_height
  if {max($png_width, $png_height) < 1600} {
    error "pictures: $path is $png_width x $png_height pixels, under 1600 on its long side"
  }
  if {[file size $path] < $::least_bytes * $png_width * $png_height} {
    error "pictures: $path holds [file size $path] bytes for $png_width x $png_height pixels, so it is empty"
  }
  puts [format "pictures: %s  %d x %d pixels  %.1f s" $path $png_width $png_height \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  gui::clear_labels
}

# ============================================================================
# Display
# ============================================================================

# Metal1 carries the cells' own pin shapes, so it is drawn opaque in light
# gray, and the routing layers above it are mostly transparent so that
# cells stay visible under dense routing.
set layer_colours {
  Metal1 #c8c8d2  Metal2 #ff5a5a  Metal3    #5adc5a  Metal4 #ffaa28
  Metal5 #3cbeff  TopMetal1 #e664e6  TopMetal2 #f0f0f0
}

proc routing_layers {} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Signal wires and cells, either in the layer colours or dimmed to gray
# under highlighted objects. Power and ground wires, fill cells and the
# cells' own blockages are left out.
proc show_layout {dimmed} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      gui::set_display_controls "Layers/[$layer getName]" visible false
    }
  }
  foreach layer [routing_layers] {
    set colour [expr {$dimmed ? "#3a3a3a" : [dict get $::layer_colours $layer]}]
    append colour [expr {$layer eq "Metal1" ? "ff" : ($dimmed ? "80" : "70")}]
    gui::set_display_controls "Layers/$layer" color $colour
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Labels" visible true
}

# Blocks and the layers of their VDD and VSS pins. Instance pins are shown
# or hidden all together, so a block's supply pins stay in the pictures
# and the legend names them. At the top they are the partitions' own
# TopMetal1 stripes.
set block_instances {}
set supply_layers   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend block_instances $inst
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          lappend supply_layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
}
set supply_layers [lmap layer [routing_layers] {expr {$layer in $supply_layers ? $layer : [continue]}}]

# The viewer draws a diagonal across the corner of every instance outline
# that is at least 5 pixels tall, at the master's origin, and no display
# control hides it. The legend therefore explains the line.
set orientation_note [list note "The diagonal across a corner of an outline marks the orientation of its instance."]
set block_notes      [expr {[llength $block_instances] ? [list $orientation_note] : {}}]

# The detail window is 200 um wide at 0.125 um a pixel, where single cells
# and wires can be told apart. It ends at the north edge, so that its
# title and legend sit outside the die. With partition blocks it is the
# west end of the strip above them, otherwise 250 um in the middle of the
# core's width.
proc zoom_window {} {
  if {[llength $::partitions]} {
    set floor [tcl::mathfunc::max {*}[lmap inst $::partitions {lindex [microns [$inst getBBox]] 3}]]
    return [list $::die_x1 [expr {$floor - 10.0}] [expr {$::die_x1 + 200.0}] $::die_y2]
  }
  lassign [microns [$::block getCoreArea]] x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2.0}]
  return [list [expr {$middle - 100.0}] [expr {$::die_y2 - 250.0}] [expr {$middle + 100.0}] $::die_y2]
}

# ============================================================================
# Pictures
# ============================================================================

proc draw {} {
  set die [list $::die_x1 $::die_y1 $::die_x2 $::die_y2]
  set wires 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr wires
    }
  }

  # Routed layout, whole and in detail
  set legend {}
  foreach layer [routing_layers] {
    if {$layer eq "TopMetal2"} continue
    lappend legend [list [dict get $::layer_colours $layer] \
      [expr {$layer eq "Metal1" ? "Metal1 and cell pins" : $layer}]]
  }
  if {[llength $::supply_layers]} {
    lappend legend [list note "Power grid not shown, except the VDD and VSS pins of blocks\
      ([join $::supply_layers {, }])."]
  } else {
    lappend legend [list note "Power grid not shown."]
  }
  show_layout 0
  picture route $die "routed layout, [count_text $wires nets]" [concat $legend $::block_notes] $wires
  set window [zoom_window]
  picture zoom $window [format "routed layout, window %.0f %.0f %.0f %.0f um" {*}$window] \
    [concat $legend [list $::orientation_note]] $wires 0.125

  # Placement by unit
  gui::set_display_controls "Layers/*" visible false
  foreach mark $::unit_marks {
    gui::highlight_inst {*}$mark
  }
  set scale [expr {max($::die_x2 - $::die_x1, $::die_y2 - $::die_y1) / $::long_side}]
  foreach name $::unit_names {
    lassign $name x y unit
    set text [string map {\\ ""} $unit]
    set half [expr {($::char_width * [string length $text] / 2.0 + $::margin) * $scale}]
    set x [expr {min(max($x, $::die_x1 + $half), $::die_x2 - $half)}]
    set y [expr {min(max($y, $::die_y1 + $::margin * $scale), $::die_y2 - $::margin * $scale)}]
    add_label -position [list $x $y] -color white -size $::legend_size $text
  }
  picture units $die "placement by unit" [concat $::unit_legend $::block_notes] [llength $::unit_marks]
  gui::clear_highlights -1

  # Clock tree
  show_layout 1
  foreach net $::trunk_nets {
    gui::highlight_net [$net getName] 4
  }
  foreach net $::leaf_nets {
    gui::highlight_net [$net getName] 1
  }
  foreach {kind group} {buffers 2 gates 3 delays 8} {
    foreach name [dict get $::clock_kinds $kind] {
      gui::highlight_inst $name $group
    }
  }
  set legend [list \
    [list red     "trunk nets, [count_text [llength $::trunk_nets] nets]"] \
    [list yellow  "leaf nets, [count_text [llength $::leaf_nets] nets]"] \
    [list cyan    "buffers and inverters, [count_text [llength [dict get $::clock_kinds buffers]] cells]"] \
    [list magenta "clock gates, [count_text [llength [dict get $::clock_kinds gates]] cells]"] \
    [list orange  "delay cells, [count_text [llength [dict get $::clock_kinds delays]] cells]"]]
  picture clock $die "clock tree from [join $::clock_ports {, }]" [concat $legend $::block_notes] \
    [expr {[llength $::clock_nets] * [dict size $::clock_cells]}]
  gui::clear_highlights -1

  # Spare cells
  foreach name $::spare_gates {
    gui::highlight_inst $name 2
  }
  foreach name $::spare_flops {
    gui::highlight_inst $name 4
  }
  dict for {group centres} $::spare_groups {
    set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
    add_label -position [list $x $y] -color white -size 48 "\u25ef"
  }
  set legend [list \
    [list cyan "spare gates and tie cells, [count_text [llength $::spare_gates] cells]"] \
    [list red  "spare flip-flops, [count_text [llength $::spare_flops] cells]"]]
  if {[dict size $::spare_groups]} {
    lappend legend [list white "rings around spare groups, [dict size $::spare_groups]"]
  } else {
    lappend legend [list note "No instance is named spare_* in this database."]
  }
  picture spares $die "spare cells" [concat $legend $::block_notes] $::placed
  gui::clear_highlights -1
}

gui::show draw false
