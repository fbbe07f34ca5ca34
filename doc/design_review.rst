Kittiwake-MTE design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and who worked only from the
requirements and the plan. They worked concrete cases through it and recomputed its budgets, and every finding below
comes with the case that shows it. A second review of the plan followed. The end-of-epoch scan then changed the
architecture, and we checked the revised design in the same way.

Runs are named by their testbench plusarg (``+test=NAME``). A run marked planned does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Heap operations issued every 2 cycles. The second reads level 4 one cycle before the first writes it, so one page
       is held twice and another is lost.
     - serious
     - One operation every 6 cycles, the sum of two adjacent register-file stages. Forwarding only with the heap-order
       assertion passing at the shorter interval.
     - heap order and uniqueness assertions, on a scan offering at the maximum rate (+test=hotlist)
   * - DR-2
     - A page listed early with key 20 heats to 255, becomes the root and is evicted with its listed bit still set, so
       the hottest page is never migrated. A refused candidate is locked out the same way.
     - serious
     - No longer applies. The scan offers every page with its current count, and there is no listed bit or delist.
     - +test=hotlist
   * - DR-3
     - A fill aimed at a VALID way leaves it VALID while the front end writes another line into the slot, so a read of
       the old line is redirected to foreign data.
     - serious
     - Allocation writes {tag, FILLING} 4 to 128 cycles before the command, never takes a FILLING way, skips lines
       already present and waits when no way is free. Validate acts only on {tag, FILLING}. Extended by CANCELLED
       (R2-1).
     - +test=linecache (a victim in a full set while its old line is read)
   * - DR-4
     - Two write hits in consecutive cycles on a line-cache bank that is read every cycle need two invalidations, but
       one pending register exists, so a read of the second line hits stale data.
     - serious
     - 12-entry update queue per bank, searched by every lookup. ``obs_ready`` falls while the queue could overflow
       with the requests in flight.
     - +test=linecache (two write hits inside a read stream to one bank)
   * - DR-5
     - A core reset in the cycle after three acceptances leaves their redirects owed with no rule, and ports gated by
       the raw reset change in mid-cycle.
     - serious
     - A core reset cancels the redirects in the pipeline, and the transaction layer takes a missing redirect as a miss.
       Ports are gated by the synchronized reset.
     - +test=resets
   * - DR-6
     - A fill that completes with an error validates a way that never got its data. After a core reset, late
       completions of forgotten IDs validate reused slots.
     - serious
     - Validate only for an outstanding ID without error, from {tag, FILLING}. An error invalidates. Unknown IDs are
       dropped and counted. No command for the quarantine time after a core reset, which the front end's worst latency
       stays below.
     - +test=quarantine, with the errored fill of +test=linecache and the errored migrate of +test=drain
   * - DR-7
     - 4-entry bank queues behind a registered link hold each credit about 7 cycles, so at 0.9 lookups per cycle some
       bank is out of credits about 30% of the time.
     - serious
     - 8-entry queues with credits returned from the bank end.
     - +test=workload (``FIGURE lookups_per_cycle`` at least 0.9)
   * - DR-8
     - A forced sweep slot every 32 limits one bank to 0.484 lookups per cycle for 16,384 cycles, and the sweeper clears
       the listed bits of pages listed in the new epoch.
     - serious
     - No longer applies. There is no sweeper, epoch bit or listed bit. The scan halves the counts once per epoch and
       forces at most one slot in nine while it runs. The 4,096-cycle floor on EPOCH_LENGTH stays.
     - +test=saturate (``FIGURE single_bank_lookups_per_cycle``), and the 4,096-cycle epochs of most runs
   * - DR-9
     - At 4.5:1 and 51% the strip is about 85 um high with a 4,800 um2 scan netlist, and 84 um macros with a halo
       leave no band to the north. Below about 4,340 um2 of cells they don't fit at all.
     - serious
     - Height is the larger of the 4.5:1 figure and 84 um plus one row. Macros are flush with the south edge, the
       sliver above them is blocked and nothing relies on a north band.
     - floorplan check in CI (``make check-floorplan``: core height, macros inside the core, aspect ratio)
   * - DR-10
     - The multi-host drop puts a 64-bit popcount (300 to 700 ps) into the one-cycle page-table loop, which has 100 ps
       in reserve.
     - serious
     - The loop tests the count only. The density class is computed a cycle later from the scan's candidate register.
     - placed timing of the loop in the multi-host revision's database, as given in the revision's timing budget
   * - DR-11
     - With invalid entries lowest, extract-min refills the root with an invalid entry and every later pop returns
       invalid, so a heap of 40 pages is never drained.
     - serious
     - A drained entry ranks above every key. Pop until the root is drained, then clear.
     - +test=drain
   * - DR-12
     - A core reset shorter than a ring period is missed by the ring and nothing is resent. A counter read during a core
       reset never completes.
     - minor
     - A configured flag crosses to the ring, which resends the whole configuration after either reset, and
       ``obs_ready`` waits for it. A counter read during a core reset returns zero.
     - +test=resets (one-cycle core reset, counters read during a core reset), +test=ring
   * - DR-13
     - A page in the gather queue at the epoch end enters the heap after the drain while also listed again, so it is
       migrated twice.
     - minor
     - No longer applies. Candidates exist only during the scan, and the drain starts only when every bank has
       finished, the gather queue is empty and the heap is idle.
     - heap uniqueness assertion in every run
   * - DR-14
     - East-west buses were planned on M5 to M7, but only M6 runs east-west. The links from the ring node to bank 3 are
       long.
     - minor
     - East-west on M6 with a sparse M6 mesh over the macros. The crossing stays at the west edge, and core-domain
       links get one cycle per 250 um (two stages from the ring node).
     - congestion map and placed timing of the links at global placement
   * - DR-15
     - In the multi-host revision an ascending drain spends each host's tokens on its coldest pages.
     - minor
     - A popped page uses a token only when its host's pages still in the heap do not outnumber the tokens.
     - +test=tokens of the multi-host revision (budget 4 with 10 hot pages)

