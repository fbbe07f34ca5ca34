read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}

# Macros and cells only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Signal wires on a routed database, without the supply grid
if {[info exists ::env(WIRES)]} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
# Supply grid from M4 to M7, without the signal wires
if {[info exists ::env(GRID)]} {
  foreach layer {M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
}

save_image -area $area -width 1600 [file normalize $::env(PNG)]
exit
