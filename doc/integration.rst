Kittiwake-MTE integration notes
===============================

Kittiwake-MTE is a flat hard block (``kittiwake``) in a strip between the CXL.mem transaction layer to the north and
the DDR5 controller front end to the south, with the register ring to the west. It watches the transaction layer's
requests, answers each with a redirect, and sends migrate and fill commands to the front end. These notes give what
chip integration and the neighbours must provide. The behaviour at the ports is specified in *Kittiwake-MTE
interface*, and the floorplan and clocking in *Kittiwake-MTE plan*.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. Every input is driven by BUFx2_ASAP7_75t_L and
every output drives 5 fF. The north and south port registers sit within one cell of their pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Dir
     - Width
     - Budget
   * - north
     - ``obs_valid``, ``obs_addr[32:0]``, ``obs_write``, ``obs_host[1:0]``, ``obs_tag[15:0]``
     - in
     - 53
     - 550 ps input delay
   * - north
     - ``obs_ready``
     - out
     - 1
     - 500 ps output delay
   * - north
     - ``rdr_valid``, ``rdr_tag[15:0]``, ``rdr_hit``, ``rdr_slot[10:0]``
     - out
     - 29
     - 500 ps output delay
   * - north
     - ``core_clk``, ``core_rst_n``
     - in
     - 2
     - clock root at the edge centre
   * - south
     - ``cmd_valid``, ``cmd_op``, ``cmd_addr[32:0]``, ``cmd_slot[10:0]``, ``cmd_id[4:0]``
     - out
     - 51
     - 450 ps output delay
   * - south
     - ``cmd_ready``, ``cpl_valid``, ``cpl_id[4:0]``, ``cpl_error``
     - in
     - 8
     - 450 ps input delay
   * - south
     - ``cpl_ready``
     - out
     - 1
     - 450 ps output delay
   * - west
     - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_ready``
     - in
     - 50
     - 40% of 4 ns (1.6 ns)
   * - west
     - ``ring_out_valid``, ``ring_out_data[47:0]``, ``ring_in_ready``
     - out
     - 50
     - 40% of 4 ns (1.6 ns)
   * - west
     - ``ring_clk``, ``ring_rst_n``
     - in
     - 2
     -
   * - east
     - ``scan_en``, ``scan_in[8:0]``
     - in
     - 10
     - 40% of 10 ns (4 ns)
   * - east
     - ``scan_out[8:0]``
     - out
     - 9
     - 40% of 10 ns (4 ns)

On the north edge the pins run from west to east as ``obs_valid``, ``obs_ready``, ``obs_addr``, ``obs_write``,
``obs_host``, ``obs_tag``, ``rdr_valid``, ``rdr_tag``, ``rdr_hit``, ``rdr_slot``, with ``core_clk`` and ``core_rst_n``
at the centre of the edge. The pin order file of the hand-off gives every position,
and both revisions keep it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - times the north and south ports
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - asynchronous to ``core_clk``, times the west ports and scan chain 8
   * - shift
     - 10 ns on both clock ports
     - scan shift

The block's clock tree starts at the ``core_clk`` pin. Skew at the port registers is held within 5% of the period and
the insertion delay under 300 ps, and the measured figures are recorded at clock-tree synthesis. Because the port
budgets count from the mean clock arrival at the block's registers, the chip clock must reach the neighbours' port
registers at that same time for the budgets to add up.

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time, because each is taken into its own domain
by a two-stage synchronizer. Each reset is held for at least two cycles of its own clock, and a shorter ``core_rst_n``
pulse may be missed. ``ring_rst_n`` clears its synchronizer as soon as it falls, so the ring node is reset from the
first or second ``ring_clk`` edge after the pin falls, and its ports come only from flops. After a ring reset the core
runs on the ring registers' reset values, so firmware must write the configuration again.

Transaction layer
-----------------

* The redirect for a request accepted in cycle t comes in cycle t+4, with no ready. A core reset cancels the redirects
  still in the pipeline, and a redirect that doesn't arrive at the fixed latency must be taken as a miss.
