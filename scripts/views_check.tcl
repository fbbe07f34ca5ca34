source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set step $::env(VIEWS_CHECK_STEP)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set design $::env(DESIGN_NAME)
set corner [lindex $::env(CORNERS) 0]
set result_name [expr {$step in {top spef ports} ? "${step}_$corner" : $step}]
file mkdir $work

# RESULTS
# Every line of a step's result starts with PASS, FAIL, NOTE or ROW. The last line,
# STEP DONE, shows that the session ran to its end.
set results {}
proc pass {text} { lappend ::results "PASS $text" }
proc fail {text} { lappend ::results "FAIL $text" }
proc note {text} { lappend ::results "NOTE $text" }

proc finish {} {
  set out [open $::work/$::result_name.txt w]
  foreach line $::results {
    puts $out $line
  }
  puts $out "STEP DONE"
  close $out
  foreach line $::results {
    puts $line
  }
  exit
}

# A test case replaces a view by its own copy through the variable named here.
proc view_file {variable name} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $::views/$name
}

# The tool's messages are captured so that a warning can fail the check.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts $text
  if {$code} {
    puts "ERROR $message"
  }
  return [list $code $message [split [string trim $text] \n]]
}

# Lines that fail a read: errors, and any object or name that matched nothing.
proc judge {what code message lines} {
  set bad 0
  if {$code} {
    fail "$what: $message"
    incr bad
  }
  set warnings 0
  set repeats {}
  foreach line $lines {
    if {[regexp {^\[ERROR|^Error} $line] || [regexp {not found|missing from} $line]} {
      dict incr repeats [string trim $line]
      incr bad
    } elseif {[regexp -nocase {warning} $line]} {
      incr warnings
    }
  }
  dict for {line count} $repeats {
    fail "$what: $line[expr {$count > 1 ? " ($count times)" : ""}]"
  }
  if {$warnings} {
    note "$what: $warnings other warnings, listed in the session log"
  }
  return $bad
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc read_platform_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
}

proc read_corner_liberty {corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
}

proc read_view_netlist {} {
  set netlist [view_file VIEW_NETLIST kittiwake.v]
  lassign [captured {
    read_verilog $netlist
    link_design $::design
  }] code message lines
  if {[judge "netlist [file tail $netlist]" $code $message $lines]} {
    finish
  }
}

# Signal pins of the abstract: direction, edge, layer and centre in um
proc lef_pins {master} {
  set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set width [$master getWidth]
  set height [$master getHeight]
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
      fail "LEF pin $name has no shape"
      continue
    }
    set xmin [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set ymin [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set xmax [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set ymax [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set touched {}
    if {$ymax == $height} { lappend touched north }
    if {$ymin == 0} { lappend touched south }
    if {$xmax == $width} { lappend touched east }
    if {$xmin == 0} { lappend touched west }
    set edge [expr {[llength $touched] == 1 ? [lindex $touched 0] : "none"}]
    set layer [join [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]] /]
    set x [format %.3f [expr {($xmin + $xmax) / 2.0 / $micron}]]
    set y [format %.3f [expr {($ymin + $ymax) / 2.0 / $micron}]]
    dict set pins $name [list [string tolower [$mterm getIoType]] $edge $layer $x $y]
  }
  set ::lef_supplies [lsort $supplies]
  note "[$master getName] abstract: [dict size $pins] signal pins, supply pins [join $::lef_supplies {, }]"
  return $pins
}

proc read_abstract {lef} {
  if {![file exists $lef]} {
    fail "no view at $lef"
    finish
  }
  read_platform_lefs
  lassign [captured {read_lef $lef}] code message lines
  judge "abstract [file tail $lef]" $code $message $lines
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    fail "[file tail $lef] holds no macro $::design"
    finish
  }
  return $master
}

# SDC COMMANDS
# write_sdc continues long commands over lines. Each command is returned whole.
proc sdc_commands {file} {
  set handle [open $file]
  set commands {}
  set command ""
  foreach line [split [read $handle] \n] {
    if {$command eq "" && ([string trim $line] eq "" || [string match #* [string trim $line]])} continue
    append command $line \n
    if {[info complete $command] && ![string match {*\\} [string trimright $line]]} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $handle
  return $commands
}

# A command that names a pin with brackets is no proper Tcl list.
proc first_word {command} {
  regexp {^(\S+)} $command -> word
  return $word
}

# The clock of every port, from its input or output delay
proc port_clocks {commands} {
  set clocks {}
  foreach command $commands {
    if {[first_word $command] ni {set_input_delay set_output_delay}} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]} continue
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $command -> ports]} continue
    foreach port $ports {
      dict set clocks $port $clock
    }
  }
  return $clocks
}

# The functional constraints without their port delays, and each port's delay set to
# zero from its own clock, so that a port's slack gives its requirement at the clock pin.
proc constrain_ports {commands keep} {
  foreach command $commands {
    if {[first_word $command] ni $keep} continue
    eval $command
  }
  dict for {port clock} [port_clocks $commands] {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] $object
    } else {
      set_output_delay 0 -clock [get_clocks $clock] $object
    }
  }
}

