Kittiwake-MTE interface
=======================

Kittiwake-MTE watches every CXL.mem request that the transaction layer presents on the observation port. It counts
accesses per 4 KiB page, and at the end of each epoch it ranks the hottest pages and asks the DDR5 controller front end
to move them to the local tier. A dense page moves as one migration descriptor. A sparse page has only its touched lines
copied into the line cache, and a later read of such a line gets a redirect to its line-cache slot.

This note gives what is seen at the ports and the ring registers. It is the reference for the testbench and for the
neighbours. The plan gives the units and pipelines behind it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed by it
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - ``obs_*``, ``rdr_*``, ``cmd_*``, ``cpl_*``
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``core_clk``
     - ``ring_*``
   * - shift
     - 10 ns on both clock ports
     - ``scan_*``

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time, for at least two cycles
of their own clock. Each is synchronized inside the block by two flops of its own clock. The effect of ``core_rst_n``
starts and ends two or three ``core_clk`` cycles after the pin changes, and a shorter pulse may be missed.
``ring_rst_n`` clears its synchronizer as soon as it falls, so its effect starts at the first or second ``ring_clk``
edge after the pin falls and ends two or three ``ring_clk`` cycles after the pin rises. Every port below is gated by the
synchronized reset.

Ports
-----

All core ports use valid/ready handshakes. A transfer happens in a cycle in which valid and ready are both high. A
sender holds valid and its payload until the transfer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - north
     - ``obs_valid``, ``obs_ready``
     - in, out
     - 1, 1
     - observation handshake; ``obs_ready`` is a register output
   * - north
     - ``obs_addr``
     - in
     - 33
     - line address (64-byte lines)
   * - north
     - ``obs_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - north
     - ``obs_host``
     - in
     - 2
     - host ID; not read in the single-host stepping
   * - north
     - ``obs_tag``
     - in
     - 16
     - transaction tag, returned on the redirect
   * - north
     - ``rdr_valid``
     - out
     - 1
     - one redirect per accepted request, no ready
   * - north
     - ``rdr_tag``
     - out
     - 16
     - ``obs_tag`` of the request
   * - north
     - ``rdr_hit``
     - out
     - 1
     - the line is held in the line cache at ``rdr_slot``
   * - north
     - ``rdr_slot``
     - out
     - 11
     - {line-cache bank, set, way}; zero when ``rdr_hit`` is low
   * - south
     - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1, 1
     - command handshake
   * - south
     - ``cmd_op``
     - out
     - 1
     - 0 migrate page, 1 fill line
   * - south
     - ``cmd_addr``
     - out
     - 33
     - migrate: first line of the page; fill: the line
   * - south
     - ``cmd_slot``
     - out
     - 11
     - fill: the line-cache slot to write; migrate: zero
   * - south
     - ``cmd_id``
     - out
     - 5
     - command ID, unique among outstanding commands
   * - south
     - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1, 1
     - completion handshake
   * - south
     - ``cpl_id``
     - in
     - 5
     - ID of the completed command
   * - south
     - ``cpl_error``
     - in
     - 1
     - the command failed
   * - west
     - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 48
     - ring flits arriving
   * - west
     - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 48
     - ring flits leaving
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - scan shift; chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``

``scan_en`` must be low in functional operation.

Addresses
---------

A request carries a 33-bit line address A. The page number is A[32:6].

.. list-table::
   :header-rows: 1

   * - Bits
     - Page table
     - Line cache
   * - A[5:0]
     - line within the page
     -
   * - A[7:6]
     - bank
     -
   * - A[15:8]
     - set
     -
   * - A[32:16]
     - tag
     -
   * - A[0]
     -
     - bank
   * - A[8:1]
     -
     - set
   * - A[32:9]
     -
     - tag

``rdr_slot`` and ``cmd_slot`` are {A[0], A[8:1], way}, with the way in the two low bits.

Observation and redirect
------------------------

``obs_ready`` is high when the block can take a request in that cycle. It is low while the core is in reset, during the
256-cycle clearing walk after reset, until the core holds a configuration, whenever a page-table bank or a
line-cache update queue could not take one more request, and for a few cycles when a line-cache update has waited 16
cycles for a free port cycle. The transaction layer must not rely on any other timing of
``obs_ready``.