The first review also checked the address split, the page-table bypass loop, the redirect pipeline depth, the pin
counts on every edge, the macro area and the heap's compare stages, and found them sound.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - Lines L and M share a set whose other three ways are VALID. L's way is FILLING, a write of L makes it INVALID,
       M takes it, and M's fill completes first. L's late fill data then overwrites the slot and reads of M get L's
       data.
     - serious
     - A write turns a FILLING way CANCELLED. A CANCELLED way never hits and is never allocated, and becomes INVALID
       when its own fill completes.
     - +test=linecache
   * - R2-2
     - A write of L is accepted before L's allocation but held by the transaction layer and forwarded after L's fill
       command. The fill reads the old data, completes, and later reads of L are redirected to it.
     - serious
     - The transaction layer hands a write to the front end no later than the cycle it first presents it, and the front
       end orders a fill after the writes of its line received before the command. No engine test can show a
       neighbour's ordering.
     - +test=linecache, whose front-end model applies the rule
   * - R2-3
     - Lookups at one bank's full rate leave no idle slot, so delists stall the heap and the drain never starts. Reads
       of even lines at one per cycle leave line-cache bank 0 no free port cycle, so an allocation is never written.
     - serious
     - The delist part no longer applies. Scan operations and probes force a slot after 8 waiting slots. A line-cache
       bank whose oldest update has waited 16 cycles raises a hold and ``obs_ready`` falls until it is written.
     - +test=saturate
   * - R2-4
     - The last page popped has the highest key. The epoch bit flips before its probe reaches the bank, a lookup
       decays the way and clears its listed bit, and the probe drops it as a repeat.
     - serious
     - No longer applies in this form, because there is no epoch bit or listed bit. A drained page is dropped only if it
       has left the table, and the epoch ends only after every drained page has been probed.
     - +test=drain (the hottest page read on through the epoch end)
   * - R2-5
     - A dense page with 100 accesses per epoch is migrated, halves to 50 and is listed again, so it is migrated every
       epoch and such pages crowd out pages still in the far tier.
     - serious
     - A moved flag in a spare page-table bit is set by a migrate that completes without error. The scan skips pages
       with the flag set and clears it when the count halves to zero.
     - +test=drain (moved pages stay moved, an errored migrate is offered again), +test=hotlist
   * - R2-6
     - Heap keys are frozen at entry. A page entered at key 16 that has since reached 200 is evicted by a page at 17.
     - serious
     - The heap is filled at the end of the epoch by a scan of the page table, with each page's current count as key.
     - +test=hotlist

