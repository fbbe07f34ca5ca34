First complete pass
===================

Run base-11 is the first to reach GDS and a whole sign-off run. It builds the frozen
RTL (commit f3f7bce) with the flow of commit 9bee5e0 from synthesis on, in the fixed
outline of 416.88 x 92.61 um.

Changes before the run
----------------------

Sign-off probes on the global routes of base-9 and base-10 found three faults that
only the final netlist shows, and each was fixed at its cause before this run:

- The trunk and tap buffers had the names of their output nets, so no netlist reader
  could take the final netlist. They are now named ``<net>_buf``.
- Yosys re-encoded six state machines, so the rtl check could not pair their registers
  with the RTL and 2,962 registers differed. Synthesis now runs with ``-nofsm``, which
  left 10 differing registers.
- Those 10 were fed by register bits that have no reset and are always loaded with a
  constant (a page-table bank's own number in its candidate, and the response bit of
  the ring node's counter answer), which synthesis replaces by the constant. The RTL
  no longer stores them, and the rtl check then passed on the base-11 placement.

Clock tree
----------

::

    Clock: 6911 core_clk sinks on 7 taps at x 46.6 105.1 184.0 211.6 253.3 331.2 389.8
    [INFO RSZ-0032] Inserted 3717 hold buffers.
    core_clk slow: insertion mean 279.4 min 253.5 max 311.2 ps over 9722 registers
    core_clk slow: port registers 188, arrival 256.0 to 303.1 ps, skew 47.1 ps against 62.5 ps

The maximum insertion delay misses 300 ps by 11 ps at the write registers of page-table
bank 0. Their clock passes a leaf buffer that also drives the bank's two macro clock
pins, which are hung on it after the tree is built::

    4   67.6   95.3   43.2 1433.4 ^ clkbuf_leaf_2_core_clk_tap_bank0/Y (BUFx8_ASAP7_75t_SL)
    1    4.0   20.0   32.3 1465.7 ^ g_pt_bank[0].u_pt_bank.u_write_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)

The builder sized that buffer without the macros' 60 fF, so its slew is 95 ps and the
gate behind it is slow. A buffer of its own for the two macro pins is the fix for the
next pass. It is not made here, because it means building the tree again.

Global route
------------

No overflow, 475 hold buffers after global route, and with global-route parasitics:

==================  ===========  ===========  ===========  ===========
mode                setup slow   hold slow    setup fast   hold fast
==================  ===========  ===========  ===========  ===========
func                +39.5        +21.8        +343.2       +9.5
shift               +5,181.8     +21.8        +5,577.7     +9.8
==================  ===========  ===========  ===========  ===========

Detailed route and finish
-------------------------

Detailed routing on 8 threads took five passes and ended clean::

    [INFO DRT-0199]   Number of violations = 18564.
    [INFO DRT-0199]   Number of violations = 2016.
    [INFO DRT-0199]   Number of violations = 1214.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report, with the SPEF read for each corner, gave with the flow SDC
setup +37.0 ps at the slow corner and hold -2.4 ps at the fast corner (one endpoint).

Whole sign-off run
------------------

``signoff run signoff/kittiwake.toml -D variant=b11 --record`` on the routed database
passed every check but four (SIGNOFF FAIL only because the pending list still named
items that now pass)::

    OPEN  ir           fail drop/VDD: 4.4996 % (at most 3), 31.5 mV at u_heap.u_level5.u_macro (221.2, 72.336)
    OPEN  slack        fail hold/func/FF: -0.002431 ns, ... g_lc_bank[1].u_lc_bank.write_word[7]$_DFF_P_/SI; 1 of 21461 endpoints miss
    OPEN  clocks       fail slew/func/TT: 127.09 ps (at most 60), u_heap.g_stage[6].sift_entry[10]$_DFF_P_/CLK; 62 of 10089 pins over
    OPEN  electrical   fail slew/func/SS: 44 pins over; fail port_buffers: scan_out[7]

Setup slack was +104.3 ps, power 75.1 mW. The clock-slew misses are on the leaves that
carry macro clock pins (the same overload as in bank 0's insertion delay), the data-slew
misses on long routed nets that global-route parasitics underestimated, and the port
without a buffer is a chain end joined to its ``scan_out`` pin after placement. The
drop is local to the heap's register-file column: 4.5% at level 5, 3.8% at level 6,
2.4% at level 7 and under 1% anywhere else. The column is 6 to 8 um wide, so its macro
straps on M5 meet almost no M6 strap of the 10.8 um mesh.

ECO on the routed database
--------------------------

``flow/eco.tcl`` reads ``6_final.odb`` with its SPEF at each corner and the flow SDC.
The first complete try buffered ``scan_out[7]``, gave each macro-loaded clock leaf a
BUFx12f of its own for the macro pins (nine nets), and then repaired::

    [INFO RSZ-0038] Inserted 34 buffers in 26 nets.
    [INFO RSZ-0032] Inserted 72 hold buffers.
    ECO: 727 nets routed again

The 72 hold buffers follow from the macro clocks' one extra buffer. Detailed routing of
the changed nets stopped in its third pass::

    [ERROR DRT-1231] Pin u_heap.flop_view\[261\]$_DFF_P_/D does not have access point

That flop was not touched, but a new neighbour took its pin access. The script now
also reroutes the nets of every cell within 2 um of a changed one (9,736 nets in the
next try), and that try ended its first routing pass with 11,679 violations. It was
stopped there to end the session between runs, so the sign-off figures above are those
of the routed database without the ECO. Rerouting a sixth of the nets costs nearly a
full detailed route, so the next try should keep the moved neighbours in place
(detailed_placement with the unchanged cells locked) rather than reroute them.
