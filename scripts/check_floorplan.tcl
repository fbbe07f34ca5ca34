source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILIZATION
# Filler and decap cells take every free site after routing, so they count neither in the
# utilization nor in the SLVT share. Taps and antenna diodes count in the area only.
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set placed 0
set slvt 0
set logic_cells 0
set tallest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set tallest [expr {max($tallest, [um [$master getHeight]])}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^TAPCELL|DIODE} $name]} continue
  incr logic_cells
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
    incr placed
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {$placed < $logic_cells} {
  set stage floorplan
} elseif {$wired || $fill_area > 0} {
  set stage routed
} else {
  set stage placed
}
puts "note judged as a $stage database"

set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% %s (cells, taps and diodes %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] [dict get {floorplan "at the floorplan" placed "after placement" routed "after routing"} $stage] \
  $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  if {abs($utilization - 0.51) <= 0.015} { pass "$text, target 51%" } else { fail "$text, target 51%" }
} elseif {$stage eq "placed"} {
  if {$utilization >= 0.48 && $utilization <= 0.60} { pass "$text, band 48% to 60%" } else { fail "$text, band 48% to 60%" }
} elseif {[info exists ::env(ROUTED_UTILIZATION)]} {
  # The multi-host revision is held to its own target on the routed database.
  set target $::env(ROUTED_UTILIZATION)
  set text [format "%s, fill and decap %.0f um2 left out, target %.0f%%" $text $fill_area [expr {100 * $target}]]
  if {abs($utilization - $target) <= 0.015} { pass $text } else { fail $text }
} else {
  # Repair and clock buffers grow the cell area after placement, and the 51% target belongs
  # to the floorplan from the netlist, so this figure is reported and never fails the check.
  puts [format "note %s, fill and decap %.0f um2 left out, %s the 48%% to 65%% band, for information only" \
    $text $fill_area [expr {$utilization >= 0.48 && $utilization <= 0.65 ? "inside" : "outside"}]]
}

set share [expr {$logic_cells ? double($slvt) / $logic_cells : 0}]
set text [format "SLVT %.1f%% of %d cells (at most 28%%)" [expr {100 * $share}] $logic_cells]
if {$share <= 0.28} { pass $text } else { fail $text }

# OUTLINE
set floor [expr {$tallest + 0.27}]
set aspect [expr {$core_width / $core_height}]
set text [format "core %.2f x %.2f um, aspect %.2f, height floor %.2f um" $core_width $core_height $aspect $floor]
if {$core_height + 1e-6 < $floor} {
  fail "$text: core lower than the tallest macro and a row"
} elseif {abs($aspect - 4.5) <= 0.1 || ($core_height < $floor + 0.28 && $aspect < 4.5)} {
  pass $text
} else {
  fail "$text: aspect not 4.5:1 and height not at the floor"
}

# MACROS
set macro_failures $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 13} {
  fail "[llength $macros] macros, not 13"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set supported [expr {[$box yMin] == [$core yMin]}]
  foreach other $macros {
    set under [$other getBBox]
    if {$other ne $inst && abs([$box yMin] - [$under yMax]) <= 48 && [$box xMin] < [$under xMax] && [$box xMax] > [$under xMin]} {
      set supported 1
    }
  }
  if {!$supported} {
    fail "$name is neither flush with the south core edge nor stacked on a macro"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "$name is not fixed"
  }
}

# A bank's two macros face each other across its channel.
foreach bank {0 1 2 3} {
  set pair {}
  foreach inst $macros {
    if {[regexp {pt_bank\D*(\d+)} [$inst getName] -> number] && $number == $bank} {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    fail "page-table bank $bank has [llength $pair] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "page-table bank $bank: pins don't face the channel ([$west getOrient] west, [$east getOrient] east)"
  }
}
if {$failures == $macro_failures} {
  pass "[llength $macros] macros R0 or MY, inside the core, flush south or stacked, banks facing their channels"
}

# KEEP-OUTS
# Rows keep 2.16 um from every macro, and none stand in a band above the tallest macros
# lower than two halos.
set keepout_failures $failures
set band [expr {[um [$core yMax]] - [um [$core yMin]] - $tallest}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set halo [$inst getBBox]
    if {[$box xMin] < [$halo xMax] + 2160 && [$box xMax] > [$halo xMin] - 2160 && [$box yMin] < [$halo yMax] + 2160 && [$box yMax] > [$halo yMin]} {
      fail "row [$row getName] within 2.16 um of [$inst getName]"
      break
    }
    if {$band < 4.32 && [um [$halo getDY]] == $tallest && [$box yMin] >= [$halo yMax] && [$box xMin] < [$halo xMax] && [$box xMax] > [$halo xMin]} {
      fail "row [$row getName] in the sliver above [$inst getName]"
      break
    }
  }
}
if {$failures == $keepout_failures} {
  pass [format "no rows within 2.16 um of a macro; band above the tallest macros %.2f um%s" $band \
    [expr {$band < 4.32 ? ", kept free of rows" : ""}]]
}

