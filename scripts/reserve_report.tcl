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
# The multi-host revision adds the host compare to the page-table loop and widens the heap
# key, so the base keeps 100 ps of setup slack at the slow corner on both.
set reserve_ps 100.0
set groups {
  "page-table loop" {g_pt_bank*.u_pt_bank.write_*}
  "heap compare stages" {u_heap.g_stage*}
}
set failures {}
foreach {name pattern} $groups {
  set registers [get_cells -quiet $pattern -filter "ref_name =~ SDF*"]
  if {![llength $registers]} {
    lappend failures "$name: no register matches $pattern"
    continue
  }
  set path [find_timing_paths -to $registers -path_delay max -corner slow -group_path_count 1]
  if {![llength $path]} {
    lappend failures "$name: no timed path ends at its [llength $registers] registers"
    continue
  }
  set slack [get_property $path slack]
  puts [format "RESERVE %s: %d registers, worst setup slack %.1f ps at slow against %.0f ps, %s to %s" $name \
    [llength $registers] $slack $reserve_ps [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < $reserve_ps} {
    lappend failures [format "%s: %.1f ps under the %.0f ps reserve" $name $slack $reserve_ps]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "RESERVE REPORT FAIL" : "RESERVE REPORT PASS"}]
