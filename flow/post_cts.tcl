set block [ord::get_db_block]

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

# MACRO CLOCK PINS
# A macro is clocked a little ahead of the registers that write it. The head start
# covers the fakeram's 50 ps of input hold in place of about five hold buffers an
# input, and the read path into the write register gains the same time. A page-table
# bank's macros take the clock at the input of the bank's write gate. Any other macro
# shares the leaf of the nearest free-running register of its own unit.
set gated {}
foreach pin $::macro_clock_pins {
  lassign $pin name pin_name
  set macro [$block findInst $name]
  set macro_pin [$macro findITerm $pin_name]
  regsub {\.[^.]+\.[^.]+$} $name "" unit

  set write_gate [$block findInst "$unit.u_write_gate.u_icg"]
  if {$write_gate ne "NULL"} {
    set clock_net [[$write_gate findITerm CLK] getNet]
    $macro_pin connect $clock_net
    puts "Clock: $name/$pin_name on [$clock_net getName], ahead of the write gate"
    continue
  }

  set pin_box [$macro_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "$name: no free-running register in $unit to share a clock net with"
  }
  $macro_pin connect $best
  puts "Clock: $name/$pin_name on [$best getName]"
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