* A write must be handed to the DDR5 front end no later than the cycle in which it is first presented on the
  observation port (``obs_valid`` high), even when the block holds it off with ``obs_ready`` low.
* A read that gets a redirect hit must be handed to the front end, as a read of the slot, no later than the cycle after
  the one in which ``rdr_valid`` is high.
* Every CXL.mem request is presented once on the observation port. The block's page counts come from these requests
  alone.

Together with the block's own rule that a write accepted after a fill's allocation cancels the fill, the write rule puts
every earlier write of a line ahead of its fill at the front end. The read rule does the same for reads redirected to
the old contents of a slot. A read accepted in cycle t that hits was compared in cycle t+2, before any allocation in its
set was queued, so that allocation is written in cycle t+3 at the earliest and the fill command that reuses the slot is
presented in cycle t+7 at the earliest, two cycles after the read has reached the front end.

DDR5 front end
--------------

* A fill must read the far tier after every write of its line that the front end received before the fill command.
* A fill's write to the local tier must come after every read of that slot that the front end received before the fill
  command.
* A fill's completion must be presented only after its line is written in the local tier and visible to later reads.
* Every command is completed exactly once, with its ``cmd_id``, in any order. The worst completion latency must be
  below the quarantine time (the QUARANTINE register, 4,096 core cycles by default), so that no command issued before a
  core reset completes after the quarantine ends. This includes the fill's local write.
* A migrate command for a page that is already in the local tier must complete without error and move nothing. The
  block can send one when a moved page has left its page table or cooled to a count of zero and then heated again.
* In the multi-host revision a page used by two hosts is listed once for each, so a second migrate of a page can be
  sent while the first is still outstanding. The front end must complete a migrate of a page that is already local or
  already being migrated without error and without moving it again.
* ``cmd_ready`` may be low at any time. ``cpl_ready`` is low only while the core is in reset, and a completion must be
  held until it is accepted. Completions accepted during the quarantine are dropped and counted.

Register ring
-------------

The block is node 0x10. A flit is 48 bits: {write [47], response [46], node [45:40], register [39:32], data [31:0]}.
Request flits for node 0x10 are consumed and each gets one response flit. Every other flit is passed on unchanged and in
order. ``ring_in_ready`` can be low while a counter read crosses to the core, and flits inside the node are lost in a
ring reset. The registers are listed in *Kittiwake-MTE interface*, section Register ring.

Power
-----

The supply pins are VDD and VSS straps on M7, 0.544 um wide and 10.8 um apart for each rail, with VDD and VSS 5.4 um
apart, over the whole core height. One strap of each rail runs over the heap's register-file column, which draws the
most current for its width. The chip grid must reach every strap from above. The block keeps its static IR drop within
3% per rail with the figures below added to the cells' own power from the workload's activity. That 3% is the block's
share only. The drop in the chip grid above the M7 straps adds to it and must be budgeted at the chip level.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - fakeram_256x128
     - 6
     - 2.0
     - 12.0
   * - fakeram_256x64
     - 4
     - 1.2
     - 4.8
   * - register files (32x46, 64x64, 128x64)
     - 3
     - 0.8
     - 2.4
   * - total
     - 13
     -
     - 19.2

At the workload (run base-13) the block draws 75.2 mW at 800 MHz, and its own static drop is 1.96% on VDD and 1.50%
on VSS, both at the level-5 register file, with ideal supplies on the M7 straps. The chip may therefore spend about 1%
of each rail above the straps before the 3% of the specification is used up.

Scan
----

The block has full scan with 9 chains. Chains 0 to 7 shift on ``core_clk`` and chain 8 on ``ring_clk``, both at
100 MHz in shift mode. ``scan_en`` selects the chains and is also the test enable of every clock gate, so it must be low
in functional operation. The chains are built from SDFH flops with inverting outputs, so a pattern's polarity at
``scan_out`` depends on each chain's length, which the scan netlist gives. Only the functional and shift modes are
timed.

Revisions
---------

