# Kittiwake-MTE

Kittiwake-MTE is the memory tiering engine of a CXL memory expander controller. It observes every CXL.mem request,
keeps a decayed access count and a line bitmap for each tracked page, and at the end of each epoch ranks the hottest
pages in a 255-entry hot-list and asks the DDR5 controller front end to move them to the local tier. Dense pages move
as migration descriptors; sparse pages have their touched lines copied into a 2,048-line cache, and reads of those
lines get a redirect. The block is one flat level, `kittiwake`, in ASAP7 at 800 MHz with 13 SRAM macros, placed in a
strip of 4.5:1 between the transaction layer (north) and the DDR5 front end (south).

![Routed layout](doc/kittiwake_routed.png)

## RTL freeze and outline

The RTL is frozen at commit f3f7bce. From there on, an RTL change needs a reason from a report, a review or a failing
test, written in its commit. The one change since is commit 25ac87f: the ring reset now asserts at once, after a
power-up case with the core reset released first failed (section Power-up reset order below). The outline is fixed in `flow/outline.tcl`: die 421.20 x 96.93 um, core 416.88 x 92.61 um,
which holds the frozen scan netlist (7,604.7 um2 of cells with 11,853 um2 of macros and 234 um2 of taps) at 51.0%.
The pin positions and order are written in `doc/kittiwake_pins.csv`, and `make pin-check` compares a database with it.

## Targets and results

Figures of the base (single-host stepping) are those of run base-20 (RTL of commit 25ac87f, flow of commit 2af28ae),
built by `make signoff` together with the revision's run multihost-8 (runs/multihost_8.rst). The bench's throughput
figures come from the sign-off run's bench on the same commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, mixed workload | at least 0.9 | 1.000 | signoff bench, run `workload` |
| Request to redirect | at most 4 cycles | 4 | signoff bench, all runs |
| Lookups per cycle into one bank | one per two cycles less forced slots | 0.472, and 0.444 through a scan | signoff bench, run `saturate` |
| Line / branch coverage | 90% / 90% | 98.8% / 97.9% | signoff coverage, run base-20 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | signoff mutants, run base-20 |
| Setup at SS 0.63 V 100 C, 1.25 ns, func and shift | slack at least 0 | +82.0 ps | signoff slack, run base-20 |
| Hold at SS and FF, func and shift | slack at least 0 | +5.5 ps (FF) | signoff slack, run base-20 |
| Hold of the worst scan hop, shift mode at FF | recorded | +5.5 ps (`u_config_pipe.stage[0][71]` to `u_config_pipe.stage[0][146]`) | `scripts/scan_hold_report.tcl`, run base-20 |
| Setup reserve for the multi-host revision | 100 ps on the page-table write-back, the bypass-to-candidate paths, the heap's sift hand-off and its level write | 211.7, 264.3, 366.8 and 115.7 ps | `scripts/reserve_report.tcl`, run base-20 |
| Standard cells | about 48,000 as placed (an estimate; the locked ceiling is 96,000) | 46,670 by sign-off's count, 57,826 placed with taps, hold and clock buffers | signoff size and placement, run base-20 |
| Utilization (cells, taps, macros over core) | 51% from the scan netlist | 51.0% from the scan netlist (fixed at RTL freeze), 52.9% routed without fill | `scripts/check_floorplan.tcl`, run base-20 |
| Outline | 4.5:1, height at least 84 um plus one row | core 416.88 x 92.61 um (4.50), die 421.20 x 96.93 um | fixed at RTL freeze; signoff goals, run base-20 |
| SLVT share of cells | at most 28% | 9.8% of 57,826 cells | `scripts/check_floorplan.tcl`, run base-20 |
| Insertion delay / skew at port registers | under 300 ps / 62.5 ps | 257.2 ps / 47.3 ps at SS with the routed SPEF | `scripts/clock_report.tcl`, run base-20 |
| Clock slew | 60 ps at TT | 37.1 ps | signoff clocks, run base-20 |
| Data slew and port buffers | the SDC's 320 ps, with at least 16 ps (5%) to spare; a buffer on every port | every port buffered; worst pin 286.9 ps at SS, 33.1 ps inside | signoff electrical, run base-20 |
| Static IR drop per rail | at most 3% | 1.96% on the worse rail | signoff ir, run base-20 |
| Power at the workload | recorded | 75.2 mW at 800 MHz | signoff power, run base-20 |
| Routing, antennas, DRC, LVS | clean | routing and LVS pass (LVS traces metal to the cells' pins, since the kit has no LVS deck); DRC passes on the windows it runs, with the rule classes that stock blocks break not judged; antennas not applicable, since the kit has no antenna rules | signoff, run base-20 |
| Equivalence, RTL match, crossings, structure, gate simulation | pass | all pass | signoff, run base-20 |

Run records are in `runs/` (`runs.csv`, and a note for each run that decided something). `runs/signoff.csv` holds the
figures that the sign-off command's record check compares against.

## Status

Both revisions are signed off at the current RTL (commit 25ac87f). One `make signoff SIGNOFF_ARGS=--record` at commit
2af28ae built both from placement onwards and exited 0 after 3 h 2 min (runs base-20 and multihost-8,
runs/multihost_8.rst). It gave `SIGNOFF PASS kittiwake: 28 passed` and `SIGNOFF PASS kittiwake_multihost: 29 passed`
on the two routed databases, with no ECO, and the project's own scripts pass on both (scan flush, four-state in both
release orders, pins, floorplan, clock report, reserve report, scan-hop hold). The floorplan check's chain-end rule
became the traced one at commit 4b74700, after that run, and both routed databases pass it (run by hand). On the same
databases `signoff run --release` gives `SIGNOFF PASS kittiwake: 29 passed` and `SIGNOFF PASS kittiwake_multihost: 30
passed`, release bars applied, and signoff/pending is empty.

