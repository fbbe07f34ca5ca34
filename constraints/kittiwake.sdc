# MODE
# The flow reads this file alone and leaves scan_en free. func.sdc and shift.sdc set
# sdc_mode first.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1250
  set ring_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so they get 10%.
set macro_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# MODES
# Functional mode holds the scan muxes and clock-gate test enables on their data inputs.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds them on the chain.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
if {$sdc_mode eq "shift"} {
  set north_in 4000
  set north_out 4000
  set south 4000
} else {
  set north_in 550
  set north_out 500
  set south 450
}
set ring_budget [expr {0.4 * $ring_period}]
set core_budget [expr {0.4 * $core_period}]

# North: transaction layer
set north_inputs [get_ports {obs_valid obs_addr[*] obs_write obs_host[*] obs_tag[*]}]
set north_outputs [get_ports {obs_ready rdr_valid rdr_tag[*] rdr_hit rdr_slot[*]}]
set_input_delay {*}$core_outside -max $north_in $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $north_out $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South: DDR5 front end
set south_inputs [get_ports {cmd_ready cpl_valid cpl_id[*] cpl_error}]
set south_outputs [get_ports {cmd_valid cmd_op cmd_addr[*] cmd_slot[*] cmd_id[*] cpl_ready}]
set_input_delay {*}$core_outside -max $south $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $south $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# West: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# East: scan, chains 0 to 7 in the core domain and chain 8 in the ring domain
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Resets: each enters its own domain through a two-stage synchronizer, and its path is
# bounded from the pin by the maximum delay below, so it carries no budget.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# CROSSINGS
# The clocks are asynchronous. Every crossing lands on a synchronizer or on data held
# stable by a synchronized handshake, so only its wire length is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Flow only: scan_en is a core_clk input that also reaches the ring flops' scan enables.
# Both sign-off modes hold it, and it switches only between shift and capture cycles at
# the 10 ns test period, so the flow gives it the ring port budget in place of the
# 1250 ps crossing bound, on which repair would otherwise spend its time.
if {$sdc_mode eq "flow"} {
  set_max_delay [expr {$ring_period - $ring_budget}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# The resets are asserted and released with no relation to either clock. core_rst_n reaches
# only its synchronizer's first stage, and ring_rst_n only the asynchronous clears of its
# synchronizer's two flops, so only their wire length is bounded.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