# PORT TIMING
# Inputs give their worst setup and hold slack and outputs their latest and earliest
# arrival, all in ps. A dash stands where no path is timed.
proc worst {ends field pick} {
  set values {}
  foreach end $ends {
    set value [$end $field]
    # An untimed end reports about 1e30 s.
    if {abs($value) < 1e-3} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return -
  }
  return [ps [tcl::mathfunc::$pick {*}$values]]
}

proc port_timing {clocks} {
  set rows {}
  foreach port [lsort -dictionary [dict keys $clocks]] {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set setup [worst [find_timing_paths -from $object -path_delay max] slack min]
      set hold [worst [find_timing_paths -from $object -path_delay min] slack min]
      dict set rows $port [list input $setup $hold - -]
    } else {
      set late [worst [find_timing_paths -to $object -path_delay max] data_arrival_time max]
      set early [worst [find_timing_paths -to $object -path_delay min] data_arrival_time min]
      dict set rows $port [list output - - $late $early]
    }
  }
  return $rows
}

# ABSTRACT AND MODEL OF ONE CORNER
# A Liberty cell's signal pins with their directions, and its supply pins
proc lib_cell_pins {cell} {
  set pins {}
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        dict set pins [get_name $bit] [get_property $bit direction]
      }
      $members finish
    } elseif {[get_property $port direction] in {power ground}} {
      lappend supplies [get_name $port]
    } else {
      dict set pins [get_name $port] [get_property $port direction]
    }
  }
  $ports finish
  return [list $pins $supplies]
}

