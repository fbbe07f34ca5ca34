source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set step $::env(VIEWS_STEP)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# DESIGN AND LIBERTY
# The session loads the corners in CORNERS.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb

# NETLISTS AND ABSTRACT
if {$step eq "layout"} {
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  # Taps and decaps stay in the supply netlist, since they join the rails. Only fill goes.
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/${design}_pg.v
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# PARASITICS
# The routed SPEF is read for each corner.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1

# CONSTRAINTS BY MODE
# The port budgets count from a register chosen against the routed clock tree, and
# write_sdc gives that register by name, so the written file stands without the
# sign-off helper.
if {$step in {func shift}} {
  source constraints/$step.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${design}_$step.sdc
  exit
}

# TIMING MODEL OF ONE CORNER
# The SDC here has no set_driving_cell, because write_timing_model would add the clock
# port's driver to every arc. Source latency is zeroed, as it belongs to the chip clock.
if {[llength $::env(CORNERS)] != 1 || $step ne $::env(CORNERS)} {
  utl::error FLW 951 "a timing model needs its own corner alone, not '$::env(CORNERS)'"
}
source $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib
