Clock padding trimmed, macro clocks from the busiest write gate, long latched hops and scan inputs buffered
==========================================================================================================

Run multihost-4 is the third attempt at the revision's clock insertion, and the whole ``make signoff`` from an empty
build folder, timed as one command (``make signoff MH_SIGNOFF_ARGS=--record``, commit ce131e3). It rebuilt the base
beside it (run base-15), which repeated run base-14. Both flows ran with 8 threads each on a machine with 15 cores
and 47 GB.

Changes before the run
----------------------

* Clock insertion (multihost-3: 304.1 ps against 300 ps). At the tree stage of multihost-3's database the latest
  branch was the centre tap's register tree, 330.4 ps at the estimate against 291.7 ps for the latest branch without a
  delay buffer. The tree builder's latency balancing (CTS-0033) had padded the short trunk to the centre taps with up
  to seven delay buffers in series (about 125 ps on the routed latest path: two on the trunk, two on the tap, three on
  the leaf). With ``KW_TRIM_PADDING`` the clock scripts (``flow/clock_trim.tcl``) take those delay buffers out again,
  one at a time, largest subtree first, where a subtree's latest register minus the buffer's delay still reaches the
  latest register that has no delay buffer on its path, less half the buffer's delay, and re-time after each.
* Tree-stage hold buffers (multihost-3: 3,883, 991 more than multihost-2). 1,479 of them ended at banks 2 and 3's
  macro ``wd_in`` pins. The macros' clock buffers were fed from the original write gate, which clocked 8 registers,
  while 186 write registers sat on its far-side copy, so each macro was clocked 8 ps after the registers that launch
  its write data. ``flow/post_cts.tcl`` now feeds a bank's macro clock from the write-gate copy that clocks the most
  write registers.
* Data slew (multihost-3: 335.8 ps on one latched 93 um scan hop, ``scan_in[7]`` unbuffered). Lockup latches on hops
  over 50 um take the x3 drive (``DLLx3``), and ``KW_SCAN_IN_BUFFERS`` buffers every scan input at its pin.

Flow
----

::

    Scan: 9 scan inputs given a buffer at their pin
    Flop outputs: 345 nets over 50 um driven through a buffer
    Scan: 237 hops between taps' trees pass a lockup latch, 147 of them over 50 um with the x3 latch
    [INFO CTS-0036]  inserted 40 delay buffers
    Clock padding: registers 10801, 10615 behind delay buffers, latest 316.3 ps, target 283.6 ps, earliest 269.2 ps
    Clock padding: 2 delay buffers taken out (41.1 ps), latest 294.2 ps against target 290.1 ps, earliest 241.2 ps
    [INFO RSZ-0032] Inserted 2389 hold buffers.            (tree stage)
    Total          4740837        792701           16.72%             0 /  0 /  0     (global route)
    [INFO RSZ-0032] Inserted 2236 hold buffers.            (after global route)
    [INFO DRT-0267] cpu time = 06:36:13, elapsed time = 00:56:04, memory = 24182.84 (MB), peak = 27561.18 (MB)

Detailed routing was clean in five passes (20,112, 2,126, 1,308, 30, 0). The sign-off run failed only on the pending
row for electrical, under which nothing failed any more; the row was then removed (``signoff/pending``).

==========================================  ================================  ================================
Figure (revision)                           multihost-3                       multihost-4
==========================================  ================================  ================================
Insertion, max (own report, routed, SS)     304.1 ps (fails)                  265.9 ps (34.1 ps inside 300)
Insertion mean / min                        261.3 / 228.2 ps                  235.3 / 201.8 ps
Port-register skew (own report, SS / FF)    35.1 ps                           24.9 / 20.4 ps
Worst data pin, SS (signoff electrical)     335.8 ps, 2 pins over (fails)    294.1 ps, 25.9 ps inside 320
Port buffers                                ``scan_in[7]`` without (fails)    every port buffered
Clock slew at TT                            23.1 ps                           27.4 ps
Worst scan hop hold at FF (own report)      +11.4 ps                          +10.8 ps
Lockup latches (x3 of them)                 237 (0)                           237 (147)
Hold buffers, tree stage + global route     3,883 + 2,328                     2,389 + 2,236
Setup slack, worst of modes                 +66.8 ps                          +93.3 ps
Hold slack, worst of modes and corners      +6.5 ps (FF)                      +7.7 ps (FF)
Bypass to candidate / write-back slack      79.7 / 149.3 ps                   104.1 / 185.0 ps
Heap sift hand-off / level write slack      305.2 / 92.4 ps                   315.8 / 100.0 ps
Cells placed / utilization after routing    66,407 / 55.8%                    64,824 / 55.5%
SLVT share                                  13.2%                             13.5%
VDD / VSS drop                              1.96%                             1.96% / 1.50%
Power at the workload                       76.9 mW                           76.8 mW
Wire length                                 460,501 um                        459,324 um
Detailed routing                            151 min, 7 passes, 27.2 GB        56 min, 5 passes, 27.6 GB
==========================================  ================================  ================================

The detailed-routing times were taken on different machines and are not comparable.

The worst scan hop is now ``g_pt_bank[0].u_pt_bank.cand_stored[19]`` to ``cand_stored[22]``, two registers on one
tap's tree. The sign-off figures above are from ``build/signoff/multihost`` (report.json), the own figures from the
clock, reserve and scan-hold reports of the same database, which ``make signoff-one`` ran.

Base beside it (run base-15)
----------------------------

The base rebuilt from the same empty folder with the same scripts. Its figures equal run base-14's: 2,699 + 2,232 hold
buffers, global route 14.62% with no overflow, insertion 283.8 ps and port skew 36.3 ps, worst scan hop +10.6 ps at
FF, and ``SIGNOFF PASS kittiwake: 29 passed`` with the record check passing all 20 figures. Its detailed route took
43 minutes (DRT-0267 elapsed 00:42:43, peak 24.9 GB). Its worst data pin is 294.8 ps (25.2 ps inside), as in run
base-13.

Whole sign-off, timed
---------------------

``/usr/bin/time -v make signoff MH_SIGNOFF_ARGS=--record`` from an empty build folder took 2 h 49 min 51 s of wall
time, with a peak resident set of 28.2 GB (the revision's detailed route). The base's detailed route ran first, the
revision's waited on the lock and started when it ended, and the base's sign-off ran beside the revision's detailed
route. The command exited with status 2 because the revision's sign-off failed on the stale pending row described
above; every other check of both revisions passed.

Open after this run:

* The revision's hand-off views were not rebuilt from this database.
* ``signoff run ... --release`` passed on base-15's database (``SIGNOFF PASS kittiwake: 29 passed``). The revision's
  release run on this database, after the pending row was removed: ``SIGNOFF PASS kittiwake_multihost: 30 passed;
  not applicable: antenna, rebuilt, levels, faults``.
