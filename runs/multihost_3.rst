Clock trees clear of the register-file column, scan chains by tap, long flop outputs buffered
==============================================================================================

Run multihost-3 rebuilds the multi-host revision (the patches in ``eco/multihost`` on the frozen base, unchanged
since multihost-2 but for the new bench run) from placement, with three changes to the flow that the revision's
configuration switches on (``flow/multihost.mk``). The base's flow takes none of them, so the released base database
stays as run base-14 left it. Synthesis and the floorplan repeat multihost-2's. The run was built in its own results
folder (``MH_VARIANT=multihost3``) so that multihost-2's database stayed readable beside it.

Changes before the run
----------------------

* Clock insertion (multihost-2: 309.3 ps against 300 ps on 91 heap stage-5 and stage-6 registers). We traced the
  latest register's clock from the routed database. The centre tap stands west of the heap's register-file column,
  but the sift registers of stages 3 to 7 lie on both sides of it, so the tap's tree and the stage gates' trees
  crossed the column three times on the way to ``u_heap.g_stage[5].g_sift.first[4]``. The column blocks M1 to M4,
  and the tree builder estimates a straight wire on M5. After routing, that branch came out 12 ps later than the
  tree stage's estimate, while the rest of the tree came out about 30 ps earlier. With ``KW_COLUMN_TAPS`` every macro
  that spans the middle of the core is a wall: a sink takes the nearest tap on its own side, a clock gate whose
  registers lie on both sides gets a copy on the far side (12 gates), and a macro's own clock buffer is fed from a
  register of its unit on the macro's side. Clustering each tap's gates more coarsely in the tree builder was tried
  first on multihost-2's placement: ``-macro_clustering_size`` 12 and 20 stopped the tree builder on an assertion,
  and 8 moved the centre tap's latest estimate from 322.9 to 317.0 ps and left the column crossings in place.
* Data slew (multihost-2: ``u_gather.result[7]`` SI at 319.9 ps, 0.1 ps inside). Every pin over 240 ps in the routed
  database sat on a net driven straight from a scan flop's QN, such as bank 0's ``result[7]``, which runs 92 um
  (half-perimeter) to the gather and to the next flop's SI. The scan flops have one drive strength and are kept from
  the resizer, and repair had estimated these nets 20 to 30% below their extraction, so it left them. With
  ``KW_FLOP_BUFFER_SPAN = 50`` the scan stitch gives every flop output that spans more than 50 um a buffer beside
  the flop.
