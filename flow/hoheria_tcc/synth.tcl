# ============================================================================
# synth.tcl : partition instances without parameters
# ============================================================================

# The front end hands the black box's generate variables on to each
# partition instance as parameters, which the netlist reader rejects. The
# partition takes no parameter, so all of them are removed.
set partition_cells t:$::env(SYNTH_BLACKBOXES)
set dump [tee -q -s result.string dump $partition_cells]
set names [lsort -unique [lmap {whole name} [regexp -all -inline {parameter \\(\S+)} $dump] {set name}]]
foreach name $names {
  setparam -unset $name $partition_cells
}
puts "synth: parameters [join $names {, }] removed from the partition instances"
