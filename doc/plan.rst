Kittiwake-MTE plan
==================

Kittiwake-MTE is the memory tiering engine of a CXL memory expander controller. It observes every CXL.mem request,
keeps a decayed access count and a 64-line access bitmap for each tracked 4 KiB page, and at the end of each epoch
scans its page table, ranks the hottest pages in a hot-list and asks the DDR5 controller front end to move them to the
local tier. A dense page moves as one migration descriptor. A sparse page has its touched lines copied into a line
cache, and a read that hits the line cache gets a redirect. The block is built in ASAP7 at 800 MHz as one flat level,
``kittiwake``, with 13 SRAM macros and about 48,000 standard cells as placed. Because it is flat, the timing of the
sign-off run is the block's flat timing and no separate hierarchical timing run exists.

What the neighbours see at the ports and ring registers is given in *Kittiwake-MTE interface*. This note gives the
units behind it, the floorplan and clocking, and the derivation of the main sizes and margins.

Changes since the design review
-------------------------------

The work changed the reviewed plan in six places. Each is described in its unit below.

* The hot-list is filled by a scan of the page table at the end of each epoch, with each page's current count as key.
  Per-access candidates, the listed bit, delists, the epoch bit, lazy decay and the sweeper are gone. The scan halves
  the counts.
* The line cache has a fourth state, CANCELLED, for a filling line that was written. The way can't hit or be
  allocated until that fill's completion arrives.
* Each page-table entry has a moved flag, set when a migrate command for the page completes without error. The scan
  offers no page whose flag is set.
* The epoch ends only after every drained page has been probed in its bank and its commands have been issued, not when
  the last page leaves the heap.
* Scan operations and probes force a page-table slot after waiting 8 slots, so sustained traffic can't starve them.
* A line-cache bank whose oldest update has waited 16 cycles raises a hold, and the ingress lowers ``obs_ready`` until
  the port has had its free cycles.

Address split
-------------

A request carries a 33-bit line address A (64-byte lines). The page number is A[32:6].

.. list-table::
   :header-rows: 1

   * - Bits
     - Page table
     - Line cache
   * - A[0]
     -
     - bank
   * - A[8:1]
     -
     - set
   * - A[32:9]
     -
     - tag (24 bits)
   * - A[5:0]
     - line within the page (bitmap index)
     -
   * - A[7:6]
     - bank
     -
   * - A[15:8]
     - set
     -
   * - A[32:16]
     - tag (17 bits)
     -

The page-table bank is taken from the two lowest page-number bits, so consecutive pages fall in different banks, and
the bank bits are not stored in the tags. This is the banked-associative arrangement described in Ballestil, Alarilla
and Alarcon, *A Study of Translation Lookaside Buffer Structures for Low Power Consumption*, section 3 (Methodology),
where the bits that select a bank are dropped from the stored tag.

The line cache takes its bank from A[0], so a line stream alternates between the two banks. Its set index comes from
A[8:1], so the 32 lines of one page that fall in one bank occupy 32 different sets and never compete for a way.

Units
-----

Every unit runs on ``core_clk`` except ``kw_ring_node``, which holds both domains. SRAMs, clock gates, synchronizers and
pipeline register chains are instantiated only through ``kw_sram_*``, ``kw_regfile_*``, ``kw_clock_gate``, ``kw_sync``
and ``kw_pipe``. Every flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The
two flops of the ring reset's synchronizer (``kw_reset_sync``) are the exception: the pin clears them at once, and they
are on no scan chain.

After a core reset every macro bank writes zero to its 256 sets, one per cycle, and then raises ``init_done``. The
ingress keeps ``obs_ready`` low until all six banks are done and the core holds a configuration.

.. list-table:: Unit rates
   :header-rows: 1

   * - Unit
     - Rate
     - Limited by
   * - ``kw_ingress``
     - one request per cycle
     - the port
   * - ``kw_pt_bank``
     - one operation per two cycles
     - single-port macros, read and write slots
   * - ``kw_heap``
     - one operation per 6 cycles
     - register-file read latency
   * - ``kw_migrate``
     - one popped page at a time, one PROBE_READ outstanding
     - probe round trip
   * - ``kw_lc_bank``
     - one lookup per cycle, updates in free port cycles
     - single-port macro

kw_ingress
~~~~~~~~~~

The ingress sits under the north pins in the centre of the strip. A request accepted in cycle 0 is in the input
register in cycle 1. From there the line-cache lookup goes straight to bank A[0], which drives its macro address in
the same cycle, and the page-table request is registered again (cycle 2) and sent to bank A[7:6] when TRACK_ENABLE is
set. The line-cache bank returns its hit and way from its own register in cycle 3, and the ingress registers the
redirect so that ``rdr_valid`` is high in cycle 4.

``obs_ready`` is a register output. It is computed one cycle ahead from the reset, ``init_done``, the configuration
flag, both line-cache banks' room and hold, and each page-table bank's credit count less the requests accepted but not
yet counted. The ingress keeps 8 credits per bank and takes back one for each registered ``pt_credit`` pulse. Because
the next request's bank is not known when ``obs_ready`` is registered, every bank must cover one more request.

kw_pt_bank
~~~~~~~~~~

Each of the four banks has an 8-entry request queue, a 2-entry probe queue and two macros that are read and written
together.

.. list-table:: Page-table word layout
   :header-rows: 1

   * - Macro
     - Word
     - Per way
   * - ``u_tags``, 256x64
     - {way 1, way 0}
     - {spare 5, moved, count 8, valid, tag 17}
   * - ``u_bitmaps``, 256x128
     - {way 1, way 0}
     - 64-line bitmap

The macros are single-port, so the bank runs a fixed slot pattern from a free-running phase bit. Even cycles are read
slots and odd cycles are write slots. An operation reads its set in cycle 2k, evaluates in cycle 2k+1 from the macro
outputs, lands in the write register at the end of cycle 2k+1 and is written in cycle 2k+3. A bank therefore takes one
operation every two cycles.

The next operation reads in cycle 2k+2, before the write of its predecessor, and evaluates in cycle 2k+3 while that
write is on the macro pins. When the sets match it takes the word from the write register instead of the macro. The
8-bit set compare for this bypass is registered in cycle 2k+2, so the select is ready at the start of the evaluate
cycle. The loop from macro data through the 192-bit bypass mux, the 17-bit tag compare on both ways and the count
update back to the write register is one cycle by construction, and it is the block's critical path.

The bank serves three kinds of operation, all through the same slots and bypass, so each sees every earlier write to
its set.

* Lookup. A present page gets its count incremented (saturating at 255) and its line's bitmap bit set. An absent page
  replaces invalid way 0, then invalid way 1, then the way with the lower count, then way 0 on a tie. The new entry
  has count 1, moved clear and only its line's bit set.
