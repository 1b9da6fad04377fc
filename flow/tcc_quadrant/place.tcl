# ============================================================================
# place.tcl : scan chains and supplies during placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Chains are stitched once, after global placement, and ordered by location
# so that each link is short. The stripes are about five rows high.
set stitched 0
foreach inst [scan_flops] {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  set lengths [scan_stitch $::quadrant_scan_in $::quadrant_scan_out 20.0]
  puts "place: scan chains of [join $lengths { and }] flip-flops"
  estimate_parasitics -placement
}

# Buffers that repair has added take their supplies from the stored rules.
global_connect
