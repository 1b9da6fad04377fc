# ============================================================================
# timing.tcl : port register timing of a routed level
# ============================================================================

# usage: openroad -exit timing.tcl, with LEVEL, CORNER, DATABASE, LIBS, SDC,
# SPEF and OUT set

# What is compared
#
# The views session writes the model with no driving cell and no output
# load, and write_timing_model sets the port delays and derates aside and
# the clock source latency to 0, so every input starts from a zero slew.
# The model's setup arc of an input, per input edge and capturing clock
# edge, is the worst over the registers behind the port of: data delay
# from the port - clock delay to the register + setup or recovery time.
# Its clock-to-output arc is the arrival at the output after the launching
# clock edge, as a table over the load on the pin, in which the pin's own
# capacitance (the level's wire to the port) is counted.
#
# This session times the same routed level from the same SPEF, with the
# constraints as the level reads them but no driving cell and no derates.
# For every input it takes the worst path from the port to each capturing
# clock and works out that setup figure from the path. For every output it
# takes the worst arrival from a register after each launching clock edge,
# with the 20 fF load of the constraints. The check reads the model at that
# load plus the pin's own capacitance.

set level  $::env(LEVEL)
set corner $::env(CORNER)

foreach path [concat $::env(LIBS) [list $::env(DATABASE) $::env(SDC) $::env(SPEF)]] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "timing: $path is missing or empty"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

# clock port of each clock, as the model's related pin
set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}

set rows {}
set unmatched {}

# ============================================================================
# Inputs
# ============================================================================

# Delays are taken from the path's own arrivals, because the path end adds
# the launch offset of a transfer between clocks (scan_en into the axi_clk
# registers of the top), which the model leaves out.

foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} continue
  foreach edge {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] {
      if {[$end is_unconstrained] || [$end target_clk_edge] eq "NULL"} continue
      set path    [$end path]
      set data    [expr {[$path arrival] - [[$path start_path] arrival]}]
      set clock   [$end target_clk_delay]
      set check   [$end margin]
      set figure  [expr {$data - $clock + $check}]
      set scale   [expr {abs($data) + abs($clock) + abs($check)}]
      set capture [$end target_clk_edge]
      set key     [list [get_name [$capture clock]] [$capture transition]]
      if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $figure $scale [get_full_name [$end pin]]]
      }
    }
    if {![dict size $worst]} {
      lappend unmatched "$name $edge"
      continue
    }
    dict for {key value} $worst {
      lassign $key clock transition
      lassign $value figure scale endpoint
      lappend rows [list setup $name $edge [dict get $clock_ports $clock] $transition [ns $figure] [ns $scale] - $endpoint]
    }
  }
}

# ============================================================================
# Outputs
# ============================================================================

foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
  foreach edge {rise fall} {
    set worst [dict create]
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 10 -endpoint_path_count 10] {
      if {[$end is_unconstrained]} continue
      set path [$end path]
      set startpoint [get_full_name [[$path start_path] pin]]
      if {[llength [get_ports -quiet $startpoint]]} continue
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock transition] || ![dict exists $clock_ports $clock]} {
        continue
      }
      set launch [[sta::find_clock $clock] time [expr {$transition eq "^" ? "rise" : "fall"}]]
      set figure [expr {[$path arrival] - $launch}]
      set key    [list $clock $transition]
      if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $figure $startpoint]
      }
    }
    if {![dict size $worst]} {
      lappend unmatched "$name $edge"
      continue
    }
    dict for {key value} $worst {
      lassign $key clock transition
      lassign $value figure startpoint
      lappend rows [list clock_to_output $name $edge [dict get $clock_ports $clock] $transition [ns $figure] [ns $figure] \
                      [format %.6f $load] $startpoint]
    }
  }
}

# ============================================================================
# Table
# ============================================================================

set file [open $::env(OUT) w]
puts $file "# $level at $corner: [llength $rows] port register figures from $::env(DATABASE)"
puts $file "# no clocked path: [join $unmatched {, }]"
puts $file [join {kind port edge clock_pin clock_edge figure_ns scale_ns load_pf register} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "timing: $level $corner, [llength $rows] figures, [llength $unmatched] port edges without a clocked path"
