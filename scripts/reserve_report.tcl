source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(CHECK_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)

# SETUP RESERVES
# The base keeps 100 ps of setup slack at the slow corner on the logic that the multi-host
# revision widens. The revision's own run sets RESERVE_PS to 0, because it needs only slack of at
# least 0 there.
set reserve_ps 100.0
if {[info exists ::env(RESERVE_PS)]} {
  set reserve_ps $::env(RESERVE_PS)
}
if {![string is double -strict $reserve_ps]} {
  puts "FAIL RESERVE_PS is not a number: \"$reserve_ps\""
  puts "RESERVE REPORT FAIL"
  exit 1
}

# Each group is a name, its start registers (empty for any start) and its end registers or
# macros. Synthesis names the payload registers of the heap's flop levels after the nets they
# drive, pop for the root and flop_view below it.
set groups {
  "page-table write-back" {} {g_pt_bank*.u_pt_bank.write_*}
  "page-table bypass to candidate" {g_pt_bank*.u_pt_bank.op_bypass*} {g_pt_bank*.u_pt_bank.cand_stored*}
  "heap sift hand-off" {} {u_heap.g_stage*}
  "heap level write" {} {u_heap.pop* u_heap.flop_view* u_heap.g_level* u_heap.u_level*}
}

proc registers {patterns} {
  return [get_cells -quiet $patterns -filter "ref_name =~ SDF* || ref_name =~ fake*"]
}

# BANKS
# A page-table group is timed bank by bank, so that a bank whose registers were renamed or
# merged fails instead of dropping out of the group.
set banks {}
foreach cell [registers g_pt_bank*.u_pt_bank.*] {
  if {[regexp {^g_pt_bank\[[0-9]+\]} [get_full_name $cell] bank]} {
    lappend banks $bank
  }
}
set banks [lsort -unique $banks]

# GROUPS
set failures {}
foreach {name from to} $groups {
  set copies [list {}]
  if {[string match g_pt_bank* $to]} {
    set copies $banks
  }
  if {![llength $copies]} {
    lappend failures "$name: no page-table bank found"
    continue
  }

  set count 0
  set worst {}
  foreach copy $copies {
    set place [expr {$copy eq "" ? "" : " in $copy"}]
    set ends [registers [string map [list g_pt_bank* $copy] $to]]
    if {![llength $ends]} {
      lappend failures "$name: nothing matches $to$place"
      continue
    }
    set range [list -to $ends]
    if {$from ne ""} {
      set starts [registers [string map [list g_pt_bank* $copy] $from]]
      if {![llength $starts]} {
        lappend failures "$name: no register matches $from$place"
        continue
      }
      lappend range -from $starts
    }
    set path [find_timing_paths {*}$range -path_delay max -corner slow -group_path_count 1]
    if {![llength $path]} {
      lappend failures "$name: no timed path$place reaches its [llength $ends] end cells"
      continue
    }

    # The next search frees this path, so its figures are taken now.
    incr count [llength $ends]
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {![llength $worst]} {
    continue
  }

  lassign $worst slack start end
  set scope [expr {[llength $copies] > 1 ? " in [llength $copies] banks" : ""}]
  puts [format "RESERVE %s: %d end cells%s, worst setup slack %.1f ps at slow against %.0f ps, %s to %s" $name \
    $count $scope $slack $reserve_ps $start $end]
  if {$slack < $reserve_ps} {
    lappend failures [format "%s: %.1f ps under the %.0f ps reserve" $name $slack $reserve_ps]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "RESERVE REPORT FAIL" : "RESERVE REPORT PASS"}]
