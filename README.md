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

Figures of the base (single-host stepping) name the run and commit that gave them. The table gives the frozen RTL
of commit f3f7bce up to commit 96c8216; the RTL of commit 25ac87f was built in runs base-18 and base-19, whose figures
are in section Power-up reset order and runs/multihost_7.rst. Runs base-11 to base-14 build the frozen RTL of commit
f3f7bce; base-13 and base-14 use the flow of commit d65917e, and base-14, rebuilt from an empty
build folder, gave again every figure below that names base-13 (runs/base_14.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, mixed workload | at least 0.9 | 1.000 | signoff bench, run `workload`, commit 6183c9a |
| Request to redirect | at most 4 cycles | 4 | signoff bench, all ten runs, commit d2d1c3b |
| Lookups per cycle into one bank | one per two cycles less forced slots | 0.472, and 0.444 through a scan | signoff bench, run `saturate`, commit 6183c9a |
| Line / branch coverage | 90% / 90% | 98.8% / 97.9% | signoff coverage, run base-13 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | signoff mutants, run base-13 |
| Setup at SS 0.63 V 100 C, 1.25 ns, func and shift | slack at least 0 | +157.1 ps | signoff slack, run base-13 |
| Hold at SS and FF, func and shift | slack at least 0 | +5.0 ps (FF) | signoff slack, run base-13 |
| Hold of the worst scan hop, shift mode at FF | recorded | +10.6 ps (`u_migrate.id_table[31][15]` to `u_migrate.spare_entry[15]`) | `scripts/scan_hold_report.tcl`, run base-14 |
| Setup reserve for the multi-host revision | 100 ps on the page-table write-back, the bypass-to-candidate paths, the heap's sift hand-off and its level write | 165.3, 187.0, 373.0 and 170.9 ps | `scripts/reserve_report.tcl`, run base-14 |
| Standard cells | about 48,000 as placed (an estimate; the locked ceiling is 96,000) | 46,908 by sign-off's count, 57,670 placed with taps, hold and clock buffers | signoff size and placement, run base-13 |
| Utilization (cells, taps, macros over core) | 51% from the scan netlist | 51.0% from the scan netlist, 52.7% routed without fill | run base-13, `scripts/check_floorplan.tcl` |
| Outline | 4.5:1, height at least 84 um plus one row | core 416.88 x 92.61 um (4.50), die 421.20 x 96.93 um | fixed at RTL freeze; signoff goals, run base-13 |
| SLVT share of cells | at most 28% | 8.8% of 57,670 cells | run base-13, `scripts/check_floorplan.tcl` |
| Insertion delay / skew at port registers | under 300 ps / 62.5 ps | 283.8 ps / 36.3 ps at SS with the routed SPEF | run base-13, `scripts/clock_report.tcl` |
| Clock slew | 60 ps at TT | 27.4 ps | signoff clocks, run base-13 |
| Data slew and port buffers | the SDC's 320 ps, with at least 16 ps (5%) to spare; a buffer on every port | every port buffered; worst pin 294.8 ps at SS, 25.2 ps inside | signoff electrical, run base-13 |
| Static IR drop per rail | at most 3% | VDD 1.96%, VSS 1.50%, both at the level-5 register file | signoff ir, run base-13 |
| Power at the workload | recorded | 75.2 mW at 800 MHz | signoff power, run base-13 |
| Routing, antennas, DRC, LVS | clean | routing and LVS pass (LVS traces metal to the cells' pins, since the kit has no LVS deck); DRC passes on the windows it runs, with the rule classes that stock blocks break not judged; antennas not applicable, since the kit has no antenna rules | signoff, run base-13 |
| Equivalence, RTL match, crossings, structure, gate simulation | pass | all pass | signoff, run base-13 |

Run records are in `runs/` (`runs.csv`, and a note for each run that decided something). `runs/signoff.csv` holds the
figures that the sign-off command's record check compares against.

## Status

At the current RTL (commit 25ac87f) the sign-off command passes on the base's routed database of run base-18
(`SIGNOFF PASS kittiwake: 28 passed`) and on the revision's database after its flavour-swap ECO (run multihost-7,
variant multihost_eco), but three of the project's own checks fail, so **neither revision is signed off in full at this
commit**; section Power-up reset order gives the figures and what is open. Release 1.1 below describes the last state in
which both revisions and all own scripts passed (RTL of commit f3f7bce, runs base-17 and multihost-6).

Up to commit 96c8216 the base was signed off on the database of run base-14 (`SIGNOFF PASS kittiwake: 29 passed`,
own scripts passing; runs/base_14.rst), whose figures equal those of run base-13 (runs/base_13.rst), which closed the
last open class, data slew, by rebuilding the scan enable by location. `flow/eco.tcl` (repair with the changed nets
routed again, `make eco`, runnable at this commit) is not needed by any signed-off database and has never routed to
its end: its detailed route was stopped each time it ran (runs base-11-eco, base-12-eco, multihost-3-eco at commit
8b40a9b, and base-19-eco at commit e0eb7be). It stays in the tree, outside `make signoff` and CI.

Closed class by class, each in the script that builds the database (runs/base_12.rst, runs/base_13.rst):
- IR drop, by M7 straps over the register-file column and denser M5 on the register files.
- Clock slew, by a clock buffer of each macro's own, built in the clock-tree scripts, and by keeping clock buffers on
  their loads' side of a macro.
- Port-register skew, by keeping port registers on the centre taps.
- Hold, by a larger margin after global route, and the unbuffered `scan_out`, in the scan stitch script.
- Data slew, by a scan-enable tree built by location after global placement.

Still listed:
- Mutant survivors that no port shows within the bench's limits: kw_epoch `ready_before` (an epoch step one cycle
  earlier, at a cycle the specification leaves free), the line-cache queue reservation (`obs_ready` low two cycles
  longer after 13 write hits, which the interface allows) and bit 18 of the ERRORS counter (262,144 errored
  completions). At commit 25ac87f the draw moved: the base's survivors are the epoch step, the line-cache reservation
  and bit 2 of the upper half of counter 9 (a control mutant; 2^18 events) in run base-18, and the revision's the
  epoch step, the line-cache reservation and bit 9 of the upper half of counter 15 in run multihost-7; both still
  catch enough to pass (2 of 2 items). Registers that flat synthesis merges (each bank's copy of the broadcast request) are listed for the
  rtl check as retimed, so the floorplan's per-bank input registers are one register in the layout.
- In the base's timing model at the slow corner, setup at 8 of the 9 scan inputs is more than 5 ps optimistic, up to
  14.0 ps at `scan_in[7]` (run base-17): the model's input checks are measured at an ideal transition, and the SDC's
  driving cell gives `scan_in[7]` a transition of 64.8 ps rising (integration notes, section Read-back). `make
  views-check` fails on it; `make multihost-views-check` passes (run multihost-6, worst scan input 4.6 ps).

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

The revision's last full runs are multihost-4 (runs/multihost_4.rst) and its repeat multihost-6 (runs/multihost_6.rst),
each built by `make signoff` from an empty build folder, which gave every figure of the table below again. It keeps
the base's outline, pins, macro columns and grid, and the revision's configuration (`flow/multihost.mk`) switches on
flow settings that the base does not take: flop outputs over 50 um drive through a buffer, the scan chains are walked
tap by tap with a lockup latch on every hop between two taps' trees (the x3 latch over 50 um), every scan input is
buffered at its pin, no clock tree crosses a macro that spans the core, and the tree builder's delay buffers that
leave a branch later than the rest are taken out again. On those databases (RTL of commit f3f7bce) the sign-off command
passed every check and the project's own scripts passed. At the current RTL the revision was rebuilt in run
multihost-7: the sign-off command passes after the flavour-swap ECO, and the four-state check fails on its netlist
(section Power-up reset order), so it is not signed off in full at this commit. The table gives runs multihost-4 and
multihost-6.

| Target (revision) | Limit | Measured | Source |
|---|---|---|---|
| Cells | about 52,000 | 53,458 by sign-off's count, 64,824 placed | signoff size and placement, run multihost-4 |
| Utilization after routing (own script) | about 55% (the plan's estimate was about 52% from the scan netlist) | 55.5% | `scripts/check_floorplan.tcl`, run multihost-4 |
| Pins and outline | the base's | same positions, order, shapes and outline (266 pins) | `make pin-check` and signoff frozen, run multihost-4 against base-15 |
| Setup / hold | at least 0 | +93.3 ps / +7.7 ps (FF) | signoff slack, run multihost-4 |
| Reserve groups (write-back, bypass to candidate, sift hand-off, level write) | at least 0 | 185.0, 104.1, 315.8 and 100.0 ps | `scripts/reserve_report.tcl` with `RESERVE_PS=0`, run multihost-4 |
| Worst scan hop hold, shift mode at FF | recorded | +10.8 ps (237 lockup latches between taps' trees) | `scripts/scan_hold_report.tcl`, run multihost-4 |
| Static IR drop | at most 3% | VDD 1.96%, VSS 1.50% | signoff ir, run multihost-4 |
| Clock slew | 60 ps at TT | 27.4 ps | signoff clocks, run multihost-4 |
| Data slew and port buffers | the SDC's 320 ps, with at least 16 ps to spare; a buffer on every port | every port buffered; worst pin 294.1 ps at SS, 25.9 ps inside | signoff electrical, run multihost-4 |
| Insertion / port-register skew | under 300 ps / 62.5 ps | 265.9 ps / 24.9 ps at SS with the routed SPEF | `scripts/clock_report.tcl`, run multihost-4 |
| SLVT share | at most 28% | 13.5% of 64,824 cells | `scripts/check_floorplan.tcl`, run multihost-4 |
| Power at the workload | recorded | 76.8 mW at 800 MHz | signoff power, run multihost-4 |
| Bench | every run passes, 0.9 lookups per cycle, redirect in 4 cycles | 16 items pass (the revision's twelve runs) | signoff bench, run multihost-4 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 20 (survivors: the epoch step, the line-cache reservation and a high counter bit, as in the base) | signoff mutants, run multihost-4 |
| Line / branch coverage | 90% / 90% | 98.9% / 98.0% | signoff coverage, run multihost-4 |

## Power-up reset order

At power-up with `core_rst_n` released first, the ring node ran from its power-up state for the two or three ring
edges before its synchronized reset took effect, could start a configuration copy from its unreset registers, and the
core took it and raised `obs_ready` after the clearing walk while `ring_rst_n` was still low. Since commit 25ac87f
the ring reset synchronizer (`kw_reset_sync`) clears both its flops from the pin and releases through them, so the
ring node is reset from the first or second ring edge after the pin falls and starts no copy or counter read once
its reset has taken effect; `ring_in_ready` and `ring_out_valid` come from their flops alone. The interface (section Clocks and
resets), the plan (section Resets) and the integration notes state the rule as built. Both handshakes between the
clocks have the ring node as requester and the core as responder, in both revisions, so that is the one place where a
responder could take a request started before the other side's reset took effect.

The four-state check now runs two release orders from power-up. On the synthesized netlist of the previous RTL
(commit 96c8216) the core-first order fails (`obs_ready`, `rdr_valid` and `cmd_valid` unknown, `obs_ready` not low
in 239 samples from 326.250 ns); on the new RTL's netlists it passes, and `make test-dft-checks` requires it to fail
on a database whose synchronizer asserts late (`tests/cases/ring_reset_late.tcl`). On the RTL the case cannot show,
since Icarus takes an unknown condition as false; the netlist runs are the ones that judge it.

Both revisions were rebuilt by `make signoff SIGNOFF_ARGS=--record` from an empty build folder on a new machine
(runs base-18 and multihost-7, runs/multihost_7.rst):

| Item | Base (run base-18) | Revision (run multihost-7, after its ECO) |
|---|---|---|
| Sign-off command | `SIGNOFF PASS kittiwake: 28 passed` | `SIGNOFF PASS kittiwake_multihost: 29 passed` |
| Setup / hold | +81.1 / +1.7 ps (FF) | +69.2 / +8.7 ps (FF) |
| Worst data pin slew | within 320 ps | 316.9 ps, 3.1 ps inside 320 ps (the project's target is 16 ps inside) |
| Insertion / port-register skew | **322.3 ps, over the 300 ps target** / 35.2 ps | 278.3 / 54.3 ps |
| Reserve groups | write-back 201.3, bypass 284.1, sift hand-off 379.4, **level write 83.8 ps, under 100 ps** | 164.2, 192.3, 203.6, 69.2 ps (bound 0) |
| Worst scan hop, FF | +1.7 ps | +12.5 ps, 257 lockup latches |
| Utilization / SLVT | 52.8% / 9.7% of 57,554 cells | 55.6% / 12.3% of 65,187 cells |
| Scan flush, pins | pass | pass |
| Four-state on the final netlist | pass, both orders | **fails: `scan_out[3]` unknown after reset** |

The revision's one slew miss before its ECO (331.6 ps at `_062791_/B`, a BUFx3 from placement repair driving a
136 um wire) is mended by `flow/eco_vt.tcl`, which swaps that buffer to SLVT with no cell moved and no wire changed;
`make signoff` now runs it and signs off the variant multihost_eco.

Open at this commit, with their causes traced (runs/multihost_7.rst):
- Base insertion and level-write reserve (run base-18): the latest sinks are the heap's stage-5 to stage-7 registers
  east of the register-file column, and four hold buffers with a high-fanout NOR2 on routed wires take the level-write
  path to 83.8 ps. The revision's tree settings in `flow/base.mk` mend both (run base-19: insertion 256.5 ps, level
  write 150.9 ps, every own script passing), but in that run `scan_in[7]` came out with no buffer at its pin and the
  sign-off command fails it (`SIGNOFF FAIL kittiwake: 27 passed; failed: electrical`). `flow/eco.tcl` gave the pin its
  buffer, and its detailed route was stopped at 3,686 violations halfway through its first pass. The next base run
  takes `flow/base.mk` with the revision's scan-input buffers (`KW_SCAN_IN_BUFFERS`); it has not been run.
- Revision four-state: chain 3 ends on `u_migrate.probe[27]`, which has no reset. The stitch script's end rule takes
  a register that Yosys names `$_SDFF*_` as one the domain's reset clears, and Yosys also gives that name where a mux
  to a constant became a synchronous clear. The rule must trace the clear to the domain's reset; that moves the scan
  stitch of both revisions and needs new placements, which were not run.
- Revision data slew: 3.1 ps inside the limit against the project's 16 ps; a wider buffer needs a route.
- Views, rebuilt from these databases and read back: the base's fail at scan input setup at the slow corner (8 of 9
  ports, up to 15.1 ps at `scan_in[7]`, the cause traced in run base-17), the revision's at `obs_addr[1]` input setup,
  5.4 ps against the 5 ps tolerance, cause not traced. The resets, `ring_rst_n` now on a recovery arc, are within
  3.1 ps.
- The four-state check on the RTL cannot show the power-up case (Icarus takes an unknown condition as false); only the
  netlist runs judge it.
- Release runs (`--release`) were not made on these databases.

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
| `make eco` | a scripted ECO on the routed database and its final report and GDS, in the variant `<variant>_eco`: `flow/eco.tcl` (port buffers, slew and hold repair, the changed nets routed again) by default, or `ECO_SCRIPT=flow/eco_vt.tcl` (flavour swaps of the same footprint, no cell moved and no wire changed), which the revision takes |
| `make multihost-source`, `make multihost` | the revision's sources (the patches in `eco/multihost` on a copy) and its flow to GDS |
| `make signoff` | both revisions to GDS side by side (their detailed routes take turns on a lock), the revision's flavour-swap ECO, then for each revision the project's own checks on its final database (scan flush, four-state, pins against the base's, utilization and SLVT share, clock insertion and port skew, setup reserve, scan-hop hold) and a whole `signoff run` |
| `make views`, `make multihost-views` | the hand-off views (GDS, netlists, LEF, SDC by mode, Liberty at the slow and fast corners with an early copy of each for min analysis, SPEF, pin order) of a revision's signed-off database, in `build/views` |
| `make views-check`, `make multihost-views-check`, `make test-views-check` | the views read back as the chip reads them, with `views_check.rpt` in the views folder, and the nine broken inputs that the check and the early copy's script must reject |
| `make doc/kittiwake_routed.png` | the layout picture of the final database |

Make `build/` a link to a folder outside the checkout to keep results between checkouts. `make signoff` from an empty
build folder took 2 h 40 min 40 s (run multihost-6) and 2 h 49 min 51 s (run multihost-4) on two machines of this kind
(15 cores, 47 GB): placement and the tree of both revisions side by side, detailed routing one revision at a time on 8
threads (45 and 43 min for the base, 47 and 56 min for the revision, up to 28 GB each), the base's sign-off run beside
the revision's detailed route, then the revision's sign-off run (about 30 minutes). On a third machine of the kind,
where run multihost-5 was cut off, the two detailed routes took 95 and 132 min.

The project's own checks cover what `signoff` does not measure, and each has a case in `tests/cases/` that it must
reject: `scripts/scan_flush.tcl` (a shift simulation through all nine chains), `scripts/four_state.tcl` (no control
output unknown after reset, in Icarus, in two release orders from power-up: the ring reset first, and the core reset
after two core cycles with the ring reset held past the clearing walk, where `obs_ready` must stay low until the ring
reset ends), `scripts/pin_positions.tcl`, `scripts/check_floorplan.tcl` (utilization,
SLVT share, aspect ratio, macros and pins) and `scripts/clock_report.tcl` (insertion delay and port-register skew).
The block is flat, so the sign-off run's timing is its flat timing.
