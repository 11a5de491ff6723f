Tanglang-L1T design review
==========================

The plan of the block was reviewed against the requirements by working
concrete cases through it: area and pins against the floorplan, budgets across
stages and corners, the clock and power plans, and the pipeline's hazards. Each
row gives the failing case, its severity, the fix now in the specification (or
the reason for none), and the test or run meant to cover it. Rows 17 to 23
come from a later reading of the plan, and no run was made to find them. Rows
24 to 31 come from a reading of the specification, and nothing was run to find
them either. Their fixes are now in the RTL and the specification. For rows 24,
25 and 29 the RTL already behaved as the fix asks, and only the specification
changed.

Every bench run and model run named below passes. A bench run is named by
its ``+test`` value, with the case task that works the row in parentheses
where the run holds many cases. A model entry names the property, rule or
planted-fault run of Protocol models (sections Rules checked in the model,
Properties and Results) that covers the row. Sign-off runs are named by the
section of their record.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - T took the set's valid, lock and LRU bits before C had updated them.
       Two back-to-back misses to one set picked the same victim, a load just
       after an invalidate of its line hit stale data, and a load stalled on a
       locked set never saw it unlock.
     - T captures those bits from their next state and C qualifies the match
       vector by each entry's current flags. A load that cannot proceed
       retries through T.
     - pipeline model, no two entries hold one way, freshness after an
       invalidate and progress; ``directed`` (``case_same_set_misses``,
       ``case_invalidate_then_load``); ``stalls`` (``stall_locked_set``)
   * - 2
     - serious
     - A sector miss on a resident line took a pseudo-LRU victim, so the line
       sat in two ways and a two-way match encoded to a third way.
     - Allocate on the resident way, keep its valid sectors and request only
       the missing ones.
     - message model, one way a line, and its run ``without_resident``;
       ``directed`` (``case_resident_sector_miss``, sector 0 then sectors 0
       and 1 of one line)
   * - 3
     - serious
     - Two allocations in ways 0 and 1 of one set each wrote the other way's
       old tag back, because a tag row holds two ways and has no write mask.
     - Every write carries the whole row and updates the row copy of every
       other pending write.
     - pipeline model, a pending tag write carries the current tag of every
       other live way; ``directed`` (``case_tag_row_pairs``, every pair of
       ways of one set, then both evicted lines)
   * - 4
     - serious
     - Tag writes had no cycles in the throughput budget. One-sector misses to
       new lines at one fill in four cycles are capped at 0.75 by the single
       tag port.
     - Tag writes use cycles with no lookup, made by holding ``req_ready`` low
       when needed. The sustained workload uses full-line loads and the 0.75
       cap is stated.
     - ``workload``, ``sustained_rpc``; ``narrow`` reports ``narrow_rpc``;
       ``stalls`` (``stall_free_under_hits``, entries completed under hits
       before their tags are written)
   * - 5
     - serious
     - A single line buffer served every completion. A second completion during
       a drain overwrote it, and the next fill overwrote the fill register
       that it read.
     - No line buffer. Each drained response reads the entry's locked way
       through D, and F1 registers the entry's fields.
     - ``directed`` (``case_back_to_back_fills``, two entries with merged
       lists completing in consecutive cycles)
   * - 6
     - serious
     - The first waiter needed a free response slot, and making one delayed
       hits already accepted.
     - On completion ``req_ready`` is held low one cycle unless a free D slot
       reaches D by fill plus 5.
     - pipeline model latency properties at one fill in four; ``workload``,
       bounds on ``fill_latency_max`` and ``hit_latency_max``
   * - 7
     - serious
     - A miss's waiter write and a drain's waiter read could meet on one
       single-port waiter macro.
     - One access per macro a cycle. The slot chosen in C avoids the bank that
       the drain reads while another bank has a free slot. A write in that
       bank takes the edge from the drain, and a waiter is read no earlier
       than the cycle after its write.
     - pipeline model, one access a macro a cycle; assertion ``one_access``
       beside every waiter and data macro wrapper, in every bench run;
       ``directed`` (``case_waiter_macro_sharing``, and
       ``case_merges_in_drained_bank`` for the slots of the drain's bank)
   * - 8
     - serious
     - A merge that added a sector met the entry's completing fill. The entry
       freed, the merged load got unfilled columns, and the late fill hit a
       reused id.
     - Masks are updated together, a load whose entry is in F2 retries, and an
       invalidate beats a fill of its line in one cycle.
     - pipeline model, one response a load with its own line's data;
       ``directed`` (``case_merge_meets_fill``, a merge swept across the
       completing fill, and ``case_fill_before_invalidate``)
   * - 9
     - serious
     - A way stayed locked only until its tag was written, so a pending entry's
       way could be taken as a victim.
     - The way is locked from allocation until the entry frees.
     - message model, one way an entry, and a way locked exactly while an
       entry holds it
   * - 10
     - serious
     - A stall in C held every accepted hit behind it, for up to an L2 round
       trip behind a dropped entry or a full MSHR at 48 entries.
     - Six-entry retry queue, re-entry in withheld cycles, and response order
       across requests declared free.
     - ``stalls`` (``stall_mshr_limit_48``, MSHR limit 48 with a 512-cycle
       L2, every hit within its bound, ``limit48_hit_latency_max``);
       ``directed`` (``case_dropped_entry_then_hits``)
   * - 11
     - serious
     - Four fills of one line in consecutive cycles replayed a hit four times
       (8 cycles). At one fill a cycle no bound exists, because a half cannot
       serve a full-line read and a sector write in one cycle.
     - One-entry fill buffer with forwarding. The bounds hold at one fill in
       four cycles, and the maxima at one fill a cycle are reported.
     - pipeline model latency properties at one fill in four; ``random`` at
       one fill a cycle reports ``random_hit_latency_max`` and
       ``random_fill_latency_max``
   * - 12
     - serious
     - Hit latency left out the wait in a two-entry skid buffer and came to 8
       cycles.
     - One-entry skid register with ``req_ready`` low while it is full, at
       most one skid cycle and one replay, 6 cycles.
     - pipeline model hit latency bound at one fill in four; ``workload``,
       every hit within its bound
   * - 13
     - serious
     - The IR limit was applied at the sustained workload's power, about two
       thirds of the heaviest func load.
     - A power window with a hit offered and a fill arriving every cycle, held
       to 2.4%.
     - ``workload`` marks the window and fails if it lacks fills; sign-off
       power and IR on that window and on the shift workload, 2.34% at most
       in func and 0.43% in shift against 2.4% (Whole sign-off of the final
       layout)
   * - 14
     - minor
     - F1's MSHR read into the data macro address (about 980 ps at RVT) and
       C's decision (about 860 ps) exceed the period.
     - F1 registers the fields before the write. C is restructured and closed
       with LVT where needed, judged at placement.
     - placed timing at SS, met in runs L to N of Runs, on the 92-entry
       RTL; sign-off slack of the frozen RTL's final layout, +9.9 ps setup
       in func at SS (Whole sign-off of the final layout)
   * - 15
     - minor
     - Output budgets looked unmeetable with 380 ps of insertion.
     - None needed. Budgets count from the mean clock arrival at the port
       registers, so insertion cancels, and those registers are held within
       about 40 ps of the mean.
     - sign-off slack and ``clocks`` checks of both whole runs, with port
       registers at most 30.2 ps from the mean arrival against 41.7 ps
       (Whole sign-off of the final layout); the ``sdc`` check also passed
       in the early sign-off run (Early sign-off on the placed design)
   * - 16
     - minor
     - The platform's 256x128 model ORs each write into the old word, so a
       simulation returns the victim's bytes after every replacement.
     - The project's macro model replaces the word, as the macro does.
     - bench data check of every response against its own line, in
       ``random`` with crowded sets that evict
   * - 17
     - serious
     - Ways 0 and 1 share a row {P, R}. Miss A takes way 0 with its tag write
       pending. Miss B to another line of the set reads {P, R} at edge 1, A's
       tag is written at edge 2, and at that edge B takes way 1 and queues
       {P, B}, putting P back over A's data.
     - Every tag write also updates the row held for the request in C, during
       stalls too, before that row is copied into a new pending write.
     - pipeline model, rule a and its run ``without_a``; ``directed``
       (``case_tag_write_beside_victim``, A and B as above, then load A, and
       the gap sweep of ``case_same_set_misses``)
   * - 18
     - serious
     - F1 registered an entry's fields before an invalidate set its dropped
       flag, so the fill made a sector valid one cycle after its line was
       invalidated. A second fill to one entry in the next cycle missed the
       first one's received bit in the same way.
     - F1 registers the fields from their next state, as T does, and F2 also
       uses the live dropped flag.
     - pipeline model, rule b and its run ``without_b``; ``directed``
       (``case_fill_before_invalidate``, an invalidate swept from 6 cycles
       before to 4 after the last of four consecutive fills of one entry)
   * - 19
     - serious
     - T compared the old line field of a free entry, so a load merged into an
       entry just allocated for another line.
     - T qualifies each comparison by the entry's valid flag before the edge,
       so a new entry matches only through the allocation bypass.
     - pipeline model, rule c and its run ``without_c``; ``directed``
       (``case_reused_entry``, a load of line X right behind the allocation
       that reuses X's entry, and ``case_stale_line_field``)
   * - 20
     - serious
     - A one-cycle stall made the second of two back-to-back misses decide a
       cycle late, after the allocation bypass had moved on, so it allocated a
       second entry for the line.
     - The allocation bypass holds the entry allocated since the load's match
       vector was registered until C advances, and every fill, free and lock
       update during a stall is applied to the state held for C.
     - pipeline model, rule d and its run ``without_d``; ``directed``
       (``case_merge_across_replay``, two misses to one line with a drained
       read's replay stall swept from one edge before to three after the
       allocation, and ``case_fill_during_replay``)
   * - 21
     - serious
     - A steady stream of hits took every D slot, so every waiter after the
       first starved.
     - When the next drained response has missed 8 D slots, ``req_ready`` is
       held low one cycle to make one. A drained response then waits at most
       16 cycles.
     - pipeline model, rule e and its run ``without_e``; ``stalls``
       (``case_drain_under_hits`` and ``case_starved_drain``, hits every
       cycle behind a long waiter list, gap between drained responses
       bounded)
   * - 22
     - serious
     - A completing fill that met a full fill buffer caused a replay, which
       pushed the empty slot made for the first waiter from fill plus 5 to
       fill plus 6, a fill latency of 7.
     - At fill plus 5 the first waiter takes D and Q, T and C stall one cycle.
       Its read forwards the buffered fill, so the buffer is empty afterwards
       and the next fill cannot repeat this.
     - pipeline model fill latency bound at one fill in four; ``directed``
       (``case_completing_fill_replay``)
   * - 23
     - serious
     - A victim way keeps its old tag until the new one is written, and tags
       are not reset. A load of the evicted line, or of a line whose tag two
       ways happened to hold after reset, matched a way that it does not own.
     - A way matches only when it is unlocked and holds a valid sector. Locked
       ways are reached through the MSHR entry.
     - pipeline model, in which tags start undefined, a victim's tag is
       undefined while its write is pending, and any read of an undefined
       tag is an error (the message model writes the tag at allocation, so
       it leaves this case out); ``reset_core``, every resident line misses
       after a core reset; ``directed`` (``case_tag_write_beside_victim``,
       the evicted line loaded while the victim's tag write is pending)
   * - 24
     - serious
     - Four of six retry entries are used and the miss queue is full. With
       loads A and B in flight, two free entries are not fewer than two
       requests, so req_ready stays high and C is accepted. A, B and C all
       retry at consecutive edges, and C finds no entry and is lost.
     - The flop loads high only when the waiting loads plus the requests in
       the skid register, Q, T and the one accepted at that edge are at most
       five, or six when the request in C goes on. The RTL already counted
       this way, and the specification and the ``miss_ready`` row of the
       interface now state it.
     - assertion that the retry queue never overflows, in every bench run;
       ``stalls``, full retry queue beside hits
   * - 25
     - serious
     - Victim misses arrive at every edge. The third pending tag write appears
       at edge k, the flop holds ``req_ready`` low one cycle later, and the
       first free T edge is k+3. The loads already in T and Q allocate at k+1
       and k+2, so a fifth write meets a queue of four. The entry that loses
       its write never frees.
     - The threshold counts the write that C queues at the same edge, so the
       withheld cycle follows the third write at once and the queue peaks at
       four. The RTL already counted so, and the specification now gives the
       rule and the derivation. No retry condition is added, since no input
       could reach it.
     - assertion that the tag-write queue never overflows, in every bench
       run; ``directed``, victim misses at every edge
   * - 26
     - serious
     - A drained response misses 8 slots, and its one withheld cycle makes a D
       slot at e+12. A fill at e+8 completes another entry, F1 counts that
       slot, and the new first waiter takes it. Or e+9 is a stall edge, so Q
       is not emptied. The counter is then past 8, nothing more is withheld,
       and under a stream of hits the response waits without limit.
     - The counter stops at 8, and the slot made for the response is followed
       to D. The block withholds again whenever none is on its way, a stall
       keeps the slot empty in Q, F1 never counts it, and it never shares a
       withheld cycle with a first waiter.
     - ``stalls``, starved drained response under hits, withheld cycles
       counted
   * - 27
     - serious
     - A fill for free entry 5 arrives at edge 0. C allocates entry 5 for line
       X at edge 1, F1 registers its next state, and F2 accepts the bad fill
       as X's data. The load returns it, and the true fill is later dropped
       as already received.
     - F1 already took the valid flag from before its edge. F2 now accepts
       only a sector requested before the F1 edge and not found among the
       unsent misses of the miss queue or the miss sent at the fill's own
       edge. The interface defines a bad fill by the misses sent.
     - ``directed``, fills before the load, while the miss is held, at the
       sending edge and for a merged sector
   * - 28
     - serious
     - A duplicate fill of a complete entry is in F2 when a load of its line
       that is certain to hit is in C. The load retries because the entry is
       named in F2, and it answers after more than 7 cycles. No listed event
       is defined to clear that retry cause.
     - Only a fill that F2 accepts makes a load retry, and such a load is
       eligible at the next edge. The specification gives the clearing event
       of every retry cause in a table.
     - ``directed``, duplicate fill beside hits
   * - 29
     - serious
     - A drained response in waiter bank 1 is displaced by the buffered fill
       at edge r and replays at r+1. A merge decided at r sees no new drain
       read at r+1 and writes bank 1 while the replay reads it again.
     - None needed in the RTL. The waiter is read only at the edge at which
       the data read goes, so a replayed response reads it once, and C
       excludes its bank until then. Replay and deadline edges are stalls, at
       which C queues no waiter write. The specification now says so.
     - wrapper assertion of one access a cycle, in every bench run;
       ``directed``, replay beside merges
   * - 30
     - serious
     - ``rst_n`` falls between edges. ``req_ready`` keeps its value until the
       next edge because its reset is synchronous, so a load is taken there
       and discarded while the core is in reset. ``miss_valid`` and
       ``apb_pready`` behave in the same way.
     - The four flops take an asynchronous clear from their reset
       synchronizer. The interface states that they fall with the reset pin,
       within one core period in silicon.
     - every run judges the reset outputs from the first edge after the pin
       falls; ``reset_apb``, APB reset over reads
   * - 31
     - minor
     - With a 50 um checkerboard of bumps, each corner of the 356 x 198 um
       core is about 79 um from the nearest bump of one rail, not 50 um.
     - The specification gives the 79 um corner figure and asks for the IR
       map to be read at the corners.
     - sign-off IR map of the func workload read at the corners: 1.32% at
       most within 30 um of one, against 2.34% at the peak (Whole sign-off
       of the final layout, IR map at the corners)

Planted faults
--------------

Each finding that the RTL or the macro model fixes has a planted fault in
``tests/faults``: a patch that brings the failing case back by undoing or
breaking the fix, and nothing else. The ``faults`` check of the sign-off
command applies each patch to a copy of the project and requires the named
bench run to fail, so the table shows that the covering tests catch the
finding and do not merely pass on the fixed RTL. Run it with ``make faults``.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 4 30 12 54

   * - #
     - Fault
     - Failing run
     - First error reported
   * - 1
     - ``set_state_captured_before_update``
     - ``directed``
     - a miss requests a sector that only certain hits want
   * - 1
     - ``match_keeps_freed_entry``
     - ``directed``
     - ``case_fill_before_invalidate`` does not finish in 5,000 cycles
   * - 2
     - ``resident_miss_takes_victim``
     - ``directed``
     - a resident line misses with sectors 0001 and 0011
   * - 3
     - ``pending_row_copy_not_updated``
     - ``directed``
     - a miss requests a sector that only certain hits want
   * - 4
     - ``tag_write_never_withheld``
     - ``workload``
     - assertion ``pending_overflow``
   * - 4
     - ``tag_unwritten_entry_never_withheld``
     - ``stalls``
     - MSHR_IN_USE reads 1 under hits after every fill and response
   * - 6
     - ``first_waiter_never_withheld``
     - ``stalls``
     - a starved drained response comes 18 cycles after the one before,
       bound 17
   * - 7
     - ``waiter_slot_in_drain_bank``
     - ``directed``
     - assertion ``one_access`` of waiter bank 0
   * - 8
     - ``merge_ignores_fill_in_f2``
     - ``directed``
     - an entry requests a sector again that it still waits for
   * - 9
     - ``way_unlocked_at_tag_write``
     - ``directed``
     - a miss requests a sector that only certain hits want
   * - 10
     - ``retry_holds_c``
     - ``stalls``
     - a hit at MSHR limit 48 takes 295 cycles, bound 7
   * - 11
     - ``buffered_fill_not_forwarded``
     - ``random``
     - a response's data matches no fill of its line
   * - 12
     - ``skid_full_still_ready``
     - ``workload``
     - a response comes with no load in flight
   * - 16
     - ``data_macro_write_ors_old_word``
     - ``random``
     - a response's data matches no fill of its line
   * - 17
     - ``held_tag_row_misses_write``
     - ``directed``
     - a miss requests a sector that only certain hits want
   * - 18
     - ``stale_f1_dropped_and_received``
     - ``directed``
     - no response for 30,000 cycles with 32 loads in flight
   * - 19
     - ``new_entry_matches_old_line``
     - ``directed``
     - assertion ``one_entry_per_line``
   * - 20
     - ``allocation_bypass_lost_in_stall``
     - ``directed``
     - assertion ``one_entry_per_line`` in ``case_merge_across_replay``
   * - 21
     - ``starved_drain_never_withheld``
     - ``stalls``
     - a drained response comes 397 cycles after the one before, bound 17
   * - 22
     - ``first_waiter_deadline_ignored``
     - ``directed``
     - a first waiter comes 7 cycles after its completing fill, bound 6
   * - 23
     - ``tag_match_ignores_lock_and_valid``
     - ``directed``
     - a response's data matches no fill of its line
   * - 24
     - ``retry_room_one_too_many``
     - ``stalls``
     - assertion ``retry_overflow``
   * - 25
     - ``tag_withhold_misses_new_write``
     - ``directed``
     - assertion ``pending_overflow``
   * - 26
     - ``starved_drain_withheld_once``
     - ``stalls``
     - a starved drained response comes 138 cycles after the one before,
       bound 17
   * - 27
     - ``fill_accepted_before_miss_sent``
     - ``directed``
     - a response's data matches no fill of its line
   * - 28
     - ``dropped_fill_retries_load``
     - ``directed``
     - a certain hit beside a duplicate fill takes 23 cycles, bound 7
   * - 29
     - ``replayed_waiter_read_early``
     - ``random``
     - a response's data matches no fill of its line
   * - 30
     - ``output_valids_reset_synchronously``
     - ``reset_core``
     - ``req_ready`` is high while the core is in reset

Some faults are caught elsewhere than the covering test named in the review
table, and two rows hold a part of their fix that no run sees alone:

* Row 4 has two faults. The first takes out every withheld cycle for tag
  writes, and the tag-write queue overflows. The second takes out only the
  withheld cycle for an entry whose tag is unwritten and which has no waiter
  left to drain. It first passed every run, because no run completed an entry
  before its tag write under a stream of hits. ``stall_free_under_hits`` in
  ``stalls`` now does so. Two one-sector misses at consecutive edges leave two
  tag writes pending, their fills come one to three cycles apart in either
  order, and an invalidate passes C near the second completion, so neither
  first waiter needs a stall. Without that withheld cycle the second entry
  never frees while the hits go on, so MSHR_IN_USE reads 1 and a load of
  another sector of its line sends no miss.
* Row 6 passes ``workload``, whose hit latency maximum falls from 6 to 5 while
  the fill latency maximum stays at 6, because the deadline of row 22 then gives
  the first waiter its D slot. ``stalls`` catches it through the bound on
  starved drained responses.
* Row 9 is covered by the message model alone in the review table; the
  directed run and an assertion ``lock_and_free`` of ``random`` catch it too.
* Row 1, the match half, and row 18 stop the directed run by a hang before
  their own cases run. A scratch run with only the dropped-flag half of row 18
  broken failed in ``case_fill_before_invalidate`` and in ``random``.
* Row 20 was first caught only by the random traffic of ``reset_both``.
  ``case_merge_across_replay`` then made its stalls from hit reads, which
  cannot replay while the first miss is in D, so C never stalled at the edge
  at which the second miss first decides, and its sweep skipped the two edges
  after the allocation. The case now makes the stall from a drained response's
  read that a fill displaces, at every edge from one before to three after the
  allocation, and checks through the replay counter that the stalls happen.
* Row 23 is caught by ``directed``. ``reset_core`` passes with it, since a stale
  tag that matches after a core reset holds no valid sector and the load still
  misses.
* Row 25 fails its assertion during the warm-up of every run, before the case
  of victim misses at every edge is reached.
* Row 26 with only the counter let past 8 is not caught, and the longest gap
  between drained responses stays at 15 cycles as in the fixed RTL. While the
  slot made for a starved response is still followed to D, a first waiter that
  takes it makes its own withheld cycle. The planted fault breaks both parts.
* Row 29 with only the bank exclusion at the replay edge removed passes every
  run, because a replay edge is always a stall edge at which C queues no waiter
  write. The planted fault also reads and frees the waiter at the displaced
  read, and ``random`` catches the stale payload that follows, not the
  ``one_access`` assertion.