if {$step eq "top"} {
  set lef [view_file VIEW_LEF kittiwake.lef]
  set liberty [view_file VIEW_LIB kittiwake_$corner.lib]
  set early [view_file VIEW_EARLY_LIB kittiwake_${corner}_early.lib]
  foreach file [list $liberty $early] {
    if {![file exists $file]} {
      fail "no view at $file"
      finish
    }
  }

  set master [read_abstract $lef]
  set lef_pins [lef_pins $master]

  # LIBERTY
  # The model for max analysis, and its early copy for min analysis, as the chip reads them
  read_corner_liberty $corner
  lassign [captured {read_liberty -max $liberty}] code message lines
  judge "model [file tail $liberty]" $code $message $lines
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    fail "[file tail $liberty] gives [llength $cells] cells named $design"
    finish
  }
  set library [get_name [[lindex $cells 0] liberty_library]]
  lassign [lib_cell_pins [lindex $cells 0]] lib_pins lib_supplies
  lassign [captured {read_liberty -min $early}] code message lines
  judge "early model [file tail $early]" $code $message $lines
  set early_cells [lmap cell [get_lib_cells -quiet */$design] {
    expr {[get_name [$cell liberty_library]] eq $library ? [continue] : $cell}
  }]
  if {[llength $early_cells] != 1} {
    fail "[file tail $early] gives [llength $early_cells] cells named $design in a library of its own"
    finish
  }
  if {[lib_cell_pins [lindex $early_cells 0]] ne [list $lib_pins $lib_supplies]} {
    fail "[file tail $early] and [file tail $liberty] differ in their pins"
  } else {
    pass "[file tail $early]: the same pins as [file tail $liberty], in library [get_name [[lindex $early_cells 0] liberty_library]]"
  }

  # Clock-tree paths
  # The top balances its clock against these, so each clock pin must have both.
  set paths {}
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)} $line -> edge]} {
    } elseif {[regexp {values\s*\(\s*"([-0-9.]+)"\s*\)} $line -> value] && [regexp {^(min|max)_clock_tree_path$} $type -> side]} {
      dict set paths $pin $side $edge $value
    }
  }
  foreach clock {core_clk ring_clk} {
    if {![dict exists $paths $clock min] || ![dict exists $paths $clock max]} {
      fail "[file tail $liberty]: $clock has no min_clock_tree_path and max_clock_tree_path"
      continue
    }
    set least [tcl::mathfunc::min {*}[dict values [dict get $paths $clock min]]]
    set most [tcl::mathfunc::max {*}[dict values [dict get $paths $clock max]]]
    pass [format "%s clock-tree path %.1f to %.1f ps" $clock $least $most]
  }

  # Same pins, same directions
  set misses 0
  dict for {name row} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      fail "LEF pin $name is not in [file tail $liberty]"
      incr misses
    } elseif {[dict get $lib_pins $name] ne [lindex $row 0]} {
      fail "pin $name is [lindex $row 0] in the LEF and [dict get $lib_pins $name] in [file tail $liberty]"
      incr misses
    }
  }
  dict for {name direction} $lib_pins {
    if {$name in $::lef_supplies} {
      fail "$name is a supply pin in the LEF and a signal $direction in [file tail $liberty]"
      incr misses
    } elseif {![dict exists $lef_pins $name]} {
      fail "Liberty pin $name is not in the LEF"
      incr misses
    }
  }
  if {[lsort $lib_supplies] ne $::lef_supplies} {
    fail "supply pins [join $::lef_supplies {, }] in the LEF, pg_pins [join [lsort $lib_supplies] {, }] in [file tail $liberty]"
    incr misses
  }
  if {!$misses} {
    pass "LEF and Liberty: the same [dict size $lib_pins] signal pins with the same directions, and supply pins [join $::lef_supplies {, }]"
  }

  # TOP
  # One instance of the block, every pin on a top port of the same name
  set directions {}
  set indices {}
  dict for {name row} $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend indices $base $index
    } else {
      set base $name
    }
    dict set directions $base [lindex $row 0]
  }
  set top_file $work/top_$corner.v
  set handle [open $top_file w]
  set names [lsort [dict keys $directions]]
  puts $handle "module ${design}_top ([join $names {, }]);"
  foreach name $names {
    set range ""
    if {[dict exists $indices $name]} {
      set bits [dict get $indices $name]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  puts $handle "  $design u_$design ("
  puts $handle [join [lmap name $names {string cat "    ." $name "(" $name ")"}] ",\n"]
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle

  lassign [captured {
    read_verilog $top_file
    link_design ${design}_top
  }] code message lines
  judge "top [file tail $top_file]" $code $message $lines
  if {$code} {
    finish
  }
  set unresolved {}
  set resolved 0
  foreach pin [get_pins -of_objects [get_cells u_$design]] {
    if {[$pin liberty_port] eq "NULL" || ![llength [get_nets -quiet -of_objects $pin]]} {
      lappend unresolved [get_full_name $pin]
    } else {
      incr resolved
    }
  }
  if {[llength $unresolved] || $resolved != [dict size $lef_pins]} {
    fail "top: [llength $unresolved] unresolved pins ([lrange $unresolved 0 4]), $resolved of [dict size $lef_pins] resolved"
  } else {
    pass "top: ${design}_top links with $liberty, all $resolved pins of u_$design resolved"
  }

  # CONSTRAINTS AT THE TOP
  # The model's arcs already carry the block's derates, from the derated Liberty and SPEF
  # of its session, so the block's own cells, late and early, keep a derate of 1.0 here.
  set sdc [view_file VIEW_SDC kittiwake_func.sdc]
  set commands [sdc_commands $sdc]
  lassign [captured {
    constrain_ports $commands {create_clock set_clock_uncertainty set_propagated_clock set_max_delay set_false_path
      set_load set_driving_cell set_case_analysis set_timing_derate}
    foreach cell [list [get_lib_cells $library/$design] {*}$early_cells] {
      foreach type {-cell_delay -cell_check} {
        set_timing_derate $type -early 1.0 $cell
        set_timing_derate $type -late 1.0 $cell
      }
    }
  }] code message lines
  if {[judge "top constraints from [file tail $sdc]" $code $message $lines]} {
    finish
  }

  # A path through the block
  foreach {port field} {rdr_valid data_arrival_time obs_valid slack} {
    set object [get_ports $port]
    set ends [expr {$port eq "rdr_valid" ? [find_timing_paths -to $object -path_delay max] : [find_timing_paths -from $object -path_delay max]}]
    set through [lmap end $ends {expr {[$end slack] < 1e-3 ? $end : [continue]}}]
    if {![llength $through]} {
      fail "top: no timed path through u_$design/$port"
      continue
    }
    set end [lindex $through 0]
    pass "top: path from [get_name [get_property $end startpoint_clock]] through u_$design/$port to [get_full_name [get_property $end endpoint]] timed, slack [ps [$end slack]] ps"
  }

  # Port timing of the model, for the comparison with the block
  set handle [open $work/model_ports_$corner.txt w]
  dict for {port row} [port_timing [port_clocks $commands]] {
    puts $handle "$port $row"
  }
  close $handle
  note "model port timing written for the comparison"
  finish
}

# PINS AGAINST THE PIN ORDER FILE
# The file holds the base placement, which every revision keeps.
if {$step eq "pins"} {
  set reference_file $::env(PIN_REFERENCE)
  if {![file exists $reference_file]} {
    fail "no pin order file at $reference_file"
    finish
  }
  set reference {}
  set handle [open $reference_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    dict set reference [lindex [split $line ,] 0] [lrange [split $line ,] 1 end]
  }
  close $handle

  set lef [view_file VIEW_LEF kittiwake.lef]
  set lef_pins [lef_pins [read_abstract $lef]]

  # Order along each edge, west to east and south to north
  set orders {}
  foreach edge {north south east west} {
    set along [expr {$edge in {north south} ? 4 : 5}]
    set rows [lmap {name row} $lef_pins {expr {[lindex $row 1] eq $edge ? [list $name {*}$row] : [continue]}}]
    set order 0
    foreach row [lsort -real -index $along [lsort -index 0 $rows]] {
      dict set orders [lindex $row 0] $order
      incr order
    }
  }

  set misses 0
  dict for {name expected} $reference {
    if {![dict exists $lef_pins $name]} {
      fail "pin $name of the pin order file is not in the LEF"
      incr misses
      continue
    }
    set found [concat [dict get $lef_pins $name] [expr {[dict exists $orders $name] ? [dict get $orders $name] : "none"}]]
    foreach field {direction edge layer x y order} have $found want $expected {
      if {$field in {x y} ? round(1000 * abs($have - $want)) > 1 : $have ne $want} {
        fail "pin $name $field $have in the LEF, $want in the pin order file"
        incr misses
      }
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $reference $name]} {
      fail "LEF pin $name is not in the pin order file"
      incr misses
    }
  }
  if {!$misses} {
    pass "[file tail $lef]: all [dict size $reference] pins of [file tail $reference_file] with the same direction, edge, layer, position and order"
  }
  finish
}

