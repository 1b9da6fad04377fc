# ============================================================================
# fanout_room_negative.tcl : partition with one overloaded reset net
# ============================================================================

# usage: openroad -no_init -exit -threads 1 fanout_room_negative.tcl, with
# DATABASE and OUT set

read_db $::env(DATABASE)
set block [ord::get_db_block]

# First reset net at the fanout limit
set full NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set count 0
  foreach term [[$pin getNet] getITerms] {
    if {![$term isOutputSignal]} { incr count }
  }
  if {$count >= 8} {
    set full [$pin getNet]
    break
  }
}
if {$full eq "NULL"} {
  error "fanout_room_negative: no reset net at the fanout limit"
}

# One more load on it
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$pin getNet] eq $full} continue
  $pin disconnect
  $pin connect $full
  puts "fanout_room_negative: [$inst getName]/RESET_B moved onto [$full getName]"
  break
}
write_db $::env(OUT)