Each accepted request gets exactly one redirect, four cycles later: if the request is accepted in cycle t,
``rdr_valid`` is high in cycle t+4 with its ``rdr_tag``. Redirects come in acceptance order. A core reset cancels the
redirects of requests accepted before it, and the transaction layer takes a redirect that doesn't arrive at the fixed
latency as a miss.

``rdr_hit`` is low for every write, for every read while REDIRECT_ENABLE is 0, and for every read of a line that the
line cache does not hold as VALID. A read hits only when its line was filled and is still held, as given under Line
cache below. A miss is always allowed where a hit is not required, because the line cache holds only clean copies.

Page tracking
-------------

The page table holds 2,048 pages: four banks by page-number bits A[7:6], each 2-way with 256 sets. An entry holds the
page tag, a decayed access count (8 bits, saturating at 255), a bitmap of the page's 64 lines that were accessed, and a
moved flag.

* Every accepted request, read or write, updates its page while TRACK_ENABLE is 1. A page that is present gets its count
  incremented and its line's bitmap bit set.
* A page that is not present replaces a way of its set with count 1 and only its line's bit set. An empty way is taken
  first (way 0 before way 1), else the way with the lower count, else way 0 when the counts are equal. The replaced
  page's count, bitmap and moved flag are lost.
* Requests to one bank are applied in acceptance order. A request sees the effect of every earlier request to its set.
* One bank takes up to one request every two cycles. While a scan or a probe needs its slots, it still takes at least
  8 requests in every 18 cycles.

Epochs
------

The epoch timer counts EPOCH_LENGTH core cycles from the end of the previous epoch, or from the cycle in which the
core is ready after a reset (clearing walk done and a configuration held). When it expires, the block selects and moves
pages in three steps, and the epoch ends when the last step is done. A new EPOCH_LENGTH below the count already reached
expires the timer at once. A value written during the three steps applies to the next epoch.

1. Scan. Each bank reads every set once. Each page whose count is at or above HOT_THRESHOLD and whose moved flag is
   clear is offered to the hot-list with its count as key. The scan then halves every count, and clears the moved flag
   of each page whose count reaches zero.
2. Hot-list. The hot-list keeps the 255 offered pages with the highest keys (127 when the design is built with four
   heap levels in flops). Pages with equal keys may be kept in any order. An offer whose key is not above the lowest kept key while the list is full is refused.
3. Drain. The kept pages are removed in ascending key order and passed to the migration generator. Each is checked
   against the page table: a page no longer present is dropped and counted. A page whose key is below MIGRATE_THRESHOLD,
   or any page while MIGRATE_ENABLE is 0, is dropped and counted.

For a page that is kept: if its bitmap has at least DENSE_THRESHOLD bits set, one migrate command is sent with the
page's first line address. Otherwise one fill command is sent for each set bit whose line is not in the line cache
(in any state but INVALID), in ascending line order. A migrate command that completes without error sets the page's
moved flag, so the page is not offered again until its count has decayed to zero or it has left the table. A
migrate that completes after the next scan has read the page's set is too late for that scan, and the page can be
offered once more.

The migration generator handles one drained page at a time, so the commands of two pages never interleave. The epoch
ends when the drain is done and every drained page has been checked and its commands transferred. The three steps
take a few thousand cycles without back-pressure; because the drain waits for ``cmd_ready``, the block alone does not
bound their length. Lookups,
line-cache updates and completions go on through all three steps. A request that reaches a set before the scan does
is counted in the old epoch, one that comes after it in the new epoch.

Commands and completions
------------------------

Up to 32 commands are outstanding. ``cmd_id`` is an ID that is not outstanding. An ID is outstanding from the transfer of
its command until the transfer of its completion. ``cpl_ready`` is high whenever the core is out of reset.

