# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# HEAP COLUMN
# The register files draw about 5 mW each over a column only 6 to 8 um wide, so a VDD and
# a VSS strap on M7 must stand over the column itself. The M7 pitch is counted from the
# column's west edge.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($micron)}]
set heap_x0 {}
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$master getName]
  if {[string match fakeregfile* $name]} {
    lappend heap_x0 [expr {[[$inst getBBox] xMin] / double($micron)}]
    lappend regfiles $name
  } else {
    lappend rams $name
  }
}
if {![llength $heap_x0]} {
  utl::error FLW 941 "no register file found for the heap column"
}
set heap_x0 [tcl::mathfunc::min {*}$heap_x0]
set m7_pitch 10.8
set m7_offset [expr {fmod($heap_x0 + 1.0 - $core_x0, $m7_pitch)}]

# CORE GRID
# M7 straps are the block's supply pins, fed from the chip grid above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# M5 straps cross each macro's M4 supply pins and meet the core grid's M6, which is kept
# sparse because the east-west buses cross the macro columns on M6. The register files
# get M5 at twice the density, since M5 carries their current down from M6.
define_pdn_grid -name rams -macro -cells [lsort -unique $rams] -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

define_pdn_grid -name regfiles -macro -cells [lsort -unique $regfiles] -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