The block comes in two revisions with one outline, one set of pins in one order, and the same 13 macros, so a chip
floorplan that takes one takes the other. The single-host stepping (the base) registers ``obs_host`` and reads it
nowhere. The multi-host revision reads it and differs only in what the ring registers and the hosts see:

* TOKEN_BUDGETS (0x07, one 8-bit budget per host, reset 0xFFFFFFFF) and the counters TOKENS_0 to TOKENS_3 and
  DENIED_0 to DENIED_3 (0x1B to 0x22) exist only in the revision. STATUS bit 1 reads 1 in the revision and 0 in the
  base, so firmware can tell them apart.
* A page is tracked once for each host that uses it, and a second migrate of a page can be outstanding (see DDR5 front
  end above).
* A host whose budget is zero has none of its pages listed, and a host out of tokens has its popped pages dropped and
  counted in DENIED.

*Kittiwake-MTE interface*, section Multi-host revision, gives the registers and the outcomes in full. Each revision is
rebuilt from a clean checkout by ``make signoff``, which builds the base first, then applies the patches in
``eco/multihost`` to a copy and builds the revision, runs the project's own checks on each final database, compares
the revision's pins with the base's positions and order, and runs the sign-off command on each.

Hand-off views
--------------

Every view is written from one routed results folder, from its final database (``6_final.odb``) and the extraction
that the flow made of it, so the views of a revision always agree with each other. ``make views`` builds them from the
folder that is signed off (``SIGNOFF_VARIANT``) into ``build/views/<variant>/``, and ``VIEWS_RESULTS`` points it at any
other routed folder. ``make multihost-views`` builds the revision's views into ``build/views/multihost/``. The openroad
sessions run through the flow's ``run`` target with the project's ``scripts/views.tcl``, each in a work folder of its
own under the views folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - Rests on
   * - layout
     - ``kittiwake.gds``
     - copy of the flow's ``6_final.gds``
     - The 13 SRAM and register-file cells are empty, because the kit has no layout for them, so their layouts must be
       merged at the chip level.
   * - netlist
     - ``kittiwake.v``
     - ``write_verilog`` on the final database, without physical-only cells
     - Scan is stitched, and ``kittiwake_scan_chains.txt`` gives each chain's flops in shift order.
   * - netlist with supplies
     - ``kittiwake_pg.v``
     - ``write_verilog -include_pwr_gnd``, without fill cells
     - Tap cells are kept, since they join the rails.
   * - abstract
     - ``kittiwake.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - VDD and VSS are the M7 straps, 40 of each in both revisions. M1 to M7 are obstructed over the whole outline, so
       the chip routes over the block on M8 and M9 only and reaches the supply pins by vias from M8.
   * - constraints
     - ``kittiwake_func.sdc``, ``kittiwake_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` sourced on the final database with its SPEF at both
       corners, clocks propagated, then ``write_sdc``
     - The port delays refer to the clock pin of one register inside the block, the one nearest the mean clock arrival
       at both corners. The files therefore fit this netlist only.
   * - timing model
     - ``kittiwake_slow.lib``, ``kittiwake_fast.lib``, and for min analysis ``kittiwake_slow_early.lib``,
       ``kittiwake_fast_early.lib``
     - ``write_timing_model`` in functional mode, one openroad session a corner, with derated copies of that corner's
       Liberty and of the SPEF loaded, then VDD and VSS rewritten as pg_pins; the early copy and the resets' setup
       arcs by ``scripts/early_model.py``, from arrivals and slack measured in a session of their own
     - Slow is the kit's WC set (SS, 0.63 V, 100 C) and fast its BC set (FF, 0.77 V, 0 C). The SRAM and register-file
       views are typical only at both corners, so every arc that passes a macro is an estimate. The chip reads a
       corner's model with ``read_liberty -max`` and its early copy with ``read_liberty -min``. See Timing models
       below.
   * - parasitics
     - ``kittiwake_slow.spef``, ``kittiwake_fast.spef``
     - copies of the flow's ``6_final.spef``
     - The platform has one set of extraction rules, so both corners share one extraction and the two files are the
       same.
   * - pin order
     - ``kittiwake_pins.csv``
     - ``scripts/pin_positions.tcl`` reading the final database
     - The same format as ``doc/kittiwake_pins.csv``, which ``make pin-check`` compares against.

A README in the views folder names the results folder that the views came from.

Timing models
~~~~~~~~~~~~~

The models are written one corner at a time, because with both corners loaded the fast model takes the slow corner's
clock-to-output and would hide hold misses at the top. Their SDC is a run-time copy of the functional mode without
``set_driving_cell``, since ``write_timing_model`` adds the clock port's driver to every arc. The source latency is set
to zero, so the ``min_clock_tree_path`` and ``max_clock_tree_path`` values of ``core_clk`` and ``ring_clk`` are the
block's own insertion delay, and the top must balance its clock against them. ``write_timing_model`` lists the supply
ports as signal inputs, so ``scripts/views.tcl`` turns them into pg_pins at the corner's nominal voltage. The top then
has no VDD or VSS signal pin to connect.

``write_timing_model`` sets the SDC's derates aside while it measures, so a model written from the plain corner carries
no OCV. The model's session therefore reads two copies of the corner's Liberty and of the SPEF, written by
``scripts/derate_views.py`` from the derates in the SDC. The late copy, read for max analysis, has every cell delay
table scaled by 1.05 (1.10 on the SRAM and register-file views) and every SPEF resistance by 1.05. The early copy,
read for min analysis, has 0.95 and 0.90. A setup arc then takes a late data path against an early clock, and a hold
arc the reverse, as the block's own timing does. The top must not derate the ``kittiwake`` cell again.

.. list-table:: Clock-tree path of the models, min to max over rise and fall (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Base, run base-17
     - Revision, run multihost-6
   * - ``core_clk``
     - slow
     - 171.3 to 311.4
     - 152.0 to 285.3
   * - ``core_clk``
     - fast
     - 119.2 to 211.7
     - 106.3 to 192.9
   * - ``ring_clk``
     - slow
     - 72.9 to 96.2
     - 74.7 to 109.3
   * - ``ring_clk``
     - fast
     - 48.2 to 62.6
     - 49.0 to 74.5

The paths span the early and the late copy, so they are wider than the insertion delay of the clock report.

``write_timing_model`` gives each clock-to-output arc the latest arrival at the output, and a top that reads that model
alone uses it for hold as well. In the block the earliest arrival at an output comes much sooner wherever its quickest
path is shorter than its slowest: with the model alone, the top saw ``rdr_valid`` 300.9 ps later than the block
launches it at the earliest (run base-15's views, slow corner). Before the model's session, a session on the plain
corner therefore measures, for each output, clock and edge, the latest and the earliest arrival as sign-off times the
block (the corner's Liberty and SPEF, with the SDC's derates and its load on the port), and ``scripts/early_model.py``
writes the early copy, ``kittiwake_<corner>_early.lib``: the model with each clock-to-output delay table moved so that
at the SDC's load, plus the pin's own capacitance in the model, it gives the earliest arrival. The table keeps its
slope over load, and all else is unchanged. The script fails on an output arc that it cannot move, such as a
combinational one, and on a measured arrival that no arc takes. The chip reads the early copy with ``read_liberty
-min``; its hold checks are the model's own, which come from the min analysis already.

The resets are bounded by ``set_max_delay -ignore_clock_latency``. ``write_timing_model`` turns that bound into a setup
arc that counts the block's insertion delay, which the bound leaves out, so the model alone gave ``core_rst_n`` 249.4 ps
of slack that the block does not have at the slow corner and 169.3 ps at the fast one (run base-17; 222.2 and 148.0 ps
in run multihost-6). The session that measures the output arrivals therefore also measures each input that the SDC
bounds this way, with its delay set to zero from its clock, and ``scripts/early_model.py`` sets its setup arc, in the
model and in the early copy, to the bound less that slack: 39.2 ps rising and 36.3 ps falling for ``core_rst_n`` at the
slow corner in base-17. The script fails on a bound that has no setup arc to set. The chip's reset paths into the block
are then timed as the block times them, from the clock pin without the block's insertion delay.

Shift mode has no model, so the top times shift with the netlist, the SPEF and ``kittiwake_shift.sdc``. In shift mode
OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the registers behind the gates
are untimed there. The sign-off command times them.

Read-back
~~~~~~~~~

``make views-check`` reads the views folder as ``make views`` left it and writes ``views_check.rpt`` into it.
``make multihost-views-check`` does the same for the revision, so after a rebuild of either revision
``make multihost-views multihost-views-check`` gives its new figures. The check builds nothing else. It reads the
views as the chip team will.

* The abstract and each corner's model with its early copy (``read_liberty -max`` and ``-min``) are linked in a small
  top with one ``kittiwake`` instance, with the platform's tech, cell and macro LEFs, one session a corner. Every pin
  must resolve, the LEF and the Liberty must hold the same pins with the same directions and the same supply pins, the
  early copy the same pins as the model, each clock must have both clock-tree paths, and a path from ``core_clk``
  through ``rdr_valid`` and one into ``obs_valid`` must be timed.
* The LEF pins must match ``doc/kittiwake_pins.csv`` in name, direction, edge, layer, position and order.
* Each mode's SDC is read against ``kittiwake.v`` with the cell and macro Liberty. Every query must match, no
  "not found" warning may appear, both clocks must be defined on their ports, and every other port must have a delay.
* Each corner's SPEF is read against ``kittiwake.v``. Every name must match a net or pin, and every net with a load
  must be annotated. Drivers on nets without a load, or on no net, are only counted.
* At each corner, the port timing through the models at the top is compared with the block's own, interface by
  interface. Both sides use the functional SDC's clocks, uncertainty, drivers, loads and exceptions, with every port
  delay set to zero from its own clock, and the block keeps its derates and its SPEF. A port fails when the models
  give it more than 5 ps of slack that the block does not have, which leaves room for the model's scalar checks and
  load tables only.

The views of the current RTL, from the routed databases of runs base-20 and multihost-8, pass the read-back (``make
views-check`` and ``make multihost-views-check``). At the slow corner every input is within 4.7 ps of the block's own
timing (``scan_in[7]`` setup, base-20; 4.4 ps at ``scan_in[7]`` in multihost-8), the observation inputs within 1.0 ps
and the resets within 3.1 ps. Every output is pessimistic by 8.4 to 11.0 ps for the latest arrival and 2.2 to 2.8 ps
for the earliest. The tables below are of the earlier views of runs base-17 and multihost-6 (the RTL of commit
f3f7bce).

``make test-views-check`` shows each part failing once on a bad input: a LEF pin moved, a model without ``cpl_error``, a
functional SDC without ``ring_clk``, a SPEF with a net removed and another renamed, a model whose ``rdr_valid`` arc is
150 ps early, an early copy whose ``rdr_valid`` arc is 150 ps late, and, given to ``scripts/early_model.py``, arrivals
without ``rdr_valid``, a bound on the output ``obs_ready`` and a bound given on ``core_rst_n``'s falling edge as
untimed. It passed on run base-17's views at commit f2d49cd, before the last case was added.

.. list-table:: Read-back results
   :header-rows: 1

   * - Check
     - Base, run base-17 (``6_final.odb`` 9c3cbaa3fb7a)
     - Revision, run multihost-6 (``6_final.odb`` 113bec9d6aef)
   * - Pins against ``doc/kittiwake_pins.csv``
     - pass, 266 pins
     - pass, 266 pins
   * - LEF and the models in a top, slow and fast
     - pass, 266 signal pins and VDD, VSS
     - pass, 266 signal pins and VDD, VSS
   * - Functional and shift SDC on ``kittiwake.v``
     - pass, 830 commands each
     - pass, 830 commands each
   * - SPEF on ``kittiwake.v``, both corners
     - pass, 58,095 nets, drivers not annotated: 111 without a load and 898 on no net
     - pass, 65,111 nets, drivers not annotated: 81 without a load and 1,036 on no net
   * - Slow models against the block
     - fail at ``scan_in`` setup only (8 of 9 ports, most 14.0 ps at ``scan_in[7]``)
     - pass
   * - Fast models against the block
     - pass
     - pass

The drivers on no net are exactly the clock tree's dummy loads (``clkload`` cells), whose outputs are left open.
Unused macro outputs are among the drivers without a load. Run base-17's database is the same file as those of
runs base-14 and base-15.

.. list-table:: Models minus block, in slack at the worst port (ps, base-17 / multihost-6, positive is optimism)
   :header-rows: 1

   * - Interface
     - Corner
     - Input setup
     - Input hold
     - Output, latest
     - Output, earliest
   * - Observation
     - slow
     - +3.6 ``obs_addr[0]`` / +3.8 ``obs_addr[3]``
     - +2.4 ``obs_addr[23]`` / +2.6 ``obs_addr[21]``
     - -8.8 ``obs_ready`` / -10.4 ``obs_ready``
     - -2.3 ``obs_ready`` / -2.2 ``obs_ready``
   * - Redirect
     - slow
     - no input
     - no input
     - -10.9 ``rdr_hit`` / -10.7 ``rdr_hit``
     - -2.4 ``rdr_hit`` / -2.3 ``rdr_slot[1]``
   * - Command
     - slow
     - +1.3 ``cmd_ready`` / +1.1 ``cmd_ready``
     - +1.8 ``cmd_ready`` / +2.4 ``cmd_ready``
     - -10.6 ``cmd_addr[1]`` / -11.3 ``cmd_slot[5]``
     - -2.4 ``cmd_addr[5]`` / -2.3 ``cmd_addr[2]``
   * - Completion
     - slow
     - +1.1 ``cpl_error`` / +1.1 ``cpl_valid``
     - +2.2 ``cpl_id[0]`` / +2.0 ``cpl_error``
     - -9.6 ``cpl_ready`` / -9.8 ``cpl_ready``
     - -2.3 ``cpl_ready`` / -2.2 ``cpl_ready``
   * - Ring in
     - slow
     - +3.0 ``ring_in_valid`` / +2.6 ``ring_in_valid``
     - +2.6 ``ring_in_data[35]`` / +2.9 ``ring_in_data[47]``
     - -7.8 ``ring_in_ready`` / -7.1 ``ring_in_ready``
     - -2.6 ``ring_in_ready`` / -2.6 ``ring_in_ready``
   * - Ring out
     - slow
     - +0.2 ``ring_out_ready`` / +0.7 ``ring_out_ready``
     - +1.2 ``ring_out_ready`` / +1.2 ``ring_out_ready``
     - -10.7 ``ring_out_data[47]`` / -10.7 ``ring_out_data[43]``
     - -2.7 ``ring_out_data[22]`` / -2.7 ``ring_out_data[8]``
   * - Scan
     - slow
     - +14.0 ``scan_in[7]`` / +4.6 ``scan_in[7]``
     - -6.9 ``scan_in[7]`` / -3.4 ``scan_in[8]``
     - -9.8 ``scan_out[7]`` / -9.8 ``scan_out[3]``
     - -2.7 ``scan_out[8]`` / -2.7 ``scan_out[8]``
   * - Resets
     - slow
     - +3.5 ``core_rst_n`` / +3.1 ``core_rst_n``
     - untimed / untimed
     - no output
     - no output
   * - Observation
     - fast
     - +1.3 ``obs_addr[3]`` / +1.3 ``obs_addr[10]``
     - +0.6 ``obs_addr[27]`` / +0.9 ``obs_valid``
     - -4.8 ``obs_ready`` / -6.3 ``obs_ready``
     - -0.9 ``obs_ready`` / -0.8 ``obs_ready``
   * - Redirect
     - fast
     - no input
     - no input
     - -5.3 ``rdr_hit`` / -5.3 ``rdr_slot[10]``
     - -0.9 ``rdr_hit`` / -0.9 ``rdr_hit``
   * - Command
     - fast
     - -0.3 ``cmd_ready`` / +0.1 ``cmd_ready``
     - +0.1 ``cmd_ready`` / +0.8 ``cmd_ready``
     - -5.2 ``cmd_addr[26]`` / -5.8 ``cmd_valid``
     - -0.9 ``cmd_addr[0]`` / -0.9 ``cmd_addr[1]``
   * - Completion
     - fast
     - +0.8 ``cpl_error`` / +0.9 ``cpl_valid``
     - +0.5 ``cpl_id[0]`` / +0.6 ``cpl_id[3]``
     - -5.1 ``cpl_ready`` / -5.8 ``cpl_ready``
     - -0.9 ``cpl_ready`` / -0.8 ``cpl_ready``
   * - Ring in
     - fast
     - +1.5 ``ring_in_data[0]`` / +0.6 ``ring_in_data[2]``
     - +0.8 ``ring_in_data[38]`` / +0.9 ``ring_in_data[1]``
     - -4.5 ``ring_in_ready`` / -4.2 ``ring_in_ready``
     - -1.0 ``ring_in_ready`` / -1.1 ``ring_in_ready``
   * - Ring out
     - fast
     - +1.0 ``ring_out_ready`` / +1.1 ``ring_out_ready``
     - +0.6 ``ring_out_ready`` / +0.5 ``ring_out_ready``
     - -5.0 ``ring_out_data[44]`` / -5.0 ``ring_out_data[36]``
     - -1.1 ``ring_out_data[0]`` / -1.1 ``ring_out_data[30]``
   * - Scan
     - fast
     - +3.0 ``scan_in[7]`` / +1.3 ``scan_in[5]``
     - -2.8 ``scan_in[8]`` / -1.6 ``scan_in[8]``
     - -5.0 ``scan_out[1]`` / -6.3 ``scan_out[1]``
     - -1.1 ``scan_out[8]`` / -1.1 ``scan_out[8]``
   * - Resets
     - fast
     - +1.4 ``core_rst_n`` / +1.3 ``core_rst_n``
     - untimed / untimed
     - no output
     - no output

Every output is now pessimistic at both corners, by up to 11.3 ps for the latest arrival and 2.7 ps for the earliest.
The model's own tables lie 10.9 to 15.7 ps after the block's latest arrival at the slow corner and 5.8 to 7.2 ps at the
fast one (base-17, as ``scripts/early_model.py`` reports them; 10.9 to 16.3 and 5.6 to 8.0 ps in multihost-6). The cause
inside ``write_timing_model`` has not been traced, and the model is left as written, since the error is on the safe
side. Before the early copy, the top read every output's earliest arrival from the latest arc, up to 300.9 ps late at
the slow corner (``rdr_valid``, base-15's views; 260.7 ps at ``obs_ready`` in the views of the revision's run
multihost-5).

In base-17's views the base's scan inputs were the exception: at the slow corner 8 of 9 were more than 5 ps optimistic
in setup, up to 14.0 ps at ``scan_in[7]``. ``write_timing_model`` writes each input check as a single figure, measured
without the SDC's driving cell, so at the input's ideal transition. In the block's own timing the driving cell gave the
unbuffered ``scan_in[7]`` a transition of 64.8 ps rising, and reached its first flop 43.9 ps later than without it,
while the top adds only the driving cell's own delay into the model's pin. The same held for ``obs_addr[1]`` in
multihost-7's views (5.4 ps), behind a hold buffer 15 um from its pin. Every input now has its own buffer at its pin,
with no repair buffer on the port wire, so the driving cell sees one small gate on a short wire and the model's single
figure holds within 5 ps. Measuring the model at the driving cell's transitions instead (a trial on base-17's database,
not kept) made input setup 3 to 9 ps pessimistic but input hold up to 9.4 ps optimistic on every interface, so the
models stay as written.

The fast models are compared since commit a25cc99; the GDS, ``kittiwake_pg.v`` and the scan-chain file are not read
back.
