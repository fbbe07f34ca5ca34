read_db $::env(ODB)
set block [ord::get_db_block]

# One SRAM turned R180
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# scan_en on the north edge
set die [$block getDieArea]
place_pin -pin_name scan_en -layer M5 -location [list [expr {[$die xMax] / 2000.0 + 20}] [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# The last flop of chain 0 takes its D from a register without reset, so it is no longer cleared
set tail [[lindex [[[$block findBTerm {scan_out[0]}] getNet] getITerms] 0] getInst]
while {![string match SDFH* [[$tail getMaster] getName]]} {
  set tail [[lindex [lmap iterm [[[$tail findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
}
set unreset [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] u_case_unreset]
$unreset setLocation {*}[$tail getLocation]
$unreset setPlacementStatus PLACED
set held [odb::dbNet_create $block u_case_unreset_q]
[$unreset findITerm QN] connect $held
[$unreset findITerm D] connect $held
[$unreset findITerm CLK] connect [[$block findBTerm core_clk] getNet]
set data [$tail findITerm D]
$data disconnect
$data connect $held
puts "Case: chain 0 ends on [$tail getName]"

write_db $::env(BAD_ODB)
