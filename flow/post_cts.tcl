set block [ord::get_db_block]

# The registers that a clock net reaches through clock buffers and gates.
proc registers_below {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend registers {*}[registers_below $gated]
      }
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $registers
}

# DELAY BUFFERS THAT LEAVE A BRANCH LATE (KW_TRIM_PADDING, flow/clock_trim.tcl)
if {[info exists ::env(KW_TRIM_PADDING)] && $::env(KW_TRIM_PADDING)} {
  source flow/clock_trim.tcl
  trim_clock_padding
}

# Whether a clock gate stands between this clock net and its port.
proc behind_gate {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# CLOCK BUFFERS ON THEIR LOADS' SIDE OF A MACRO
# The tree builder clusters sinks without regard to macros and puts each buffer at its
# loads' centre. Where that falls on a macro, the legaliser moves it to the nearer edge,
# often the far side from most of its loads: in run multihost-1, 38 clock nets crossed a
# macro, most of them heap leaves that the register-file column split from their
# registers, and one of them gave 84 ps of clock slew once routed around the column.
# A tree buffer whose loads lie mostly across a macro moves to the centre of those loads;
# two or more loads left across a macro get a buffer of their own there, fed from the same
# input, so that only one wire of the level above crosses. Leaves go first, so a buffer
# above them sees where they went.
proc across_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {min($x1, $x2) < $bx0 && max($x1, $x2) > $bx1 && max($y1, $y2) > $by0 && min($y1, $y2) < $by1} {
      return 1
    }
  }
  return 0
}

# The loads of a clock net that lie across a macro from its driver, and the others.
proc split_loads {driver net} {
  lassign [$driver getLocation] x y
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {[across_macro $x $y $load_x $load_y]} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  return [list $near $far]
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved 0
set split 0
for {set pass 0} {$pass < 6} {incr pass} {
  set changes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} continue
    lassign [split_loads $driver $net] near far
    if {[llength $far] > [llength $near]} {
      $driver setLocation {*}[centre $far]
      lassign [split_loads $driver $net] near far
      incr moved
      incr changes
    }
    if {[llength $far] < 2} continue
    set side [odb::dbInst_create $block [$driver getMaster] clkbuf_side_$split]
    $side setLocation {*}[centre $far]
    $side setPlacementStatus PLACED
    [$side findITerm A] connect [[$driver findITerm A] getNet]
    set side_net [odb::dbNet_create $block clknet_side_$split]
    $side_net setSigType CLOCK
    [$side findITerm Y] connect $side_net
    foreach iterm $far {
      set pin [$iterm getMTerm]
      set load [$iterm getInst]
      $iterm disconnect
      [$load findITerm [$pin getName]] connect $side_net
    }
    incr split
    incr changes
  }
  if {$changes == 0} break
}
puts "Clock: $moved tree buffers moved to their loads' side of a macro, $split added there"
detailed_placement

# MACRO CLOCK DRIVERS
# Every macro gets a clock buffer of its own beside its clock pins, because a 25 fF macro
# clock pin hung on a leaf slows the edges of that leaf's registers. The buffer takes its
# input one level above the registers that the macro faces, so it stands beside their leaf
# buffer. A page-table bank's macros take the clock at the input of the bank's write gate,
# so they are clocked a little ahead of the write registers. That lead covers the fakeram's
# 50 ps of input hold, and the read path into the write register gains the same time. Any
# other macro stands beside the leaf of the nearest free-running register of its own unit.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

set macro_pins {}
foreach pin $::macro_clock_pins {
  dict lappend macro_pins [lindex $pin 0] [lindex $pin 1]
}

set gated {}
dict for {name pin_names} $macro_pins {
  set macro [$block findInst $name]
  regsub {\.[^.]+\.[^.]+$} $name "" unit
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Where the write gate was copied to the far side of a wall (KW_COLUMN_TAPS), the copy
  # that clocks most of the write registers is the one the macros lead. In run
  # multihost-3 banks 2 and 3 took the original gate, which kept 8 write registers on the
  # far side of the bank's macros while 186 took the copy; their macros were clocked
  # after those registers, and 1,479 hold buffers went into the macros' write data.
  set write_gate [$block findInst "$unit.u_write_gate.u_icg"]
  set write_registers -1
  foreach inst [$block getInsts] {
    if {[string first "$unit.u_write_gate.u_icg_side" [$inst getName]] != 0} continue
    if {$write_registers < 0} {
      set write_registers [llength [registers_below [[$write_gate findITerm GCLK] getNet]]]
    }
    set count [llength [registers_below [[$inst findITerm GCLK] getNet]]]
    if {$count > $write_registers} {
      set write_gate $inst
      set write_registers $count
    }
  }
  if {$write_gate ne "NULL"} {
    set parent [[$write_gate findITerm CLK] getNet]
  } else {
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {[string first "$unit." [$inst getName]] != 0} continue
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $gated $leaf]} {
        dict set gated $leaf [behind_gate $leaf]
      }
      if {[dict get $gated $leaf]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      # A register across a wall (KW_COLUMN_TAPS) counts as far as any, so the macro's
      # clock comes from its own side where it can.
      set micron [$block getDbUnitsPerMicron]
      if {[llength $::tap_walls] && [wall_side [expr {$x / double($micron)}]] != [wall_side [expr {$pin_x / double($micron)}]]} {
        set distance [expr {$distance + 1000000 * $micron}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 931 "$name: no free-running register in $unit to share a clock with"
    }
    set parent [driver_input $best]
  }

  # One clock pin takes an x8 buffer and two take an x12. The buffer stands just outside
  # the macro edge that carries the pins.
  set master [[ord::get_db] findMaster [expr {[llength $pin_names] > 1 ? "BUFx12f_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]]
  set macro_box [$macro getBBox]
  set gap [expr {[$block getDbUnitsPerMicron] / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set stem [regsub -all {\W+} [string map {\\ ""} $unit] _]_[regsub {^.*\.(u_\w+)\.u_macro$} $name {\1}]
  set buffer [odb::dbInst_create $block $master ${stem}_clock_buf]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set clock_net [odb::dbNet_create $block ${stem}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $clock_net
  }
  puts "Clock: $name on ${stem}_clock, [$master getName] from [$parent getName]"
}

# TIMING AGAINST THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which the SDC can measure
# only once the tree exists. The flow has forgotten SDC_FILE by now.
set ::clock_tree_built 1
source $::env(KW_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair buffers join the supply nets.
global_connect