.. list-table::
   :header-rows: 1

   * - Completion
     - Outcome
   * - ID not outstanding
     - accepted, dropped, counted in DROPS
   * - within the quarantine after a core reset
     - accepted, dropped, counted in DROPS
   * - migrate, no error
     - ID freed, COMPLETIONS counted, page marked moved
   * - migrate, error
     - ID freed, COMPLETIONS and ERRORS counted
   * - fill, no error
     - ID freed, COMPLETIONS counted, the slot becomes VALID if it still holds that line as FILLING
   * - fill, error
     - ID freed, COMPLETIONS and ERRORS counted, the slot becomes INVALID if it still holds that line

After a core reset, no command is sent for QUARANTINE core cycles, counted from the cycle in which the core first holds
a configuration again. Every completion in that time is dropped, and so is every page drained in it. A QUARANTINE write
during the quarantine applies to it, so it can end or lengthen it, and a write after its end starts none.

Line cache
----------

The line cache has two banks of 256 sets with four ways each, 2,048 lines in all. A way is INVALID, FILLING, VALID or
CANCELLED.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on the way that holds line L
   * - fill of L allocated
     - an INVALID way, else a VALID way, becomes {L, FILLING}; a FILLING or CANCELLED way is never taken; with all four
       ways FILLING or CANCELLED the fill waits
   * - read of L
     - hits only a VALID way
   * - write of L accepted
     - VALID becomes INVALID, FILLING becomes CANCELLED
   * - fill completion, no error
     - FILLING becomes VALID, CANCELLED becomes INVALID
   * - fill completion, error
     - FILLING or CANCELLED becomes INVALID
   * - core reset
     - every way becomes INVALID

A fill's allocation is written before its command is first presented, at least 4 and at most 128 cycles before it, so
every read redirected to the old contents of the slot has left the redirect port before the command. The integration
notes make the transaction layer hand such a read to the front end by the cycle after its redirect, so the front end sees
it before the fill command. A CANCELLED way
still has its fill outstanding, so it can't be given to another line until that fill completes.

Hit rules, for a read of line L accepted in cycle t:

* it must miss if any write of L was accepted before t and after the fill command of L that made the way VALID;
* it must miss if the slot was allocated to another line by a fill command first presented before t;
* it must hit if a fill of L completed without error at least 1,024 cycles before t, no write of L was accepted from
  128 cycles before that fill command was first presented, the slot was not allocated to another line since, and
  REDIRECT_ENABLE is 1;
* otherwise it may hit or miss.

Register ring
-------------

The ring carries 48-bit flits {write [47], response [46], node [45:40], register [39:32], data [31:0]}. The block is
ring node 0x10. A request flit (response 0) to node 0x10 is consumed, and the block sends one response flit (response 1,
the same write, node and register bits) with the register's value in data. For a write the value is the one stored after
the write. Every other flit is passed on unchanged, and flits leave in the order they arrived. ``ring_in_ready`` can be
low for as long as a counter read takes to cross to the core.

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Reset value
     - Meaning
   * - 0x00
     - CONTROL
     - rw
     - 0x7
     - bit 0 TRACK_ENABLE, bit 1 MIGRATE_ENABLE, bit 2 REDIRECT_ENABLE
   * - 0x01
     - HOT_THRESHOLD
     - rw
     - 16
     - [7:0] count at which a page is offered at the scan
   * - 0x02
     - MIGRATE_THRESHOLD
     - rw
     - 16
     - [7:0] lowest key that is moved at the drain
   * - 0x03
     - DENSE_THRESHOLD
     - rw
     - 32
     - [6:0] bitmap bits for a migrate command; a written value above 64 (all 32 bits compared) is stored as 64
   * - 0x04
     - EPOCH_LENGTH
     - rw
     - 65536
     - [31:0] core cycles; a value below 4096 reads back as 4096
   * - 0x05
     - QUARANTINE
     - rw
     - 4096
     - [15:0] core cycles after a core reset without commands
   * - 0x06
     - STATUS
     - ro
     - 0
     - bit 0 the core holds the current configuration (0 from at most three ``ring_clk`` cycles after a core reset
       takes effect until the core holds a configuration again)
   * - 0x10 to 0x1A
     - counters
     - ro
     - 0
     - see below

Unused bits read as zero. A write to a read-only or unused register changes nothing, and a read of an unused register
returns zero. Every counter is 32 bits and wraps.

