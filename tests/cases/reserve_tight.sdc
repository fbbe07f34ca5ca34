source constraints/func.sdc

# Another 100 ps of setup uncertainty takes the reserve of both page-table groups away.
set_clock_uncertainty -setup 130 [get_clocks core_clk]