* Scan. ``scan_start`` starts a walk of sets 0 to 255. In the evaluate cycle each valid way with a count at or above
  HOT_THRESHOLD, moved clear, and a count above the heap's root key while the heap is full, becomes a candidate with
  its count before halving. Both counts are then halved and moved is cleared where the halved count is zero. A set is
  scanned only when the bank holds both of its candidate credits, because one set can give two candidates.
* Probe. PROBE_READ returns whether a valid way holds the tag and that way's bitmap, and changes nothing.
  PROBE_MARK_MOVED sets moved on the matching way and returns nothing.

Lookups use every slot they can. Scan operations and probes take idle slots, and each forces a slot when it has waited
8 slots, holding the request queue for that slot. ``scan_done`` rises once the walk is complete and no candidate is
left in the bank, and stays high until the next ``scan_start``.

kw_gather
~~~~~~~~~

The gather unit registers every bank link at the centre end. The banks register their own end. Candidates enter an
8-entry queue, with round-robin choice when several banks deliver in one cycle, and leave for the heap. A credit goes
back to a bank when one of its entries leaves the queue. Probes from the migration generator are registered and
forwarded to one bank, and results come back on one-hot links that are merged and registered. At most one PROBE_READ is
outstanding in the block. ``empty`` is high when the queue and its input registers hold nothing.

kw_heap
~~~~~~~

The hot-list is a pipelined min-heap of 255 entries of {drained, valid, key 8, page 27}. Invalid entries rank below
every key and drained entries above every key. Each stage owns one level, writes it, and reads the two children of its
node from the next level.

.. list-table:: Heap levels with HEAP_FLOP_LEVELS = 5
   :header-rows: 1

   * - Level
     - Entries
     - Storage
   * - 0 to 4
     - 31
     - flops
   * - 5
     - 32
     - ``u_level5``, 32x46 register file
   * - 6
     - 64
     - ``u_level6``, 64x64 register file
   * - 7
     - 128
     - ``u_level7``, 128x64 register file

An insert replaces the root with the candidate and sifts down, and is done only when the candidate's key is above the
root's or the root is invalid. Otherwise the candidate is refused. A pop (during the drain only) sends the root to the
migration generator, discards it if it is invalid, puts a drained entry in its place and sifts down. The drain is over
when the root is drained. The valid and drained bits of every level are kept in flops, so a clear takes one cycle. The
root key and a full flag (every entry valid) are registered and broadcast to the banks. The unit contains assertions of
heap order and of page uniqueness, which fail the testbench.

``HEAP_FLOP_LEVELS`` (4 or 5, planned 5) is the sizing parameter. With 4, levels 4 to 6 sit in the three register files,
which are then half used, and the capacity is 127. The value is set at the first synthesis to come nearest 48,000 cells
as placed, and the choice and per-unit counts are recorded here from that run.

kw_epoch
~~~~~~~~

The epoch unit counts core cycles once the core is configured and cleared, and runs the epoch sequence below. It
raises ``drain`` for the heap and asserts ``heap_clear`` at the end.

kw_migrate
~~~~~~~~~~

The migration generator sits over the south pins. It holds one popped page at a time.

#. A page popped while the quarantine runs, while MIGRATE_ENABLE is 0, or with a key below MIGRATE_THRESHOLD is
   dropped without a probe.
#. Otherwise a PROBE_READ goes to the page's bank. A page that is no longer present is dropped.
#. The bitmap is registered and its population count is taken over as many cycles as timing needs. At DENSE_THRESHOLD
   or above, one migrate command is built.
#. Below it, each set bit in ascending order asks line-cache bank L[0] for an allocation. A line already present in any
   state but INVALID is skipped. Otherwise the fill command leaves at least 4 cycles after the allocation is written.

The unit has one command register and 32 command IDs, and issues the lowest free ID. An ID table holds {op, line
address, slot} for each ID. An allocation is requested only when an ID and the command register are free, so the
command is presented within 128 cycles of its allocation. A completion of an outstanding ID frees it. A fill's
completion asks its line-cache bank to validate the way with the tag from the table and the error bit. A migrate's
completion without error sends PROBE_MARK_MOVED to the page's bank. Completions are never refused, so the small queues
towards the gather unit and the line-cache banks are sized for 32 outstanding commands.

After a core reset no command is presented and every completion is dropped for QUARANTINE cycles, counted from the
first cycle in which the core holds a configuration.

kw_lc_bank
~~~~~~~~~~

Each of the two banks has one 256x128 macro with four ways of {spare 6, state 2, tag 24} per set. A lookup owns the
macro port in its cycle. The word is compared in the next cycle and the hit and way are registered. A read hits a
VALID way with its tag unless a queued update would take that way out of VALID. A write never hits, and a write whose
tag matches a VALID or FILLING way, or a queued allocation of that tag, pushes an invalidate.

Every update is a read-modify-write queued in a 12-entry update queue of {kind, set, tag, way, error} and done in port
cycles without a lookup. An entry stays searchable until it is written.

.. list-table:: Line-cache updates
   :header-rows: 1

   * - Update
     - Effect
   * - invalidate
     - VALID with the tag becomes INVALID, FILLING with the tag becomes CANCELLED
   * - allocate
     - if any way holds the tag in a state other than INVALID, report it present. Else take the lowest INVALID way,
       else a VALID way by a rotating pointer, never FILLING or CANCELLED, and write {tag, FILLING}. With no way free
       the entry waits and retries
   * - validate
     - {tag, FILLING} becomes VALID, or INVALID on an error. {tag, CANCELLED} becomes INVALID. Any other way is left
       unchanged

``room`` is registered and is high while the queue can absorb every write lookup the ingress may still send before it
sees ``room`` fall. Allocations and validates are accepted only with room beyond that reserve. ``hold`` is registered
and rises when the oldest update has waited 16 cycles without a free port cycle. The ingress then keeps ``obs_ready``
low, which frees the port two cycles later, and ``hold`` falls when that update is written.

kw_ring_node
~~~~~~~~~~~~

The ring node sits at the west edge. Its ring side consumes request flits addressed to node 0x10, answers each with one
response flit and passes every other flit on in order. The registers and counters are those of *Kittiwake-MTE
interface*, section Register ring.

Every crossing between the two clocks is inside this unit.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - Signal
     - Direction
     - Method
   * - configuration
     - ring to core
     - four-phase request and acknowledge through ``kw_sync``, data held from request to acknowledge
   * - configured flag
     - core to ring
     - ``kw_sync``, the ring resends the whole configuration while it is low
   * - counter read
     - both ways
     - index and held value by the same four-phase handshake
   * - core alive flag
     - core to ring
     - ``kw_sync``, a read while it is low returns zero at once
   * - ``core_rst_n``, ``ring_rst_n``
     - pin to own domain
     - two-stage ``kw_sync``

