source flow/eco_load.tcl

# FLAVOUR SWAPS ON THE ROUTED DATABASE
# A pin whose slew is within KW_ECO_SLEW_MARGIN ps of the slew limit, or over it, gets
# the driver of its net swapped to the flavour (L, R or SL) of the same cell that gives
# the net the lowest worst slew. Flavours of one cell share their footprint and pins, so
# no cell moves and no wire changes, and only the GDS and the extraction are new. A swap
# is kept only if setup and hold slack stay at least 0. In run multihost-7 a BUFx3 from
# placement repair drove a 136 um wire to u_gather's result[3] logic at 331.6 ps.
# The limit is the cells' Liberty max_transition, 320 ps in every ASAP7 library here.
set margin [expr {[info exists ::env(KW_ECO_SLEW_MARGIN)] ? $::env(KW_ECO_SLEW_MARGIN) : 16.0}]
set limit [expr {[info exists ::env(KW_ECO_SLEW_LIMIT)] ? $::env(KW_ECO_SLEW_LIMIT) : 320.0}]

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}]
  }
  return $worst
}

proc slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set db [ord::get_db]
lassign [slacks] setup_before hold_before
puts [format "ECO: slew limit %.1f ps, swaps for pins above %.1f ps; setup %+.1f ps, hold %+.1f ps" \
  $limit [expr {$limit - $margin}] $setup_before $hold_before]
set nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew * 1.0 <= $limit - $margin} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set nets [get_full_name $net] 1
  }
}
set swapped 0
set missed 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    utl::warn FLW 962 "net $name has no cell driver"
    incr missed
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    utl::warn FLW 963 "[$inst getName] ($master) has no flavours"
    incr missed
    continue
  }
  set best $master
  set best_slew [worst_slew $net]
  set start_slew $best_slew
  foreach other {L R SL} {
    set candidate $stem$other
    if {$candidate eq $master} continue
    set candidate_master [$db findMaster $candidate]
    if {$candidate_master eq "NULL" || [$candidate_master getWidth] != [[$inst getMaster] getWidth]} continue
    replace_cell $cell $candidate
    set slew [worst_slew $net]
    lassign [slacks] setup hold
    if {$slew < $best_slew && $setup >= 0 && $hold >= 0} {
      set best $candidate
      set best_slew $slew
    }
  }
  replace_cell $cell $best
  puts [format "ECO: %s %s -> %s, net %s worst slew %.1f -> %.1f ps" \
    [$inst getName] $master $best $name $start_slew $best_slew]
  if {$best ne $master} {
    incr swapped
  }
  if {$best_slew > $limit - $margin} {
    incr missed
  }
}
lassign [slacks] setup_after hold_after
puts [format "ECO: %d drivers swapped, %d nets still above %.1f ps; setup %+.1f ps, hold %+.1f ps" \
  $swapped $missed [expr {$limit - $margin}] $setup_after $hold_after]
if {$setup_after < 0 || $hold_after < 0} {
  utl::error FLW 964 "the swaps left negative slack"
}
report_check_types -max_slew -violators
write_db $::env(ECO_ODB)
