# ============================================================================
# resize.tcl : test_mode released for the repair after global placement
# ============================================================================

# The flow constraints hold test_mode at 0, and repair_design leaves a net
# under case analysis alone. Unbuffered, test_mode reached the clock gates
# of the dividers and the ranking and the partitions' pins with 5.9 ns of
# slew against 2.5 ns (sign-off of run t06). The repair after global
# placement therefore sees test_mode free; the later stages read the flow
# constraints again, with test_mode held.
source [file dirname [info script]]/setup.tcl

unset_case_analysis [get_ports test_mode]
puts "resize: test_mode free for repair_design"
