Scan enable and clock tree by location
======================================

Run base-13 rebuilds the frozen RTL (commit f3f7bce) from the floorplan with the fixes that base-12's sign-off run and
multihost-1's justified. Synthesis, the outline, the pins and the grid are unchanged; the scan chains are cut from the
new placement as before.

Changes before the run
----------------------

* Data slew. In base-12 one repair buffer drove 111 scan enables over 34 x 14 um (502 ps at SS, extracted). Repair
  buffers a net for slew and fanout without regard to where its loads lie, and a first try with a fanout bound of 32
  in the flow SDC (stopped at global route) still gave a 21-load branch whose driver stood 57 um from its loads across
  the register-file column (229 ps estimated). ``flow/scan_stitch.tcl`` now rebuilds the scan enable after global
  placement: its 10,149 loads are cut into clusters of at most 24 within 24 um of half-perimeter and clear of the
  macros, each with a buffer at its centre, and the buffers are grouped eight at a time up to the port buffer, in four
  levels. The fanout bound was dropped.
* Clock slew in the revision. The tree builder clusters sinks without regard to macros; where a buffer's ideal place
  falls on the heap's register-file column, the legaliser moves it to an edge, often the far one. In multihost-1, 38
  clock nets had loads across a macro, and one heap leaf with 11 of 12 loads across routed to 84 ps of clock slew.
  ``flow/post_cts.tcl`` now moves such a buffer to its loads' side and gives two or more loads left across a macro a
  buffer of their own, before the macro clock buffers are added and timing is repaired.
* Hold. A 20 ps margin after global route (against multihost-1's 16.3 ps loss on one hop) was tried and stopped: it
  had taken over 6,000 hold buffers, since the tree stage leaves most scan hops between 10 and 20 ps. The margin stays
  at 15 ps.
* The placement stage now reruns when the SDC changes (it did not, and the first start of this run skipped
  placement).

Flow
----

::

    Scan enable: level 0, 10149 loads in 577 clusters
    Scan enable: 10149 loads, 308 repair buffers replaced by a tree of 4 levels
    Clock: 24 tree buffers moved to their loads' side of a macro, 18 added there
    [INFO RSZ-0032] Inserted 2699 hold buffers.            (tree stage)
    Route: hold repair margin 15 ps
    [INFO RSZ-0032] Inserted 2232 hold buffers.            (after global route)
    [INFO DRT-0199]   Number of violations = 0.            (seventh pass)

On the tree stage's database the worst scan-enable slew with placement parasitics was 63 ps (base-12: 269 ps), and no
clock net had more than one load across a macro (33 nets had one). Global route had no overflow (14.6% of the routing
resource). Detailed routing took 68 minutes on 8 threads in seven passes (18,078, 1,869, 1,145, 35, 3, 1, 0).

Sign-off
--------

The whole ``signoff run`` with ``--record`` on the final database (build/signoff/base) passed every check but
electrical, and electrical failed only because ``signoff/pending`` still listed it: no pin is over the limit. The row
was removed and the figures recorded.

==========================================  ======================  ======================
Figure (slow corner unless named)           base-12                 base-13
==========================================  ======================  ======================
Setup slack, worst of modes                 +167.3 ps               +157.1 ps
Hold slack, worst of modes and corners      +4.4 ps (FF)            +5.0 ps (FF)
Data slew, worst pin                        502 ps, 60 pins over    294.8 ps, none over
Clock slew at TT                            52.1 ps                 27.4 ps
Insertion, max (own report, routed)         285.1 ps                283.8 ps
Port-register skew (own report, routed)     35.8 ps                 36.3 ps
VDD / VSS drop                              1.96% / 1.50%           1.96% / 1.50%
Page-table loop / heap compare slack        173.3 / 375.1 ps        165.3 / 373.0 ps
Power at the workload                       75.3 mW                 75.2 mW
Cells (sign-off count) / placed             46,908 / 57,625         46,908 / 57,670
Utilization after routing (own script)      52.6%                   52.7%
SLVT share                                  8.9%                    8.8%
Wire length                                 397,921 um              402,319 um
==========================================  ======================  ======================

The worst data slew is now a placement buffer's input (``place7425/A``), 25 ps inside the limit at SS.