# CONSTRAINTS OF ONE MODE
if {$step in {func shift}} {
  set sdc [view_file VIEW_SDC kittiwake_$step.sdc]
  if {![file exists $sdc]} {
    fail "no view at $sdc"
    finish
  }
  read_platform_lefs
  read_corner_liberty $corner
  read_view_netlist

  # Every query must find something, warning or not.
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::unmatched_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::unmatched_COMMAND {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  lassign [captured {read_sdc $sdc}] code message lines
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::unmatched_$command ::$command
  }
  set bad [judge "[file tail $sdc]" $code $message $lines]
  foreach query $::unmatched {
    fail "[file tail $sdc]: '$query' matches nothing"
    incr bad
  }
  set commands [sdc_commands $sdc]
  if {!$bad} {
    pass "[file tail $sdc]: [llength $commands] commands read against [file tail [view_file VIEW_NETLIST kittiwake.v]], every object found"
  }

  # Clocks
  set defined [lmap clock [all_clocks] {get_name $clock}]
  set created {}
  foreach command $commands {
    if {[first_word $command] eq "create_clock" && [regexp {\-name (\S+)} $command -> name]} {
      lappend created $name
    }
  }
  set missing {}
  foreach name [concat $created {core_clk ring_clk}] {
    if {$name ni $defined} {
      lappend missing $name
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
  }
  foreach port {core_clk ring_clk} {
    if {$port ni $sources} {
      lappend missing "clock on port $port"
    }
  }
  if {[llength $missing]} {
    fail "[file tail $sdc]: not defined: [join [lsort -unique $missing] {, }]"
  } else {
    pass "[file tail $sdc]: clocks [join [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}] {, }], on ports [join [lsort -unique $sources] {, }]"
  }

  # Ports without a delay
  set ports [port_clocks $commands]
  set free {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $sources && ![dict exists $ports $name]} {
      lappend free $name
    }
  }
  if {[llength $free]} {
    fail "[file tail $sdc]: [llength $free] ports without an input or output delay ([lrange $free 0 4])"
  } else {
    pass "[file tail $sdc]: every port other than the clocks has an input or output delay"
  }
  finish
}

