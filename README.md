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
test, written in its commit. The outline is fixed in `flow/outline.tcl`: die 421.20 x 96.93 um, core 416.88 x 92.61 um,
which holds the frozen scan netlist (7,604.7 um2 of cells with 11,853 um2 of macros and 234 um2 of taps) at 51.0%.
The pin positions and order are written in `doc/kittiwake_pins.csv`, and `make pin-check` compares a database with it.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, mixed workload | at least 0.9 | 1.000 | signoff bench, run `workload`, commit f3f7bce |
| Request to redirect | at most 4 cycles | 4 | signoff bench, all nine runs, commit f3f7bce |
| Lookups per cycle into one bank | one per two cycles less forced slots | 0.472, and 0.444 through a scan | signoff bench, run `saturate`, commit f3f7bce |
| Line / branch coverage | 90% / 90% | 98.8% / 97.9% | signoff coverage, commit f3f7bce |
| Mutants caught, all / control | 85% of 30 / 70% of 20 | 93.3% / 95.0% | signoff mutants, commit f3f7bce |
| Setup at SS 0.63 V 100 C, 1.25 ns, func and shift | slack at least 0 | +104.3 ps (worst of func and shift, slow and fast) | signoff slack, run base-11 |
| Hold at SS and FF, func and shift | slack at least 0 | -2.4 ps at FF on one scan input, in func and shift (fails); every other endpoint met | signoff slack, run base-11 |
| Standard cells | about 48,000 as placed | 49,862 placed, 46,908 by sign-off's count of the final netlist | runs base-11 (CI placement), base-11 |
| Utilization (cells, taps, macros over core) | 51% from the scan netlist | 51.0% from the scan netlist, 52.3% routed without fill | run base-11, `scripts/check_floorplan.tcl` |
| Outline | 4.5:1, height at least 84 um plus one row | core 416.88 x 92.61 um (4.50), die 421.20 x 96.93 um | fixed at RTL freeze |
| SLVT share of cells | at most 28% | 9.0% of 56,352 cells | run base-11, `scripts/check_floorplan.tcl` |
| Insertion delay / skew at port registers | under 300 ps / 62.5 ps | 297.6 ps / 66.1 ps at SS with the routed SPEF (skew fails); 311.2 ps / 47.1 ps with placement estimates | run base-11, `scripts/clock_report.tcl` with the routed SPEF |
| Clock slew, data slew, port buffers | Liberty and the SDC's limits | clock slew 127 ps against 60 ps at TT on 62 of 10,089 clock pins; data slew over 320 ps on 44 pins at SS; scan_out[7] unbuffered (all fail) | signoff clocks and electrical, run base-11 |
| Static IR drop per rail | at most 3% | VDD 4.50% at the heap register files, under 1% elsewhere (fails) | signoff ir, run base-11 |
| Power at the workload | recorded | 75.1 mW at 800 MHz | signoff power, run base-11 |
| Routing, antennas, DRC, LVS | clean | routing and LVS pass (LVS traces metal to the cells' pins, since the kit has no LVS deck); DRC passes on the 86 of 430 windows it ran, with 15 rule classes that stock blocks break not judged; antennas not applicable, since the kit has no antenna rules | signoff, run base-11 |
| Equivalence, RTL match, crossings, structure, gate simulation | pass | all pass; rtl rests 9 of 32,854 points on random cycles | signoff, run base-11 |

Run records are in `runs/` (`runs.csv`, and a note for each run that decided something). The sign-off figures are
from `signoff run` on run base-11, recorded in `runs/signoff.csv`.

## Status

The block is **not signed off**. The whole `signoff run` on the routed design (run base-11) ends in SIGNOFF OPEN:
every check passes but four (IR drop, hold, clock slew, electrical), and `signoff/pending` lists each open item with
its figure.

Closed in this pass:
- Full scan (8 core chains and 1 ring chain, stitched by location), clock tree by the project's own trunk script with
  taps at the bank channels and three in the centre band, repair after the tree and after global route at both
  corners, detailed routing clean, fill and GDS. The scan flush, four-state, pin, floorplan and clock scripts run on the
  final database in `make signoff`.
- The sign-off probes on the global route found three faults that only a final netlist shows (buffer names equal to
  net names, state machines re-encoded by synthesis, constant register bits without a reset). Each was fixed at its
  cause before the RTL freeze.

Open, in `signoff/pending`:
- IR drop at the heap's register-file column, which needs M6 straps over the column (a grid change for the next pass).
- Hold (-2.4 ps, one endpoint), clock slew on the leaves that carry macro clock pins, 44 data slews and one unbuffered
  `scan_out`. `flow/eco.tcl` mends these on the routed database (`make eco`), but its first run stopped in detailed
  routing on a pin whose access a new neighbour had taken (DRT-1231). The script now reroutes the nets of every cell
  within 2 um of a changed one as well. `make signoff` signs off the routed database, and
  `make signoff SIGNOFF_VARIANT=base_eco` the ECO's.
- Port-register skew of 66.1 ps with the routed SPEF against 62.5 ps, and an insertion delay that is 297.6 ps routed but
  311 ps with placement estimates. The bank macros' clock pins load the leaf that also clocks the bank's write gate;
  a buffer of their own is in the ECO and belongs in the tree script of the next pass.
- Mutant survivors the ports can't see: kw_epoch `ready_before`, the line-cache queue reservation and bit 18 of an
  ERRORS counter (needs 262,144 events). Registers that flat synthesis merges (each bank's copy of the broadcast request)
  are listed for the rtl check as retimed, so the floorplan's per-bank input registers are one register in the layout.
- The locked limit of 96,000 cells is twice the specification's planned 48,000 (the row `cells_limit`).
- The multi-host revision.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog. Nothing else is installed.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, design, bench, coverage, mutants and goals by `signoff`, beside the flow through placement with the flow, floorplan, pin, scan-flush and four-state checks, their failing cases, and `signoff --early` |
| `make place` | synthesis, floorplan, grid, pins, scan and placement; stages rerun when their inputs' content changes |
| `make timing` | slack at both corners on the placed design |
| `make cts`, `make route`, `make gds` | the clock tree with repair, routing, finish and GDS |
| `make signoff` | everything to GDS, then the project's own checks on the final database (scan flush, four-state, pins, utilization and SLVT share, clock insertion and port skew) and a whole `signoff run` |
| `make eco` | the scripted ECO on the routed database (`flow/eco.tcl`) and its final report and GDS |
| `make doc/kittiwake_routed.png` | the layout picture of the final database |

Make `build/` a link to a folder outside the checkout to keep results between checkouts. On 8 threads, `make signoff`
takes about two and a half hours from a clean checkout, most of it in detailed routing.

The project's own checks cover what `signoff` does not measure, and each has a case in `tests/cases/` that it must
reject: `scripts/scan_flush.tcl` (a shift simulation through all nine chains), `scripts/four_state.tcl` (no control
output unknown after reset, in Icarus), `scripts/pin_positions.tcl`, `scripts/check_floorplan.tcl` (utilization,
SLVT share, aspect ratio, macros and pins) and `scripts/clock_report.tcl` (insertion delay and port-register skew).
The block is flat, so the sign-off run's timing is its flat timing.