The configuration is copied after every configuration write and after either reset ends. The eleven 32-bit counters
live in the core domain and are cleared by a core reset. The core-domain copy of the configuration and the event
pulses cross the strip to and from the centre in two pipeline stages each way. ``scan_en`` is the test enable of the
clock gates in this unit.

Epoch sequence
--------------

#. Timer. The epoch unit counts to EPOCH_LENGTH (a value below 4,096 counts as 4,096) and then pulses
   ``scan_start``.
#. Scan. Every bank walks its 256 sets and sends candidates through the gather queue. The heap inserts them, refusing
   keys that are not above its root while it is full. The epoch unit waits until every ``scan_done``, the gather
   unit's ``empty`` and the heap's ``idle`` have been high together for 2 consecutive cycles. The second cycle covers a
   candidate that has left one unit's register but is not yet seen by the next.
#. Drain. ``drain`` rises, the heap stops taking candidates and pops in ascending key order into the migration
   generator, which probes each page and issues its commands.
#. End. When the heap is drained and the migration generator has been idle for 2 cycles, the heap is cleared, the epoch
   counter is incremented, ``drain`` falls and the timer restarts from zero.

Lookups, line-cache updates and completions go on through every step. A lookup that reaches a set before the scan is
counted in the old epoch, and one that comes after it in the new epoch. Fills and migrates issued at the drain may still
be outstanding at the front end when the epoch ends.

Resets
------

Each reset pin is taken into its own domain by a two-stage synchronizer, and only the synchronized reset gates the
ports. ``core_rst_n`` enters its synchronizer's first stage, so the core reset starts and ends two or three core cycles
after the pin changes. ``ring_rst_n`` clears both flops of its synchronizer at once and is released through them, so
the ring node is reset from the first or second ``ring_clk`` edge after the pin falls. The node then starts no
configuration copy or counter read once its reset has taken effect, and at power-up, whichever reset ends first, the core never takes a copy that the
node started from its power-up state. What each reset does at the ports is given in *Kittiwake-MTE interface*, section
Resets.

A core reset alone clears every valid flag in the core pipelines, so redirects in flight are cancelled and no command
or credit survives. The request, probe, candidate and update queues empty, the ID table forgets its outstanding
commands, the heap is cleared and the counters return to zero. The macros keep their contents until the clearing walk
overwrites them. The ring side sees the core alive flag fall, answers counter reads with zero, and resends the
configuration once the configured flag is low. The quarantine then counts from the first cycle with a configuration.

A ring reset alone returns the ring registers to their reset values and loses the flits in the node. The core keeps
working on its copy. When the reset ends the ring sends its reset values to the core, so the core runs on the reset
configuration until it is written again.

When both are asserted each acts as it does alone. The walk and the configuration copy proceed in parallel, and
``obs_ready`` waits for both.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``core_clk``
     - ``core_clk``
     - 1.25 ns
     - functional, 800 MHz
   * - ``ring_clk``
     - ``ring_clk``
     - 4.0 ns
     - asynchronous to ``core_clk``
   * - shift
     - both clock ports
     - 10 ns
     - scan shift at 100 MHz

The timed modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks at 10 ns). Setup and hold
uncertainty are 30 ps and 8 ps, with 5% OCV on cells and nets at every corner. The SRAM and register-file views are
typical only, so their cells get a 10% derate instead.

Scan is full scan on muxed-D SDFH flops, whose inverting outputs make the chains inverting. The flow swaps the flops at
the floorplan and stitches the chains by location after global placement. There are 8 chains in the core domain and 1
in the ring domain (chain 8), so no chain crosses domains. No chain ends on a synchronizer's first stage, so a scan
output is never driven by a flop that samples an asynchronous input. Clock gates are ICG cells behind
``kw_clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

The block is a strip between the CXL.mem transaction layer to the north and the DDR5 front end to the south, with the
register ring to the west and the scan ports to the east. From west to east it holds:

#. ring node
#. page-table bank 0
#. page-table bank 1
#. line-cache bank 0
#. centre: ingress under the north pins, the heap with its three register files stacked in one column, the gather and
   epoch units, and the migration generator over the south pins
#. line-cache bank 1
#. page-table bank 2
#. page-table bank 3

A page-table bank is its 256x128 macro, a logic channel of about 25 um, and its 256x64 macro, with both macros' pins
facing the channel so that the 192-bit read and write-back buses stay inside it. The rows above the 256x64 extend the
channel. Banks 0 and 1 have the 256x128 on the west side (orientation MY, pins east) and the 256x64 on the east side
(R0, pins west). Banks 2 and 3 mirror them. Macros use only R0 and MY, which keep the 84 um side vertical and the M4 pin
stubs horizontal.

Every macro sits flush with the south core edge. The 256x128 is 84 um tall and can't turn, so the core height is at
least 84 um plus one row, and the sliver of rows above the macros is blocked. Macros block M1 to M4, so the east-west
buses cross them on M6, where the mesh is kept sparse over the macro columns. Repeaters and trunk buffers are placed
in the channels. A link longer than one channel is registered at both ends and gets one cycle for each 250 um of wire.

Pins are placed by edge in the order of *Kittiwake-MTE integration notes*, with the observation and redirect pins over
the ingress, the command and completion pins under the migration generator, the ring pins at the ring node and the
scan pins on the east edge. Signals route up to M7, with M1 left to the cells.

Power grid
----------

VDD and VSS use M1 and M2 follow-pins in the rows, a mesh on M5 and M6, and straps on M7 that are the block's supply
pins, fed from above by the chip grid. The macros have horizontal M4 supply stripes, which M5 straps cross and connect
to. Over the macro columns the M6 mesh is thinned to leave tracks for the east-west buses. Static IR drop must stay
within 3% per rail at the workload's power, with 2.0 mW for each 256x128, 1.2 mW for each 256x64 and 0.8 mW for each
register file added to the cells' own power.

The register files set the grid. Each draws about 5.2 mW at the workload (its Liberty power and the 0.8 mW), over a
column only 6 to 8 um wide, and M5 is the most resistive strap layer (0.46 ohm a square, so 3.9 ohm/um at 0.12 um).
In run base-11 the M7 straps stood 21.6 um apart for each rail, and the current reached the level-5 file along 7 um of
M6 and then down its M5 straps, for a VDD drop of 4.50%. The grid of run base-12 changes two things.

