foreach variable {ODB REFERENCE} {
  if {[info exists ::env($variable)] && ![file exists $::env($variable)]} {
    puts "no file at $::env($variable) ($variable)"
    puts "PIN CHECK FAIL"
    exit 1
  }
}

read_db $::env(ODB)
set failures 0
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# PINS BY EDGE
# Supply pins are M7 straps inside the outline, so only signal pins are listed.
set edges {north {} south {} east {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    puts "$name has no pin box"
    incr failures
    continue
  }
  set box [$bterm getBBox]
  set touched {}
  if {[$box yMax] == [$die yMax]} { lappend touched north }
  if {[$box yMin] == [$die yMin]} { lappend touched south }
  if {[$box xMax] == [$die xMax]} { lappend touched east }
  if {[$box xMin] == [$die xMin]} { lappend touched west }
  if {[llength $touched] != 1} {
    puts "$name touches [expr {[llength $touched] ? [join $touched " and "] : "no die edge"}]"
    incr failures
    continue
  }
  set edge [lindex $touched 0]
  set layer [join [lsort -unique [lmap shape $boxes {[$shape getTechLayer] getName}]] /]
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  dict lappend edges $edge [list $name [string tolower [$bterm getIoType]] $edge $layer $x $y]
}

# WRITE
set pins {}
set out [open $::env(OUT) w]
puts $out "pin,direction,edge,layer,x,y,order"
dict for {edge rows} $edges {
  set along [expr {$edge in {north south} ? 4 : 5}]
  set order 0
  foreach row [lsort -real -index $along [lsort -index 0 $rows]] {
    lappend row $order
    puts $out [join $row ,]
    dict set pins [lindex $row 0] $row
    incr order
  }
}
close $out

# COMPARE
if {[info exists ::env(REFERENCE)]} {
  set reference {}
  set file [open $::env(REFERENCE)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    dict set reference [lindex [split $line ,] 0] [split $line ,]
  }
  close $file

  dict for {name expected} $reference {
    if {![dict exists $pins $name]} {
      puts "$name missing"
      incr failures
      continue
    }
    foreach field {direction edge layer x y order} found [lrange [dict get $pins $name] 1 end] want [lrange $expected 1 end] {
      if {$field in {x y} ? round(1000 * abs($found - $want)) > 1 : $found ne $want} {
        puts "$name $field $found, reference $want"
        incr failures
      }
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $reference $name]} {
      puts "$name not in the reference"
      incr failures
    }
  }
}

if {$failures} {
  puts "PIN CHECK FAIL: $failures failures"
  exit 1
}
set counts [lmap {edge rows} $edges {string cat "$edge " [llength $rows]}]
puts "[expr {[info exists ::env(REFERENCE)] ? "PIN CHECK PASS" : "PIN CHECK WRITTEN"}]: [dict size $pins] pins, [join $counts {, }]"