* Scan hold (multihost-1 missed hold by 1.3 ps on a 71 um hop between two taps; multihost-2's worst scan hop,
  ``u_ingress.rdr_slot[0]`` to ``u_heap.g_level[6].drained_flag[15]``, kept +9.7 ps at FF). With ``KW_SCAN_TAPS``
  the scan stitch walks the registers tap by tap, with the taps that the clock-tree script will choose, and the
  clock-tree script puts a lockup latch (``DLLx1``, open while the launching register's clock is low) on every hop
  that still crosses between two taps' trees. On multihost-2's placement the chains crossed 594 times, most of them
  in lanes that straddle a tap boundary.

The tap positions and the port registers moved from ``flow/cts.tcl`` into ``flow/clock_taps.tcl``, which the scan
stitch reads too. The base's settings leave every new branch off.

Flow
----

::

    Scan: registers walked tap by tap over 7 core_clk taps
    Flop outputs: 345 nets over 50 um driven through a buffer
    Clock: 12 clock gates copied to the far side of a wall
    Scan: 237 hops between taps' trees pass a lockup latch
    Clock: 1 tree buffers moved to their loads' side of a macro, 1 added there     (24 and 20 in multihost-2)
    [INFO RSZ-0032] Inserted 3883 hold buffers.            (tree stage)
    Total          4740702        794516           16.76%             0 /  0 /  0     (global route)
    [INFO RSZ-0032] Inserted 2328 hold buffers.            (after global route, 15 ps margin)
    [INFO DRT-0267] cpu time = 17:23:04, elapsed time = 02:30:50, memory = 24076.14 (MB), peak = 27211.48 (MB)

Global route had no overflow, and detailed routing was clean in seven passes (20,377, 2,190, 1,378, 39, 2, 2, 0) in
151 minutes on 8 threads, with a peak of 27.2 GB. The tree stage needed 991 more hold buffers than multihost-2's.
We have not traced where they went. A likely cause is that the heap's logic on the two sides of the column now sits
on two taps' trees (the centre tap and the centre-east tap), so its paths across the column carry the skew between
two trees where they shared one before. The flow's final report gave setup +66.8 ps at the slow corner.

Sign-off
--------

The project's own scripts on the final database (``make signoff-one`` with ``--record``, build/signoff/multihost3):
scan flush passed (9 chains through 237 lockup latches), four-state passed, the pin check against the base's
positions passed (266 pins), the reserve report passed against 0 ps, and the floorplan check passed once it was taught
to trace a chain through a lockup latch (it first failed on every latched hop, ``scripts/check_floorplan.tcl`` of
commit 8b40a9b). The clock report failed on insertion::

    core_clk slow: insertion mean 261.3 min 228.2 max 304.1 ps over 10801 registers
    core_clk slow: port registers 190, arrival 261.3 to 296.4 ps, skew 35.1 ps against 62.5 ps
    FAIL core_clk slow insertion 304.1 ps over 300 ps

The sign-off command failed on one check::

    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 2 pins over; worst g_pt_bank[0].u_pt_bank.result[5]$_DFF_P_/SI 0.3358 ns (at most 0.32),
             scan_lockup_36/Q 0.3246 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
    SIGNOFF FAIL kittiwake_multihost (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt,
    levels, faults, record

Both misses come from this run's changes:

* ``scan_lockup_36`` stands beside its launching register at x 114 um and drives the scan input of bank 0's
  ``result[5]`` at x 46 um. The latch is an x1 cell, and the hop (a pipeline run from the gather back into bank 0)
  is 93 um of half-perimeter. The flop-output buffers of this run cover flop outputs only, and the latches were added
  after them.
* Chain 7 now starts at ``g_pt_bank[2].u_pt_bank.probe_count[1]``, which stands close to the ``scan_in[7]`` pin, so
  repair gave that port none of the wire buffers that every other scan input has. The other scan inputs met the check
  in earlier runs only because of those wire buffers.

The sign-off run with ``--release`` on this database was stopped once the first run had shown the electrical failure.
The scripted ECO (``make eco``, ``flow/eco.tcl``) now gives an input port that reaches logic directly a buffer at its
pin, and repairs slew on the extracted wires. Its first start was killed by the machine's memory limit while both
sign-off runs were going. Its second start is described under ECO below.

==========================================  ================================  ================================
Figure (slow corner unless named)           multihost-2                       multihost-3
==========================================  ================================  ================================
Insertion, max (own report, routed)         309.3 ps (fails)                  304.1 ps (fails)
Port-register skew (own report, routed)     24.6 ps                           35.1 ps
Clock nets with a load across a wall        34                                9 (2 across the heap column)
Clock buffers moved / added across a macro  24 / 20                           1 / 1
Worst data pin                              319.9 ps, none over               335.8 ps, 2 pins over (fails)
Worst scan hop hold at FF (own report)      +9.7 ps                           +11.4 ps
Lockup latches                              none                              237
Hold buffers, tree stage + global route     2,892 + 2,355                     3,883 + 2,328
Setup slack, worst of modes                 +50.7 ps                          +66.8 ps
Hold slack, worst of modes and corners      +7.8 ps (FF)                      +6.5 ps (FF)
Bypass to candidate / write-back slack      50.7 / 153.2 ps                   79.7 / 149.3 ps
Heap sift hand-off / level write slack      337.0 / 145.0 ps                  305.2 / 92.4 ps
Clock slew at TT                            26.5 ps                           23.1 ps
Cells placed / utilization after routing    64,947 / 55.4%                    66,407 / 55.8%
SLVT share                                  13.5%                             13.2%
VDD drop                                    1.96%                             1.96%
Power at the workload                       76.5 mW                           76.9 mW
Wire length                                 452,711 um                        460,501 um
Detailed routing                            159 min, 7 passes                 151 min, 7 passes, 27.2 GB
==========================================  ================================  ================================

The worst scan hop is still ``u_ingress.rdr_slot[0]`` to ``u_heap.g_level[6].drained_flag[15]``, a hop between two
registers on one tap's tree, so the latches did not touch it. Hold is now least on the functional side (+6.5 ps at
FF), and no hop between two taps' trees is timed without a latch. The insertion fell by 5.2 ps, and the latest
registers are no longer the heap's sift registers. They are now on the centre tap's register tree, in a leaf by the
north edge that holds the core reset synchronizer, port registers and the heap's level-3 flags above the column. That
tap's output is the latest of all taps (161 ps against 114 to 149 ps), because the tree builder padded the trunk to
the centre taps.

Open after this run:

* Insertion 304.1 ps against 300 ps (second of three attempts). It stays in ``signoff/pending``.
* Electrical: two slew pins on one lockup latch's hop and the unbuffered ``scan_in[7]``. The ECO did not complete (see
  below). The flow itself should give long latched hops a buffer or a stronger latch, and buffer every scan input at
  its pin.
* The tree stage's 991 extra hold buffers were not traced.
* The revision's views were rebuilt from this database (build/views/multihost3). Their read-back fails on the slow
  model's port timing exactly as on multihost-2's views, and passes every other item.

ECO
---

``make eco`` on this database (variant multihost3_eco), second start::

    ECO: 1 input ports given a buffer
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: 6 cells changed, 11 nets routed again
    ECO: g_pt_bank\[0\].u_pt_bank.request_queue\[4\]\[19\]$_DFFE_PP_/SE lost its access, its nets are routed again

The retry then began a detailed route that reached 3,872 violations at half of its first pass, 13 minutes in, so it
was rerouting far more than the 11 nets it had unrouted, as the base's ECOs did (runs base-11-eco and base-12-eco).
At that rate it would not have ended within the working session, and it was stopped. The revision's electrical miss
stays in ``signoff/pending``. The fix belongs in the flow rather than in an ECO: a latched hop longer than a flop
output's 50 um should get a buffer or a stronger latch, and every scan input a buffer at its pin, in the next run.