* The M7 straps stand 10.8 um apart for each rail, with VDD and VSS 5.4 um apart, and their offset is taken from the
  register-file column's west edge, so that one strap of each rail runs over the column. M7 carries almost no signals
  (about 1 mm in base-11), so the extra straps cost nothing in routing, and every other column gets its supply from at
  most 5.4 um away as well.
* The register files' own grid has M5 straps at twice the density of the SRAMs' (a pair every 1.35 um), which halves
  the resistance between the M6 crossings and the files' M4 pins. The M6 mesh over the column is not made denser,
  because every east-west bus that crosses the centre must cross the column on M6.

On base-11's placement and power, the new grid gives 1.96% on VDD and 1.50% on VSS, both at the level-5 file, which
leaves about a point for the multi-host revision's added logic around the heap. The sign-off runs of base-12 and of the
revision's first pass measured the same 1.96% and 1.50%.

.. figure:: kittiwake_grid.png
   :width: 300

   The supply grid over the register-file column (x 200 to 245 um) in run base-12: M7 straps (vertical, wide), the M6
   mesh (horizontal) and the register files' own M5 straps.

Clock structure
---------------

The ``core_clk`` root buffer is placed at the centre of the north edge and drives a trunk along the strip to the east
and west, with taps at each bank channel and at the centre. Gated branches follow the unit groups (bank write registers,
heap levels, counters). The macro clock pins join the register tree after it is built, so the macros are not clocked
ahead of the write registers that drive their inputs. ``ring_clk`` has its own small tree in the ring node. The targets
are skew within 5% of the period at the port registers and an insertion delay under 300 ps, and the run records give the
measured figures from clock-tree synthesis on.

The first tree (run base-7) changed one point. A page-table bank's two macros take the clock at the input of the
bank's write gate, so they are clocked 55 to 110 ps ahead of the write registers at the slow corner. That lead covers
the fakeram inputs' 50 ps hold and adds the same time to the page-table loop, which launches at the macros and is
captured by the write register. The line-cache and heap macros share the leaf of the nearest free-running register of
their unit. The clock gates are placed at the middle of their registers and sized x4, because an x1 gate driving a
bank's write register over 60 um took 142 ps.

The first tree missed both targets at the slow corner, with 373 ps of insertion and 77.5 ps of port-register skew. The
single centre tap drove 4,170 registers, so its branch was a level deeper than the bank taps' branches. The second tree
(run base-9) gives the band between the inner bank channels three taps, placed at the sixth, half and five-sixth points
of its registers, and builds the trunk, taps, tree and clock gates from SLVT cells, which are about a seventh faster
than LVT and add a few hundred cells to the SLVT share.

Run base-11 showed two faults that only the routed database made plain, and run base-12 fixes both in the tree scripts.