The scan removed the listed bit, the delists, the epoch bit and the sweeper. That is why DR-2, DR-8, DR-13 and R2-4 no
longer apply and R2-3 applies only to the line cache. DR-1, DR-7 and DR-11 still apply, because the scan feeds the same
heap and banks.

Review of the end-of-epoch scan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - A read of M accepted in cycle 0 hits slot S and is redirected in cycle 4. An allocation for L, queued after
       that read's compare, takes S in cycle 4 and the fill command is presented in cycle 8. The transaction layer is
       busy and forwards the redirected read at cycle 200, after the fill's local write at cycle 150, so the read
       returns L's data. The front end can't order a fill after a read it has not yet received.
     - serious
     - The transaction layer hands a read with a redirect hit to the front end no later than the cycle after
       ``rdr_valid``. The fill that reuses the slot is presented at least two cycles later.
     - planned, needs the front-end model to hold redirected reads
   * - S-2
     - The four ways of a line-cache set are FILLING, and a fifth line of that set is drained. Its allocation waits in
       the update queue. If later entries can't pass it, the four validates that would free a way wait behind it and
       the bank deadlocks. If ``hold`` counts it, ``obs_ready`` stays low until a completion arrives.
     - serious
     - An allocation that finds no way steps aside and never blocks later updates, and ``hold`` counts only updates
       waiting for a port cycle.
     - +test=linecache (a fifth fill waiting on four held fills in one set, then at least 0.9 lookups per cycle)
   * - S-3
     - EPOCH_LENGTH is 4,096 and a migrate of page P completes 4,095 cycles after the drain ends. Its PROBE_MARK_MOVED
       reaches the bank after the scan has read P's set, so P is offered with the flag clear, and PROBE_READ does not
       report the flag. P is migrated a second time. With QUARANTINE above EPOCH_LENGTH the first migrate can still be
       outstanding at the scan.
     - minor
     - PROBE_READ returns the moved flag. The migration generator drops a page that is marked moved or has a migrate
       outstanding in its ID table, and sends a waiting PROBE_MARK_MOVED before a later PROBE_READ to the same bank.
     - planned, a migrate completing in the cycles before the scan reads its set
   * - S-4
     - Reads of even lines at one per cycle keep line-cache bank 0 busy while 32 fills to bank 0 complete together.
       Validates get port cycles only in hold episodes, about one per 22 cycles, each writing one or two updates, so the
       last is written 350 to 700 cycles after its completion. A read of that line 300 cycles after the completion
       misses, where a hit is required after 256 cycles.
     - minor
     - The hit requirement's age becomes 1,024 cycles, which covers 32 validates and 12 queued updates at one per 22
       cycles.
     - planned, as a +test=linecache case
   * - S-5
     - 300 pages qualify at a scan. Once the heap is full, a bank skips pages whose count is not above the root key it
       last saw, and the root key it sees lags the heap. How many offers reach the heap, and so CANDIDATES and
       EVICTIONS, depends on timing, while the counters are specified as counting every qualifying page.
     - minor
     - CANDIDATES counts the offers that reach the hot-list. The testbench checks that CANDIDATES less EVICTIONS in an
       epoch equals the number of pages kept, which holds whatever the timing.
     - +test=hotlist (pages kept equal CANDIDATES minus EVICTIONS)
   * - S-6
     - EPOCH_LENGTH is 65,536 and firmware writes 5,000 when 10,000 cycles of the epoch have passed. An equality compare
       never fires until the 32-bit counter wraps after 5.4 s. QUARANTINE written below its elapsed count behaves alike.
     - minor
     - The epoch ends when the count is at or above the length, so it ends at once in this case. The quarantine ends
       the same way.
     - +test=epoch (65,536 cut to 4,096 at a count of about 9,000)
   * - S-7
     - A page migrated in one epoch stays local, cools to a count of zero, which clears its moved flag, and heats again.
       The engine sends another migrate for a page already in the local tier. A page that leaves the table and
       returns behaves alike.
     - minor
     - The engine does not know the tier of a page. The front end completes a migrate of a local page without error
       and moves nothing, as the integration notes require.
     - none, a rule on the neighbour
   * - S-8
     - 300 sparse pages each touch 4 lines 100 times per epoch. The 255 hottest are filled in the first epoch and keep
       every hot-list place in the next, where all their lines are present and no fill is sent, so the other 45 are
       never filled.
     - minor
     - None. A sparse page must be offered again so that lines invalidated by writes are filled again, and the scan
       can't see the line cache. Listed as a limitation in the plan.
     - none
   * - S-9
     - A one-cycle ring reset arrives after the ring side has dropped its configuration request but before it has seen
       the acknowledge fall. After the reset it resends at once, sees the old acknowledge still high and takes the copy
       as done, so the core may capture the data while it changes.
     - minor
     - The ring side treats the acknowledge as high until its synchronizer shows it low (synchronizer reset value 1),
       and raises a request only from there.
     - planned, ring reset in each phase of a configuration copy (+test=ring)
   * - S-10
     - QUARANTINE is 20,000 and EPOCH_LENGTH 4,096, so the first drain after a core reset ends inside the quarantine.
       The specification forbids commands then but does not say what happens to the drained pages, and it starts the
       quarantine at the end of the reset where the design starts it when the core first holds a configuration.
     - minor
     - A page drained within the quarantine is dropped and counted, and the quarantine counts from the first cycle in
       which the core holds a configuration.
     - +test=quarantine (a drain inside the quarantine is dropped)
   * - S-11
     - With HEAP_FLOP_LEVELS = 4 the hot-list holds 127 pages, and the specification says 255.
     - minor
     - The specification gives the capacity for both values, and the testbench takes it from the parameter.
     - planned
   * - S-12
     - A drain of 255 dense pages into idle banks takes one PROBE_READ round trip of about 12 cycles per page, about
       3,060 cycles, not the 1,530 cycles of the heap alone.
     - minor
     - None needed. The next epoch's timer starts at the end of the drain, so only the interval between scans grows.
       The plan gives both figures.
     - none
   * - S-13
     - HOT_THRESHOLD is written while a scan runs. Sets scanned before the core's copy changes use the old value and the
       rest the new, and the specification allows either value only for requests.
     - minor
     - The specification allows either value, set by set, for a scan under way, and likewise MIGRATE_THRESHOLD and
       DENSE_THRESHOLD, page by page, for a drain under way.
     - +test=hotlist (HOT_THRESHOLD raised from 6 to 10 in the middle of a scan, each set's offers checked against one
       of the two values) and +test=drain_thresholds (MIGRATE_THRESHOLD raised from 10 to 40, then DENSE_THRESHOLD
       lowered from 8 to 4, in the middle of one drain, each page's outcome checked against the old and the new value,
       and each value seen deciding at least one page)