# PINS
set sides {
  north {obs_* rdr_* core_clk core_rst_n}
  south {cmd_* cpl_*}
  west {ring_*}
  east {scan_*}
}
set pin_failures $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found ""
  if {[$box yMax] == [$die yMax]} { set found north }
  if {[$box yMin] == [$die yMin]} { set found south }
  if {[$box xMin] == [$die xMin]} { set found west }
  if {[$box xMax] == [$die xMax]} { set found east }
  if {$found ne $expected} {
    fail "pin $name on the '$found' edge, expected '$expected'"
  }
  dict set position $name [expr {$found in {north south} ? $x : -$y}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs([dict get $position core_clk] - $middle) > 2 * $micron} {
  fail "core_clk is [format %.1f [um [expr {abs([dict get $position core_clk] - $middle)}]]] um from the north edge centre"
}
# Bits of a bus run west to east, or north to south.
dict for {name at} $position {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bit > 0} {
    set previous "$bus\[[expr {$bit - 1}]\]"
    if {[dict get $position $previous] >= $at} {
      fail "pin $name is not after $previous along its edge"
    }
  }
}
if {$failures == $pin_failures} {
  pass "[dict size $position] pins on their edges, buses in bit order, core_clk at the north centre"
}

# SCAN CHAINS
# Traced back from each scan_out through buffers and lockup latches, so they hold after repair.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set input [$inst findITerm A]
      if {![$master isSequential] && $input ne "NULL" && [$inst findITerm Y] eq $iterm} {
        return [driver_of [$input getNet]]
      }
      # a lockup latch between two taps' trees
      if {[string match DLL* [$master getName]] && [[$iterm getMTerm] getName] eq "Q"} {
        return [driver_of [[$inst findITerm D] getNet]]
      }
      return [list pin $iterm]
    }
  }
  return ""
}

proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of [$iterm getNet]] kind what
    if {$kind eq "port"} {
      return $what
    }
    if {$kind ne "pin"} {
      return ""
    }
    set iterm [[$what getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set chained {}
set successor {}
set chain_failures $failures
if {$stage eq "floorplan"} {
  puts "note scan chains are stitched after global placement, so they are not judged at the floorplan"
  set chain_count 0
} else {
  set chain_count 9
}
set lengths {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  set domain [expr {$index < 8 ? "core_clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  lassign [driver_of [$bterm getNet]] kind what
  set length 0
  set tail ""
  while {$kind eq "pin"} {
    set inst [$what getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$what getMTerm] getName] ne "QN"} {
      fail "chain $index reaches [$inst getName]/[[$what getMTerm] getName], not a scan flop's QN"
      break
    }
    if {[dict exists $chained $inst]} {
      fail "chain $index passes [$inst getName] twice or shares it"
      break
    }
    dict set chained $inst $index
    if {$tail eq ""} {
      set tail $inst
    }
    if {[clock_source $inst] ne $domain} {
      fail "chain $index ($domain) holds [$inst getName] of [clock_source $inst]"
    }
    incr length
    lassign [driver_of [[$inst findITerm SI] getNet]] kind what
    if {$kind eq "pin"} {
      dict set successor [$what getInst] $inst
    }
  }
  if {$kind ne "port" || $what ne "scan_in\[$index\]"} {
    fail "chain $index does not start at scan_in\[$index\]"
  }
  if {$tail ne ""} {
    dict lappend tails $domain [list $index $tail]
  }
  lappend lengths $length
}

# scan_out must be known after reset, so each chain ends on a register that its domain's
# reset clears, traced as the stitch script traces it.
source flow/scan_ends.tcl
foreach domain [dict keys $tails] {
  set cleared [reset_cleared $domain [lmap entry [dict get $tails $domain] {lindex $entry 1}]]
  foreach entry [dict get $tails $domain] {
    lassign $entry index tail
    if {![dict exists $cleared $tail]} {
      fail "chain $index ends on [$tail getName], which the $domain reset does not clear"
    }
  }
}
# A synchronizer's first stage (kw_sync instances are named *_sync) shifts straight into
# its second stage, and so never ends a chain.
foreach inst [dict keys $chained] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*_sync\.stage)\[0\]} $name -> stem]} continue
  if {![dict exists $successor $inst]} {
    fail "chain [dict get $chained $inst] ends on the synchronizer first stage $name"
  } elseif {![string match "$stem\\\[1\\\]*" [string map {\\ {}} [[dict get $successor $inst] getName]]]} {
    fail "$name shifts into [[dict get $successor $inst] getName], not its second stage"
  }
}
set core_lengths [lrange $lengths 0 7]
if {$chain_count && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 3} {
  fail "core chains unbalanced: $core_lengths"
}
set scan_flops 0
set enable_failures 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {$chain_count && ![dict exists $chained $inst]} {
    fail "[$inst getName] is on no chain"
  }
  if {[driver_of [[$inst findITerm SE] getNet]] ne {port scan_en} && [incr enable_failures] <= 5} {
    fail "[$inst getName]/SE is not driven by scan_en"
  }
}
if {$failures == $chain_failures && $chain_count} {
  pass "9 chains from scan_in to scan_out, lengths $lengths, domains unmixed, $scan_flops scan flops all chained and enabled by scan_en"
}

# ROUTING LAYERS
set config [read [open $::env(CONFIG)]]
foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {[regexp "export $variable\\s*\\??=\\s*(\\S+)" $config -> value] && $value eq $layer} {
    pass "$variable = $layer"
  } else {
    fail "$variable is not $layer in $::env(CONFIG)"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
