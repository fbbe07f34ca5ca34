source [file join [file dirname [info script]] scan_flush.cells.tcl]

# The scan inputs that a net reaches through buffers and inverters, each as
# {kind target inversions}, where kind is flop (target the instance) or port.
proc next_stages {net} {
  set found {}
  set frontier [list $net 0]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach {net inversions} $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|INV|HB)} $master kind] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output [expr {$inversions + ($kind eq "INV")}]
          }
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          # a lockup latch between two taps' trees
          set output [[$inst findITerm Q] getNet]
          if {$output ne "NULL"} {
            lappend next $output $inversions
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set started [clock seconds]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/dft/scan_flush"}]

try {
  # INPUTS
  if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    error "no database at '[expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]' (set ODB)"
  }
  set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : [file join [file dirname $::env(ODB)] scan_chains.txt]}]
  if {![file exists $chain_file]} {
    error "no chain order file at $chain_file (set CHAINS)"
  }
  foreach tool {iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
      error "$tool is not installed"
    }
  }
  file mkdir $out

  # CHAIN ORDER
  # A chain line gives index, domain and length, and its flops follow one a line.
  set lengths {}
  set domains {}
  set order {}
  set handle [open $chain_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$} $line -> index domain length]} {
      if {$index != [llength $lengths]} {
        error "$chain_file lists chain $index out of order"
      }
      lappend lengths $length
      lappend domains $domain
      lappend order {}
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && [llength $order]} {
      lset order end [concat [lindex $order end] [list $name]]
    }
  }
  close $handle
  if {[llength $lengths] != 9} {
    error "$chain_file lists [llength $lengths] chains, not 9"
  }
  foreach length $lengths flops $order index {0 1 2 3 4 5 6 7 8} {
    if {$length != [llength $flops]} {
      error "$chain_file gives chain $index $length flops but lists [llength $flops]"
    }
  }
  if {[lrange $domains 0 7] ne [lrepeat 8 core_clk] || [lindex $domains 8] ne "ring_clk"} {
    error "$chain_file puts the chains in domains $domains, not 8 on core_clk and chain 8 on ring_clk"
  }

  # CHAINS IN THE DATABASE
  # Each chain is followed from its scan_in port to an SI pin, then from each flop's QN
  # to the next SI, and must end at its own scan_out port.
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set problems {}
  set inversions {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained [tcl::mathop::+ {*}$lengths]
  if {$scan_flops != $chained} {
    lappend problems "the database holds $scan_flops scan flops but the chains hold $chained"
  }
  foreach flops $order index {0 1 2 3 4 5 6 7 8} {
    set port "scan_in\[$index\]"
    set net [[$block findBTerm $port] getNet]
    set traced {}
    set inverted 0
    set end ""
    while {$end eq "" && [llength $traced] <= $scan_flops} {
      set stages {}
      if {$net ne "NULL"} {
        set stages [next_stages $net]
      }
      set from [expr {[llength $traced] ? "flop [llength $traced] ([lindex $traced end])" : $port}]
      if {[llength $stages] == 0} {
        set end "$port stops at $from, which reaches no scan input"
      } elseif {[llength $stages] > 1} {
        set end "$port forks at $from into [llength $stages] scan inputs"
      } else {
        lassign [lindex $stages 0] kind target count
        incr inverted $count
        if {$kind eq "port"} {
          set end $target
        } else {
          lappend traced [$target getName]
          set net [[$target findITerm QN] getNet]
        }
      }
    }
    lappend inversions $inverted
    if {$end eq ""} {
      lappend problems "$port runs through more than $scan_flops flops, so its chain has a loop"
    } elseif {![string match scan_out* $end]} {
      lappend problems $end
    } elseif {$end ne "scan_out\[$index\]"} {
      lappend problems "$port reaches $end through [llength $traced] flops, not scan_out\[$index\]"
    } else {
      for {set first 0} {$first < max([llength $traced], [llength $flops])} {incr first} {
        if {[lindex $traced $first] ne [lindex $flops $first]} {
          lappend problems "chain $index differs from $chain_file at flop [expr {$first + 1}]:\
            [lindex $traced $first] in the database, [lindex $flops $first] in the file"
          break
        }
      }
    }
  }
  foreach problem $problems {
    puts "FAIL $problem"
  }

  # NETLIST
  write_verilog $out/placed.v
  write_simulation_netlist $out/placed.v $out/netlist.v
  set models [write_cell_wrappers $out/cells.v]

  # SIMULATION
  set macros [glob macros/*.v]
  if {[catch {exec iverilog -g2012 -o $out/scan_flush.vvp -s scan_flush_tb tests/scan_flush_tb.sv \
      $out/netlist.v {*}$macros $out/cells.v {*}$models >& $out/compile.log}]} {
    error "iverilog failed, see $out/compile.log"
  }

  # Each stage inverts, and so does every inverter on the scan path.
  set plusargs {}
  set inverting {}
  foreach length $lengths count $inversions index {0 1 2 3 4 5 6 7 8} {
    set inverted [expr {($length + $count) % 2}]
    lappend plusargs +length$index=$length +inverted$index=$inverted
    if {$inverted} {
      lappend inverting $index
    }
  }
  catch {exec vvp -n $out/scan_flush.vvp {*}$plusargs >& $out/simulation.log}
  set handle [open $out/simulation.log]
  set log [read $handle]
  close $handle
  puts -nonewline $log
  if {![regexp -line {^RESULT (PASS|FAIL.*)$} $log -> result]} {
    lappend problems "the simulation gave no result, see $out/simulation.log"
  } elseif {$result ne "PASS"} {
    lappend problems "the shift simulation fails on [string range $result 6 end], see $out/simulation.log"
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }

  set seconds [expr {[clock seconds] - $started}]
  puts "SCAN FLUSH PASS: 9 chains, lengths [join $lengths { }], inverting chains [join $inverting { }], $seconds s"
  exit 0
} on error message {
  puts "SCAN FLUSH FAIL: $message"
  exit 1
}