# PARASITICS OF ONE CORNER
if {$step eq "spef"} {
  set spef [view_file VIEW_SPEF kittiwake_$corner.spef]
  if {![file exists $spef]} {
    fail "no view at $spef"
    finish
  }
  read_platform_lefs
  read_corner_liberty $corner
  read_view_netlist

  lassign [captured {read_spef $spef}] code message lines
  if {![judge "[file tail $spef]" $code $message $lines]} {
    pass "[file tail $spef]: every net and pin name found in [file tail [view_file VIEW_NETLIST kittiwake.v]]"
  }

  # Nets without parasitics
  # report_parasitic_annotation lists drivers. A driver whose net has no load needs no
  # parasitics and is only counted.
  lassign [captured {report_parasitic_annotation -report_unannotated}] code message lines
  if {$code} {
    fail "report_parasitic_annotation: $message"
    finish
  }
  set section ""
  set counts {}
  set listed {unannotated {} partial {}}
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [string trim $line] ne ""} {
      dict lappend listed $section [string trim $line]
    } elseif {[string trim $line] ne ""} {
      fail "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  if {[dict size $counts] != 2} {
    fail "report_parasitic_annotation gave no counts"
    finish
  }
  set block [ord::get_db_block]
  set loaded {}
  set unloaded {}
  set unconnected 0
  foreach name [concat [dict get $listed unannotated] [dict get $listed partial]] {
    set object NULL
    foreach candidate [list $name [string map {\\ ""} $name]] {
      set object [$block findBTerm $candidate]
      if {$object eq "NULL"} {
        set object [$block findITerm $candidate]
      }
      if {$object ne "NULL"} break
    }
    if {$object eq "NULL"} {
      fail "unannotated driver $name not found in the netlist"
      continue
    }
    set net [$object getNet]
    if {$net eq "NULL"} {
      incr unconnected
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
    if {$loads} {
      lappend loaded "[$net getName] ($loads loads)"
    } else {
      lappend unloaded [$net getName]
    }
  }
  set nets [llength [$block getNets]]
  if {[llength $loaded]} {
    fail "[file tail $spef]: [llength $loaded] nets with a load not annotated, such as [join [lrange $loaded 0 4] {, }]"
  } else {
    pass "[file tail $spef]: every net with a load annotated ($nets nets)"
  }
  note "[file tail $spef]: [dict get $counts unannotated] drivers not annotated and [dict get $counts partial] partly annotated, [llength $unloaded] of them on nets without a load and $unconnected on no net"
  finish
}

