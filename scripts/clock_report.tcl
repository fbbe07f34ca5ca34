source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]

# LIMITS
set skew_limit_pct [expr {[info exists ::env(SKEW_LIMIT_PCT)] ? $::env(SKEW_LIMIT_PCT) : 5.0}]
set insertion_limit_ps [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 300.0}]

# PARASITICS
# A routed database brings its SPEF, read for each corner. Before routing the clock
# wires are estimated on M5, as the tree was built.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(CHECK_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)

# REGISTERS ON PORT PATHS
proc port_registers {patterns} {
  set registers {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell]/CLK 1
    }
  }
  return [dict keys $registers]
}

set edges {
  core_clk {north {obs_* rdr_*} south {cmd_* cpl_*}}
  ring_clk {west {ring_in_* ring_out_*}}
}

# ARRIVALS
# Each register's arrival is taken midway between its early and late latency, as the
# port budgets count it.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrivals $clock [sta::get_full_name $pin] $corners
  }
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set failures {}
dict for {clock groups} $edges {
  set period [expr {[get_property [get_clocks $clock] period]}]
  set skew_limit [expr {$period * $skew_limit_pct / 100.0}]
  if {![dict exists $arrivals $clock]} {
    lappend failures "$clock has no propagated arrival at any register"
    continue
  }
  set clock_arrivals [dict get $arrivals $clock]
  set port_pins {}
  dict for {edge patterns} $groups {
    set found [lmap pin [port_registers $patterns] {expr {[dict exists $clock_arrivals $pin] ? $pin : [continue]}}]
    puts [format "%s: %d registers on %s port paths" $clock [llength $found] $edge]
    lappend port_pins {*}$found
  }
  foreach corner {slow fast} {
    set all [lmap {pin corners} $clock_arrivals {expr {[dict get $corners $corner] * 1e12}}]
    lassign [summary $all] mean least most
    puts [format "%s %s: insertion mean %.1f min %.1f max %.1f ps over %d registers" \
      $clock $corner $mean $least $most [llength $all]]
    if {$most > $insertion_limit_ps} {
      lappend failures [format "%s %s insertion %.1f ps over %.0f ps" $clock $corner $most $insertion_limit_ps]
    }

    set ports [lmap pin $port_pins {expr {[dict get $clock_arrivals $pin $corner] * 1e12}}]
    if {![llength $ports]} {
      lappend failures "$clock has no register on a port path"
      continue
    }
    lassign [summary $ports] mean least most
    set skew [expr {$most - $least}]
    puts [format "%s %s: port registers %d, arrival %.1f to %.1f ps, skew %.1f ps against %.1f ps" \
      $clock $corner [llength $ports] $least $most $skew $skew_limit]
    set ordered [lsort -real -stride 2 -index 1 [concat {*}[lmap pin $port_pins value $ports {list $pin $value}]]]
    foreach {pin value} [lrange $ordered 0 5] {
      puts [format "  early %.1f ps %s" $value $pin]
    }
    foreach {pin value} [lrange $ordered end-5 end] {
      puts [format "  late %.1f ps %s" $value $pin]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s %s port skew %.1f ps over %.1f ps (latest %s)" $clock $corner $skew $skew_limit [lindex $ordered end-1]]
    }
  }
}

# MACROS AGAINST THEIR BANK'S WRITE REGISTERS
# The page-table loop launches at the macro clock and is captured by the write register.
proc leaf_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found "[string map {\\ ""} [$inst getName]]/CLK"
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[leaf_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*u_pt_bank)\.u_\w+\.u_macro$} $name -> unit]} continue
  # A write gate copied to the far side of a wall (u_icg_sideN) clocks write registers too.
  set writes {}
  foreach gate [$block getInsts] {
    if {[string first "$unit.u_write_gate.u_icg" [$gate getName]] != 0} continue
    lappend writes {*}[leaf_registers [[$gate findITerm GCLK] getNet]]
  }
  if {![llength $writes]} continue
  set clock_pin [get_pins "$name/clk"]
  foreach corner {slow fast} {
    set macro_time [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] core_clk $corner]
    set register_times [lmap pin $writes {dict get $arrivals core_clk $pin $corner}]
    lassign [summary $register_times] mean least most
    puts [format "%s %s: macro clock %.1f ps, its %d write registers %.1f to %.1f ps" $name $corner \
      [expr {$macro_time * 1e12}] [llength $writes] [expr {$least * 1e12}] [expr {$most * 1e12}]]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
