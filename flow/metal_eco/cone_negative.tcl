# ============================================================================
# cone_negative.tcl : one tap's cone changed, for metal_eco.tcl
# ============================================================================

# usage: openroad -exit cone_negative.tcl, with NEGATIVE_INPUT and
# NEGATIVE_OUT set
#
# The CTRL index decode takes address bit 4 in place of bit 3, so the net
# that metal_eco.tcl looks for no longer exists and the change must stop.

read_db $::env(NEGATIVE_INPUT)
set block [ord::get_db_block]
set bit3 [$block findNet {access_addr\[3\]}]
set bit4 [$block findNet {access_addr\[4\]}]
set moved 0
foreach pin [[$block findNet u_regfile/_0597_] getITerms] {
  if {![$pin isOutputSignal]} continue
  foreach input [[$pin getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] eq $bit3} {
      $input disconnect
      $input connect $bit4
      incr moved
    }
  }
}
puts "cone_negative: $moved pins moved from access_addr\[3\] to access_addr\[4\]"
write_db $::env(NEGATIVE_OUT)