A bank may withhold an offer at the scan that the hot-list would refuse, because the list is full and the key is not
above its lowest kept key. Such an offer is counted in neither CANDIDATES nor EVICTIONS, so those two depend on timing,
but their difference over an epoch is exactly the number of pages kept for its drain.

.. list-table::
   :header-rows: 1

   * - Register
     - Counter
     - Counts
   * - 0x10
     - LOOKUPS
     - requests accepted on the observation port
   * - 0x11
     - LC_HITS
     - redirects with ``rdr_hit`` high
   * - 0x12
     - PT_ALLOCATIONS
     - pages that took a way, empty or not
   * - 0x13
     - CANDIDATES
     - offers that reached the hot-list at scans
   * - 0x14
     - EVICTIONS
     - offers refused, and kept pages pushed out by a higher key
   * - 0x15
     - MIGRATIONS
     - migrate commands transferred
   * - 0x16
     - FILLS
     - fill commands transferred
   * - 0x17
     - COMPLETIONS
     - completions of outstanding commands
   * - 0x18
     - DROPS
     - drained pages dropped, and completions dropped
   * - 0x19
     - ERRORS
     - completions of outstanding commands with ``cpl_error``
   * - 0x1A
     - EPOCHS
     - epochs ended

Configuration lives in the ring domain and is copied to the core as a whole after every write to a configuration
register and after either reset ends. The core uses its copy, so a write takes effect at most 64 core cycles after
the write's response leaves the block. Until then, requests, a scan and a drain may be handled with the old or the new
value. Counters live in the core domain and count an event up to 16 core cycles after it is seen at the ports. A read
returns a value that the counter held between the request and the response. A counter read while the
core is in reset returns zero.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n`` alone
     - ``obs_ready``, ``rdr_valid``, ``cmd_valid``, ``cpl_ready`` low; redirects in flight are cancelled; outstanding
       commands are forgotten; counters read as zero; the ring keeps working
     - 256-cycle clearing walk of the page table and line cache, hot-list empty, quarantine starts; the ring sends its
       configuration again; ``obs_ready`` rises once the core holds it and the walk is done
   * - ``ring_rst_n`` alone
     - ``ring_in_ready`` and ``ring_out_valid`` low; flits in the node are lost; the core goes on with its copy of the
       configuration
     - ring registers hold their reset values and are sent to the core, so both sides agree again
   * - both
     - as each alone
     - as each alone

A core reset of two ``core_clk`` cycles at the pin has the full effect above. A request presented in the first cycle after
``obs_ready`` rises again is accepted and handled like any other.

Requests that meet
------------------

* Two requests to one page-table set, back to back: the second sees the first's update (count, bitmap, replacement).
* A read and a write of one line: a read accepted after a write misses; a read accepted before it may hit.
* A write and a fill of one line: a write accepted from the cycle in which the fill command is first presented cancels
  the fill, and one accepted in the 128 cycles before may cancel it; the way is not used by another line before that
  fill completes. A write accepted before the allocation leaves the fill alone, and the integration notes make the
  front end order the two.
* A fill completion and a write of its line in the same cycle, or a few cycles apart: the way ends INVALID; no read
  accepted after the write hits.
* An errored or unknown completion: as in the completion table; neither makes a way VALID.
* Two pages with equal keys at the drain: their order is free.
* An offer at the scan while the hot-list is full: kept only if its key is above the lowest kept key, which is then
  pushed out.
* A configuration write while in use: requests handled during the copy may use the old or the new value.
* A counter read while its event occurs: either value is correct.

Multi-host revision
-------------------

In the multi-host revision up to four hosts share the expander. The pins, their order, the address split, the ring
flit format and every rule in the sections above stay as they are, except where this section changes them. With every
request from one host and TOKEN_BUDGETS at its reset value, the revision behaves as the single-host stepping, except
that among pages of equal count the density class decides the drain's order and, with the hot-list full, which are
kept. In the single-host stepping register 0x07 and registers 0x1B to 0x22 are unused and read as zero. Firmware
tells the two apart by STATUS bit 1, which reads 1 in the revision and 0 in the single-host stepping, where it is an
unused bit.

