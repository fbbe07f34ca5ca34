Second clock tree
=================

Run base-7's tree missed both clock targets at the slow corner, and its hold repair
added 11,498 buffers. The centre tap drove 4,170 registers, so its branch was one
level deeper than the bank taps' branches and set the insertion delay. Of the hold
buffers, 7,718 sat in front of a scan input, mostly because of the 20 ps hold margin
on hops between neighbouring flops.

Changes
-------

- The band between the inner bank channels gets three taps, at the sixth, half and
  five-sixth points of its registers (x = 182.5, 209.8 and 249.9 um), in place of one.
- Trunk, tap and tree buffers and the clock gates are SLVT.
- The hold margin is 10 ps. The block is flat, so no top adds to its hold.
- The flow SDC bounds ``scan_en`` into the ring flops by the ring port budget, and the
  repair after global route is enabled again.
- The outline is fixed at 416.88 x 92.61 um. The scan netlist came out as in base-6
  (7,588.4 um2 of cells, 51.0% of the core), so floorplan and placement repeat base-6.

Results
-------

::

    Clock: 6925 core_clk sinks on 7 taps at x 46.6 105.1 182.5 209.8 249.9 331.2 389.8
    [INFO RSZ-0046] Found 2240 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3453 hold buffers.
    core_clk slow: insertion mean 277.4 min 253.5 max 311.7 ps over 9736 registers
    core_clk slow: port registers 191, arrival 264.2 to 297.3 ps, skew 33.2 ps against 62.5 ps

==============================================  ============  ============
figure (slow corner unless named)               base-7/8      base-9
==============================================  ============  ============
core_clk insertion, mean / max (ps)             332 / 373     277 / 312
port-register skew (ps)                         77.5          33.2
hold buffers after the tree                     11,498        3,453
hold buffers after global route                 (skipped)     412
global route overflow                           0             0
func setup WNS at global route (ps)             +50.3         +32.5
func hold WNS at global route, fast (ps)        -44.5         +7.9
shift hold WNS at global route, fast (ps)       not timed     +9.5
==============================================  ============  ============

Setup and hold at global route come from an OpenROAD session with global-route
parasitics and the sign-off mode's SDC. The maximum insertion delay is still 12 ps over
300 ps, at the write registers of page-table bank 0, the farthest from the root.

Stopped
-------

Detailed routing of base-9 was stopped in its first pass. A sign-off run of the
structural checks on the global-route database could not read the netlist, because
each trunk and tap buffer had the same name as its output net::

    ERROR: Cannot add cell `\core_clk_root' because a signal with the same name was already created

The buffers are now named after their nets with ``_buf`` added, and the tree is built
again in run base-10. The same run also found 12,266 supply pins of repair buffers on
no net, since nothing connected cells added after placement. ``global_connect`` now
follows the repair after the tree and after global route.

A detailed route of the base-8 global route, kept as a fallback, was stopped in its
first pass to free memory for this run.
