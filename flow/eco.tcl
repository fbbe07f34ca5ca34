source flow/eco_load.tcl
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

# PORT BUFFERS
# An input port whose wire reaches a cell other than a buffer gets a buffer at its pin. In
# run multihost-3 the first flop of chain 7 stood near scan_in[7], so repair left that
# port without the wire buffers that every other scan input had.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare [lmap iterm [$net getITerms] {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {![llength $bare]} continue
  set stem [regsub -all {\W+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $buffer_master ${stem}port_buf]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${stem}buffered]
  [$buffer findITerm Y] connect $buffered
  foreach iterm $bare {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $buffered
  }
  [$buffer findITerm A] connect $net
  incr port_buffers
}
puts "ECO: $port_buffers input ports given a buffer"

# SLEW, THEN HOLD
# Detailed routing can take a net far from its global route, so slew is repaired again on
# the extracted wires, and hold only where a repair has broken it.
repair_design -slew_margin 10
repair_timing -hold -hold_margin 0 -verbose

# PLACEMENT OF WHAT CHANGED
# Cells that kept their place and size are locked while the new and resized ones are
# legalized, so that routed neighbours stay where they are.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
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
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] &&
      [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] 1
    }
  }
}
puts "ECO: $changed cells changed, [dict size $dirty] nets routed again"
proc unroute {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [dict keys $dirty] {
  unroute $name
}

global_connect
global_route -end_incremental

# A new cell can take the pin access of an untouched neighbour, and the router then stops
# before it starts (DRT-1231). That neighbour's nets lose their wires too, and the router
# starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 20 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 5 || ![regexp {Pin (\S+)/(\w+) does not have access point} $text -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  puts "ECO: $inst_name/$pin_name lost its access, its nets are routed again"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      unroute [$net getName]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_ODB)
