proc box_um {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($micron)}}]
}

# TAP POSITIONS
# One tap in each page-table bank's channel, between its two macros. The heap and the
# line-cache banks between the inner channels hold over half of the registers, so that
# band gets three taps at the sixth, half and five-sixth points of its registers.
set bank_macros {}
set line_cache_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {pt_bank\D*(\d+)} [$inst getName] -> index]} {
    dict lappend bank_macros $index [box_um $inst]
  } elseif {[regexp {lc_bank\D*(\d+)} [$inst getName] -> index]} {
    dict set line_cache_macros $index [box_um $inst]
  }
}
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set taps {}
foreach index [lsort -integer [dict keys $bank_macros]] {
  lassign [dict get $bank_macros $index] first second
  set channel_x0 [expr {min([lindex $first 2], [lindex $second 2])}]
  set channel_x1 [expr {max([lindex $first 0], [lindex $second 0])}]
  dict set taps bank$index [expr {($channel_x0 + $channel_x1) / 2.0}]
}
set centre_x0 [lindex [dict get $line_cache_macros 0] 2]
set centre_x1 [lindex [dict get $line_cache_macros 1] 0]
set centre [expr {($centre_x0 + $centre_x1) / 2.0}]
set band_x0 [expr {([dict get $taps bank1] + $centre) / 2.0}]
set band_x1 [expr {($centre + [dict get $taps bank2]) / 2.0}]
set band {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($micron)}]
  if {$x >= $band_x0 && $x < $band_x1} {
    lappend band $x
  }
}
set band [lsort -real $band]
foreach tap {centre_west centre centre_east} fraction {0.1667 0.5 0.8333} {
  dict set taps $tap [lindex $band [expr {int($fraction * [llength $band])}]]
}

# A tap that falls on the heap's register-file column moves to its nearer side.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_um $inst] x0 y0 x1 y1
  if {$middle_y < $y0 || $middle_y > $y1} continue
  dict for {tap x} $taps {
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0} {
      dict set taps $tap [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 : $x1 + 1.0}]
    }
  }
}
set taps [lsort -stride 2 -index 1 -real $taps]

# PORT REGISTERS
# Registers on the north and south port paths share one reference, the mean clock arrival,
# so they stay on the centre taps under the pins wherever placement put them. In base-11 a
# completion event register placed by bank 1 took the bank tap and arrived 24 ps ahead of
# every other port register.
set port_registers {}
set port_pins {}
foreach port [get_ports {obs_* rdr_* cmd_* cpl_*} -filter "direction == input"] {
  lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat]
}
foreach port [get_ports {obs_* rdr_* cmd_* cpl_*} -filter "direction == output"] {
  lappend port_pins {*}[get_fanin -to $port -startpoints_only -flat]
}
foreach pin $port_pins {
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
puts "Clock: [dict size $port_registers] registers on north and south port paths"

# WALLS
# With KW_COLUMN_TAPS set, a macro that spans the middle of the core is a wall that no
# tap's tree crosses. It blocks M1 to M4, so a clock wire across it climbs to M6 or goes
# round its end. In run multihost-2 the heap's stage-5 and stage-6 registers east of the
# register-file column took the centre tap west of it, their branches crossed the column
# three times, and they came out 12 ps later once routed where the rest of the tree came
# out 30 ps earlier (309.3 ps, the worst insertion).
set ::tap_walls {}
if {[info exists ::env(KW_COLUMN_TAPS)] && $::env(KW_COLUMN_TAPS)} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_um $inst] x0 y0 x1 y1
    if {$y0 < $middle_y && $y1 > $middle_y} {
      lappend ::tap_walls [list $x0 $x1]
    }
  }
}

# The tap that a clock sink takes: the nearest along the strip, a centre tap for a port
# register, and one on its own side of every wall where there is one.
proc nearest_tap {taps x port_register} {
  set nearest ""
  set open_nearest ""
  dict for {tap tap_x} $taps {
    if {$port_register && ![string match centre* $tap]} continue
    if {$nearest eq "" || abs($x - $tap_x) < abs($x - [dict get $taps $nearest])} {
      set nearest $tap
    }
    set walled 0
    foreach wall $::tap_walls {
      lassign $wall x0 x1
      if {min($x, $tap_x) < $x0 && max($x, $tap_x) > $x1} {
        set walled 1
      }
    }
    if {!$walled && ($open_nearest eq "" || abs($x - $tap_x) < abs($x - [dict get $taps $open_nearest]))} {
      set open_nearest $tap
    }
  }
  return [expr {$open_nearest ne "" ? $open_nearest : $nearest}]
}