Host ID
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Single-host stepping
     - Multi-host revision
   * - ``obs_host``
     - registered with each accepted request and not read
     - registered with each accepted request and carried to its page-table bank, where it is part of the page's
       identity and of its hot-list key

Every value of ``obs_host`` (0 to 3) is a valid host. ``obs_addr`` is the expander's own line address, so two hosts
that access one line present the same address.

The page table tracks pages per host. An entry holds a host ID beside the page tag, and a request matches an entry only
when both its page and its host match. Section Page tracking then applies with {host, page} in place of the page.

* A request from host B to a page that only host A's entry holds is a miss. It takes a way of its set by the usual
  replacement rule, with count 1 and only its line's bit set, and that way can be the one that holds A's entry.
* Two hosts that share a page therefore hold two entries, each with its own count, bitmap and moved flag, and the two
  compete for the set's two ways with every other page of the set.
* The probe of a drained page and the moved mark of its completed migrate act only on the entry of the page's own
  host.
* PT_ALLOCATIONS counts such a miss like any other.

The line cache and the redirect port ignore the host. A read from any host hits a VALID line, whichever host's page
caused its fill, and a write from any host invalidates or cancels it as given under Line cache. The ``rdr_*`` and
``cmd_*`` ports carry no host.

Hot-list key
~~~~~~~~~~~~

At the scan each offered page gets a density class from the number of bits set in its bitmap, taken from the same
read as its count.

.. list-table::
   :header-rows: 1

   * - Class
     - Bitmap bits set
   * - 0
     - 0 to 15
   * - 1
     - 16 to 31
   * - 2
     - 32 to 47
   * - 3
     - 48 to 64

The boundaries are fixed and do not follow DENSE_THRESHOLD. Lines touched between the scan and the probe count in the
probe's density decision but not in the class.

The key of step 2 of Epochs becomes {count, class, host}, compared as one 12-bit number with the count in the most
significant bits and the host in the least. At equal counts a higher class ranks above a lower one, and at equal count
and class a higher host number ranks above a lower one. The drain therefore pops in ascending order of count, then
class, then host. Two pages with equal keys belong to one host and have the same count and class, and their order is
free. An offer whose key is not above the lowest kept key while the list is full is refused, so at equal counts the
lower class, and then the lower host, is refused or pushed out first. MIGRATE_THRESHOLD is compared with the count
alone.

Migration tokens
~~~~~~~~~~~~~~~~

Each host h has a bucket of migration tokens and a budget B(h) in TOKEN_BUDGETS. Every bucket is set to its budget in
the cycle in which the drain starts (step 3 of Epochs), from the configuration that the core holds in that cycle.
Tokens are spent only during the drain and the refill comes only at its start, so a refill never falls inside a drain,
and the tokens left when a drain ends are lost at the next refill. A budget written during a drain applies from the
next drain. A budget written before a drain applies to it when the core's copy has changed by the time the drain
starts, which is certain 64 core cycles after the write's response.

Each popped page of host h is checked in the order below, where K(h) is the number of host h's pages in the hot-list
at that pop, the popped page included, and T(h) is the number of tokens in h's bucket before the pop.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
     - Counted in
   * - the quarantine runs, MIGRATE_ENABLE is 0, or the count is below MIGRATE_THRESHOLD
     - dropped without a probe, no token used
     - DROPS
   * - otherwise, K(h) above T(h)
     - denied: dropped without a probe, no token used
     - DROPS and DENIED_h
   * - otherwise
     - one token used, then probed and handled as in Epochs. A page no longer present is dropped and its token stays
       spent
     - TOKENS_h, and DROPS when dropped

Pages leave in ascending key order, so the rule gives each host's tokens to its hottest pages. Take M(h) as the number
of host h's drained pages that pass the first check, with the quarantine, MIGRATE_ENABLE and MIGRATE_THRESHOLD
unchanged through the drain. Then exactly min(M(h), B(h)) of them use a token and max(0, M(h) - B(h)) are denied in
that drain, and the pages that use a token are the min(M(h), B(h)) with the highest keys. Which of a host's pages with
equal keys takes its last token is free.