# BLOCK PORT TIMING AGAINST THE MODEL
# The routed netlist with its SPEF and the functional SDC at the corner, with the same
# zero port delays as the model at the top.
if {$step eq "ports"} {
  set sdc [view_file VIEW_SDC kittiwake_func.sdc]
  set spef [view_file VIEW_SPEF kittiwake_$corner.spef]
  set model_file $work/model_ports_$corner.txt
  foreach file [list $sdc $spef $model_file] {
    if {![file exists $file]} {
      fail "no file at $file"
      finish
    }
  }
  read_platform_lefs
  read_corner_liberty $corner
  read_view_netlist
  read_spef $spef
  set commands [sdc_commands $sdc]
  lassign [captured {
    constrain_ports $commands {create_clock set_clock_uncertainty set_propagated_clock set_max_delay set_false_path
      set_load set_driving_cell set_case_analysis set_timing_derate}
  }] code message lines
  if {[judge "block constraints from [file tail $sdc]" $code $message $lines]} {
    finish
  }
  set block_rows [port_timing [port_clocks $commands]]

  set model_rows {}
  set handle [open $model_file]
  foreach line [split [string trim [read $handle]] \n] {
    dict set model_rows [lindex $line 0] [lrange $line 1 end]
  }
  close $handle

  # Differences, model minus block, as slack: a positive figure is time that the model
  # gives the top and the block does not have. Output arrivals turn into slack with
  # the sign of their check.
  set interfaces {
    observation {obs_*} redirect {rdr_*} command {cmd_*} completion {cpl_*}
    {ring in} {ring_in_*} {ring out} {ring_out_*} scan {scan_*} resets {*_rst_n}
  }
  # At most 5 ps of optimism at any port, room for the model's scalar checks and
  # load tables
  set limit 5.0
  set details [open $work/ports_detail_$corner.txt w]
  set block_rows_left $block_rows
  set kinds {setup hold late early}
  set titles {{input setup} {input hold} {output, latest} {output, earliest}}
  set signs {1 1 -1 1}
  dict for {interface patterns} $interfaces {
    set ports {}
    foreach port [dict keys $block_rows] {
      if {[string match $patterns $port]} {
        lappend ports $port
        dict unset block_rows_left $port
      }
    }
    set cells {}
    foreach kind $kinds sign $signs column {1 2 3 4} direction {input input output output} title $titles {
      set worst ""
      set untimed 0
      set over 0
      set compared 0
      set most ""
      foreach port $ports {
        if {[lindex [dict get $block_rows $port] 0] ne $direction} continue
        set have [lindex [dict get $block_rows $port] $column]
        set model [expr {[dict exists $model_rows $port] ? [lindex [dict get $model_rows $port] $column] : "missing"}]
        if {$have eq "-" && $model eq "-"} {
          incr untimed
          continue
        }
        if {$have eq "-" || $model in {- missing}} {
          fail "$port $title: block [expr {$have eq "-" ? "untimed" : "$have ps"}], model [expr {$model in {- missing} ? "untimed" : "$model ps"}]"
          continue
        }
        set difference [expr {$sign * ($model - $have)}]
        puts $details [format "%s %s model %s block %s difference %+.1f" $port $kind $model $have $difference]
        incr compared
        if {$difference > $limit} {
          incr over
        }
        if {$most eq "" || $difference > [lindex $most 0]} {
          set most [list $difference $port]
        }
        if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
          set worst [list $difference $port]
        }
      }
      if {$worst eq ""} {
        lappend cells [expr {$untimed ? "untimed" : "-"}]
      } else {
        lappend cells [format "%+.1f %s" {*}$worst]
      }
      if {$over} {
        fail [format "%s %s: %d of %d ports more than %.0f ps optimistic, most %+.1f ps at %s" $interface $title $over $compared $limit {*}$most]
      }
    }
    lappend ::results "ROW [list $interface [llength $ports] {*}$cells]"
  }
  close $details
  foreach port [dict keys $block_rows_left] {
    fail "$port belongs to no interface"
  }
  set missing [lmap port [dict keys $model_rows] {expr {[dict exists $block_rows $port] ? [continue] : $port}}]
  foreach port $missing {
    fail "$port is timed in the model only"
  }
  note "differences of every port in [file join $work ports_detail_$corner.txt]"
  finish
}

fail "unknown step $step"
finish