The hand-off views of both databases read back with `VIEWS CHECK PASS` (`make views views-check`, `make
multihost-views multihost-views-check`). At the slow corner every input is within 4.7 ps of the block's own timing,
the worst being `scan_in[7]`, and every output is pessimistic.

`flow/eco.tcl` (repair with the changed nets routed again) and `flow/eco_vt.tcl` (flavour swaps of the same footprint,
no cell moved and no wire changed) are not needed by the signed-off databases and stay in the tree, outside `make
signoff` and CI. `make eco` runs either on a routed database. `flow/eco_vt.tcl` ran at commit e0eb7be on run
multihost-7 (variant multihost_eco). `flow/eco.tcl` ran at commit e0eb7be on run base-19, and its detailed route was
stopped unfinished, as in every earlier run of it.

Closed class by class, each in the script that builds the database:
- IR drop, by M7 straps over the register-file column and denser M5 on the register files (runs/base_12.rst).
- Clock slew, by a clock buffer of each macro's own, built in the clock-tree scripts, and by keeping clock buffers on
  their loads' side of a macro.
- Port-register skew, by keeping port registers on the centre taps.
- Insertion, by keeping each tap's tree on its side of the register-file column and taking out the tree builder's
  delay buffers that leave a branch late.
- Hold, by a larger margin after global route, and the unbuffered `scan_out`, in the scan stitch script.
- Data slew, by a scan-enable tree built by location after global placement (runs/base_13.rst), and by repair after
  global route on the wire resistance that extraction gives (runs/multihost_8.rst).
- Chain ends, by tracing each end's clear to its domain's reset (section Power-up reset order).
- Input timing of the models, by each input's port buffer at its pin, with no repair buffer on the port wire.

