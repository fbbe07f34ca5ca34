Ring reset asserted at once: runs base-18, base-19 and multihost-7
===================================================================

The RTL of commit 25ac87f changes the ring reset synchronizer (``kw_reset_sync``: the pin clears both flops, release
through them) and takes ``ring_in_ready`` and ``ring_out_valid`` from their flops alone, in both revisions. Both
revisions were built again from an empty build folder on a new machine of the same kind (15 cores, 47 GB).

Before the layout
-----------------

* Four-state check (``scripts/four_state.tcl``), release order core first: on the synthesized netlist of the previous
  RTL (commit 96c8216, synthesized in a scratch variant) ``obs_ready``, ``rdr_valid`` and ``cmd_valid`` are unknown and
  ``obs_ready`` is not low in 239 samples from 326.250 ns, before the ring reset ended. On the new RTL's synthesized
  netlist both orders pass. On the RTL both pass for both RTLs, since Icarus takes an unknown condition as false.
* ``tests/cases/ring_reset_late.tcl`` (the synchronizer made to assert late on the synthesized database) fails the
  same way, and ``make test-dft-checks`` requires it.
* Benches: base and revision pass, 14 of 14 items each (``signoff run --only design,bench``), with the ring ports
  checked low from the first ring edge after the pin falls.
* ``signoff crossings`` and ``structure`` pass on the base's placed database.
* CI (``.ci/run``) on a clean clone of commit 25ac87f: exit 0 after 995 s, beside the base's detailed route.

``make signoff SIGNOFF_ARGS=--record`` (runs base-18 and multihost-7)
---------------------------------------------------------------------

Started 16:48, ended 20:03 with exit status 1. The wall time is longer than run base-17's because the CI run, the
analysis sessions below and run base-19's flow ran beside it; it was not timed with ``/usr/bin/time``.

==========================================  ================================  ================================
Figure (slow corner unless named)           base-18                           multihost-7
==========================================  ================================  ================================
Global route                                14.82%, no overflow               no overflow
Detailed route                              49 min 14 s, 25.7 GB, clean       73 min 14 s, 27.7 GB, clean in
                                                                              7 passes