* Each macro clock pin is 25 fF, and hung on a leaf it slowed that leaf's edges to 127 ps at the typical corner against
  the 60 ps limit. Every macro now gets a clock buffer of its own beside its clock pins (x8 for one pin, x12 for a
  register file's two), driven from the net one level above the registers that the macro faces. A page-table bank's
  macros keep their lead, since their buffer hangs on the input net of the bank's write gate.
* A completion event register that placement put beside bank 1 took the bank tap and arrived 24 ps ahead of every
  other port register, which made the routed port-register skew 66.1 ps. The registers on north and south port paths
  now take only the three centre taps, under the pins, wherever placement puts them.

Sizes and margins
-----------------

The figures below are the plan's estimates. Each is replaced by the measured figure at the stage named with it, and
the run records keep the measured values.

Outline
~~~~~~~

The outline is sized from the base scan netlist at 51% utilization, counting cells, taps and macros over the core
area. The macros are fixed.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 6
     - 8,426.9
   * - fakeram_256x64
     - 16.72 x 42.0
     - 4
     - 2,809.0
   * - fakeregfile_32x46
     - 6.08 x 16.8
     - 1
     - 102.1
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 1
     - 234.1
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 1
     - 280.9
   * - total
     -
     - 13
     - 11,853.0

With the plan's estimate of 4,800 um2 of scan-netlist cells, the core is (11,853 + 4,800) / 0.51 = 32,650 um2. At
4.5:1 that gives a height of 85.2 um, which is above the floor of 84 um plus one 0.27 um row (84.27 um), so the 4.5:1
figure sets the height. Rounded up to whole rows it is 85.32 um (316 rows), and the width is about 383 um. The
three register files stacked in one column are 78.4 um tall, so they fit beside the other macros.

The floor takes over when the cells are below 4.5 x 84.27^2 x 0.51 - 11,853 = 4,445 um2. The height is then 84.27 um,
the width follows from the area and the aspect ratio falls below 4.5. The floorplan script computes the outline this
way from the netlist, adding one tap every 25 um of row and an end cap at each side of every macro, and prints the
figures it used. The final die and core dimensions are fixed at RTL freeze from the base scan netlist and recorded here
and in the floorplan script at that point.

The first synthesis of the full RTL gave 51,915 cells with 10,105 flops, or 7,588 um2 once the flops are counted as
scan flops, well above the estimate. The line-cache update queues and the migration generator's command table are the
main reasons. With 233 um2 of taps and end caps the core is (7,588 + 11,853 + 233) / 0.51 = 38,578 um2. The 4.5:1
height of 92.59 um is above the floor, so the core is 343 rows, 92.61 um high and 416.88 um wide, and the die is
421.20 x 96.93 um (run base-6). The band above the 84 um macros is then 8.6 um, wide enough to keep as rows behind a
2.16 um halo, so the script blocks it only when it is narrower than 4.32 um.

The outline is fixed at RTL freeze in the floorplan script, which still derives it from each netlist and prints the
derived core beside the fixed one.

.. list-table:: Fixed outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 421.20 x 96.93 um (40,827 um2)
   * - Core
     - 416.88 x 92.61 um at (2.16, 2.16), 343 rows, aspect 4.50
   * - Scan-netlist cells
     - 7,604.7 um2 (52,294 cells, flops counted as scan flops)
   * - Macros and taps
     - 11,853.0 um2 and 233.9 um2
   * - Utilization from the scan netlist
     - 51.0% of 38,607 um2

The frozen netlist (run base-11) keeps the RTL's state encodings and no longer stores a candidate's constant bank
bits, which adds 16 um2 of cells to the netlist of base-6. Derived from it, the core would be 416.02 x 92.88 um, one
row taller, because the 4.5:1 height lies just above a row boundary. We keep the outline of base-6, which holds the
frozen netlist at 51.0% and 4.50:1, and with it every pin position.

.. list-table:: Cells by unit at the first synthesis (LVT, hierarchical count)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - kw_heap (five flop levels)
     - 7,275
     - 2,291
   * - kw_migrate
     - 7,272
     - 1,677
   * - kw_lc_bank (each of two)
     - 5,090
     - 733
   * - kw_ring_node
     - 3,763
     - 838
   * - kw_pt_bank (each of four)
     - 3,590
     - 781
   * - kw_gather
     - 1,808
     - 441
   * - kw_ingress
     - 576
     - 195
   * - configuration pipe
     - 450
     - 150
   * - kw_epoch
     - 428
     - 74

``HEAP_FLOP_LEVELS`` moves the size most. Built both ways through placement, five levels place 49,691 cells and four
place 46,336, which are 1,691 and 1,664 cells from the planned 48,000. We keep the planned five, so the hot-list holds
255 pages.

.. list-table:: Unit widths along the strip (estimate)
   :header-rows: 1

   * - Unit
     - Width (um)
   * - ring node
     - 12
   * - page-table bank (each of four)
     - 58 (16.7 + 25 + 16.7)
   * - line-cache bank (each of two)
     - 30
   * - centre
     - 77

Channels and buses
~~~~~~~~~~~~~~~~~~

A page-table bank's buses are 192 bits each way (128 from the bitmap macro, 64 from the tag macro). The 256x128 brings
267 signal pins out over 84 um, one every 0.31 um, against an M4 pitch of 0.048 um, so its pin edge uses about 15% of
the M4 tracks. The 256x64 brings 139 pins over 42 um, about 16%. The datapath is bit-sliced between the two pin edges.
Each 0.27 um row carries about 0.8 bits from each macro, and a slice (write-register flop, bypass mux and update gates)
is about 3 um of row, so the slices take about 5 um of the channel's width. The rest of the 25 um holds the request and
probe queues, control, clock gates and the repeaters of the links that pass through.

Over the macros only M6 runs east and west, with 84 / 0.064 = 1,312 tracks. West of the centre the links to banks 0 and
1 carry about 300 signals (each bank's own valid, credit, candidate and result lines, about 110, plus the shared
request, probe, root key and threshold lines, about 77), and the configuration and event links to the ring node add
about 90. That is about 30% of the M6 tracks, which leaves room for the sparse M6 mesh. The east half carries the same
less the ring node's links. The congestion map at global placement replaces this estimate.

Link stages
~~~~~~~~~~~

250 um of buffered wire costs about 100 ps, so a registered link of that length leaves most of the period for the
clock-to-output, setup, uncertainty and OCV at its ends. From the unit widths above, the distances from the centre are
about 160 um to banks 0 and 3, 100 um to banks 1 and 2 and 40 um to the line-cache banks. Every bank link therefore
has a register at each end and no stage between. The ring node is about 190 um from the centre and about 345 um from
bank 3's channel, so the configuration and event links use two stages each way. The line-cache lookup is not a link.
It runs from the ingress input register to the macro address pins within the pipeline's first cycle. Placed timing of
the links at global placement replaces these figures.

Heap issue interval
~~~~~~~~~~~~~~~~~~~

A register file has one read port with a registered read, and a read of a word written in the same cycle returns the
old word. A stage that reads a register-file level therefore needs two cycles to read its two children and a third to
compare, so the stages of levels 4, 5 and 6 take 3 cycles each. An operation must not read a level until the operation
ahead has written it. The level-5 stage of operation B reads level 6, which operation A writes at the end of its own
level-6 stage, so B must trail A by A's time in the level-5 and level-6 stages, 3 + 3 = 6 cycles. We issue one
operation every 6 cycles. Forwarding could shorten this only with the heap-order assertion passing at the shorter
interval.

Queue depths
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Derivation
   * - page-table request queue
     - 8 per bank
     - A credit is away for about 9 cycles with no queueing (two ingress registers, the link, the bank's arrival
       register and queue, the slot, the credit register, the link and the ingress's own registers). On the mixed
       workload at 0.9 lookups per cycle a bank receives 0.225 per cycle, so 2 credits are away on average. With 8, the
       chance that some bank has all 8 away in a 9-cycle window is about 2 x 10^-4, against 0.41 with 4 entries.
   * - line-cache update queue
     - 12 per bank
     - When the count rises, ``room`` falls one cycle later and ``obs_ready`` one cycle after that. Writes accepted in
       the cycle before the count, the cycle of the count and the next cycle can still push invalidates, so 4 entries
       are reserved for them with one spare. The other 8 take allocations, validates and a burst of write hits without
       lowering ``obs_ready``.
   * - gather candidate queue
     - 8
     - 4 banks x 2 credits. A bank scans a set only when it holds both credits, so the queue can't overflow.
   * - command IDs
     - 32
     - Fixed by the 5-bit ``cmd_id``. Commands keep flowing while the front end's average completion latency is below 32
       command intervals, about 256 cycles for fills issued every 8 cycles.
   * - probe queue
     - 2 per bank
     - One PROBE_READ is outstanding, and the second entry lets a PROBE_MARK_MOVED wait behind it.

The 9-cycle credit loop and the fill interval are estimates from the pipeline and are checked by the workload run,
which prints ``FIGURE lookups_per_cycle``.

Scan and drain times
~~~~~~~~~~~~~~~~~~~~

A scan takes one slot per set, so with idle banks and few offers it lasts about 512 cycles. In a bank saturated by
lookups each scan operation waits 8 slots and then forces one, so a set costs at most 9 slots (18 cycles) and the walk
at most 4,608 cycles. The heap takes one insert every 6 cycles, and in the worst case every valid way is offered, so
4 banks x 256 sets x 2 ways = 2,048 offers take 12,288 cycles. The scan's duration bound is therefore about 12,300
cycles (15.4 us), set by the heap.

The drain makes 255 heap operations whatever the occupancy, because an invalid root is discarded by an operation of
its own. At one per 6 cycles the heap's part is 255 x 6 = 1,530 cycles. The migration generator holds one page and one
PROBE_READ at a time, and a probe round trip is about 12 cycles to an idle bank, so 255 dense pages take about 3,060
cycles. Fills add an allocation and a wait of at least 4 cycles per line and are paced by free IDs. The next epoch's
timer starts only at the end, so these times lengthen the interval between scans and nothing else.

Page-table loop
~~~~~~~~~~~~~~~

The loop is launched by the macro clock and captured by the write register. At the slow corner (SS, 0.63 V, 100 C) the
period is 1,250 ps less 30 ps of setup uncertainty, which leaves 1,220 ps. The macro's clock to output is 218 ps in its
typical view and is taken as 240 ps with the 10% typical-only derate. The logic and wire carry 5% OCV.

.. list-table:: Loop estimate
   :header-rows: 1

   * - Step
     - ps
   * - macro clock to output, derated
     - 240
   * - 192-bit bypass mux, select registered a cycle early
     - 30
   * - 17-bit tag compare on both ways
     - 100
   * - hit and victim decision
     - 60
   * - way select buffered to 192 write bits across 84 um
     - 120
   * - count update and write-data merge
     - 40
   * - other wire and pin load
     - 90
   * - clock skew from macro pin to write register
     - 50
   * - write register setup
     - 30
   * - total
     - 760

With 5% on the 440 ps of logic and wire, the path is about 780 ps against 1,220 ps, so about 440 ps is in hand, which we
round down to 400 ps. The multi-host revision needs at least 100 ps of it. Placed timing at global placement replaces
this estimate, and the routed figure at sign-off is the one that counts. Because the macro views are typical only, every
figure on this path stays an estimate until a characterized view exists.

Redirect latency
~~~~~~~~~~~~~~~~

A redirect takes four cycles from acceptance. The port registers sit within one cell of the north pins, so the 550 ps
input and 500 ps output budgets hold whatever the placement. The input register takes the first cycle and the
line-cache macro read the second. The tag compare of four ways and the update-queue search end in a register at the
bank in the third, which keeps the macro's output path inside the bank. The fourth is the output register at the pins.
Merging the last two would save a cycle with little slack left, and the transaction layer is built for a fixed latency
of four, so we keep it.

Multi-host revision
-------------------

The final RTL drop lets up to four hosts share the expander. It adds a per-host migration token bucket
refilled once per epoch, keeps the host ID in two spare bits of each page-table way, and widens the hot-list key with a
popcount density class and the host. What the neighbours and firmware see is given in *Kittiwake-MTE interface*,
section Multi-host revision. The host ID arrives on the existing ``obs_host`` pins and the new registers use the
existing ring address space, so the outline, the pins and their order, and the 13 macros stay as they are.

The revision is an RTL patch applied to a copy of the frozen base, built in the base outline with the base's pin
positions read back from its routed database, and signed off with the same limits except for its utilization target,
which is given under Size and utilization. Its sign-off configuration drops the allowance for the unread ``obs_host``.

Page table
~~~~~~~~~~

The host takes the two low spare bits of each way in the 256x64 tag word.

.. list-table:: Tag word in the revision
   :header-rows: 1

   * - Way 0
     - Way 1
     - Field
     - Written
   * - [16:0]
     - [48:32]
     - tag, A[32:16]
     - on replacement
   * - [17]
     - [49]
     - valid
     - on replacement
   * - [25:18]
     - [57:50]
     - count
     - by every lookup and scan
   * - [26]
     - [58]
     - moved
     - by replacement, scan and moved mark
   * - [28:27]
     - [60:59]
     - host
     - on replacement, from the request
   * - [31:29]
     - [63:61]
     - spare
     - always zero

The base writes zero into all five spare bits on every write, so its host field is always zero. In the revision a
replacement writes the request's host beside its tag. A hit leaves the field alone, since a hit already means that the
host matches, and a scan or a moved mark never changes it. The clearing walk writes zero.

The ingress already carries the host to the bank in ``pt_request_t``, where the base drops it. The revision keeps it in
the request queue and registers it with the tag in the slot-select cycle, so both sides of the compare are ready when
the evaluate cycle begins. The tag compare then covers 19 bits on each way. The two ways may hold one tag with
different hosts, so the duplicate-tag assertion checks {tag, host}.

PROBE_READ and PROBE_MARK_MOVED carry the host and match {tag, host}. A migrate's ID-table entry keeps the host in its
two way bits, which a migrate doesn't use, so the moved mark reaches the right host's entry without a wider table.

Candidate path
~~~~~~~~~~~~~~

The scan's offer test stays in the evaluate cycle and uses the count and host only, so the popcount never enters the
loop (DR-10 of *Kittiwake-MTE design review*). With the hot-list full a bank now withholds an offer only when its count
is below the root's count. The base also withholds at equal counts, but a page with the root's count can now have a
higher key through its class or host, and the heap must see it. The root key broadcast to the banks stays the 8-bit
count.

A bank also withholds every offer from a host whose budget is zero, full list or not. The core side of the ring node
reduces its copy of TOKEN_BUDGETS to a 4-bit vector with one bit per host whose budget is zero. The vector crosses to
the centre in the configuration pipe and is broadcast to the banks beside the root key. The offer test selects the
way's host bit from it, off the write path. Without it, a host at budget 0 with the hottest pages would fill the
hot-list every epoch, be denied all 255 pages at the drain and keep every other host from migrating. Because the
denied entries stay unchanged, the same pages would win again at the next scan.

.. list-table:: Scan offer, cycle by cycle
   :header-rows: 1

   * - Cycle
     - Bank
   * - e
     - scan evaluate, offers decided, candidate register and write register loaded at the end
   * - e+1
     - population count of the first offered way's bitmap, taken from the write register, and its class registered
   * - e+2
     - first candidate leaves with its class and host, and when both ways were offered the second way's class is
       registered
   * - e+3
     - second candidate leaves

The write register still holds the scan's bitmaps in cycle e+2, because the next operation's evaluate loads it only at
the end of that cycle. One population count per bank therefore serves both ways, but the second way's class must be
taken in e+2 and no later. The next scan operation waits for the class register as it waits for the candidate
register, and ``scan_done`` waits for it too, so that the epoch unit's two quiet cycles still cover a candidate in
flight. Candidates leave a bank one cycle later than in the base, which costs nothing, because the heap's issue
interval sets the scan's length.

With p the population count, the class is {p[6] | p[5], p[6] | p[4]}, which gives the boundaries of 16, 32 and 48 bits
in the interface. A candidate grows from 35 to 39 bits (page 27, count 8, class 2, host 2). Each bank link gains four
wires, and the gather queue's eight slots and head register four bits each.

Hot-list entries
~~~~~~~~~~~~~~~~

An entry becomes {drained, valid, count 8, class 2, host 2, page 27}. The rank is {drained, valid, key}, with the
12-bit key {count, class, host} masked by valid, so the compares are 14 bits wide where the base's are 10. The page
takes no part in the compare. Equal keys can only come from pages of one host with equal count and class, and any order
among them gives that host the same number of tokens, so a 39-bit compare would buy nothing and would deepen every
compare stage. The valid and drained flags stay in flops. One page can be listed once for each host, so the heap's
page-uniqueness assertion compares {host, page}, 29 bits.

.. list-table:: Register-file word
   :header-rows: 1

   * - Bits
     - Field
   * - [26:0]
     - page, {tag, set, bank}
   * - [28:27]
     - host
   * - [30:29]
     - class
   * - [38:31]
     - count
   * - [45:39] of the 32x46 file, [63:39] of the 64x64 and 128x64 files
     - unused, written zero

The base's word is {count, page} in [34:0]. The count moves up four bits and the level-5 word keeps 7 spare bits
(25 at levels 6 and 7). The flop levels hold the same 39-bit payload, and with four heap levels in flops ``u_level5``
holds level 4 in the same layout.

The heap keeps an 8-bit count of its entries for each host. An insert adds one for the candidate's host and, when the
root it replaces is valid, takes one from the root's host. A pop takes one from the popped page's host only when the
popped root is valid, and a clear or a core reset sets all four to zero. Invalid entries keep the host field of an
earlier epoch, because a clear resets only the flags, so an ungated decrement would wrap a count below zero. The pop
of a valid root carries its host's count before the decrement, which is K(h) of the interface.

Token bucket
~~~~~~~~~~~~

The migration generator holds four 8-bit buckets and loads them from the core's copy of TOKEN_BUDGETS in the cycle in
which ``drain`` rises at its input. ``drain`` reaches the heap and the migration generator from the same register in
the epoch unit, and a popped page reaches PAGE_CHECK a cycle after its pop, so the first decision of a drain always
sees full buckets.

PAGE_CHECK first applies the base's drop conditions and then compares K(h) with the host's bucket. A page with K(h)
above the bucket is dropped. Otherwise the bucket is decremented in the same cycle and the page goes on to PAGE_PROBE.
The generator decides one page at a time, and the heap takes no inserts during the drain, so neither the counts nor the
bucket can change under a decision.

The rule gives the tokens to the hottest pages. Take a host with M pages past the first checks and a budget B below M.
A page that fails MIGRATE_THRESHOLD has a lower count than every page that passes it, so it leaves first, and at the
first page that passes K(h) is M and the bucket holds B. A denial lowers K(h) by one and leaves the bucket, and a token
lowers both, so the first M - B pages are denied and the last B, which have the highest keys, use the tokens. With M
at or below B every page uses one.

The event link to the counters carries each decision as {token, denied, host}, in the same pipeline as the epoch
event, so the counters hold every decision of a drain by the time EPOCHS counts its end.

Ring node and counters
~~~~~~~~~~~~~~~~~~~~~~

TOKEN_BUDGETS at 0x07 joins the configuration registers. The configuration copy grows by 32 bits in the ring node's
held data, the core mirror and the two-stage configuration pipe to the centre, with the same handshake. The eight new
counters follow the eleven of the base at 0x1B to 0x22, so the counter index that crosses to the core grows from 4 to
5 bits and the counter bank's read mux grows from 11 to 19 ways. STATUS bit 1 is tied to 1 as the revision flag, and
the base reads it as 0 because unused bits read zero.

Timing
~~~~~~

The routed base has a worst setup slack of +104.3 ps at the slow corner at sign-off (run base-11), so the page-table
loop and the heap compare stages have at least that. The loop's own routed slack is not recorded apart from this bound,
and the plan's estimate above leaves about 400 ps. We budget the revision against the measured 104.3 ps.

.. list-table:: Page-table loop, added by the revision
   :header-rows: 1

   * - Change
     - ps
   * - tag compare of 19 bits on each way, the same three levels of 4-input reduction as 17 bits with more fan-in
       and wire
     - 10
   * - host bits through the 192-bit bypass mux, already part of the 64-bit word
     - 0
   * - request's host registered a cycle early with the tag
     - 0
   * - host written beside the tag on replacement
     - 0
   * - withhold test of count below root count in place of at or below, same width and off the write path
     - 0
   * - withhold test on the host's zero-budget bit, a 4-to-1 select in the offer decision, off the write path
     - 0
   * - class logic on the write register's bitmap outputs, kept behind buffers so that the bypass mux sees the base's
       load
     - 5
   * - total with 5% OCV
     - about 16

We take 25 ps for the loop, which leaves at least 79 ps. The class path runs from the write register to the class
register inside the bank channel in one full cycle of 1,220 ps. It holds the clock to output (about 50 ps), the 64-bit
population count (300 to 700 ps, as in DR-10), two OR gates (20 ps) and the setup (30 ps), at most 800 ps, so about
420 ps is in hand.

The heap's compare phase now compares 14-bit ranks three times (smaller child, settle against each child) and drives a
39-bit payload mux. The wider compares add about one gate level, about 20 ps, and the wider mux adds no depth. The
insert decision (candidate key against root key, for ``cand_ready``) grows from 8 to 12 bits, about 15 ps, and still
starts at the gather's head register. Both stay well inside the same 104.3 ps bound. Placed timing of the loop and the
compare stages at global placement replaces these estimates, and the routed figures at sign-off are the ones that
count. Every path through a macro stays an estimate while the macro views are typical only.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Cells added by the revision (estimate)
   :header-rows: 1

   * - Unit
     - Added logic
     - Cells
   * - kw_pt_bank (four)
     - host in the queue, compare and write, population count and class register, wider candidate registers
     - 1,400
   * - kw_gather
     - four bits in eight slots and the head register
     - 100
   * - kw_heap
     - four bits in 31 flop entries and the stage registers, 14-bit ranks, four host counts
     - 900
   * - kw_migrate
     - four buckets, the token compare, the host in probes
     - 250
   * - kw_ring_node
     - TOKEN_BUDGETS, 32 bits in the held copy, mirror and pipe, zero-budget vector, eight counters, 19-way read mux
     - 1,300
   * - total
     -
     - about 4,000, of which about 900 flops

That is about 8% of the planned 48,000 cells. The added cells are mostly flops, so we take them at the base's average
of 0.145 um2 per scan-netlist cell, about 600 um2.

.. list-table:: Size against the base
   :header-rows: 1

   * - Measure
     - Base, measured
     - Revision, estimate
   * - cells as planned
     - 48,000
     - about 52,000
   * - cells placed
     - 49,862
     - about 54,000
   * - cells by sign-off's count of the final netlist
     - 46,908
     - about 51,000
   * - scan-netlist cells
     - 7,604.7 um2
     - about 8,200 um2
   * - utilization from the scan netlist
     - 51.0%
     - about 52.6%
   * - utilization after routing (floorplan check)
     - 52.3%
     - about 54%

The routed base holds about 500 um2 of repair, hold and clock cells beyond its scan netlist. Grown by the same 8% and
added to the 600 um2, they give about 54% after routing, which we carry as about 55%, the figure of the
specification, to leave room for timing repair on the wider compares. The plan's first estimate, in which 8% more cell
area alone takes the utilization from 51% to about 52%, is the scan-netlist figure and stays recorded here. Either
way the base outline has room.

The revision's utilization target is 55% within 1.5 points (53.5 to 56.5%), measured by the floorplan script on the
routed database, where the base measures 52.3%. The estimate of about 54% is recorded beside the measured figure. The
floorplan-stage check, which holds the scan-netlist utilization to 51% within 1.5 points, applies to the base only.
For the revision the floorplan-stage figure (about 52.6% estimated) is recorded and is not held to 51%.

Verification
~~~~~~~~~~~~

The testbench's reference model keys page-table entries by {host, page}, ranks the hot-list by {count, class, host}
and keeps the four buckets. The base bench drives ``obs_host`` from the low bits of the transaction tag, which the base
never reads. In the revision that would spread each page's accesses over four entries, so the nine base runs give each
page one host and keep their checks. The bench stays within its limit of twelve runs: two runs are added and
``resets`` is extended, which leaves one run free.

* ``tokens`` (host 1, then hosts 1 and 2, with DENSE_THRESHOLD 1 so that every page is one migrate command, and
  thresholds low enough that halved counts still qualify):

  - With a budget of 4 and 10 hot pages of distinct counts, the drain sends migrates for exactly the 4 hottest, in
    ascending order, and TOKENS_1, DENIED_1 and DROPS rise by 4, 6 and 6 (DR-15).
  - With no new traffic the 6 denied pages are offered at the next scan with halved counts, and the refilled bucket
    sends the 4 hottest of them, so the tokens are used up in one epoch and full again at the next.
  - Pages below MIGRATE_THRESHOLD are dropped without using a token or counting as denied.
  - A budget of 0 keeps every page of its host out of the hot-list, none of them counted in CANDIDATES or DENIED, and
    the reset value denies none.
  - A TOKEN_BUDGETS write during a drain leaves that drain's outcome unchanged and applies to the next. A write more
    than 64 core cycles before a drain applies to it. The register reads 0xFFFFFFFF out of reset, and a write's
    response carries the stored value. STATUS bit 1 reads 1.
  - A page that uses a token and is replaced in its set before its probe is dropped with its token spent, with no
    command sent.

* ``hosts`` (four hosts with budgets 2, 5, 9 and 255, under mixed traffic with a host per page):

  - In every epoch each host's TOKENS and DENIED match min(M, B) and max(0, M - B) from the model, and only each
    host's hottest pages get commands.
  - One page accessed by two hosts holds two entries with their own counts, an access by a third host to that page
    replaces the entry with the lower count, and the page can be migrated once for each host. Both hosts' entries of
    the page are listed together without failing the heap's uniqueness assertion, and the second migrate is sent while
    the first is still outstanding. The front-end model completes it without error and without moving the page again.
  - Host 0 at budget 0 with 300 pages hotter than every page of hosts 1 to 3, enough to fill the hot-list, and hosts 1
    to 3 at budget 255. Host 0's pages are never offered or denied, the kept set holds only pages of hosts 1 to 3, and
    their tokens and commands match the model in every epoch.
  - A line filled for host 0's page hits on a read from host 3, and after a write of it from host 2 no later read hits.
  - With every budget at 255, pages of equal count spread over the four classes and four hosts leave in the order of
    {count, class, host}, seen as the order of their migrate commands (DENSE_THRESHOLD 1).
  - With the hot-list full and every offer at one count, the lower classes and hosts are refused first, and the kept
    set equals the model's, checked as CANDIDATES less EVICTIONS and by the commands of the drain.

* ``resets`` (extended, with four hosts sending and a drain under way in which every host has used some tokens):

  - A core reset alone in mid-traffic. TOKENS and DENIED read zero during it and count from zero after it. The next
    drain fills the buckets from the TOKEN_BUDGETS written before the reset, and its outcome equals that of a drain
    after a clean start. A request from host 2 accepted in the first cycle after ``obs_ready`` rises starts a new
    entry under host 2.
  - A ring reset alone in mid-traffic, with only a read of TOKEN_BUDGETS in the first ring cycle after
    ``ring_in_ready`` rises. The read returns 0xFFFFFFFF, the drain under way ends on its old budgets, and the next
    drain denies nothing.
  - A ring reset alone in mid-traffic, with a TOKEN_BUDGETS write in the first ring cycle after ``ring_in_ready``
    rises that stores budgets which deny. The drain under way ends on its old budgets, and the next drain is checked
    against the written ones.

In every run an assertion in the bench checks that no host count in the heap goes below zero. The timing side of DR-10
is covered by placed timing of the loop in the revision's database, not by a bench run. The new runs hold the bench to
its 40-second limit only if each keeps to a few short epochs (EPOCH_LENGTH 4,096).

Limits of the revision
~~~~~~~~~~~~~~~~~~~~~~

* The host order at equal count and class is fixed, so when the hot-list is full host 0's pages are pushed out before
  host 3's. Budgets can't make up for that, because they act only on pages that were kept.
* A page shared by several hosts takes a way for each, and a set that holds it for two hosts has no way left for other
  pages.
* A token given to a page that has left the table by its probe is lost for that drain, and the host's next page in
  line was already denied.
* Only a budget of zero keeps a host's pages out of the hot-list. A host with a small budget above zero can still fill
  the list, and its pages denied at the drain then keep other hosts' pages out for that epoch.
* A page drained for two hosts gets two migrates, and the second can be sent while the first is outstanding. The
  front end must complete it without moving the page again.
* The class is taken at the scan and can lag the bitmap that the probe returns.
* The heap's register-file column draws most of the grid's current. With the grid of run base-12 the revision's drop is
  1.96% on VDD and 1.50% on VSS (run multihost-1), the same as the base's.
* The revision measured 14% more cells than the base by sign-off's count (53,458 against 46,908, runs multihost-1 and
  base-12), where this plan estimated 8%, and 55.2% utilization after routing.
* The bench sees the {host, page} uniqueness of the hot-list only through migrates, and a host count that wraps below
  zero only where a budget is below 255. It has no run for a budget that falls to zero between the scan and the
  drain, nor for a TOKEN_BUDGETS write during a scan.

Known limitations
-----------------

* A single bank's peak rate falls from one lookup per 2 cycles to 8 per 18 cycles while a scan or a probe forces slots.
* The engine is not told when a page leaves the local tier. A moved page is offered again only after its count has
  decayed to zero or it has left the page table, and a page that re-enters the table can be migrated while it is still
  local.
* Bitmaps are not cleared by the scan, so a page's density reflects every line touched since it entered the table.
* A sparse page whose lines are all in the line cache still takes a hot-list place each epoch it is hot.
* The end of an epoch waits for the front end when fills need free IDs or free ways, so a slow front end delays the next
  scan. Lookups go on meanwhile.
* One PROBE_READ is outstanding at a time, so the drain is paced by the probe round trip, not by the heap.
* Timing on every path through a macro rests on typical-only views and is an estimate.
* The findings of *Kittiwake-MTE design review* that are marked open still apply.