Still listed:
- Mutant survivors that no port shows within the bench's limits: kw_epoch `ready_before` (an epoch step one cycle
  earlier, at a cycle the specification leaves free), the line-cache queue reservation (`obs_ready` low two cycles
  longer after 13 write hits, which the interface allows), and a high counter bit: bit 2 of the upper half of counter
  9 in the base (a control mutant, 2^18 events, run base-20) and bit 9 of the upper half of counter 15 in the revision
  (run multihost-8). Both draws still catch enough to pass (2 of 2 items). Registers that flat synthesis merges (each
  bank's copy of the broadcast request) are listed for the rtl check as retimed, so the floorplan's per-bank input
  registers are one register in the layout.
- The revision's heap level write keeps 52.1 ps of setup (run multihost-8, 69.2 ps in multihost-7). Its bound is 0,
  and why it fell was not traced.
- The views' GDS, `kittiwake_pg.v` and scan-chain file are not read back.
- The RTL comment of `kw_reset_sync` says that the domain is reset from the first clock edge after the pin falls; the
  documents give the first or second. Mending the comment reruns synthesis, so it waits for the next RTL change.

Review row S-13 is covered for HOT_THRESHOLD during a scan (run `hotlist`) and for MIGRATE_THRESHOLD and
DENSE_THRESHOLD written during a drain (run `drain_thresholds`, in the base bench and the revision's, commit d2d1c3b).
Each page is checked against one of the two values, and the run fails unless both values decide pages.

## Multi-host revision

The final RTL drop lets up to four hosts share the expander: a migration token bucket for each host refilled at the
drain, the host in two spare tag bits, and a hot-list key of {count, density class, host}. Its specification is in
`doc/plan.rst` and `doc/interface.rst` (section Multi-host revision), and its review in `doc/design_review.rst`. The
revision is a patch in `eco/multihost` (RTL and testbench) that make applies to a copy of the frozen base
(`make multihost-source`), built in the base's outline with the base's pins, macro columns, grid and clock scripts
(`make multihost`), with its own sign-off configuration `signoff/kittiwake_multihost.toml`, which keeps the locked
limits and adds a `[frozen]` table against the base's final database (ports, pins, pin order and outline).

![Routed layout of the multi-host revision](doc/kittiwake_multihost_routed.png)

The revision keeps the base's outline, pins, macro columns, grid and clock-tree settings, and its configuration
(`flow/multihost.mk`) switches on two flow settings that the base does not take: flop outputs over 50 um drive through
a buffer, and the scan chains are walked tap by tap with a lockup latch on every hop between two taps' trees (the x3
latch over 50 um). The table gives run multihost-8 (RTL of commit 25ac87f, flow of commit 2af28ae).

| Target (revision) | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 52,000 | 53,280 by sign-off's count, 65,328 placed | signoff size and placement, run multihost-8 |
| Utilization after routing (own script) | about 55% (the plan's estimate was about 52% from the scan netlist) | 55.6% | `scripts/check_floorplan.tcl`, run multihost-8 |
| Pins and outline | the base's | same positions, order, shapes and outline (266 pins) | `make pin-check` and signoff frozen, run multihost-8 against base-20 |
| Setup / hold | at least 0 | +52.1 ps / +6.8 ps (FF) | signoff slack, run multihost-8 |
| Reserve groups (write-back, bypass to candidate, sift hand-off, level write) | at least 0 | 185.1, 182.2, 226.0 and 52.1 ps | `scripts/reserve_report.tcl` with `RESERVE_PS=0`, run multihost-8 |
| Worst scan hop hold, shift mode at FF | recorded | +12.6 ps (293 lockup latches between taps' trees) | `scripts/scan_hold_report.tcl`, run multihost-8 |
| Static IR drop | at most 3% | 1.96% on the worse rail | signoff ir, run multihost-8 |
| Clock slew | 60 ps at TT | 25.8 ps | signoff clocks, run multihost-8 |
| Data slew and port buffers | the SDC's 320 ps, with at least 16 ps to spare; a buffer on every port | every port buffered; worst pin 286.9 ps at SS, 33.1 ps inside | signoff electrical, run multihost-8 |
| Insertion / port-register skew | under 300 ps / 62.5 ps | 276.8 ps / 44.8 ps at SS with the routed SPEF | `scripts/clock_report.tcl`, run multihost-8 |
| SLVT share | at most 28% | 12.3% of 65,328 cells | `scripts/check_floorplan.tcl`, run multihost-8 |
| Power at the workload | recorded | 76.9 mW at 800 MHz | signoff power, run multihost-8 |
| Bench | every run passes, 0.9 lookups per cycle, redirect in 4 cycles | 16 items pass (the revision's twelve runs) | signoff bench, run multihost-8 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 20 (survivors listed under Status) | signoff mutants, run multihost-8 |
| Line / branch coverage | 90% / 90% | 98.9% / 98.0% | signoff coverage, run multihost-8 |

## Power-up reset order

The ring reset synchronizer (`kw_reset_sync`) clears both its flops from `ring_rst_n` and releases through them, so
the ring node is reset from the first or second ring edge after the pin falls and starts no copy or counter read once
its reset has taken effect. `ring_in_ready` and `ring_out_valid` come from their flops alone. Both handshakes between
the clocks have the ring node as requester and the core as responder, so at power-up, whichever reset ends first, the
core never takes a configuration copy that the node started from its power-up state. The interface (section Clocks and
resets), the plan (section Resets) and the integration notes give the rule.

The four-state check runs two release orders from power-up: the ring reset first, and the core reset first with the
ring reset held past the clearing walk, where `obs_ready` must stay low until the ring reset ends. `make
test-dft-checks` requires it to fail on a database whose synchronizer asserts late (`tests/cases/ring_reset_late.tcl`).
On the RTL the second order cannot show a fault, since Icarus takes an unknown condition as false, so the netlist runs
judge it.

Every scan chain ends on a register that its domain's reset clears, so `scan_out` is known after reset. The stitch
script finds those registers by constant propagation with the domain's reset asserted (`flow/scan_ends.tcl`): the
register's D must be constant and every clock gate on its clock open. `make test-dft-checks` requires the rule to
refuse a register named `$_SDFF_` whose clear comes from another register (`tests/cases/chain_end_unreset.tcl`).

## Release 1.0

Release 1.0 is the commit that holds this section. What it signs off:

- The base (single-host stepping): `SIGNOFF PASS kittiwake` from an empty build folder (run base-14), and
  `signoff run signoff/kittiwake.toml -D variant=base --release` on the same database: `SIGNOFF PASS kittiwake: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults`, release bars applied. The project's own scripts
  pass. Nothing is open.
- The multi-host revision (run multihost-2): every check of the sign-off command passes on its database
  (build/signoff/multihost, with three stale pending rows that failed only as rows; see runs/multihost_2.rst).
  `signoff run signoff/kittiwake_multihost.toml -D variant=multihost --release`, started after those rows were
  removed, on the same database: `SIGNOFF PASS kittiwake_multihost: 30 passed; not applicable: antenna, rebuilt,
  levels, faults`, release bars applied, with the record check passing all 20 figures. Missed by the project's own
  scripts: core_clk insertion 309.3 ps against the 300 ps target, a miss that the requirements let stand, since they set no insertion bound; the chip balances to the views' clock-tree path.

Not part of the release: the revision's hand-off views were not built from multihost-2's database (`make
multihost-views` is committed and was not run on it); the mutant survivors and the bench's known gaps listed above.

The targets against measured results are in the two tables above, each figure naming its run.

## Release 1.1

Release 1.1 is the commit that holds this section. What it adds to release 1.0:

- `make signoff` from an empty build folder, as one command (runs base-17 and multihost-6, with the flow and RTL of
  commit ce353e5, unchanged since ce131e3): `SIGNOFF PASS kittiwake: 29 passed` and `SIGNOFF PASS
  kittiwake_multihost: 30 passed`, exit status 0, and the project's own scripts pass on both final databases. It took
  2 h 40 min 40 s of wall time on this machine (15 cores, 47 GB), with a peak resident set of 27.8 GB in the
  revision's detailed route (runs/multihost_6.rst). Run multihost-4 took 2 h 49 min 51 s on another machine of the
  same kind. Both gave the same figures, and the base's database is the same file as in runs base-14 and base-15.
- The revision's clock insertion is 265.9 ps at SS (run multihost-4, repeated in multihost-6; 304.1 ps in
  multihost-3), its worst data pin 294.1 ps (25.9 ps inside 320 ps; the base's 294.8 ps, 25.2 ps inside), and its
  worst scan hop +10.8 ps at FF with 237 lockup latches. The hold buffers of the tree stage fell from 3,883 to 2,389.
- Hand-off views of both revisions, built from the signed-off databases of runs base-17 and multihost-6 and read back
  (`make views views-check`, `make multihost-views multihost-views-check`; integration notes, section Hand-off
  views). Pins, the abstract and the models in a top, both modes' SDC and both corners' SPEF pass. The timing models
  carry the block's derates, from derated copies of the Liberty and the SPEF in the model's session; each corner has
  an early copy for min analysis whose clock-to-output arcs give the block's earliest arrival; and the resets' setup
  arcs carry the block's bound without clock latency. Against the block's own timing at both corners, every output is
  pessimistic (up to 11.3 ps) and every input within 3.8 ps of optimism, except the base's scan input setup at the
  slow corner (listed under Status). `make multihost-views-check` passes; `make views-check` fails on that one item.
- The setup reserve report names its groups by what they measure and adds the bypass-to-candidate paths.
- Review row S-13 has its run (`drain_thresholds`) in both benches.

`signoff run signoff/kittiwake.toml -D variant=base --release` on run base-17's database: `SIGNOFF PASS kittiwake: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`. `signoff run signoff/kittiwake_multihost.toml -D
variant=multihost --release` on run multihost-6's database, with signoff/pending empty: `SIGNOFF PASS
kittiwake_multihost: 30 passed; not applicable: antenna, rebuilt, levels, faults`. Both gave the same verdicts on
the databases of runs base-15 and multihost-4.

An earlier repeat of `make signoff` (runs base-16 and multihost-5, commit 7c47460) was cut off when its machine was
shut down: the base passed (`SIGNOFF PASS kittiwake: 29 passed`), the revision's detailed route was clean and its own
scripts passed, but its sign-off verdict and the command's wall time were not read before the build folder was lost.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and GNU patch. CI installs the Debian
packages among them when they are missing.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, design, bench, coverage, mutants, placement and goals by `signoff` on the base, the revision's design, bench, coverage and mutants, and the flow through placement with the flow, floorplan, pin, scan-flush and four-state checks, their failing cases, and `signoff --early` |
| `make place` | synthesis, floorplan, grid, pins, scan and placement; stages rerun when their inputs' content changes |
| `make timing`, `make clock-report`, `make reserve-report` | slack at both corners, clock insertion and port skew, and the setup reserve of the page-table write-back and bypass-to-candidate paths and of the heap's sift hand-off and level write, on the placed or clock-tree database |
| `make cts`, `make route`, `make gds` | the clock tree with repair, routing, finish and GDS |
| `make eco` | a scripted ECO on the routed database and its final report and GDS, in the variant `<variant>_eco`, outside `make signoff`: `flow/eco.tcl` (port buffers, slew and hold repair, the changed nets routed again) by default, or `ECO_SCRIPT=flow/eco_vt.tcl` (flavour swaps of the same footprint, no cell moved and no wire changed) |
| `make multihost-source`, `make multihost` | the revision's sources (the patches in `eco/multihost` on a copy) and its flow to GDS |
| `make signoff` | both revisions to GDS side by side (their detailed routes take turns on a lock), then for each revision the project's own checks on its routed database (scan flush, four-state, pins against the base's, utilization and SLVT share, clock insertion and port skew, setup reserve, scan-hop hold) and a whole `signoff run` |
| `make views`, `make multihost-views` | the hand-off views (GDS, netlists, LEF, SDC by mode, Liberty at the slow and fast corners with an early copy of each for min analysis, SPEF, pin order) of a revision's signed-off database, in `build/views` |
| `make views-check`, `make multihost-views-check`, `make test-views-check` | the views read back as the chip reads them, with `views_check.rpt` in the views folder, and the nine broken inputs that the check and the early copy's script must reject |
| `make doc/kittiwake_routed.png` | the layout picture of the final database |

Make `build/` a link to a folder outside the checkout to keep results between checkouts. `make signoff` from an empty
build folder took 2 h 40 min 40 s (run multihost-6) and 2 h 49 min 51 s (run multihost-4) on two machines of this kind
(15 cores, 47 GB): placement and the tree of both revisions side by side, detailed routing one revision at a time on 8
threads (45 and 43 min for the base, 47 and 56 min for the revision, up to 28 GB each), the base's sign-off run beside
the revision's detailed route, then the revision's sign-off run (about 30 minutes). On a third machine of the kind,
where run multihost-5 was cut off, the two detailed routes took 95 and 132 min. From placement onwards, with synthesis
and floorplan kept in the build folder, it took 3 h 2 min (runs base-20 and multihost-8: detailed routes of 52 and 64
min, 26.6 and 28.0 GB).

The project's own checks cover what `signoff` does not measure, and each has a case in `tests/cases/` that it must
reject: `scripts/scan_flush.tcl` (a shift simulation through all nine chains), `scripts/four_state.tcl` (no control
output unknown after reset, in Icarus, in two release orders from power-up: the ring reset first, and the core reset
after two core cycles with the ring reset held past the clearing walk, where `obs_ready` must stay low until the ring
reset ends), `scripts/pin_positions.tcl`, `scripts/check_floorplan.tcl` (utilization,
SLVT share, aspect ratio, macros and pins) and `scripts/clock_report.tcl` (insertion delay and port-register skew).
The block is flat, so the sign-off run's timing is its flat timing.
