source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(CHECK_SPEF)
}
set ::clock_tree_built 1
source constraints/shift.sdc

# SCAN HOPS
# Hold on the scan inputs in shift mode, the hops that the chains add, with the lockup
# latches that the clock-tree script put between taps' trees.
set block [ord::get_db_block]
set latches 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    incr latches
  }
}
puts "SCAN HOLD lockup latches: $latches"

set scan_inputs [get_pins -hierarchical */SI]
if {![llength $scan_inputs]} {
  puts "SCAN HOLD FAIL: no scan input found"
  exit 1
}
foreach corner {fast slow} {
  set paths [find_timing_paths -to $scan_inputs -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "SCAN HOLD FAIL: no timed hold path ends at the [llength $scan_inputs] scan inputs at $corner"
    exit 1
  }
  foreach path $paths {
    puts [format "SCAN HOLD %s %.1f ps %s to %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
