# SCAN CHAINS
# Eight chains in the core_clk domain and one in the ring_clk domain (chain 8), cut
# from a serpentine walk of the placed flops so that neighbours shift into neighbours.
set block [ord::get_db_block]
set core_chains 8

# The clock port behind a register, through clock gates, buffers and inverters.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The one register whose D this net feeds, directly or through up to three gates that
# each feed nothing else, as a synchronizer's reset gating does.
proc only_register_load {net {depth 0}} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || $depth > 3} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
  }
  if {[$master isBlock] || [$master isSequential]} {
    return ""
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    return ""
  }
  return [only_register_load [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
}

# REGISTERS BY DOMAIN
set domains {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$source', not core_clk or ring_clk"
  }
  dict lappend domains $source $inst
}

# RUNS THAT STAY TOGETHER
# A register that feeds only the next register's D, as a synchronizer's first stage
# does, shifts straight into it. Its output then reaches that register alone, and no
# chain ends on it.
proc runs_of {registers} {
  set members {}
  foreach inst $registers {
    dict set members $inst 1
  }
  set next {}
  set previous {}
  foreach inst $registers {
    set load [only_register_load [[$inst findITerm QN] getNet]]
    if {$load ne "" && $load ne $inst && [dict exists $members $load] && ![dict exists $previous $load]} {
      dict set next $inst $load
      dict set previous $load $inst
    }
  }
  # Runs start where nothing shifts in; a closed ring of such registers is opened anywhere.
  set runs {}
  set taken {}
  foreach inst [concat [lmap inst $registers {expr {[dict exists $previous $inst] ? [continue] : $inst}}] $registers] {
    if {[dict exists $taken $inst]} continue
    set run {}
    while {$inst ne "" && ![dict exists $taken $inst]} {
      lappend run $inst
      dict set taken $inst 1
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    lappend runs $run
  }
  return $runs
}

# SERPENTINE ORDER
# Lanes 10 um wide run west to east, up one lane and down the next.
proc serpentine {runs} {
  set lane [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach run $runs {
    set location [[lindex $run 0] getLocation]
    set column [expr {int([lindex $location 0] / $lane)}]
    set y [lindex $location 1]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $run]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  if {[dict size $::register_tap] == 0} {
    return $ordered
  }

  # Taps west to east, each walked as above.
  set by_tap {}
  foreach run $ordered {
    dict lappend by_tap [dict get $::register_tap [lindex $run 0]] $run
  }
  set ordered {}
  foreach tap [lsort -integer [dict keys $by_tap]] {
    lappend ordered {*}[dict get $by_tap $tap]
  }
  return $ordered
}

# Cuts the ordered runs into chains of nearly equal length.
proc cut_chains {runs count} {
  set total 0
  foreach run $runs {
    incr total [llength $run]
  }
  set chains {}
  set chain {}
  set done 0
  foreach run $runs {
    lappend chain $run
    incr done [llength $run]
    if {$done >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

# CHAINS BY CLOCK TAP
# With KW_SCAN_TAPS set, the walk takes the core_clk registers tap by tap, with the taps
# that the clock-tree script will choose, so that a chain crosses between two taps' trees
# only where it moves on to the next tap. Walked in 10 um lanes alone, a lane that
# straddles the boundary of two taps crossed it at almost every hop (729 hops in run
# multihost-2's placement). The clock-tree script puts a lockup latch on each hop that
# still crosses.
set ::register_tap {}
if {[info exists ::env(KW_SCAN_TAPS)] && $::env(KW_SCAN_TAPS)} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_y0 [expr {[$core yMin] / double($micron)}]
  set core_y1 [expr {[$core yMax] / double($micron)}]
  source flow/clock_taps.tcl
  set rank {}
  foreach tap [dict keys $taps] {
    dict set rank $tap [dict size $rank]
  }

  # A register behind a clock gate goes with its gate, which the clock-tree script moves
  # to the middle of the gate's loads.
  set core_clock_net [[$block findBTerm core_clk] getNet]
  foreach inst [dict get $domains core_clk] {
    set port_register [dict exists $port_registers [string map {\\ ""} [$inst getName]]]
    set x [lindex [$inst getLocation] 0]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne $core_clock_net} {
      set gate ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} break
      set sum_x 0
      set count 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sum_x [lindex [[$iterm getInst] getLocation] 0]
        incr count
      }
      set x [expr {$sum_x / $count}]
      set port_register 0
      set net [[$gate findITerm CLK] getNet]
    }
    dict set ::register_tap $inst [dict get $rank [nearest_tap $taps [expr {$x / double($micron)}] $port_register]]
  }
  foreach inst [dict get $domains ring_clk] {
    dict set ::register_tap $inst [dict size $rank]
  }
  puts "Scan: registers walked tap by tap over [dict size $taps] core_clk taps"
}

source flow/scan_ends.tcl
set chains {}
foreach {domain count} [list core_clk $core_chains ring_clk 1] {
  set cleared [reset_cleared $domain [dict get $domains $domain]]
  puts "Scan: [dict size $cleared] of [llength [dict get $domains $domain]] $domain registers cleared by the domain's reset"
  foreach chain [cut_chains [serpentine [runs_of [dict get $domains $domain]]] $count] {
    lappend chains [concat {*}[end_on_reset $chain $cleared]]
  }
}

# STITCHING
# scan_in and scan_out stand in the RTL unread and tied low. Each chain takes over its
# port, through the port buffer where there is one.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A port's buffer stands at its pin, inside the core; x and y serve a port without a pin.
proc place_at_pin {buffer bterm x y} {
  set block [ord::get_db_block]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain INDEX DOMAIN LENGTH, then its flops from scan_in to scan_out."
puts $order "# Each flop's QN drives the next flop's SI, so every stage inverts."
set index 0
set scan_in_buffers 0
foreach chain $chains {
  set domain [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  set net [port_net "scan_in\[$index\]"]
  set port_buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL"} {
      set net [[[$iterm getInst] findITerm Y] getNet]
      set port_buffered 1
    }
  }
  # With KW_SCAN_IN_BUFFERS set, a scan input that synthesis left without a buffer gets
  # one at its pin. Unread in the RTL, the scan inputs had buffers only where repair
  # later put wire buffers on a long first hop; in run multihost-3 chain 7 began beside
  # its pin, got none, and its flop met the port directly (sign-off's port buffer check).
  if {!$port_buffered && [info exists ::env(KW_SCAN_IN_BUFFERS)] && $::env(KW_SCAN_IN_BUFFERS)} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_${index}_buf"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm Y] connect $net
    place_at_pin $buffer [$block findBTerm "scan_in\[$index\]"] 0 0
    incr scan_in_buffers
  }
  puts $order "chain $index $domain [llength $chain]"
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
    puts $order "  [$inst getName]"
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  set driver ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set port_buffer [expr {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL" && [[$driver getInst] findITerm Y] eq $driver}]
  if {$port_buffer} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # A port that synthesis left without a buffer gets one at its pin, so the last flop
    # never drives the port's wire and load itself.
    set tie_net $tied
    $bterm disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_${index}_buf"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    lassign [[[lindex $chain end] findITerm QN] getAvgXY] found x y
    place_at_pin $buffer $bterm $x $y
  }
  if {$tie_net ne "NULL" && [$tie_net getBTerms] eq "" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr index
}
close $order
if {[info exists ::env(KW_SCAN_IN_BUFFERS)] && $::env(KW_SCAN_IN_BUFFERS)} {
  puts "Scan: $scan_in_buffers scan inputs given a buffer at their pin"
}

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "Scan chains: [llength $chains], lengths $lengths"

# INPUT PORT BUFFERS
# Global placement pulls a port buffer towards its loads, up to 40 um from its pin
# (obs_addr[7] in run multihost-7), and hold repair then put an x2 buffer on the port
# wire of obs_addr[1]. The SDC's driving cell gave that buffer a 21.5 ps edge, and the
# timing model, whose input checks are taken at an ideal edge, came out 5.4 ps optimistic.
# Each data input's buffer goes back to its pin, and its port wire is left untouched by
# repair, so that the first cell behind every pin is its own buffer on a wire under 1 fF.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  place_at_pin $buffer $bterm 0 0
  $net setDoNotTouch 1
  incr port_buffers
}
puts "Ports: $port_buffers input buffers placed at their pins"

# LONG FLOP OUTPUTS
# The scan flops come in one drive strength, which the resizer may not change, so a flop
# output that runs far is driven by an x1 cell. In run multihost-2 the worst routed slews
# (up to 319.9 ps against 320) were all such nets, several of them a bank's result going
# to the gather with a scan hop on it, and repair had estimated them 20 to 30% lower. A
# flop whose output net spans more than KW_FLOP_BUFFER_SPAN um (half-perimeter) drives it
# through a buffer placed beside the flop.
set flop_buffer_span [expr {[info exists ::env(KW_FLOP_BUFFER_SPAN)] ? $::env(KW_FLOP_BUFFER_SPAN) : 0}]
if {$flop_buffer_span > 0} {
  set span_limit [expr {$flop_buffer_span * [$block getDbUnitsPerMicron]}]
  set flop_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $span_limit} continue
    set buffer [odb::dbInst_create $block $flop_buffer_master flop_output_buf_$buffered]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set stub [odb::dbNet_create $block flop_output_$buffered]
    $output disconnect
    $output connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    incr buffered
  }
  puts "Flop outputs: $buffered nets over $flop_buffer_span um driven through a buffer"
}