A host whose budget is 0 in the core's copy has none of its pages offered at the scan. A page-table bank withholds
them whether the hot-list is full or not, and they are counted in neither CANDIDATES nor DENIED_h. A budget written
during a scan may be seen old or new, set by set, as for HOT_THRESHOLD. A budget that becomes 0 after the scan denies
every page of its host that passes the first check at the drain. A budget at or above the hot-list's capacity (255, or
127 when the design is built with four heap levels in flops) never denies a page, and the reset value gives 255 to
every host.

A host with a small budget above 0 still has every page offered, so its pages can fill the hot-list. Its pages beyond
the budget are then denied at the drain, and in that epoch they keep the pages of other hosts out of the list.

A denied page is not probed and its entry is not changed, so it competes again at the next scan with its halved
count. A token is spent per page, not per command. A page that uses one sends one migrate command, or one fill for
each of its lines not already in the line cache, which may be none.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Reset value
     - Meaning
   * - 0x06
     - STATUS
     - ro
     - 0x2
     - bit 0 as in Register ring, bit 1 revision flag (always 1)
   * - 0x07
     - TOKEN_BUDGETS
     - rw
     - 0xFFFFFFFF
     - budget in pages per drain: [7:0] host 0, [15:8] host 1, [23:16] host 2, [31:24] host 3
   * - 0x1B to 0x1E
     - TOKENS_0 to TOKENS_3
     - ro
     - 0
     - pages of host 0 to 3 that used a token
   * - 0x1F to 0x22
     - DENIED_0 to DENIED_3
     - ro
     - 0
     - pages of host 0 to 3 denied for want of a token

TOKEN_BUDGETS is a configuration register. A write stores all 32 bits, its response carries the stored value, and it is
copied to the core with the rest of the configuration, so the four budgets always change together. The eight counters
are 32 bits, live in the core domain like the others, wrap without saturating, and read as zero while the core is in
reset. A counter read that starts after EPOCHS has counted the end of an epoch includes every decision of that epoch's
drain.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on hosts and tokens
   * - ``core_rst_n`` alone
     - The hot-list, the page being handled and every bucket are cleared, and tokens spent in a drain under way are
       not returned. Commands of pages that used tokens are forgotten as in Resets. The clearing walk removes every
       host's entries. The eight token counters read as zero and count again from zero. The ring sends
       TOKEN_BUDGETS with the rest of the configuration, and the next drain fills the buckets from it. A request
       accepted in the first cycle after ``obs_ready`` rises is tracked under its own host like any other.
   * - ``ring_rst_n`` alone
     - TOKEN_BUDGETS returns to 0xFFFFFFFF and is sent to the core when the reset ends. The core's copy changes within
       64 core cycles of the end of the reset. A drain under way keeps its buckets and ends on the budgets it started
       with. A drain that starts while the ring is in reset, or within 64 core cycles after the reset ends, uses either
       the old budgets or 255 for every host, the same for all four. A later drain gives every host 255 unless
       TOKEN_BUDGETS is written before it starts. The counters and the page table are not affected.
   * - both
     - as each alone

Requests that meet
~~~~~~~~~~~~~~~~~~

* Two hosts, one page, back to back: the second request is a miss and takes a way by the replacement rule, which can
  be the way holding the first host's entry. Neither entry counts the other's accesses.
* A page shared by two hosts can be drained for each of them, each time using its own host's token. The block sends
  the second migrate whether or not the first has completed, so two migrates of one page can be outstanding together
  under two IDs. The front end must complete a migrate of a page that is already in the local tier or already being
  migrated without error and without moving the page again. This is a rule on the front end for *Kittiwake-MTE
  integration notes*, beside its rule for a migrate of a local page.
* Reads of one filled line from two hosts: both hit.
* A fill for host A's page and a write of that line from host B: as for one host, under Requests that meet above.
* Pages of two hosts with equal count and class: the lower host is popped first and, with the list full, refused or
  pushed out first.
* Two pages of one host with equal count and class: their order is free, and so is which of them takes the host's last
  token.
* A TOKEN_BUDGETS write less than 64 core cycles before a drain starts: the drain uses either the old or the new
  budgets, the same for all four hosts.
* A core or ring reset during a drain: as in Resets of this section.
