Chain ends, slew repair and port buffers: runs base-20 and multihost-8
======================================================================

Runs base-18 and multihost-7 (RTL of commit 25ac87f) passed the sign-off command but missed four of the project's
own targets, and a fifth came to light on reading base-18's slew report. Commit 2af28ae mends each at its cause in the
scripts that build the databases, for both revisions, and both were built again by one ``make signoff
SIGNOFF_ARGS=--record`` (started 00:18, ended 03:21, exit status 0). Synthesis and floorplan came from the build
folder, since their inputs were unchanged; placement onwards ran again.

Causes and fixes
----------------

* Chain ends (multihost-7 four-state, ``scan_out[3]`` unknown after reset). The stitch script took any register that
  Yosys names ``$_SDFF_`` as one that the domain's reset clears. Yosys also gives that name where a mux to a constant
  became a synchronous clear, so chain 3 ended on ``u_migrate.probe[27]``. Base-18's chain 3 ended on
  ``u_heap.g_stage[0].sift_entry[10]``, which is not cleared by the reset either, and passed only because its clear
  signal is itself reset. ``flow/scan_ends.tcl`` now asserts the domain's reset at the last flop of its synchronizer
  and keeps a register as an end only where constant propagation gives its D a constant and opens every clock gate on
  its clock. Of the core_clk registers, 2,574 of 9,722 (base) and 3,040 of 10,564 (revision) qualify.
  ``tests/cases/chain_end_unreset.tcl`` offers the rule a register named ``$_SDFF_PN0_`` whose NOR2 clear comes from a
  held register. The name rule took it as the chain end, and the new rule stops with FLW-0923, which ``make
  test-dft-checks`` requires.
* Base insertion (322.3 ps) and level write (83.8 ps). The base now builds on ``flow/base.mk``, the revision's tree
  settings (``KW_COLUMN_TAPS``, ``KW_TRIM_PADDING``) with its scan-input buffers (``KW_SCAN_IN_BUFFERS``), whose lack
  left ``scan_in[7]`` bare in run base-19.
* Data slew (multihost-7 331.6 ps, base-18 309.0 ps, against repair's 272 ps). The revision's worst net (``net7632``,
  a BUFx3 over a 205 um route, 136 um pin to pin) read 265.3 ps with global-route parasitics and 331.6 ps extracted.
  The detour was already in the global route. The difference is wire resistance: across the 5,768 routed nets of
  multihost-7 over 20 um, extraction gives M2 to M4 1.13 to 1.50 times the platform's figure, while capacitance is 0.90
  to 0.98 times. Base-18's worst net (a BUFx6f with 89 loads) read 269.0 ps at global route and 309.0 ps routed.
  ``flow/route_margins.tcl`` now takes M2 to M4 at 1.2 times the platform's resistance for repair after global route
  and aims 20% under the limit. That repair inserted 114 buffers in 56 nets (base) and 143 in 93 nets (revision).
* Views (multihost-7 ``obs_addr[1]`` input setup 5.4 ps optimistic). Hold repair after global route put
  ``hold13059`` (BUFx2, RVT) on the port wire 15.2 um from the pin, and placement had left the port buffer 25 um away.
  The SDC's driving cell gave that buffer a 21.5 ps edge and 7.7 ps more delay, which a model with checks at an ideal
  edge does not hold. The stitch script now puts each input's port buffer back at its pin and marks the port wire
  don't-touch, so repair buffers go after the port buffer. 121 (base) and 123 (revision) input buffers were moved.

Results
-------

==========================================  ================================  ================================
Figure (slow corner unless named)           base-20                           multihost-8
==========================================  ================================  ================================
Global route                                14.78%, no overflow               17.16%, no overflow
Hold buffers, tree stage / global route     2,728 / 2,451                     2,784 / 2,322
Detailed route                              52 min, 26.6 GB, clean            63 min 33 s, 28.0 GB, clean
Setup / hold (signoff slack)                +82.0 / +5.5 ps (FF)              +52.1 / +6.8 ps (FF)
Worst data pin                              286.9 ps, 33.1 ps inside 320      286.9 ps, 33.1 ps inside 320
Worst insertion, core_clk                   257.2 ps                          276.8 ps
Port-register skew, core_clk                47.3 ps                           44.8 ps
Reserve groups (write-back, bypass,         211.7 / 264.3 / 366.8 / 115.7 ps  185.1 / 182.2 / 226.0 / 52.1 ps
sift hand-off, level write)                 (bound 100 ps)                    (bound 0)
Worst scan hop hold, FF                     +5.5 ps                           +12.6 ps, 293 lockup latches
Utilization after routing / SLVT            52.9% / 9.8% of 57,826 cells      55.6% / 12.3% of 65,328 cells
Clock slew / IR drop / power                37.1 ps / 1.96% / 75.2 mW         25.8 ps / 1.96% / 76.9 mW
Scan flush, four-state (both orders), pins  pass                              pass
Sign-off                                    SIGNOFF PASS, 28 passed           SIGNOFF PASS, 29 passed
==========================================  ================================  ================================

Against runs base-18 and multihost-7: base insertion 322.3 to 257.2 ps, base level write 83.8 to 115.7 ps, base worst
data pin 309.0 to 286.9 ps, revision worst data pin 331.6 ps (316.9 ps after the flavour swap) to 286.9 ps with no
ECO, and the revision's four-state check from fail to pass. Setup went from +81.1 to +82.0 ps (base) and from +69.2
to +52.1 ps (revision). The revision's worst setup path is the heap level write
(``u_heap.u_level6.u_macro`` to ``u_heap.u_level5.u_macro``), as in multihost-7, and why it lost 17.1 ps was not
traced. The revision's level write keeps 52.1 ps
against its bound of 0.

Views and release
-----------------

* Base views (``make views views-check``, database ``f6dcea7c2c8f``): VIEWS CHECK PASS. The worst input setup
  optimism at the slow corner is +4.7 ps at ``scan_in[7]`` (15.1 ps in run base-18) and +0.9 ps on the observation
  interface. Outputs are pessimistic by 9.9 to 11.0 ps.
* Revision views (``make multihost-views multihost-views-check``, database ``26514d9c40fc``): VIEWS CHECK PASS. The
  worst input setup optimism at the slow corner is +4.4 ps at ``scan_in[7]``, +1.0 ps on the observation interface
  (``obs_addr[1]`` was +5.4 ps in multihost-7) and +3.1 ps at ``ring_rst_n``. Outputs are pessimistic by 8.4 to
  10.9 ps.
* ``signoff run signoff/kittiwake.toml -D variant=base --release`` on base-20: ``SIGNOFF PASS kittiwake: 29 passed``,
  release bars applied, record 20 of 20.
* ``signoff run signoff/kittiwake_multihost.toml -D variant=multihost --release`` on multihost-8: ``SIGNOFF PASS
  kittiwake_multihost: 30 passed``, release bars applied.
* CI (``.ci/run`` on a clean clone with an empty HOME): exit 0 after 1,260 s at commit 2af28ae and 1,075 s at commit
  4b74700, which moves the floorplan check's chain-end rule to the traced one. Both routed databases pass that check
  (run by hand at 4b74700, not inside ``make signoff``).

Not done
--------

* The RTL comment of ``kw_reset_sync`` still says the domain is reset from the first clock edge after the pin falls.
  Correcting it changes the RTL and reruns synthesis, so it was left as is.
* The GDS, ``kittiwake_pg.v`` and the scan-chain file of the views were not read back.
