source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source flow/scan_ends.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set clock [[$block findBTerm core_clk] getNet]

# A register that holds its value, with no reset, as the other input of each clear
set hold [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_case.hold$_DFF_P_}]
set hold_net [odb::dbNet_create $block u_case.hold]
[$hold findITerm QN] connect $hold_net
[$hold findITerm D] connect $hold_net
[$hold findITerm CLK] connect $clock

# Two registers that Yosys would both name $_SDFF_: one cleared through a NOR2 by the
# domain's reset, one by the held register alone
set reset_net [[[reset_source core_clk] findITerm QN] getNet]
foreach {name clear_net} [list {u_case.by_reset$_SDFF_PN0_} $reset_net {u_case.by_other$_SDFF_PN0_} $hold_net] {
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
  set gate [odb::dbInst_create $block [$db findMaster NOR2xp33_ASAP7_75t_L] "$name.clear"]
  set data [odb::dbNet_create $block "$name.d"]
  [$gate findITerm A] connect $hold_net
  [$gate findITerm B] connect $clear_net
  [$gate findITerm Y] connect $data
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  set case($name) $flop
}

set by_reset $case(u_case.by_reset\$_SDFF_PN0_)
set by_other $case(u_case.by_other\$_SDFF_PN0_)
set cleared [reset_cleared core_clk [list $hold $by_reset $by_other]]
puts "Case: cleared [lmap inst [dict keys $cleared] {$inst getName}]"
set chain [end_on_reset [list [list $by_reset] [list $by_other]] $cleared]
puts "Case: chain of both ends on [[lindex $chain end end] getName]"

# The rule must refuse a chain whose only end is cleared by another register.
set chain [end_on_reset [list [list $hold] [list $by_other]] $cleared]
puts "Case: chain ends on [[lindex $chain end end] getName]"
