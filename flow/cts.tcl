# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trunk and upper tree run on M5,
# which has 19, so the tree is sized for that layer. Clock buffers and gates are SLVT,
# which takes about a seventh off the insertion delay for a few hundred cells.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]
set ::clock_buffer_master BUFx12f_ASAP7_75t_SL

# MACRO CLOCK PINS
# The macros leave the core_clk net here and join the register tree of their own unit
# after it is built. Left on the net, the tree builder gives them a macro tree of their
# own, balanced apart from the registers that feed them.
set ::macro_clock_pins {}
set core_clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$core_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::macro_clock_pins {
  [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins taken off core_clk"

# The buffer takes the name of its output net with _buf appended, because a netlist can't
# give an instance and a wire one name.
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer_master] ${name}_buf]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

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

# TRUNK
# The root stands at the clock pin on the north edge and drives three trunk buffers in
# the band above the macros: west over line-cache bank 0, east over line-cache bank 1
# and one beside the root. Each feeds the taps on its side, so every tap is three
# buffers from the pin.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set trunk_y [expr {$core_y1 - 2.0}]
set root [clock_buffer core_clk_root $root_x $trunk_y $core_clock_net]

set west_x [expr {([lindex [dict get $line_cache_macros 0] 0] + $centre_x0) / 2.0}]
set east_x [expr {($centre_x1 + [lindex [dict get $line_cache_macros 1] 2]) / 2.0}]
set trunk_west [clock_buffer core_clk_trunk_west $west_x $trunk_y $root]
set trunk_centre [clock_buffer core_clk_trunk_centre [expr {$root_x + 2.0}] [expr {$trunk_y - 1.0}] $root]
set trunk_east [clock_buffer core_clk_trunk_east $east_x $trunk_y $root]

set tap_nets {}
dict for {tap x} $taps {
  if {[string match centre* $tap]} {
    set driver $trunk_centre
  } elseif {$x < $root_x} {
    set driver $trunk_west
  } else {
    set driver $trunk_east
  }
  dict set tap_nets $tap [clock_buffer core_clk_tap_$tap $x $middle_y $driver]
}

# CLOCK GATES
# Each gate moves to the middle of the registers it feeds and takes the x4 drive. Left
# where placement put it, an x1 gate drove its branch across a bank (140 ps), and the
# branches are balanced to the slowest one.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst swapMaster $gate_master
}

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

# SINKS TO TAPS
# Every other register and clock gate moves to the tap nearest to it along the strip.
set moved 0
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "core_clk_root_buf"} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($micron)}]
  set port_register [dict exists $port_registers [string map {\\ ""} [$inst getName]]]
  set nearest ""
  dict for {tap tap_x} $taps {
    if {$port_register && ![string match centre* $tap]} continue
    if {$nearest eq "" || abs($x - $tap_x) < abs($x - [dict get $taps $nearest])} {
      set nearest $tap
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $nearest]
  incr moved
}
puts "Clock: $moved core_clk sinks on [dict size $taps] taps at x [lmap x [dict values $taps] {format %.1f $x}]"

# RING CLOCK
# ring_clk keeps its own small tree in the ring node, rooted beside its west pin.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_sinks [$ring_net getITerms]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_y [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0 / $micron}]
set ring_root [clock_buffer ring_clk_root [expr {$core_x0 + 3.0}] $ring_y $ring_net]
foreach iterm $ring_sinks {
  $iterm disconnect
  $iterm connect $ring_root
}

# TREE BUILDER
# The builder starts at the clock ports and passes over the trunk nets, so the trunk
# stays as placed. Below the taps it follows the clock gates and balances their
# branches against the registers.
set trunk_nets [lmap net [list $root $trunk_west $trunk_centre $trunk_east] {$net getName}]
set_cts_config -skip_nets [join $trunk_nets " "]
set ::env(CTS_ARGS) [list \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf $::clock_buffer_master \
  -sink_clustering_enable \
  -repair_clock_nets]
