# The routed database of an ECO, timed with the flow SDC and the final extraction read
# for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(KW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
