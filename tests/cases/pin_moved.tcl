read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# obs_tag[3] and obs_tag[4] trade places on the north edge
set first [$block findBTerm {obs_tag[3]}]
set second [$block findBTerm {obs_tag[4]}]
set first_box [$first getBBox]
set second_box [$second getBBox]
foreach {bterm box} [list $first $second_box $second $first_box] {
  place_pin -pin_name [$bterm getName] -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

write_db $::env(BAD_ODB)
