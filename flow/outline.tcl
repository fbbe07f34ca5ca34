# OUTLINE FROM THE SCAN NETLIST
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set target_utilization 0.51
set target_aspect 4.5
set row_height 0.27
set outline_grid 0.432
set core_margin 2.16

set cell_area 0.0
set macro_area 0.0
set tallest_macro 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set tallest_macro [expr {max($tallest_macro, [$master getHeight] / double($micron))}]
    continue
  }
  # Count every plain flop as the scan flop that replaces it at the floorplan.
  if {[regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

# Taps: an end cap at each side of every macro and at the core edges, and a tap every
# 25 um in alternate rows
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($micron * $micron)}]
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
  set height [expr {max(sqrt($core_area / $target_aspect), $tallest_macro + $row_height)}]
  set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
  set width [expr {ceil($core_area / $height / $outline_grid - 1e-6) * $outline_grid}]
  set taps [expr {round($height / $row_height) * ($macro_count + 2 + $width / 50.0)}]
}

# FIXED OUTLINE
# The outline was fixed at RTL freeze from the derivation above (run base-6). A later
# netlist is only compared against it.
set fixed_width 416.88
set fixed_height 92.61
set ::env(CORE_AREA) [list $core_margin $core_margin [expr {$core_margin + $fixed_width}] [expr {$core_margin + $fixed_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $core_margin + $fixed_width}] [expr {2 * $core_margin + $fixed_height}]]

puts [format "OUTLINE cells %.1f um2, macros %.1f um2, taps %d (%.1f um2)" \
  $cell_area $macro_area [expr {int($taps)}] [expr {$taps * $tap_area}]]
puts [format "OUTLINE derived core %.3f x %.3f um, fixed core %.3f x %.3f um, netlist at %.1f%% of the fixed core" \
  $width $height $fixed_width $fixed_height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($fixed_width * $fixed_height)}]]
