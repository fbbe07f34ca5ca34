Whole sign-off repeated, and timing models with an early copy
=============================================================

Runs base-17 and multihost-6 are a repeat of ``make signoff`` from an empty build folder, as one command, on a
machine of the same kind as run multihost-4's (15 cores, 47 GB), with the flow and RTL of commit ce353e5, unchanged
since commit ce131e3 (runs base-15 and multihost-4). The views of both final databases were then built with the
timing models' early copy (commit a25cc99) and read back. Runs base-16 and multihost-5, an earlier repeat at commit
7c47460, were cut off when their machine was shut down; what was read of them is at the end.

Whole sign-off
--------------

``/usr/bin/time -v make signoff``, started 00:33 from an empty build folder:

::

    build/flow/base_signoff.log:SIGNOFF PASS kittiwake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build/flow/multihost_signoff.log:SIGNOFF PASS kittiwake_multihost: 30 passed; not applicable: antenna, rebuilt, levels, faults
        Elapsed (wall clock) time (h:mm:ss or m:ss): 2:40:40
        Maximum resident set size (kbytes): 27781280
        Exit status: 0

==========================================  ================================  ================================
Stage (elapsed, from the stage logs)        base-17                           multihost-6
==========================================  ================================  ================================
Synthesis                                   1 min 11 s                        1 min 20 s
Global placement                            2 min 24 s                        3 min 32 s
Global route with repair                    14 min 43 s                       15 min 9 s
Detailed route (DRT-0267, peak)             44 min 49 s, 24.6 GB              46 min 31 s, 27.1 GB
Final report                                3 min 2 s                         3 min 22 s
Flow log ends / sign-off log ends           01:50 / 02:10                     02:40 / 03:13
==========================================  ================================  ================================

The revision's detailed route waited on the lock for the base's, as the Makefile orders them. Detailed routing of the
revision was clean in five passes (20,112, 2,126, 1,308, 30, 0), as in multihost-4.

Both runs repeat runs base-15 and multihost-4 figure for figure: tree-stage and global-route hold buffers 2,699 +
2,232 (base) and 2,389 + 2,236 (revision); global route 14.62% and 16.72% with no overflow; setup +157.1 and +93.3
ps; hold +5.0 and +7.7 ps at FF; clock slew 27.4 ps; insertion 283.8 and 265.9 ps with port skew 36.3 and 24.9 ps;
reserve groups 165.3 / 187.0 / 373.0 / 170.9 ps (base, against 100 ps) and 185.0 / 104.1 / 315.8 / 100.0 ps
(revision); worst scan hop +10.6 and +10.8 ps at FF; placed cells 57,670 and 64,824; power 75.2 and 76.8 mW; IR drop
1.96%. The base's ``6_final.odb`` is the same file as base-14's and base-15's (sha256 9c3cbaa3fb7a...). The revision's
is 113bec9d6aef..., and the cut-off repeat's was cb7dd9cf4a03...; multihost-4's was not recorded. The two files give
the same figures, down to the views below, so the difference was not traced further.

Release runs on the same databases, each with its own output folder:

::

    signoff run signoff/kittiwake.toml -D variant=base --release --out build/signoff/base_release
    SIGNOFF PASS kittiwake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/kittiwake_multihost.toml -D variant=multihost --release --out build/signoff/multihost_release
    SIGNOFF PASS kittiwake_multihost: 30 passed; not applicable: antenna, rebuilt, levels, faults

Views and read-back
-------------------

``make views views-check`` and the same for the revision, with the early copy of each model for min analysis: a
session on the plain corner measures each output's latest and earliest arrival with the SDC's derates and load, and
``scripts/early_model.py`` moves each clock-to-output table of the early copy to the earliest arrival. The same
session measures the slack of each input bounded by ``set_max_delay -ignore_clock_latency`` (the resets), and the
script sets their setup arcs to the bound less that slack (commit f2d49cd). The read-back now compares both corners.
``make test-views-check`` passed on base-17's views (eight bad inputs, each rejected).

=========================================  ===================================  ===================================
Models minus block (ps, positive is        Before: base-15's and multihost-5's   After: base-17 / multihost-6
optimism), worst over interfaces           views, the model alone, slow only
=========================================  ===================================  ===================================
Output, earliest, slow                     +300.9 ``rdr_valid`` / +260.7         -2.3 to -2.7 / -2.2 to -2.7
                                           ``obs_ready``
