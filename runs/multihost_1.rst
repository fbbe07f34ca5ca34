First pass of the multi-host revision
=====================================

Run multihost-1 builds the multi-host revision (the patches in ``eco/multihost`` of commit 1924a3a on the frozen base)
with the flow of run base-12, in the base's outline, pins, macro columns, grid and clock scripts. It reached GDS, and a
whole sign-off run with the revision's own configuration followed.

Flow
----

::

    59243 1.94E+04 cells                                   (synthesis, base 52,281)
    Clock: 189 registers on north and south port paths
    [INFO RSZ-0032] Inserted 2872 hold buffers.           (tree stage)
    [INFO RSZ-0032] Inserted 2561 hold buffers.           (after global route, 15 ps margin)
    [INFO DRT-0199]   Number of violations = 0.           (seventh pass)

Global route had no overflow (16.4% of the routing resource, against 14.4% for base-12). Detailed routing took 81
minutes on 8 threads beside the base's runs and needed seven passes where the base needed five (20,261, 2,212, 1,364,
22, 1, 1, 0). With the flow's SDC the routed database kept +35.7 ps of setup and missed hold by 1.3 ps at the fast
corner.

Sign-off
--------

The pin check against the base's positions and order passed (266 pins), and so did ``frozen`` on ports, pin shapes,
pin order and outline against base-12's final database (run in a folder of its own, because the whole run pointed at a
database that did not exist yet).

==========================================  ======================  ======================
Figure (slow corner unless named)           base-12                 multihost-1
==========================================  ======================  ======================
Cells (sign-off count) / placed             46,908 / 57,625         53,458 / 64,639
Utilization after routing (own script)      52.6%                   55.2% (target 55%)
Setup slack, worst of modes                 +167.3 ps               +91.6 ps
Hold slack                                  +4.4 ps                 -1.3 ps, one scan hop in the configuration pipe
Page-table loop / heap compare slack        173.3 / 375.1 ps        185.0 / 365.7 ps
VDD / VSS drop                              1.96% / 1.50%           1.96% / 1.50%
Power at the workload                       75.3 mW                 76.4 mW
Clock slew at TT                            52.1 ps                 84.4 ps on 11 pins of the heap's stage 5
Insertion, max / port-register skew         285.1 / 35.8 ps         341.7 / 39.4 ps
Data slew                                   60 SE pins (one net)    50 SE pins in page-table bank 1, up to 402 ps
==========================================  ======================  ======================

Open after this run:

* slack: one scan hop (``u_config_pipe.stage[0][105]`` to ``stage[0][216]``) misses hold by 1.3 ps at FF, the same
  kind of miss that base-11 had before the route-stage margin was raised.
* clocks and the own insertion figure: the heap's stage-5 registers, where the revision widens the compares, get a
  leaf with 84 ps edges and up to 342 ps of insertion. The base's cells there sit in the same place, so the added cells
  crowd that leaf's wires.
* electrical: scan-enable branches in page-table bank 1, like base-12's single net but on more pins.
* crossings: the core's copy of the token budgets is named after its alias ``budgets``, so the qualified configuration
  crossing did not cover it. The configuration now lists it.
* mutants: 25 of 30 before two checks were added to the bench (density class at 15 lines in bank 3, and a host-3 budget
  of 9), and 27 of 30 (control 20 of 20) after them. The three survivors are the base's kind: the epoch step one
  cycle earlier, the line-cache queue reservation and a high counter bit. The record check had no row for the
  revision, and its figures are now recorded.

The whole run and its figures are in build/signoff/multihost.
