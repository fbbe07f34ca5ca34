Closure at the cause
====================

Run base-12 rebuilds the frozen RTL (commit f3f7bce) from synthesis with every fix that the whole sign-off run of
base-11 justified, in one pass. Synthesis, the outline, the pins and the scan chains are unchanged. It reached GDS with
detailed routing clean in five passes, and the whole sign-off run closed four of the five open classes.

Changes before the run
----------------------

* IR drop. The level-5 register file drew its 5.2 mW through 7 um of M6 from the nearest M7 strap and then through
  its M5 straps, at 3.9 ohm/um. ``flow/pdn.tcl`` now puts the M7 straps 10.8 um apart for each rail, with the offset
  taken from the register-file column so that a strap of each rail runs over it, and gives the register files M5
  straps at twice the SRAMs' density. We judged the grid before the run by rebuilding it on base-11's routed database
  and solving it with base-11's instance powers: VDD 4.56% became 1.96%.
* Clock slew. Each macro clock pin (25 fF) was hung on a leaf after the tree. ``flow/post_cts.tcl`` now gives every
  macro a clock buffer of its own beside its pins, fed from one level above the registers it faces.
* Port-register skew. A completion event register placed by bank 1 took the bank tap and arrived 24 ps before every
  other port register. ``flow/cts.tcl`` now keeps registers on north and south port paths on the centre taps.
* Data slew. The 44 pins over 320 ps lay on five nets: the QN outputs of ``u_migrate.remaining[4]``, ``[10]`` and
  ``[20]`` (SDFHx1 driving 8 to 11 loads over 65 um), one placement buffer and a configuration-pipe register driving
  104 um. None is driven by a register that flat synthesis merged, so synthesis was left alone. Repair now aims 15%
  under the limit (``SLEW_MARGIN``), and ``flow/scan_stitch.tcl`` buffers every ``scan_out`` that synthesis left
  without a buffer.
* Hold. Repair after global route uses a 15 ps margin, where the tree stage keeps 10 ps, because the extraction of
  base-11 put one scan hop 12.4 ps below its global-route estimate.

Flow
----

::

    Clock: 187 registers on north and south port paths
    Clock: 6911 core_clk sinks on 7 taps at x 46.6 105.1 183.5 211.3 253.6 331.2 389.8
    Clock: g_pt_bank\[0\].u_pt_bank.u_bitmaps.u_macro on g_pt_bank_0_u_pt_bank_u_bitmaps_clock, BUFx8_ASAP7_75t_SL from clknet_leaf_2_core_clk_tap_bank0
    [INFO RSZ-0032] Inserted 2817 hold buffers.
    Route: hold repair margin 15 ps
    [INFO RSZ-0038] Inserted 35 buffers in 18 nets.
    [INFO RSZ-0032] Inserted 2471 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

Global route had no overflow. The 15 ps margin after global route costs 2,471 hold buffers where base-11's 10 ps
cost 475, and the tree stage 2,817 where base-11 took 3,717. Detailed routing took 64 minutes on 8 threads, in five
passes (18,341, 1,925, 1,209, 9, 0), about as base-11.

Sign-off
--------

The whole ``signoff run`` on the final database (build/signoff/base) passes ir, slack and clocks, which base-11 left
open, and every check that passed before. One class stays open::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 60 pins over; worst u_heap.g_stage[5].g_sift.first[34]$_DFF_P_/SE 0.5018 ns (at most 0.32)

All 60 pins are loads of one scan-enable net, ``net7855``, which a BUFx12f drives into 111 SE pins over 34 x 14 um.
The buffer's output edge is 112 ps. With placement parasitics its farthest load reads 269 ps at the fast corner,
just inside the 272 ps that the 15% margin aims for, so no repair touched it. The extracted net has 22 fF of wire and
9.6 kohm of segment resistance, and its far loads see 500 ps at every corner, so the wire and not the driver sets the
edge. ``flow/eco.tcl`` repairs it on the extracted wires (run base-12-eco). A fanout bound on such nets in the flow
would keep them short from the start, and is left for a later pass, since it changes the placement.

==========================================  ======================  ======================
Figure (slow corner unless named)           base-11                 base-12
==========================================  ======================  ======================
Setup slack, worst of modes                 +104.3 ps               +167.3 ps
Hold slack, worst of modes and corners      -2.4 ps (FF)            +4.4 ps (FF)
VDD / VSS drop                              4.50% / 2.77%           1.96% / 1.50%
Clock slew at TT                            127 ps, 62 pins over    52.1 ps
Insertion, max (own report, routed)         297.6 ps                285.1 ps
Port-register skew (own report, routed)     66.1 ps                 35.8 ps
Data slew                                   44 pins, 343 ps         60 pins, 502 ps (one net)
Unbuffered ports                            scan_out[7]             none
Page-table loop / heap compare slack        142.3 / 357.7 ps        173.3 / 375.1 ps
Power at the workload                       75.1 mW                 75.3 mW
Cells (sign-off count) / placed             46,908 / 56,352         46,908 / 57,625
Utilization after routing (own script)      52.3%                   52.6%
==========================================  ======================  ======================

The IR figures of base-11 are sign-off's. The base-11 reserve figures come from ``scripts/reserve_report.tcl`` run
on base-11's kept database. The record check failed as it should, since setup and wire length moved, and the figures
are recorded again on the final database.

ECO
---

``make eco`` on base-12 (``flow/eco.tcl``) read the final database with its extraction and found six slew misses in
the flow's own SDC, which takes ``scan_en`` free::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 6 nets.
    [INFO RSZ-0033] No hold violations found.
    ECO: 11 cells changed, 17 nets routed again

With every unchanged cell locked, only the 11 buffers moved, and 17 nets lost their wires. Detailed routing still works
over the whole die in each pass, about 12 minutes a pass on 8 threads beside other runs. Its passes gave 442 and then
338 violations, and the third pass stood at 3,717 at 40% when it was stopped. A second start repeated 442 in its first
pass and was stopped to end the session between runs, so the ECO has no routed result and is left out of
``make signoff``. The electrical class stays in ``signoff/pending`` with base-12's figure.

We did not read the violations of those passes, since the router writes its report only at the end. The next pass
should bound the fanout of the scan-enable tree in the flow, so that no net reaches 111 loads, rather than repair it on
the routed database.