Output, earliest, fast                     not compared                          -0.9 to -1.1 / -0.8 to -1.1
Output, latest, slow / fast                -10.9 / not compared                  -10.9 / -5.3 (base); -11.3 / -6.3
Input setup and hold, fast                 not compared                          within +1.5 and +0.9 (+3.0 at
                                                                                 ``scan_in[7]`` setup, base)
Resets, slow / fast                        +249.4 / not compared (base);         +3.5 / +1.4 (base);
                                           +222.2 / not compared                 +3.1 / +1.3
Failures of ``views-check``                9 (base) and 8 (revision)             1 (base) and 0 (revision):
                                                                                 ``VIEWS CHECK PASS``
=========================================  ===================================  ===================================

What fails after: in the base, the scan inputs' setup at the slow corner (8 of 9 ports, up to +14.0 ps at
``scan_in[7]``). Its cause was traced on base-17's database (integration notes, section Read-back): the model's input
checks are single figures measured at an ideal input transition, and the SDC's driving cell gives ``scan_in[7]``
64.8 ps rising and 49.8 ps falling, which costs the block 43.9 ps to its first flop (57.5 ps without the driving
cell, 101.4 ps with it). A trial that measured the model at the driving cell's transitions (kept out) turned input
setup 3 to 9 ps pessimistic and input hold up to 9.4 ps optimistic on every input interface, with 9 failures, so it
was dropped. A first form of the early copy moved each table by the earliest arrival less the latest (up to +13.3 ps
optimistic, since the model's own tables lie 10.9 to 15.7 ps after the block's latest arrival at the slow corner);
anchoring the copy at the SDC's load removed that. Anchoring the model itself the same way made its latest outputs
up to 4.9 ps optimistic, so the model's clock-to-output tables are left as written. Before the resets' arcs were set,
the views of these two runs failed 3 times (base) and twice (revision), the resets at both corners being the rest.

Excerpt of ``build/views/base/views_check.rpt`` (base-17):

::

    SLOW MODELS AGAINST THE BLOCK'S OWN PORT TIMING
      FAIL scan input setup: 8 of 9 ports more than 5 ps optimistic, most +14.0 ps at scan_in[7]
      NOTE differences of every port in /work/main/build/views/base/work/check/ports_detail_slow.txt

      Model minus block in slack, ps, with the worst port (positive is optimism of the model)
      interface    ports  input setup                input hold                 output, latest             output, earliest
      observation     54  +3.6 obs_addr[0]           +2.4 obs_addr[23]          -8.8 obs_ready             -2.3 obs_ready
      redirect        29  -                          -                          -10.9 rdr_hit              -2.4 rdr_hit
      command         52  +1.3 cmd_ready             +1.8 cmd_ready             -10.6 cmd_addr[1]          -2.4 cmd_addr[5]
      completion       8  +1.1 cpl_error             +2.2 cpl_id[0]             -9.6 cpl_ready             -2.3 cpl_ready
      ring in         50  +3.0 ring_in_valid         +2.6 ring_in_data[35]      -7.8 ring_in_ready         -2.6 ring_in_ready
      ring out        50  +0.2 ring_out_ready        +1.2 ring_out_ready        -10.7 ring_out_data[47]    -2.7 ring_out_data[22]
      scan            19  +14.0 scan_in[7]           -6.9 scan_in[7]            -9.8 scan_out[7]           -2.7 scan_out[8]
      resets           2  +3.5 core_rst_n            untimed                    -                          -

    FAST MODELS AGAINST THE BLOCK'S OWN PORT TIMING
      NOTE differences of every port in /work/main/build/views/base/work/check/ports_detail_fast.txt

      Model minus block in slack, ps, with the worst port (positive is optimism of the model)
      interface    ports  input setup                input hold                 output, latest             output, earliest
      observation     54  +1.3 obs_addr[3]           +0.6 obs_addr[27]          -4.8 obs_ready             -0.9 obs_ready
      redirect        29  -                          -                          -5.3 rdr_hit               -0.9 rdr_hit
      command         52  -0.3 cmd_ready             +0.1 cmd_ready             -5.2 cmd_addr[26]          -0.9 cmd_addr[0]
      completion       8  +0.8 cpl_error             +0.5 cpl_id[0]             -5.1 cpl_ready             -0.9 cpl_ready
      ring in         50  +1.5 ring_in_data[0]       +0.8 ring_in_data[38]      -4.5 ring_in_ready         -1.0 ring_in_ready
      ring out        50  +1.0 ring_out_ready        +0.6 ring_out_ready        -5.0 ring_out_data[44]     -1.1 ring_out_data[0]
      scan            19  +3.0 scan_in[7]            -2.8 scan_in[8]            -5.0 scan_out[1]           -1.1 scan_out[8]
      resets           2  +1.4 core_rst_n            untimed                    -                          -

    VIEWS CHECK FAIL: 1 failures

