read_db $::env(ODB)
set block [ord::get_db_block]

# The ring reset synchronizer made to assert late: its flops lose their asynchronous clear
# (tied off like the set) and the first takes the pin at D, so the ring node runs from its
# power-up state for two or three ring edges after the pin falls.
set flops {}
foreach inst [$block getInsts] {
  if {[string match *u_ring_reset_sync* [$inst getName]] && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 2} {
  error "expected the two flops of u_ring_reset_sync, found [llength $flops]"
}
set pin_net [[$block findBTerm ring_rst_n] getNet]
foreach flop $flops {
  set set_net [[$flop findITerm SETN] getNet]
  [$flop findITerm RESETN] disconnect
  [$flop findITerm RESETN] connect $set_net
  # The first stage is the one whose D is tied high
  set d [$flop findITerm D]
  if {[$d getNet] eq $set_net} {
    $d disconnect
    $d connect $pin_net
  }
}

write_db $::env(BAD_ODB)
