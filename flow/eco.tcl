source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# TIMING AGAINST THE ROUTED DATABASE
# The flow SDC, with the final extraction read for each corner.
set ::clock_tree_built 1
source $::env(KW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# NETS BEFORE THE EDITS
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# OUTPUT BUFFERS
# A chain's last flop is joined to its scan_out port after placement, so a port that the
# stitch gave no buffer gets one next to its pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]]} continue
  set pin_box [$bterm getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($micron) + 1.0), [$core xMax] / double($micron) - 2.0)}]
  set y [expr {min(max($y, [$core yMin] / double($micron) + 1.0), [$core yMax] / double($micron) - 1.0)}]
  puts "ECO: buffer on [$bterm getName], driven by [$driver getName]"
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name eco_port_[regsub -all {\W} [$bterm getName] _]
}

# MACRO CLOCK BUFFERS
# The macro clock pins were hung on leaf nets after the tree was built, so those leaves
# carry loads that the builder never sized for, and their registers see slow clock edges.
# Each such net gets a buffer of its own for its macro pins, placed beside them.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    dict lappend macro_pins [[$iterm getNet] getName] $iterm
  }
}
set index 0
dict for {net_name iterms} $macro_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set micron [$block getDbUnitsPerMicron]
  set x [expr {$sum_x / [llength $iterms] / double($micron)}]
  set y [expr {$sum_y / [llength $iterms] / double($micron)}]
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  puts "ECO: macro clock buffer on $net_name for [llength $iterms] pins"
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $net_name] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_macro_clock_$index -net_name eco_macro_clock_$index
  incr index
}

# SLEW, THEN HOLD
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -verbose

detailed_placement
check_placement -verbose

# ROUTING OF WHAT CHANGED
# A net whose pins changed, or one of whose cells moved or was resized, loses its wires
# and is routed again. Every other net keeps its routing.
set dirty {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] &&
      [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] 1
    }
  }
}
# A changed cell can take the pin access of a neighbour that did not change, and the
# router then stops (DRT-1231). The nets of every cell within 2 um of a changed one are
# routed again as well.
set micron [$block getDbUnitsPerMicron]
set reach [expr {2 * $micron}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / (5 * $micron)}],[expr {[$box yMin] / (5 * $micron)}] $inst
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] ||
      [dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / (5 * $micron) - 1}]} {$bx <= $x1 / (5 * $micron)} {incr bx} {
    for {set by [expr {$y0 / (5 * $micron) - 1}]} {$by <= $y1 / (5 * $micron)} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach neighbour [dict get $bins $bx,$by] {
        set other [$neighbour getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] 1
          }
        }
      }
    }
  }
}
puts "ECO: [llength $changed] cells changed, [dict size $dirty] nets routed again"
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_ODB)
