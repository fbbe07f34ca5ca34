Base rebuilt from an empty build folder
=======================================

Run base-14 builds the base from an empty build folder on a new machine, with the RTL of commit f3f7bce and the flow
of commit d65917e, the same inputs as run base-13, which had started from base-12's synthesis and floorplan. Every
stage ran from the Makefile's rules (``make gds``, then ``make signoff-one``, which is the base's half of
``make signoff``) on 8 threads, while the revision's stages ran beside it (run multihost-2).

Flow
----

::

    Scan enable: 10149 loads, 308 repair buffers replaced by a tree of 4 levels
    Clock: 24 tree buffers moved to their loads' side of a macro, 18 added there
    [INFO RSZ-0032] Inserted 2699 hold buffers.            (tree stage)
    [INFO RSZ-0032] Inserted 2232 hold buffers.            (after global route)
    Total          4747130        694217           14.62%             0 /  0 /  0     (global route)
    [INFO DRT-0267] cpu time = 14:28:09, elapsed time = 01:57:42, ...                  (detailed route)

Detailed routing was clean in seven passes (18,078, 1,869, 1,145, 35, 3, 1, 0), as in base-13. This machine is slower
than base-13's: detailed routing took 118 minutes where base-13's took 68, and the whole build to GDS 3 h 15 min.

Sign-off
--------

The project's own scripts passed on the final database: scan flush (9 chains), four-state (RTL and final netlist),
pin positions (266 pins), floorplan (utilization 52.7% after routing, SLVT 8.8% of 57,670 cells), clock report
(core_clk insertion at most 283.8 ps at SS, port-register skew 36.3 ps) and setup reserve (page-table loop 165.3 ps,
heap compare stages 373.0 ps). The whole ``signoff run`` gave::

    SIGNOFF PASS kittiwake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed all 20 figures against those that base-13 recorded: setup +157.1 ps, hold +5.0 ps, power
75.2 mW, wire length 402,319 um, cell area 8,344.3 um2. The database is the same as base-13's in every figure that
the two runs report, so the build repeats exactly at 8 threads.
