# ============================================================================
# sdc.tcl : stand-alone constraints of one routed level, mode and corner
# ============================================================================

# usage: openroad -exit sdc.tcl, with LEVEL, SIGNOFF_MODE, CORNER, DATABASE,
# LIBS, SDC, SPEF, OUT and WORK set

set level  $::env(LEVEL)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(CORNER)

foreach path [concat $::env(LIBS) [list $::env(DATABASE) $::env(SDC) $::env(SPEF)]] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "sdc: $path is missing or empty"
  }
}
file mkdir $::env(WORK)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets are placed at the mean clock arrival of the built tree,
# which the constraints measure while they are read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set raw $::env(WORK)/${level}_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw

# ============================================================================
# Reference pins
# ============================================================================

# A port delay with a reference pin counts from the clock arrival at that
# register, late for -max and early for -min: an input's data arrives that
# much later, and an output's data is required that much later. The
# arrival at this corner is added to an input delay and taken from an
# output delay, and the reference dropped, so the port budgets name no pin
# inside the level and hold with its timing model as well.
set file [open $raw r]
set lines [split [string trimright [read $file] \n] \n]
close $file

set references [dict create]
set written {}
foreach line $lines {
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay middle pin rest]} {
    lappend written $line
    continue
  }
  if {[string match "*-clock_fall*" $line]} {
    error "sdc: $line counts from a falling edge, which is not resolved here"
  }
  if {[string match "* -max *" " $middle "]} {
    set side max
  } elseif {[string match "* -min *" " $middle "]} {
    set side min
  } else {
    error "sdc: $line sets -min and -max together"
  }
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "sdc: no clock arrival at $pin"
  }
  dict set references $pin $side $arrival
  if {$command eq "set_input_delay"} {
    set delay [expr {$delay + $arrival}]
  } else {
    set delay [expr {$delay - $arrival}]
  }
  lappend written "$command [format %.4f $delay] $middle $rest"
}

set file [open $::env(OUT) w]
puts $file "# $level, mode $mode, corner $corner"
puts $file "# Written from $::env(DATABASE) with the parasitics of $::env(SPEF)."
dict for {pin arrivals} $references {
  set late  [expr {[dict exists $arrivals max] ? [format %.4f [dict get $arrivals max]] : "-"}]
  set early [expr {[dict exists $arrivals min] ? [format %.4f [dict get $arrivals min]] : "-"}]
  puts $file "# Port delays are resolved against the clock arrival at $pin, late $late ns, early $early ns."
}
puts $file [join $written \n]
close $file
puts "sdc: wrote $::env(OUT), [dict size $references] reference pins resolved"
