The revision closed with the base's flow
========================================

Run multihost-2 builds the multi-host revision (the patches in ``eco/multihost`` of commit 1924a3a on the frozen base,
unchanged since multihost-1) with the flow of commit d65917e, the flow of runs base-13 and base-14, in the base's
outline, pins, macro columns, grid and clock scripts. The build folder was empty at its start. A first start of the
same run on the previous machine was stopped in detailed routing when that machine was replaced; this record is of the
complete run on the new machine, beside run base-14.

Changes before the run
----------------------

None to the revision's RTL, testbench or configuration. The flow changes of run base-13 (runs/base_13.rst) were made
for the revision's open classes as much as for the base's:

* Data slew (multihost-1: 50 SE pins in page-table bank 1 up to 402 ps). The scan enable is now rebuilt by location
  after global placement, as a tree whose leaf clusters hold at most 24 loads within 24 um.
* Clock slew and insertion (multihost-1: 84.4 ps on 11 pins of the heap's stage-5 registers, 341.7 ps of insertion).
  Clock buffers whose loads lie across a macro are moved to their loads' side, and loads left across get a buffer of
  their own.
* Hold (multihost-1: -1.3 ps at FF on one scan hop). No change was made for it: the 15 ps margin after global route
  stays, since 20 ps took over 6,000 hold buffers on the base. The hop in multihost-1 ran 71 um between the taps of
  page-table bank 1 and the centre-west registers, and this run's chains are cut from a new placement.

Flow
----

::

    Scan enable: 11064 loads, 317 repair buffers replaced by a tree of 4 levels
    Clock: 24 tree buffers moved to their loads' side of a macro, 20 added there
    [INFO RSZ-0032] Inserted 2892 hold buffers.            (tree stage)
    Total          4741309        780687           16.47%             0 /  0 /  0     (global route)
    [INFO RSZ-0032] Inserted 2355 hold buffers.            (after global route, 15 ps margin)
    [INFO DRT-0267] cpu time = 17:05:31, elapsed time = 02:39:13, ...                  (detailed route)

Global route had no overflow. Detailed routing was clean in seven passes (20,261, 2,211, 1,395, 40, 2, 2, 0) and took
159 minutes on 8 threads on this machine, where multihost-1 took 81 on the previous one. It waited for run base-14's
detailed routing to end, since the two together need more memory than the machine has. The flow's final report, with
the flow's SDC, gave setup +50.7 ps at the slow corner and hold +7.8 ps at the fast one.

Sign-off
--------

The project's own scripts on the final database: scan flush passed (9 chains of up to 1,321 flops), four-state passed
(RTL and final netlist), the pin check against the base's positions and order passed (266 pins), the floorplan check
passed (utilization 55.4% after routing against a target of about 55%, SLVT 13.5% of 64,947 cells), the setup reserve
passed (page-table loop 153.2 ps, heap compare stages 337.0 ps, against 100 ps), and the clock report failed on one
figure: core_clk insertion reaches 309.3 ps at SS against the project's 300 ps, on 91 registers, all sift registers of
the heap's stages 5 and 6 (``u_heap.g_stage[5].g_sift.first[4]`` is the latest). Port-register skew is 24.6 ps at SS
against 62.5 ps.

``make signoff-one`` for the revision (with ``--record``, build/signoff/multihost) started while ``signoff/pending``
still held the rows for slack, clocks and electrical from multihost-1. Those checks then failed only on the stale rows
(one item each; every measured item passed), and the rows were removed. ``signoff run --release`` (build/signoff/
multihost_release) started after the removal and judged the same database::

    SIGNOFF PASS kittiwake_multihost: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check passed all 20 figures against those that the first run recorded.

==========================================  =============================  ==============================
Figure (slow corner unless named)           multihost-1                    multihost-2
==========================================  =============================  ==============================
Cells placed (own script)                   64,639                         64,947
Utilization after routing (own script)      55.2%                          55.4% (target 55%)
SLVT share (own script)                     13.5%                          13.5%
Setup slack, worst of modes                 +91.6 ps                       +50.7 ps (page-table bank 3)
Hold slack, worst of modes and corners      -1.3 ps (FF), one scan hop     +7.8 ps (FF)
Page-table loop / heap compare slack        185.0 / 365.7 ps               153.2 / 337.0 ps
Clock slew at TT                            84.4 ps on 11 pins (fails)     26.5 ps
Data slew                                   50 SE pins up to 402 ps        319.9 ps worst, none over
Insertion, max (own report, routed)         341.7 ps                       309.3 ps (fails, 91 registers)
Port-register skew (own report, routed)     39.4 ps                        24.6 ps
Frozen pins and outline                     pass against base-12           pass against base-14
Cells (sign-off count)                      53,458                         53,458
VDD / VSS drop                              1.96% / 1.50%                  1.96% / 1.50%
Power at the workload                       76.4 mW                        76.5 mW
Mutants caught, all / control               27 / 20                        27 / 20
==========================================  =============================  ==============================

Setup fell by 41 ps: the worst path is now inside page-table bank 3 (``op_bypass`` to ``cand_stored[25]``), 50.7 ps
inside the period; the page-table loop as the reserve report counts it keeps 153.2 ps.

Open after this run:

* Insertion (own clock report): 309.3 ps against 300 ps on the heap's stage-5 and stage-6 sift registers, which sit
  against the register-file column, the farthest leaves from the centre taps; multihost-1 had 341.7 ps there. The
  requirements set no insertion bound; the figure is the plan's target, and the chip balances to the clock-tree path
  that the views give. It stays in ``signoff/pending`` as ``multihost_insertion``.
* The hold miss of multihost-1 did not return: the worst hold is +7.8 ps at FF, with no change made for it, so this run
  does not show that the cause was removed; it may return with another placement.

* Data slew: the worst pin (``u_gather.result[7]`` SI, at SS) is 319.9 ps against 320 ps, 0.1 ps inside. It passes, but
  with no margin; the flow's slew margin was not raised for this run.