Setup / hold (signoff slack)                +81.1 / +1.7 ps                   +69.2 / +8.7 ps
Worst insertion, core_clk                   322.3 ps (over the 300 ps target)  278.3 ps
Port-register skew, core_clk                35.2 ps                           54.3 ps
Reserve groups (write-back, bypass,         201.3 / 284.1 / 379.4 / 83.8 ps   164.2 / 192.3 / 203.6 / 69.2 ps
sift hand-off, level write)                 (level write under 100 ps)        (the revision's bound is 0)
Worst scan hop hold, FF                     +1.7 ps                           +12.5 ps, 257 lockup latches
Utilization after routing / SLVT            52.8% / 9.7% of 57,554 cells      55.6% / 12.3% of 65,187 cells
Power                                       75.4 mW                           77.1 mW
Sign-off                                    SIGNOFF PASS, 28 passed           SIGNOFF FAIL: electrical
Own scripts                                 clock report and reserve report   four-state fails on the netlist
                                            fail                              (``scan_out[3]``)
==========================================  ================================  ================================

Causes read from the databases:

* base-18, insertion: the latest sinks are the heap's stage-5 to stage-7 registers east of the register-file column
  and the centre tap's registers next to it, the same class as run multihost-2's. The revision's settings
  ``KW_COLUMN_TAPS`` and ``KW_TRIM_PADDING`` mend it (run base-19).
* base-18, level write: ``u_heap.u_level6.u_macro/rdata_out[28]`` to ``u_heap.u_level5.u_macro/wdata_in[1]`` carries
  four hold buffers (about 135 ps) and a 16-fanout NOR2 with a 177 ps slew on the routed wires; the estimate at the
  tree stage gave 155.0 ps and at global route 154.1 ps, so the loss came with the routed wires.
* multihost-7, electrical: a BUFx3 from placement repair (``place7633``) drives a 136 um wire to ``_062791_/B`` at
  331.6 ps against 320 ps.
* multihost-7, four-state: chain 3 ends on ``u_migrate.probe[27]``. The stitch script's end rule takes a register
  that Yosys names ``$_SDFF*_`` as one that the domain's reset clears, but Yosys also gives that name where a mux to a
  constant became a synchronous clear; ``probe`` has no reset, so ``scan_out[3]`` stays unknown after reset. The rule
  must trace the clear to the domain's reset; that change moves the scan stitch, so it needs a new placement of both
  revisions and was not made in this session.

Revision ECO (variant multihost_eco)
------------------------------------

``flow/eco_vt.tcl`` (``make eco ECO_SCRIPT=flow/eco_vt.tcl``, now part of ``make signoff`` for the revision) swaps
the driver of each net whose slew is within 16 ps of 320 ps to the flavour of the same cell that gives the lowest
slew, with no cell moved and no wire changed::

    ECO: slew limit 320.0 ps, swaps for pins above 304.0 ps; setup +69.2 ps, hold +7.5 ps
    ECO: place7633 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, net net7632 worst slew 331.6 -> 316.9 ps
    ECO: 1 drivers swapped, 1 nets still above 304.0 ps; setup +69.2 ps, hold +7.5 ps

``make signoff-one SIGNOFF_VARIANT=multihost_eco SIGNOFF_ARGS=--record`` (the revision's settings) on the ECO
database (``6_final.odb`` 37e80624be09...)::

    SIGNOFF PASS kittiwake_multihost: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own scripts on it: scan flush, pins, utilization and SLVT, clock report, reserve report and scan-hop
hold pass; the four-state check fails on the netlist (``scan_out[3]``, as above), so the target exits 1. The first
start of this sign-off ran ``flow/eco.tcl`` in place of the flavour swap, since the ECO stamp then named the default
script, and was stopped; the Makefile now gives the revision ``ECO_SCRIPT=flow/eco_vt.tcl`` in every call.

The pin passes the 320 ps limit with 3.1 ps to spare, short of the project's 16 ps. A larger buffer (BUFx5 to
BUFx6f in SLVT gave 286.1 to 278.7 ps in a trial session) needs a wider footprint and a route, and was not made.

Run base-19
-----------

The base with ``flow/base.mk`` (``KW_COLUMN_TAPS`` and ``KW_TRIM_PADDING``), in variant base19, from synthesis:
insertion 256.5 ps (skew 34.6 ps), reserve groups 218.1 / 281.0 / 395.5 / 150.9 ps, scan hop +10.0 ps, setup
+116.3 ps, hold +5.9 ps, utilization 52.8%, SLVT 9.8% of 57,295 cells, power 75.2 mW; detailed route 60 min 3 s,
25.6 GB, clean in 7 passes. Every own script passes. Sign-off: ``SIGNOFF FAIL kittiwake: 27 passed; failed:
electrical``, for ``scan_in[7]``, which meets logic with no buffer: the first flop of chain 7 stands close to its pin,
as in run multihost-3, and the base takes no ``KW_SCAN_IN_BUFFERS``.

``make eco`` on base-19 (``flow/eco.tcl``, variant base19_eco) gave ``scan_in[7]`` its port buffer::

    ECO: 1 input ports given a buffer
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: 3 cells changed, 5 nets routed again
    ECO: g_lc_bank\[0\].u_lc_bank.compare_set\[2\]$_DFFE_PP_/SE lost its access, its nets are routed again

Its detailed route then stood at 3,686 violations halfway through its first pass, as in runs base-12-eco and
multihost-3-eco, and was stopped so that the session could land. The base therefore stays on run base-18's database
and ``flow/config.mk``; ``flow/base.mk`` is in the tree and not the default.

Base record
-----------

``make signoff`` recorded base-18's figures, and run base-19's sign-off run with ``--record`` then overwrote the
base's rows of ``runs/signoff.csv``. The file was restored, and ``signoff run signoff/kittiwake.toml -D variant=base
--record`` on base-18's database wrote the base's rows again::

    SIGNOFF PASS kittiwake: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Views
-----

Both revisions' views were rebuilt from the signed-off databases (``make views``, and ``make multihost-views`` on the
ECO database) and read back. The base's views fail at scan input setup only (8 of 9 ports, most +15.1 ps at
``scan_in[7]``, the traced cause of run base-17), and the revision's at ``obs_addr[1]`` input setup only, +5.4 ps
against the 5 ps tolerance, whose cause was not traced. The model-minus-block tables at the slow corner (ps, positive is optimism)::

    base slow:
          interface    ports  input setup                input hold                 output, latest             output, earliest
          observation     54  +2.9 obs_addr[1]           +2.8 obs_addr[28]          -10.9 obs_ready            -2.3 obs_ready
          redirect        29  -                          -                          -10.2 rdr_tag[12]          -2.4 rdr_slot[6]
          command         52  +1.7 cmd_ready             +1.9 cmd_ready             -11.0 cmd_slot[0]          -2.4 cmd_addr[2]
          completion       8  +1.2 cpl_id[4]             +2.3 cpl_valid             -11.0 cpl_ready            -2.4 cpl_ready
          ring in         50  +2.3 ring_in_valid         +2.8 ring_in_data[5]       -10.3 ring_in_ready        -2.7 ring_in_ready
          ring out        50  +1.8 ring_out_ready        +0.8 ring_out_ready        -10.6 ring_out_data[21]    -2.7 ring_out_data[11]
          scan            19  +15.1 scan_in[7]           -7.6 scan_in[7]            -9.9 scan_out[7]           -2.7 scan_out[8]
          resets           2  +3.1 core_rst_n            untimed                    -                          -
    multihost_eco slow:
          FAIL observation input setup: 2 of 53 ports more than 5 ps optimistic, most +5.4 ps at obs_addr[1]
          interface    ports  input setup                input hold                 output, latest             output, earliest
          observation     54  +5.4 obs_addr[1]           +2.7 obs_addr[29]          -9.6 obs_ready             -2.2 obs_ready
          redirect        29  -                          -                          -10.5 rdr_tag[1]           -2.3 rdr_slot[2]
          command         52  +2.8 cmd_ready             +0.9 cmd_ready             -10.9 cmd_id[2]            -2.3 cmd_addr[2]
          completion       8  +1.0 cpl_error             +2.2 cpl_valid             -8.5 cpl_ready             -2.3 cpl_ready
          ring in         50  +2.4 ring_in_valid         +3.0 ring_in_data[0]       -8.7 ring_in_ready         -2.8 ring_in_ready
          ring out        50  -0.3 ring_out_ready        +1.7 ring_out_ready        -10.5 ring_out_data[43]    -2.9 ring_out_data[14]
          scan            19  +4.5 scan_in[7]            -3.8 scan_in[8]            -9.8 scan_out[7]           -2.8 scan_out[8]
          resets           2  +3.1 ring_rst_n            untimed                    -                          -