# SCAN-ENABLE TREE
# Repair buffers the scan enable for fanout alone, without regard to where its loads lie:
# in run base-12 one buffer drove 111 scan enables over 34 x 14 um, and its routed slew
# was 502 ps at the slow corner, against 320 ps, where placement parasitics gave 269 ps.
# The enable's buffers are rebuilt here by location: its loads are cut into clusters of at
# most 24 within 24 um (half-perimeter) and clear of the macros, each with a buffer at its
# centre, and the buffers are grouped the same way, eight at a time, up to the port's
# buffer.
# A leaf cluster also stops short of a macro, so that its buffer stands among its loads.
proc bisect {points count span leaf} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set split [expr {[llength $points] > $count || $x1 - $x0 + $y1 - $y0 > $span}]
  if {$leaf && !$split && [llength $points] > 1} {
    foreach box $::enable_macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        set split 1
        break
      }
    }
  }
  if {!$split} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span $leaf] \
    [bisect [lrange $sorted $half end] $count $span $leaf]]
}

proc enable_buffer {name master points} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  set x [expr {min(max($sum_x / [llength $points], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($sum_y / [llength $points], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

set ::enable_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::enable_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set enable_root [[$block findBTerm scan_en] getNet]
set port_loads [$enable_root getITerms]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getInst] findITerm Y] ne "NULL"} {
  set enable_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set enable_sinks {}
set enable_buffers {}
set pending [list $enable_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend enable_sinks [list $x $y $iterm]
    }
  }
}
foreach inst $enable_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach sink $enable_sinks {
  [lindex $sink 2] disconnect
}
set level 0
set points $enable_sinks
set count 24
set span 24000
while {[llength $points] > 8 || $level == 0} {
  set next {}
  set index 0
  foreach cluster [bisect $points $count [expr {$span * [$block getDbUnitsPerMicron] / 1000}] [expr {$level == 0}]] {
    lappend next [enable_buffer scan_en_l${level}_$index \
      [expr {$level == 0 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}] $cluster]
    incr index
  }
  puts "Scan enable: level $level, [llength $points] loads in $index clusters"
  set points $next
  set count 8
  set span [expr {$span * 4}]
  incr level
}
foreach point $points {
  [lindex $point 2] connect $enable_root
}
puts "Scan enable: [llength $enable_sinks] loads, [llength $enable_buffers] repair buffers replaced by a tree of $level levels"