S-1, S-4, S-5, S-10, S-11 and S-13 are closed by the specification and the integration notes. S-2 is closed in the
line-cache bank, which holds an allocation in a register of its own so that validates never wait behind it. S-6 is
closed by compares of the epoch and quarantine counts against their limits with "at least", and S-9 by a ring node that
restarts its handshake only after the core's acknowledge has fallen. S-3, S-7, S-8 and S-12 are accepted as they stand.

Review of the revised plan
--------------------------

The revised plan and its interface were then given to a reviewer who had no part in either. Findings that repeat an
S row are listed once, under their S number.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - The epoch unit sends ``scan_start`` and, in the next cycles, still sees every bank's ``scan_done`` high from the
       previous epoch, with the gather empty and the heap idle. The drain starts before any set is scanned.
     - serious
     - A bank lowers ``scan_done`` in the cycle after ``scan_start`` arrives, and the epoch unit ignores its status
       inputs for 4 cycles after each step starts and then needs them for 2 cycles in a row.
     - +test=hotlist, +test=drain (scans with hot pages in consecutive epochs)
   * - RV-2
     - Four banks start their scans in step and each sends two candidates in consecutive cycles. The gather takes one a
       cycle, so a second candidate overwrites a first one still waiting in the bank's input register.
     - serious
     - The gather queue is two slots per bank written straight from each link, so the two credits of a bank cover
       everything it can have in flight.
     - +test=hotlist (299 offers, pages kept equal CANDIDATES minus EVICTIONS)
   * - RV-3
     - Four fills of one line-cache set are outstanding and a fifth line of that set is drained. Its allocation waits
       at the head of the update queue, the validates of the first four wait behind it, and the bank deadlocks.
     - serious
     - The allocation waits in a register of its own, is retried after a validate of its set, and never raises
       ``hold``. A write accepted before the allocation is written no longer cancels it.
     - +test=linecache (a fill waiting on a set of FILLING and CANCELLED ways)
   * - RV-4
     - Thirteen back-to-back write hits on one line-cache bank. When the queue count rises, four writes are still in
       flight, so a reserve of three lets the thirteenth invalidate overflow a 12-entry queue.
     - serious
     - ``room`` is computed from the queue count plus a write in its macro-read cycle, which keeps the reserve exact; an
       assertion in the bank fails on any overflow.
     - +test=linecache (13 write hits from an empty queue, then a read of every line)
   * - RV-5
     - Three migrates to pages of one lookup-saturated bank complete back to back. Their moved marks overflow a 2-entry
       probe queue, so a mark is lost and the page is migrated again.
     - serious
     - Marks travel on the probe credits (two per bank) and wait in the migration generator's queue, sized for all 32
       commands, until a credit returns. No mark is dropped.
     - +test=drain (a burst of migrate completions to one saturated bank)
   * - RV-6
     - A macro clocked 50 ps after the bank write registers takes 50 ps from the page-table loop and leaves the macro's
       address and enable pins short of hold at the fast corner.
     - minor
     - The clock script hangs the macro clock pins on the register tree after it is built, and the skew between them is
       read at the clock-tree stage.
     - planned (clock-tree stage)
   * - RV-7
     - IDs 0 to 4 are outstanding and a fill takes ID 5 for its allocation. ID 2 completes before the command is
       presented, so "lowest free ID" fails on correct behaviour.
     - minor
     - The specification promises only an ID that is not outstanding.
     - every run (uniqueness of outstanding IDs)
   * - RV-8
     - An asynchronous reset pulse exactly one period wide can fall between edges of the synchronizer and be missed.
     - minor
     - Reset pulses are specified as at least two cycles of their own clock.
     - +test=resets (two-cycle core and ring resets)
   * - RV-9
     - The epoch's length and end contradict each other, and a write of EPOCH_LENGTH during a scan has no rule.
     - minor
     - The timer counts from the end of the previous epoch, the epoch ends with the drain, a value written during the
       scan or drain applies to the next epoch, and a copy of the configuration lands within 64 core cycles.
     - +test=epoch (lengths with bit 11 set, a length cut below the count, lengths written during a scan and a drain)
   * - RV-10
     - A ring reset one cycle after a configuration request resets the held data while the core may be sampling it.
     - minor
     - The held data has no reset and is loaded only while the handshake is idle, and after a ring reset the node waits
       for the core's acknowledge to fall before it requests again.
     - +test=resets (ring reset alone in mid-traffic)

