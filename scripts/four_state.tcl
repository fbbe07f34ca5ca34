source [file join [file dirname [info script]] scan_flush.cells.tcl]

set started [clock seconds]
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "rtl"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/dft/four_state"}]
set design_file [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "design.json"}]

try {
  # INPUTS
  # SOURCE is rtl, a netlist (.v) or a database (.odb).
  foreach tool {iverilog vvp} {
    if {[auto_execok $tool] eq ""} {
      error "$tool is not installed"
    }
  }
  if {$source ne "rtl" && ![file exists $source]} {
    error "no design at '$source' (set SOURCE to rtl, a netlist or a database)"
  }
  file mkdir $out
  set models [write_cell_wrappers $out/cells.v]
  set macros [glob macros/*.v]

  # DESIGN
  if {$source eq "rtl"} {
    set handle [open $design_file]
    set text [read $handle]
    close $handle
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
      error "$design_file gives no files"
    }
    set design [regexp -all -inline {[^\s",]+} $list]
  } elseif {[file extension $source] eq ".odb"} {
    if {[info commands read_db] eq ""} {
      error "a database needs openroad to write its netlist"
    }
    read_db $source
    write_verilog $out/netlist_raw.v
    write_simulation_netlist $out/netlist_raw.v $out/netlist.v
    set design [list $out/netlist.v]
  } else {
    write_simulation_netlist $source $out/netlist.v
    set design [list $out/netlist.v]
  }

  # SIMULATION
  # The RTL holds concurrent assertions that Icarus does not support, so only its
  # immediate assertions are kept.
  if {[catch {exec iverilog -g2012 -gsupported-assertions -o $out/four_state.vvp -s four_state_tb \
      tests/four_state_tb.sv {*}$design {*}$macros $out/cells.v {*}$models >& $out/compile.log}]} {
    error "iverilog failed, see $out/compile.log"
  }
  # Both release orders from power-up, each in a run of its own: the ring reset first, then
  # the core reset first with the ring reset held past the clearing walk.
  set results {}
  foreach order {ring_first core_first} {
    set log_file $out/simulation_$order.log
    set status 0
    if {[catch {exec vvp -n $out/four_state.vvp +order=$order >& $log_file} message options]} {
      set status [lindex [dict get $options -errorcode] end]
    }
    set handle [open $log_file]
    set log [read $handle]
    close $handle
    puts -nonewline $log
    if {![regexp -line {^RESULT (PASS|FAIL)(.*)$} $log -> result details]} {
      error "the simulation of $source, $order, gave no result (vvp status $status), see $log_file"
    }
    if {[regexp -line {^(ERROR|FATAL).*$} $log line]} {
      error "$source, $order: $line"
    }
    if {$result ne "PASS"} {
      error "$source, $order: [string range $details 2 end], see $log_file"
    }
    lappend results [string range $details 2 end]
  }
  set details ": [join $results {; }]"

  puts "FOUR STATE PASS: $source, [string range $details 2 end], [expr {[clock seconds] - $started}] s"
  exit 0
} on error message {
  puts "FOUR STATE FAIL: $message"
  exit 1
}