Excerpt of ``build/views/multihost/views_check.rpt`` (multihost-6):

::

    SLOW MODELS AGAINST THE BLOCK'S OWN PORT TIMING
      NOTE differences of every port in /work/main/build/views/multihost/work/check/ports_detail_slow.txt

      Model minus block in slack, ps, with the worst port (positive is optimism of the model)
      interface    ports  input setup                input hold                 output, latest             output, earliest
      observation     54  +3.8 obs_addr[3]           +2.6 obs_addr[21]          -10.4 obs_ready            -2.2 obs_ready
      redirect        29  -                          -                          -10.7 rdr_hit              -2.3 rdr_slot[1]
      command         52  +1.1 cmd_ready             +2.4 cmd_ready             -11.3 cmd_slot[5]          -2.3 cmd_addr[2]
      completion       8  +1.1 cpl_valid             +2.0 cpl_error             -9.8 cpl_ready             -2.2 cpl_ready
      ring in         50  +2.6 ring_in_valid         +2.9 ring_in_data[47]      -7.1 ring_in_ready         -2.6 ring_in_ready
      ring out        50  +0.7 ring_out_ready        +1.2 ring_out_ready        -10.7 ring_out_data[43]    -2.7 ring_out_data[8]
      scan            19  +4.6 scan_in[7]            -3.4 scan_in[8]            -9.8 scan_out[3]           -2.7 scan_out[8]
      resets           2  +3.1 core_rst_n            untimed                    -                          -

    FAST MODELS AGAINST THE BLOCK'S OWN PORT TIMING
      NOTE differences of every port in /work/main/build/views/multihost/work/check/ports_detail_fast.txt

      Model minus block in slack, ps, with the worst port (positive is optimism of the model)
      interface    ports  input setup                input hold                 output, latest             output, earliest
      observation     54  +1.3 obs_addr[10]          +0.9 obs_valid             -6.3 obs_ready             -0.8 obs_ready
      redirect        29  -                          -                          -5.3 rdr_slot[10]          -0.9 rdr_hit
      command         52  +0.1 cmd_ready             +0.8 cmd_ready             -5.8 cmd_valid             -0.9 cmd_addr[1]
      completion       8  +0.9 cpl_valid             +0.6 cpl_id[3]             -5.8 cpl_ready             -0.8 cpl_ready
      ring in         50  +0.6 ring_in_data[2]       +0.9 ring_in_data[1]       -4.2 ring_in_ready         -1.1 ring_in_ready
      ring out        50  +1.1 ring_out_ready        +0.5 ring_out_ready        -5.0 ring_out_data[36]     -1.1 ring_out_data[30]
      scan            19  +1.3 scan_in[5]            -1.6 scan_in[8]            -6.3 scan_out[1]           -1.1 scan_out[8]
      resets           2  +1.3 core_rst_n            untimed                    -                          -

    VIEWS CHECK PASS

Runs base-16 and multihost-5 (cut off)
--------------------------------------

``make signoff`` from an empty build folder at commit 7c47460, on a slower machine of the same kind, started 19:01 on
2026-12-22. What was read before the machine was shut down at about 00:25: the base's detailed route took 1 h 35 min
(peak 25.5 GB), its ``6_final.odb`` was base-14's file, and its sign-off gave ``SIGNOFF PASS kittiwake: 29 passed``.
The revision's detailed route took 2 h 12 min (peak 26.8 GB; violations 20,112, 2,126, 1,308, 30, 0), and its own
scripts repeated multihost-4 (pins, floorplan, insertion 265.9 ps, reserve groups, 237 lockups, scan hop +10.8 ps).
Its sign-off run had passed the corners and frozen checks when last read. Its views (``6_final.odb`` cb7dd9cf4a03...)
were built with the derated models of commit ce353e5 and read back; they are the "before" figures of the revision
above. Its sign-off verdict and the command's wall time and peak memory were not read, and the build folder was lost
with the machine.