Review of the multi-host revision
---------------------------------

The multi-host revision's plan was given to one reviewer who had no part in the revision and who worked only from the
requirements and the revised plan. The reviewer worked the concrete cases in the table through it and rechecked the
revision's arithmetic. Every fix below is now in the plan and the interface. The runs named are those of the
revision's bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MH-1
     - Budgets {0, 255, 255, 255}. Host 0's pages are the hottest, fill the hot-list and are all denied at the drain.
       Denied entries stay unchanged, so they win every later scan and hosts 1 to 3 never migrate.
     - serious
     - The core's copy of TOKEN_BUDGETS gives a 4-bit "budget is zero" vector, broadcast to the banks with the root
       key, and a bank never offers a page whose host's bit is set. A host with a small budget above zero can still
       fill the list and keep other hosts out for that epoch, which is stated as a limit.
     - +test=hosts (host 0 at budget 0 with enough hot pages to fill the list)
   * - MH-2
     - Hosts 1 and 2 both make page P hot. Both entries are offered and inserted, and the heap's page-uniqueness
       assertion fails on the second.
     - serious
     - The uniqueness assertion compares {host, page}.
     - +test=hosts (one page listed for two hosts), and the assertion in every run
   * - MH-3
     - Continuing MH-2, host 2's migrate of P is sent while host 1's is still outstanding. The interface promised a
       migrate of a page already local, and two outstanding migrates of one page had no specified outcome.
     - serious
     - The block sends the second migrate. The interface, under Requests that meet, requires the front end to complete
       a migrate of a page already local or already being migrated without error and without moving it again, as a
       rule for the integration notes.
     - +test=hosts (second migrate while the first is outstanding, completed by the front-end model)
   * - MH-4
     - 245 invalid entries keep host 0 from the last epoch ahead of 10 valid ones. Each invalid pop decrements host 0's
       count, which wraps to 21, and host 0's hottest pages are denied.
     - minor
     - A pop decrements its host's count and gives K(h) only when the popped root is valid.
     - bench assertion that no host count in the heap goes below zero, in every run
   * - MH-5
     - Host 1's budget is 0 and a ring reset ends late in a scan. The drain starts before the reset values reach the
       core and denies host 1 everything, against the rule that the next drain gives every host 255.
     - minor
     - A drain that starts while the ring is in reset, or within 64 core cycles after it ends, uses either the old
       budgets or 255 for every host.
     - +test=resets (ring reset cases)
   * - MH-6
     - The ring-reset check of the resets run needs the next drain to deny nothing and also to show that budgets
       written in the first ring cycle took effect. Both hold only with budgets that deny nothing.
     - minor
     - Split into a ring reset with only a read in the first ring cycle (0xFFFFFFFF, then a drain that denies nothing)
       and a ring reset with a first-cycle write of budgets that deny, with the next drain checked against them.
     - +test=resets (both cases)
   * - MH-7
     - Firmware writes TOKEN_BUDGETS to 0, and a later read of 0x07 returns the single-host stepping's value.
     - minor
     - STATUS bit 1 is a read-only revision flag, 1 in the revision and 0 in the base.
     - +test=tokens (STATUS bit 1 reads 1)
   * - MH-8
     - Scan-netlist utilization of about 52.6% fails the base's floorplan check (51% within 1.5 points) and the
       revision had no target of its own.
     - minor
     - Target 55% within 1.5 points, measured by the floorplan script on the routed database (base 52.3%), with the
       estimate of about 54% recorded beside it. The floorplan-stage figure of the revision is recorded, not held
       to 51%.
     - floorplan script on the revision's routed database at sign-off

The review also checked the refill timing, the token arithmetic, a core reset alone, the tag and register-file words,
the class formula, the page-table loop budget, the scan offer, the register addresses and counter widths, the line
cache's indifference to the host, the bench's run count and the area estimate, and found them sound.
