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

# TAP POSITIONS AND PORT REGISTERS
source flow/clock_taps.tcl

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

# A gate whose registers lie on both sides of a wall (KW_COLUMN_TAPS) is split: each side
# gets a copy of the gate with the same clock, enable and test enable, so that no gated
# branch crosses the wall. In run multihost-2 the heap's stage-3 to stage-7 gates each fed
# registers on both sides of the register-file column.
proc wall_side {x} {
  set side 0
  foreach wall $::tap_walls {
    if {$x > [lindex $wall 1]} {
      incr side
    }
  }
  return $side
}

set split_gates 0
foreach inst [$block getInsts] {
  if {![llength $::tap_walls] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set sides {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend sides [wall_side [expr {[lindex [[$iterm getInst] getLocation] 0] / double($micron)}]] $iterm
  }
  if {[dict size $sides] < 2} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach side [lrange [lsort -integer [dict keys $sides]] 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_side$side"]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_side$side"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm [dict get $sides $side] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load findITerm $pin] connect $copy_net
    }
    incr split_gates
  }
}
if {[llength $::tap_walls]} {
  puts "Clock: $split_gates clock gates copied to the far side of a wall"
}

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

# SINKS TO TAPS
# Every other register and clock gate moves to the tap nearest to it along the strip.
set moved 0
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "core_clk_root_buf"} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($micron)}]
  set nearest [nearest_tap $taps $x [dict exists $port_registers [string map {\\ ""} [$inst getName]]]]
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

# SCAN LOCKUP LATCHES
# A scan hop from a register on one tap's tree to a register on another's is timed
# across two branches of the trunk, whose skew the extraction can move by 15 ps or more
# (run multihost-1 missed hold by 1.3 ps on a 71 um hop between two taps). With
# KW_SCAN_TAPS set, such a hop passes a latch that is open while the launching
# register's clock is low, so the capturing register sees the new bit half a cycle late.
# The latch stands beside the launching register and shares its clock net.
proc tap_of_net {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::tap_of $net]} {
      return [dict get $::tap_of $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      return [$net getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# The register whose output reaches this scan input through buffers and inverters.
proc launching_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {[info exists ::env(KW_SCAN_TAPS)] && $::env(KW_SCAN_TAPS)} {
  set ::tap_of {}
  dict for {tap net} $tap_nets {
    dict set ::tap_of $net $tap
  }
  dict set ::tap_of $ring_root ring
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  # A latch whose hop spans more than KW_FLOP_BUFFER_SPAN um (half-perimeter, from the
  # launching register to the scan input) takes the x3 drive, as a long flop output takes
  # a buffer. In run multihost-3 the x1 latch scan_lockup_36 drove a 93 um hop, and its
  # routed slew at SS was 335.8 ps against 320 ps where repair had estimated it within.
  set strong_latch_master [$db findMaster DLLx3_ASAP7_75t_L]
  set latch_span [expr {[info exists ::env(KW_FLOP_BUFFER_SPAN)] ? $::env(KW_FLOP_BUFFER_SPAN) : 0}]
  set lockups 0
  set strong_lockups 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    set hop [$scan_input getNet]
    set launch [launching_register $hop]
    if {$launch eq ""} continue
    set launch_clock [[$launch findITerm CLK] getNet]
    if {[tap_of_net $launch_clock] eq [tap_of_net [[$inst findITerm CLK] getNet]]} continue
    set master $latch_master
    if {$latch_span > 0} {
      lassign [$launch getLocation] launch_x launch_y
      lassign [$inst getLocation] capture_x capture_y
      if {abs($capture_x - $launch_x) + abs($capture_y - $launch_y) > $latch_span * $micron} {
        set master $strong_latch_master
        incr strong_lockups
      }
    }
    set latch [odb::dbInst_create $block $master scan_lockup_$lockups]
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $launch_clock
    [$latch findITerm D] connect $hop
    set latched [odb::dbNet_create $block scan_lockup_${lockups}_q]
    [$latch findITerm Q] connect $latched
    $scan_input disconnect
    $scan_input connect $latched
    incr lockups
  }
  puts "Scan: $lockups hops between taps' trees pass a lockup latch, $strong_lockups of them over $latch_span um with the x3 latch"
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

# With KW_GATE_CLUSTERS set to a count and a diameter (um), the clock gates of a tap are
# clustered that coarsely, so that they hang closer to the tap.
if {[info exists ::env(KW_GATE_CLUSTERS)]} {
  lassign $::env(KW_GATE_CLUSTERS) size diameter
  lappend ::env(CTS_ARGS) -macro_clustering_size $size -macro_clustering_max_diameter $diameter
}
