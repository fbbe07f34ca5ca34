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
by a two-stage synchronizer. A core reset of one core cycle has the full effect. After a ring reset the core runs on
the ring registers' reset values, so firmware must write the configuration again.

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
other routed folder. The openroad sessions run through the flow's ``run`` target with the project's
``scripts/views.tcl``, each in a work folder of its own under the views folder.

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
     - VDD and VSS are the M7 straps (40 of each in run base-13's views; the revision's grid comes from the same scripts). M1 to M7 are obstructed over the whole outline, so the chip
       routes over the block on M8 and M9 only and reaches the supply pins by vias from M8.
   * - constraints
     - ``kittiwake_func.sdc``, ``kittiwake_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` sourced on the final database with its SPEF at both
       corners, clocks propagated, then ``write_sdc``
     - The port delays refer to the clock pin of one register inside the block, the one nearest the mean clock arrival
       at both corners. The files therefore fit this netlist only.
   * - timing model
     - ``kittiwake_slow.lib``, ``kittiwake_fast.lib``
     - ``write_timing_model`` in functional mode, one openroad session a corner, with only that corner's Liberty and
       the SPEF loaded
     - Slow is the kit's WC set (SS, 0.63 V, 100 C) and fast its BC set (FF, 0.77 V, 0 C). The SRAM and register-file
       views are typical only at both corners, so every arc that passes a macro is an estimate.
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
block's own insertion delay, and the top must balance its clock against them.

Note that the models include the block's own derates (5% on cells and nets, 10% on the macros). The top must not
derate the ``kittiwake`` cell again. Shift mode has no model, so the top times shift with the netlist, the SPEF and
``kittiwake_shift.sdc``.

On the views of run base-11 the two models differ as they should:

.. list-table::
   :header-rows: 1

   * - Arc (5.76 fF load)
     - Slow (ps)
     - Fast (ps)
   * - ``core_clk`` to ``rdr_valid``, rise / fall
     - 556.1 / 570.7
     - 337.3 / 337.8
   * - ``core_clk`` insertion, min / max
     - 159.2 / 303.4
     - 112.8 / 211.5
   * - ``obs_valid`` setup / hold, rise
     - 178.4 / 98.9
     - 56.9 / 89.2

The views of run base-13 give ``core_clk``'s clock-tree path from 180.5 ps (minimum, rise) to 295.8 ps (maximum,
fall) at the slow corner and from 125.5 ps to 200.9 ps at the fast corner, and ``ring_clk``'s from 76.8 ps to 91.5 ps
and from 50.7 ps to 59.5 ps.

Reading both mode files back onto the final database gave no error. In shift mode 4,626 endpoints are unconstrained,
as with ``constraints/shift.sdc`` itself, because OpenSTA passes no clock edge through a clock gate whose test enable
is held at 1. The sign-off command times those registers.
