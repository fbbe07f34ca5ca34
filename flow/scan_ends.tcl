# CHAIN ENDS
# A chain ends on a register that its domain's reset clears, so that scan_out is known
# after reset. The reset is traced, not read from the register's name: Yosys names a
# register $_SDFF_ also where a mux to a constant became a synchronous clear, such as
# u_migrate.probe[27] (run multihost-7). With the domain's reset asserted, constant
# propagation must give the register's D a constant and open every clock gate on its clock.
set ::reset_synchronizers {core_clk u_core_reset_sync ring_clk u_ring_reset_sync}

# The last flop of the domain's reset synchronizer holds 0 while the reset is asserted, so
# its QN is high. A flop whose D is not its first stage would store the value inverted.
proc reset_source {domain} {
  set prefix [dict get $::reset_synchronizers $domain]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match "$prefix.stage\\\[1\\\]*" $name] || [$inst findITerm QN] eq "NULL"} continue
    set first [string map {\\ ""} [[[$inst findITerm D] getNet] getName]]
    if {$first ne "$prefix.stage\[0\]"} {
      utl::error FLW 924 "$name takes '$first', not its first stage, so its reset polarity is unknown"
    }
    return $inst
  }
  utl::error FLW 925 "no last stage of $prefix for $domain"
}

proc clock_gates_open {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm ENA] ne "NULL"} {
      set enable [sta::pin_sim_logic_value [sta::find_pin "[$driver getName]/ENA"]]
      set test [sta::pin_sim_logic_value [sta::find_pin "[$driver getName]/SE"]]
      if {$enable ne "1" && $test ne "1"} {
        return 0
      }
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
}

# The registers of one domain that its reset clears, as a dict
proc reset_cleared {domain registers} {
  set source [sta::find_pin "[[reset_source $domain] getName]/QN"]
  set_case_analysis 1 $source
  set cleared {}
  foreach inst $registers {
    if {[sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]] in {0 1} && [clock_gates_open $inst]} {
      dict set cleared $inst 1
    }
  }
  unset_case_analysis $source
  return $cleared
}

# The run nearest the end whose last register is cleared moves to the end of the chain.
proc end_on_reset {chain cleared} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[dict exists $cleared [lindex $chain $index end]]} {
      set run [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $run]]
    }
  }
  utl::error FLW 923 "no register that its domain's reset clears to end a chain of [llength $chain] runs"
}
