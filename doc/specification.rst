Tanglang-L1T specification
==========================

Tanglang-L1T is the unified texture and L1 data cache of one GPU compute unit,
hardened as one level, ``tanglang_l1t``, in ASAP7. It holds 64 KB in 512 lines
of 128 bytes, as 128 sets of 4 ways, and each line has four 32-byte sectors
with their own valid bits. The cache is read-only and is kept coherent by
invalidate requests from the load-store unit. The core runs at 1.2 GHz
(833 ps at SS, 0.63 V, 100 C) and the APB side at 100 MHz.

What you see at the ports and registers is specified in the Tanglang-L1T
interface document. This document specifies how the block meets it, with the
floorplan, clocking and budgets.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 42 28 30

   * - Item
     - Target
     - Source of the figure
   * - Capacity, organization
     - 64 KB, 128 sets x 4 ways, 128-byte lines, 4 sectors
     - requirement
   * - Core clock at SS
     - 833 ps
     - requirement
   * - Sustained workload
     - at least 0.8 requests a cycle
     - bench figure ``sustained_rpc``
   * - Hit latency
     - at most 7 cycles
     - bench figure ``hit_latency_max``
   * - Fill to first waiter
     - at most 6 cycles
     - bench figure ``fill_latency_max``
   * - MSHR entries
     - 82 (legal 48 to 160)
     - parameter ``MSHR_ENTRIES``
   * - Cells
     - about 85,000; at RTL freeze 85,421 with the 22 macros, 12,111 um2 of
       standard cells
     - synthesis of the frozen RTL
   * - Macros
     - 22, 29,418 um2
     - macro views
   * - Core outline
     - about 350.5 x 194.7 um at 63% utilization
     - derived below from the frozen RTL
   * - Insertion delay
     - at most 380 ps in both modes
     - requirement
   * - Static IR drop
     - at most 2.4% at the power window's load
     - derived below
   * - SLVT cells, hold buffers
     - at most 35% of cells, under 7% of cell area
     - requirement

Organization
------------

A 42-bit physical address gives the line address ``line[34:0]`` = PA[41:7],
the set ``line[6:0]`` and the 28-bit tag ``line[34:7]``. A request names a line
and, for each of its 32 threads, a word offset in it. The sectors that a load
needs are the sectors (``offset[4:3]``) of its active threads.

.. list-table:: Memories
   :header-rows: 1
   :widths: 10 20 7 15 48

   * - Use
     - Macro
     - Count
     - Size (um)
     - Arrangement
   * - Tags
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - one row per set; pair p holds ways 2p and 2p+1, 32 bits each (28 tag
       bits, 4 bits written as zero)
   * - Data
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - column c (0 to 7) holds bytes 16c to 16c+15 of a line, the half is
       ``set[0]``, the macro address is ``{set[6:1], way}``
   * - Waiters
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - 256 entries of 216 used bits (mask, offsets, destination, needed
       sectors); slot id is ``{bank, row}``

Every macro is single-ported with no write mask and sits behind a wrapper that
disables it (``ce_in`` low) while ``scan_en`` is high. The macros have a
typical-only timing view, so their paths carry a 10% derate and every figure
that rests on them is an estimate.

Sector s of a line is columns 2s and 2s+1 of its half. A fill always writes
``fill_data[127:0]`` into an even column and ``fill_data[255:128]`` into an
odd one, so the write data needs no multiplexer.

.. list-table:: State held in flops
   :header-rows: 1
   :widths: 36 14 50

   * - State
     - Bits
     - Use
   * - Sector valid
     - 2,048
     - 4 per line; lookup, fill and invalidate update it in one cycle
   * - Way lock
     - 512
     - 1 per line, set from allocation until the entry frees
   * - Pseudo-LRU
     - 384
     - 3 per set, a binary tree over the four ways
   * - Waiter next pointers
     - 2,048
     - 8 per waiter slot
   * - Waiter free map
     - 256
     - 1 per waiter slot
   * - MSHR entries
     - 65 per entry
     - fields in the table under MSHR entries

Request pipeline
----------------

A request is accepted at edge 0. Each stage is named by the edge at which its
register or macro captures.

.. list-table:: Request pipeline
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Work
   * - Q
     - 0
     - Request register. A one-entry skid register in front of it takes the
       request accepted at a stall edge, so ``req_ready`` can come from a flop.
       ``req_ready`` is low while the skid register is full.
   * - T
     - 1
     - The tag macros read the set. The line is compared with every MSHR entry
       and the match vector is registered. The set's sector-valid, lock and LRU
       bits are registered from their next state.
   * - C
     - 2
     - Tag compare and sector check, the MSHR merge-or-allocate decision and
       its update, victim choice, waiter slot choice and link update, tag write
       queueing.
   * - D
     - 3
     - A hit or late hit reads the columns of its needed sectors in its half.
       A merge or allocation writes its waiter entry.
   * - R
     - 4
     - Response register, next to the north pins.

A hit takes 4 cycles from acceptance to ``rsp_valid`` when nothing stalls. The
only stalls of Q, T and C are a replay and a first-waiter deadline, each one
cycle (see Fill buffer and replay and Drain engine). C commits its decision at
the edge at which the request leaves C, so a stalled request is decided again
in the next cycle with the state of that cycle.

Bypasses
~~~~~~~~

C's decision is exact through three bypasses, and there are no others.

* Allocation bypass. C compares the line with the entry allocated since the
  request's match vector was registered, which the vector cannot contain, so
  back-to-back misses to one line merge. The bypass register holds that entry
  until the request leaves C, so a stall does not lose it.
* State bypass. T registers the set's valid, lock and LRU bits from their next
  state, so every update made at the T edge is included. While a request waits
  in C, every update of those bits (fill, free, lock, invalidate) is applied to
  the copy held for it. C qualifies the match vector by each entry's current
  valid, dropped and draining flags.
* Fill bypass. The sector check and the received masks seen in C include the
  fill that F2 writes at the same edge.

The match vector in T compares the line with each entry's line field only
where the entry's valid flag was set before the T edge. An entry allocated at
that edge can still hold the line of its previous use, so it may match only
through the allocation bypass.

Classification in C
~~~~~~~~~~~~~~~~~~~

A way matches when its tag equals the line's tag, the way is not locked and it
holds at least one valid sector. Locked ways never match on their tag, because
a victim way keeps its old tag until the new one is written. They are reached
through the MSHR entry instead. Tags read after reset are not trusted either,
which the all-clear sector bits ensure. Rows are checked in the order below and
the first that applies decides.

.. list-table:: Classification of a load in C
   :header-rows: 1
   :widths: 22 38 40

   * - Class
     - Condition
     - Action
   * - Retry
     - any retry condition below
     - the request leaves C for the retry queue
   * - Late hit
     - an entry for the line exists, is not dropped and has received every
       needed sector
     - reads the entry's way in D like a hit
   * - Merge
     - an entry for the line exists
     - takes a waiter slot and is appended to the entry's list; needed sectors
       not yet requested are added to the requested mask and sent in a new miss
       with the same id
   * - Hit
     - no entry, a way matches and every needed sector is valid
     - reads the way in D and updates the LRU bits
   * - Allocate on the resident way
     - no entry, a way matches, a needed sector is invalid
     - a new entry takes the way and locks it; received = the way's valid
       sectors, requested = those plus the missing needed sectors, which the
       first miss requests; the tag is already written
   * - Allocate a victim
     - no entry and no way matches
     - the victim's valid bits are cleared and it is locked, a new entry and
       waiter slot are taken, the tag write is queued, and a miss for the
       needed sectors is queued

The victim is the lowest-numbered unlocked way that holds no valid sector, or
else the pseudo-LRU way among the unlocked ways. Hits, late hits and
allocations point the set's LRU tree away from the way that they use. A line is therefore never
held in two ways, and a valid line is evicted only when every unlocked way of
its set is in use.

A load retries in C when any of the following holds:

* the matched entry is dropped;
* the matched entry accepts a fill in F2 in the same cycle (a fill that F2
  drops changes no mask and makes no load retry);
* the matched entry is draining (complete) and the load needs a sector that it
  has not received;
* the load must allocate and no entry below the MSHR limit is free;
* the load must allocate a victim and every way of the set is locked;
* the load needs a waiter slot and all 256 slots are taken;
* the load needs a miss and the miss queue (8 entries) is full.

An invalidate of a line clears the valid bits of the line's way, which is the
way of the line's entry if there is one, and otherwise the matching way. It
marks the line's entry dropped. An invalidate of the whole cache clears every
valid bit and marks every entry dropped in one cycle. Invalidates have no
retry condition.

Retry queue and withheld cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The retry queue has six entries and records each load's cause. An entry
becomes eligible again at the first event that can clear its cause, as the
table below gives. Eligible entries re-enter Q oldest first, each in a cycle
made free by holding ``req_ready`` low. Requests behind a retried load go on,
so a retry never delays a hit.

.. list-table:: Retry causes
   :header-rows: 1
   :widths: 60 40

   * - Cause
     - Eligible again after
   * - matched entry dropped, or draining without a needed sector
     - an entry frees
   * - no free entry below the MSHR limit, or every way of the set locked
     - an entry frees
   * - matched entry accepts a fill in F2
     - the next edge
   * - no free waiter slot
     - a drained response is sent
   * - miss queue full
     - a miss is sent

When several causes hold, the first row that applies is recorded. A load that
re-enters and still cannot go on retries again with its new cause.

``req_ready`` must leave an entry for every request that may still retry. The
flop loads high only when the waiting loads, the requests in the skid register,
Q and T and the request accepted at that edge come to at most five, or six
when the request in C leaves it without retrying. A request accepted in the
next cycle then finds a free entry even if every one of them retries. With a
stream of hits this keeps ``req_ready`` high while at most three loads wait,
and an assertion in the lookup checks in every bench run that the queue never
overflows.

The block holds ``req_ready`` low for one cycle for the reasons below. A cycle
that is withheld for a D slot or a tag write leaves Q empty. It takes effect
at the first edge at which the skid register is empty, and neither the skid
register nor the retry queue loads Q at that edge. The empty slot frees the
tag macros at the following T edge and the data macros three edges later, so
one slot can serve a tag write and a drained response together.

.. list-table:: Withheld cycles, highest priority first
   :header-rows: 1
   :widths: 34 66

   * - Use
     - Withheld when
   * - First waiter of a completed entry
     - F1 finds that its fill completes an entry, unless an empty slot already
       reaches D by fill plus 5
   * - Tag write
     - the pending tag-write queue (4 entries) holds 3 writes after the edge,
       counting a write that C queues at that edge, or an entry whose tag is
       unwritten has no waiter left to drain
   * - Starved drained response
     - the drain's next response has missed 8 D slots and no empty slot made
       for it is on its way to D
   * - Retry re-entry
     - an entry of the retry queue is eligible

Tag writes
~~~~~~~~~~

The tag of a victim allocation is written in a cycle in which T does not read
the tag macros, which is an empty Q slot or a stall edge. Pending writes wait
in a queue of four. A tag row holds two ways and the macro has no write mask,
so each write carries the whole row. Three rules keep the row exact:

* Every tag write to a row also updates the copy of that row held by every
  other pending write.
* Every tag write also updates the row held for the request in C, in its first
  cycle and while it is stalled, before that row is copied into a new pending
  write. A new pending write created at the edge of a write to the same row
  includes that write.
* An entry frees only after its tag is written, and the withheld cycle in the
  table above makes sure that it never waits for that.

The queue never overflows, because the count that withholds includes the write
that C queues at the same edge. Say the third write is queued at edge k. The
cycle after k is withheld, and at most two loads (those in T and Q after k)
can still allocate before Q is empty. The load in T allocates at k+1 and the
queue holds four. At k+2 the load from Q allocates, and T reads nothing at that
edge because Q was empty, so the oldest write drains and the queue still holds
four. A stall edge also writes and only lowers the count. The skid register is
empty after any edge at which C allocates without a stall, so it never defers
that withheld cycle. An assertion in the tag array checks the bound in every
bench run.

The second rule closes this case. Ways 0 and 1 share a row {P, R}. Miss A
takes way 0 and its write is pending. Miss B to another line of the set reads
the row at edge 1 and gets {P, R}. A's tag is written at edge 2, the edge at
which B takes way 1 in C. Without the rule B's pending write is {P, B}, which
puts P back over A's data.

MSHR entries
~~~~~~~~~~~~

.. list-table:: MSHR entry fields
   :header-rows: 1
   :widths: 20 8 72

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - entry in use
   * - line
     - 35
     - line address, compared by every request in T
   * - way
     - 2
     - way of the line, locked from allocation until the entry frees
   * - requested
     - 4
     - sectors requested from L2, plus the sectors valid at allocation
   * - received
     - 4
     - sectors filled, plus the sectors valid at allocation
   * - head, tail
     - 8 + 8
     - first and last waiter slot of the entry's list
   * - dropped
     - 1
     - set by an invalidate; the entry serves its waiters but sets no valid
       bit, and loads of its line retry
   * - draining
     - 1
     - received equals requested; the entry is in the drain queue
   * - tag_written
     - 1
     - the way's tag holds the entry's line

The entry's id is its index. Allocation takes the lowest free index below the
limit min(max(MSHR_LIMIT, 1), ``MSHR_ENTRIES``), so lowering the limit lets
entries above it finish and keeps them free afterwards.

Fill path
---------

.. list-table:: Fill pipeline
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Edge
     - Work
   * - F0
     - 0
     - fill register
   * - F1
     - 1
     - the entry's fields are read by ``fill_id`` and registered with the
       updates of edge 1, the valid flag as it stood before edge 1; the id and
       sector are looked up among the misses not yet sent; F1 also decides
       whether the fill will complete the entry
   * - F2
     - 2
     - the sector's two columns are written or the fill is buffered; the
       sector valid bit is set unless the entry is dropped; the received mask
       is updated; the entry completes when received equals requested
   * - D slot
     - 3 to 5
     - the first waiter's response is read through D, at edge 5 at the latest

F1 registers the fields from their next state, so F2 sees every update made
at the F1 edge. That covers a merge decided at that edge, an invalidate that
sets the dropped flag, and the previous fill of the same entry in F2, whose
received bit a second fill must see. To keep C's decision off F1's path, F1
registers the current fields together with the one C update and the one F2
update of that edge, and F2 combines them. F2 sets the valid bit only if the
live dropped flag is clear and no invalidate of the line is in C at the same
edge, so an invalidate always beats a fill of its line.

The valid flag is the exception. F1 takes it as it stood before the F1 edge,
so an entry allocated at that edge never takes a fill that arrived before it
was allocated. F2 accepts the fill only when all of the following hold, and
otherwise drops it and pulses event 7 and the FILL_ERROR pulse:

* the entry was valid before the F1 edge;
* the sector was in requested before the F1 edge and is not in received;
* no miss with the fill's id and sector waits in the miss queue, and none was
  sent at the fill's own F0 edge.

The last two rules keep a fill from being taken for a miss that L2 has not
seen yet. A sector that a merge adds at the F1 edge counts toward completion
but cannot be accepted, because its miss is still in the queue. F1 compares
the fill with the head and the seven stored misses of the queue, and with a
register that holds the id and sectors of the miss sent at the last edge.
Because C retries a load whose entry accepts a fill in F2, no merge changes the
masks of that entry in the same cycle.

Fill buffer and replay
~~~~~~~~~~~~~~~~~~~~~~

The data macros serve one read and one fill write a cycle. A fill meets a read
only when its two columns are among the columns that the read takes from its
half at the same edge. The fill then waits in a one-entry fill buffer, and is
written at the first edge at which its columns are free. A read of the
buffered line takes those columns from the buffer, so the buffer can be written
in that same cycle.

A fill that arrives in F2 while the buffer is full is handled as follows:

* if the buffered fill's columns are free at that edge, the buffered fill is
  written and the new one enters the buffer or is written directly;
* otherwise the buffered fill is written in the read's place, the new fill
  enters the buffer, and the read replays, reading again at the next edge while
  Q, T and C stall for one cycle (event 5).

With at most one fill in four cycles, a read replays at most once.

Drain engine and D slots
~~~~~~~~~~~~~~~~~~~~~~~~

A complete entry joins the drain queue. The drain sends one response for each
waiter, in list order. Each drained response reads the waiter's payload from
its waiter macro and the whole half of the entry's way from the data macros,
because the needed sectors arrive with the payload in the same cycle. The way
stays locked until the list is empty, so every waiter reads the same data. The
entry frees at the edge at which its last waiter takes D.

Each D edge serves one of the following, in this order of priority:

1. the replay of the read that was in D;
2. a first waiter at its deadline, which takes D at fill plus 5 and stalls Q,
   T and C for one cycle;
3. a hit or late hit leaving C, or a waiter write in the bank of the drained
   response that is ready;
4. a drained response, first waiters in completion order before the next
   waiter of the entry at the head of the drain queue.

A merge, allocation, invalidate or retry leaving C does not read the data
macros, so its D slot is free for the drain. Each waiter macro serves one
access a cycle, and a waiter is read no earlier than the cycle after it is
written. C takes the lowest free waiter slot outside the bank of the drain's
next response, which is the bank that the drain reads at the D edge of that
load, and takes a slot in that bank only when no other bank has a free one.
Every free slot is therefore usable. A waiter write in the bank of the ready
drained response takes the D edge from it by rule 3, and the wait counter below
counts that edge as a missed slot. When the drain reads at that edge all the
same, by rule 1 or 2, the write is held and goes at the next edge at which the
drain does not read its bank, and Q, T and C stall for that cycle.

A replay repeats the data read only. A drained response reads its waiter at
the edge at which its data read goes, so a response that replays reads its
waiter once, at the repeated read, and stays the drain's next response until
then. C prefers the other banks at every edge up to that one. Replay and
deadline edges are stall edges, at which C queues no new waiter write, and a
write that is already queued is held as above, so a repeated or deadline read
never meets a waiter write. The wrapper assertions of one access a cycle and of
no read before the write check this in every bench run.

The deadline in rule 2 is reached only when a replay has taken the slot that
the withheld cycle made. The replay is caused by the completing fill, and the
first waiter's read of that line forwards the fill from the buffer, so the
buffer is empty again after it. The next fill therefore cannot replay, and a
deadline stall is never followed by a second one from the next fill.

A drained response other than a first waiter is protected by a wait counter.
It counts the D edges at which that response was ready and got no slot, and
stops at 8. From the eighth missed slot on, the block withholds a cycle
whenever no empty slot made for that response is on its way to D. The slot is
followed through Q, T and the D slot, and it is kept for the response in three
ways:

* it never shares a withheld cycle with a first waiter, so the walk asks again
  when a first waiter asks in the same cycle, and a first waiter that asks
  while the slot is pending gets a second withheld cycle behind it;
* F1 never counts it as the slot that makes a first waiter's own withheld
  cycle unnecessary;
* a stall leaves it empty in Q rather than letting a new request in, and the
  request accepted at that edge waits in the skid register.

A first waiter that is ready at that D edge still takes the slot, by the order
above, and its own withheld slot then reaches D at most two edges later. The
walk takes that one, and it also asks again for a new slot at once.

Latency and throughput
----------------------

.. list-table:: Latency bounds with at most one fill in four cycles
   :header-rows: 1
   :widths: 34 12 54

   * - Path
     - Cycles
     - Derivation
   * - Hit, no stall
     - 4
     - Q 0, T 1, C 2, D 3, R 4
   * - Hit, worst case
     - 6
     - one cycle in the skid register after a stall, and one replay
   * - Hit, bound at the ports
     - 7
     - the specification's limit, one cycle of margin for a deadline stall
   * - Fill to first waiter
     - 4 to 6
     - F0 0, F1 1, F2 2, D at 3 to 5, R at 4 to 6
   * - Drained response, wait for D
     - at most 16
     - slots missed at edges e to e+7, the cycle after e+7 withheld, the
       empty slot in Q after e+8 and at D at e+11, plus 1 for a full skid
       register, 2 for a replay and a deadline stall on the way, and 2 for a
       first waiter taking the slot
   * - Gap between drained responses
     - at most 17
     - one cycle for the list step plus the wait above

The skid register fills only at a stall edge, and stalls are a replay or a
deadline stall. A hit that waits in the skid register after one stall can meet
at most one more, because fills are four cycles apart and a deadline stall
empties the fill buffer. The pipeline model is meant to confirm the 6-cycle
worst case. The bound at the ports is left at the limit of 7.

The sustained workload allocates a new line every 16 cycles (four sectors at
one fill in four cycles). Per new line about one cycle goes to its tag write
and at most one to its first waiter, and the two often share one empty slot.
Replays are rare with the fill buffer, because a buffered fill is written at
the first of four reads that leaves its half. That leaves about
1 - 2/16 = 0.875, so about 0.87 requests a cycle against the limit of 0.8.

The tag macros have one port, so the rate can never exceed one minus the new
lines allocated per cycle. With one-sector misses to new lines and one fill in
four cycles, a new line comes every four cycles and the rate is at most
1 - 1/4 = 0.75. This is a property of the design, and the bench reports it.
The MSHR file caps the same stream sooner. Each new line holds an entry for
the 512-cycle round trip, so 82 entries allow 82/512 = 0.16 new lines a cycle.
In the bench's stream every third load needs a new line, so at most about
3 x 0.16 = 0.48 loads a cycle are accepted (the bench measured 0.492, since
some lines merge).

.. list-table:: MSHR sizing
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Entries in flight
     - Derivation
   * - Full-line misses at one fill a cycle
     - 128
     - 512-cycle round trip x 1 sector a cycle / 4 sectors
   * - Sustained workload
     - 32
     - 512 cycles / 16 cycles a line
   * - Smallest legal size
     - 48
     - covers the sustained workload, a third less area
   * - Largest legal size
     - 160
     - ids fit in 8 bits

Units
-----

One module a file. Cell counts are first estimates at 128 entries.

.. list-table:: Units
   :header-rows: 1
   :widths: 26 56 18

   * - Module
     - Function
     - Cells
   * - ``l1t_mshr``
     - entries, comparators, allocate, merge, complete, free
     - 40,000
   * - ``l1t_lookup``
     - Q to C, decision, retry queue, replay, skid register
     - 9,000
   * - ``l1t_sector_state``
     - sector valid, way lock and pseudo-LRU flops with their updates
     - 9,000
   * - ``l1t_tag_array``
     - tag wrappers, compare, pending tag writes
     - 1,500
   * - ``l1t_data_array``
     - data wrappers, address and enable select, fill buffer, half
       multiplexers
     - 6,000
   * - ``l1t_waiter_store``
     - waiter wrappers, free map, next pointers, append
     - 7,000
   * - ``l1t_drain``
     - drain queue, list walk, first-waiter deadline, wait counter
     - 2,000
   * - ``l1t_response``
     - D and R slot arbitration, response register
     - 4,000
   * - ``l1t_miss_queue``
     - miss FIFO of 8 entries
     - 700
   * - ``l1t_fill_in``
     - fill register and checks
     - 500
   * - ``l1t_apb_regs``, ``l1t_counters``, ``l1t_cdc``
     - APB3 slave, registers, eight 48-bit counters, crossings
     - 3,500
   * - ``l1t_test_clock``
     - shift phase counter and group clock gates
     - 50
   * - wrappers
     - ``l1t_clock_gate``, ``l1t_sync``, ``l1t_reset_sync``, three SRAM
       wrappers
     - 

About 85,000 cells are expected, about 18,500 of them flops. The MSHR is about
half the logic, which is why 48 entries cut the size by about a third. The
first synthesis counts the cells, and ``MSHR_ENTRIES`` is then set to come
nearest 85,000. At 128 entries the first synthesis gave 91,646 cells, and at
112 entries 85,696, the nearest of those tried. Restructuring the RTL for the
clock and the fixes of the design review then added cells. On the final RTL 92
entries give 89,697 cells and 82 entries 85,421, the nearest of the sizes
tried (see the synthesis size record in the run records), so the block is
built with 82 entries. With four sectors an entry, 328 sectors can be
outstanding, which covers a 328-cycle round trip at one fill a cycle, or the
512-cycle round trip at up to five fills in eight cycles. The sustained
workload (one fill in four cycles) needs 32 entries.

RTL freeze
----------

The RTL is frozen at commit 012ed1f with ``MSHR_ENTRIES`` = 82. From then on it
changes only for a reason that a report, a review or a failing test gives. The
figures below come from synthesis of that commit at the slow corner, with the
synthesis estimate of the layout meeting 833 ps with 3 ps to spare.

.. list-table:: Synthesis of the frozen RTL
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - Standard cells
     - 85,399
     - 12,110.9
   * - of which registers
     - 18,432
     - 
   * - Macros, by their Liberty views
     - 22
     - 28,772.7
   * - Macros, by their LEF outlines
     - 22
     - 29,418.4

The outline that follows is given under Floorplan. The layout's own measured
area, after scan, taps and repair, is added when the layout is final.

Clocks and modes
----------------

.. list-table:: Clocks by mode
   :header-rows: 1
   :widths: 14 28 12 46

   * - Mode
     - Clock
     - Period
     - Notes
   * - func
     - ``clk``
     - 833 ps
     - core; capture is timed in this mode
   * - func
     - ``pclk``
     - 10 ns
     - APB, asynchronous to ``clk``
   * - shift
     - ``clk``, ``pclk``
     - 2.5 ns
     - both driven by the chip's test clock controller, in phase
   * - shift
     - ``clk_g0`` to ``clk_g3``, ``pclk_g3``
     - 10 ns
     - generated at the group gates, group g on edge 4k+g

Setup uncertainty is 25 ps and hold uncertainty 10 ps in both modes, with 5%
OCV. Insertion delay is at most 380 ps in both modes, to match the adjacent
units.

``l1t_test_clock`` holds a two-bit phase counter on the ungated ``clk``. It
counts while ``scan_en`` is high and is cleared while it is low, with no reset.
The four group gates ``g_group[g].u_gate`` on ``clk`` and ``u_pclk_gate`` on
``pclk`` (group 3) are open on every edge while ``scan_en`` is low, and in
shift only in their own phase. In the RTL the top feeds each unit from one
group clock, and the layout then moves every sink to the gate of its strip.

Port budgets count from the mean clock arrival at the port registers, as the
adjacent units' clocks do, so insertion delay cancels. The port registers must
then be clocked within about 40 ps of that mean (sign-off allows 5% of the
period, 41.7 ps). Q, the skid register and R lie in the north strip across all
four groups, so the tree must balance the four group gates against each other.

.. list-table:: Insertion delay budget at SS (estimate)
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Delay
     - Note
   * - East clock pin to the four group gates
     - 130 ps
     - gates placed together near the core centre
   * - Group gate
     - 50 ps
     - ``ICGx1_ASAP7_75t_R`` and its output buffer
   * - Gate to the sinks of one strip
     - 170 ps
     - about 4,600 flops and up to 6 macros a strip
   * - Total, margin
     - 350 ps, 30 ps
     - limit 380 ps

Crossings between ``clk`` and ``pclk`` use ``l1t_sync`` and a qualified
handshake in ``l1t_cdc``. Every crossing path is bounded by a maximum delay of
one core period.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
``l1t_reset_sync`` (two flops) in their own domain. The logic behind them uses a
synchronous reset from ``core_reset_n`` and ``apb_reset_n``. The four flops
that drive a handshake output (``req_ready``, ``rsp_valid``, ``miss_valid`` and
``apb_pready``) also take an asynchronous clear from the same signal, so they
fall as soon as the reset asserts and no transfer completes at the next edge
while the logic behind the port is being reset. The ASAP7 flop with a clear
exists only at the weakest drive, so ``miss_valid`` comes from its own copy of
the miss queue's head flag, which loads nothing but the pin. These four flops have no scan twin and stay out of the chains. While the core
is in reset, ``req_ready``, ``rsp_valid`` and ``miss_valid`` are low and fills
are ignored. While the APB side is in reset, the core keeps its configuration. Each
side sees the other's reset through ``l1t_sync`` and abandons a handshake in
flight, and each side sends or takes the configuration again when the other
leaves reset. The minimum length of either reset is 4 ``pclk`` periods (40 ns),
which the interface document derives from the crossing. The macros are not
reset, and no state depends on their contents after reset because every
sector valid bit is cleared.

Scan
----

Scan is inserted after synthesis. The layout moves each sink to its strip's
group gate and then stitches the chains by location.

.. list-table:: Scan structure
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Rule
   * - Chains
     - 24, ``scan_in[i]`` to ``scan_out[i]``, chain i in group i / 6
       (integer)
   * - Groups
     - group g is the flops of the g-th of four vertical strips, west to east
   * - Strip edges
     - set at the quartiles of the scan flops' x positions, moved so that every
       functional clock gate's flops stay in one strip
   * - Shift
     - group g shifts on edge 4k+g of the 400 MHz pins, so each chain shifts
       at 100 MHz
   * - Balance
     - chain lengths within 2% of each other, about 770 flops each
   * - Share per edge
     - at most 30% of the scan flops on any edge, 25% by design
   * - Lockup latch
     - between the ``pclk`` and ``clk`` segments of a chain (APB flops are in
       group 3)
   * - Not scanned
     - the phase counter and both reset synchronizers
   * - Clock gates
     - functional clock gates take ``scan_en`` on their test enable
   * - Macros
     - disabled while ``scan_en`` is high
   * - Capture
     - timed as func

In shift every path from group g to group h launches and captures at least one
2.5 ns edge apart, so hold across groups is not critical. Hold within a group
is met at the fast corner by the chain order and by hold buffers.

Floorplan
---------

Utilization counts cells and macros over the core, as the sign-off figure
does. The macro area is checked against the macro sizes:

* tags 2 x 16.72 x 21.6 = 722.3 um2;
* data 16 x 16.72 x 84.0 = 22,471.7 um2;
* waiters 4 x 33.25 x 46.8 = 6,224.4 um2;
* total 29,418.4 um2.

With about 15,000 um2 of cells, the core needs (15,000 + 29,418) / 0.63 =
70,505 um2. At 1.8 to 1 that is a height of sqrt(70,505 / 1.8) = 197.9 um and
a width of 356.2 um, so the core is about 356 x 198 um with the long edges
north and south. Every 1,000 um2 of cells more adds about 1,590 um2 of core,
which is 2.2 um of height and 4.0 um of width at the same ratio.

At RTL freeze the outline is derived again from the measured cells. Utilization
counts the macros by their LEF outlines, and the scan swap and the taps are
added to the synthesized cells as the layout will place them.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Standard cells as synthesized
     - 12,110.9
   * - Scan swap, about 18,420 flops at 0.0729 um2 each (estimate)
     - 1,343.0
   * - Taps and end caps (as in the last floorplan)
     - 110
   * - Macros by their LEF outlines
     - 29,418.4
   * - Total
     - 42,982.3

The core needs 42,982.3 / 0.63 = 68,226 um2. At 1.8 to 1 that is
sqrt(68,226 / 1.8) = 194.7 um high and 350.4 um wide. In whole sites (0.054 um)
and rows (0.27 um) that is 6,490 sites by 721 rows, 350.46 x 194.67 um, which
gives 63.0% and 1.800 to 1. With the pins' 2.16 um on each side the die is
354.78 x 198.99 um, 70,598 um2. The layout gives each column's channel 9 um, so
the eight data column pairs take 339.52 um of that width and leave about 5.5 um
on each side of the data row, and it keeps a north strip of 16 um.

.. list-table:: Floorplan bands, north to south
   :header-rows: 1
   :widths: 18 14 68

   * - Band
     - Height
     - Contents
   * - North strip
     - about 16 um
     - Q, skid and R registers, half multiplexers; response data pins above
       their column pair, request and metadata pins over the middle
   * - Data row
     - 84 um
     - 16 data macros in 8 pairs; the two halves of a column face a shared
       channel of 6 to 10 um with their pins (one mirrored), pairs abut back to
       back, read-data end to the north; 315 to 348 um wide
   * - Middle band
     - about 50 um
     - tag macros at the centre below the data row, two waiter macros on each
       side with pins facing the logic, lookup, sector state and drain logic
   * - South band
     - about 49 um
     - MSHR file across the width, miss queue and fill register at the south
       pins
   * - East edge
     - 
     - clock, reset, APB and scan pins, with the APB, counters and test clock
       unit beside them

The data row leaves 8 to 41 um of the 356 um width for halos and the end
channels. The south band holds about 7,000 um2 of MSHR cells in about
17,400 um2, and the middle band about 5,000 um2 of cells in the 10,850 um2
left by its macros. Macro halos, blockages in narrow channels and taps in every
short row are the floorplan script's job.

Pins
~~~~

Pins on the north and south edges use the vertical layers M5 (48 nm track
pitch) and M7 (64 nm), and pins on the east edge the horizontal layers M4
(48 nm) and M6 (64 nm). Taking every other track, a north or south edge of
356 um offers 3,708 M5 and 2,781 M7 pin sites, and the east edge of 198 um
offers 2,062 M4 and 1,546 M6 sites.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 40 10 14 24

   * - Edge
     - Ports
     - Pins
     - Mean pitch
     - Sites used
   * - North
     - response 1,236 and ``rsp_valid``, request 249, ``req_valid``,
       ``req_ready``
     - 1,488
     - 239 nm
     - 23% of 6,489
   * - South
     - miss 47, ``miss_valid``, ``miss_ready``, fill 266, ``fill_valid``
     - 316
     - 1.13 um
     - 5% of 6,489
   * - East
     - 4 clock and reset, APB 81, ``scan_en``, ``scan_in``, ``scan_out``
     - 134
     - 1.48 um
     - 4% of 3,608
   * - West
     - none
     - 0
     - 
     - 

The north edge is the dense one. Each column pair is about 41 um wide and
carries its 128 data pins at 323 nm. The 464 request and metadata pins are
spread over the middle four pairs (about 166 um), which raises the pitch there
to 170 nm, or 340 nm on each of M5 and M7. That is about 7 M5 tracks or 5 M7
tracks a pin, so the edge fits with room for the router to reach the pins.

Power grid
~~~~~~~~~~

The grid has M1 rails, M5 and M6 straps that cross the macros' M4 supply pins,
and straps on M7, M8 and M9. Signals route on M1 to M7. The bumps lie on a
50 um grid over the die, VDD and VSS alternating as a checkerboard, which gives
about 7 x 4 = 28 sites, 14 for each rail. Inside the bump array no point is
farther than 50 um from a bump of either rail. The outer bumps sit about 25 um
inside each edge, so at a corner the nearest bump of one rail is about 35 um
away and the nearest of the other rail one pitch farther along the edge,
sqrt(75^2 + 25^2) = 79 um. The corners are therefore the weakest points of the
grid, and the north-east corner holds R and the output buffers. The bumps are
the supply sources on M9 for sign-off, and the IR map must be read at the
corners as well as at the peak.

Timing budgets
--------------

The budgets below are at SS with an 833 ps period. A flop has about 90 ps
clock-to-output and 25 ps setup (RVT at SS, light load). A macro has 218 ps
clock-to-output and 50 ps setup in its typical view, which the 10% derate turns
into 240 ps and 55 ps. About 10 ps is set aside for OCV on the clock paths
that are not shared. The logic and wire budget is the rest of the period less
25 ps of setup uncertainty, divided by 1.05 for the 5% late derate.

.. list-table:: Stage budgets at SS
   :header-rows: 1
   :widths: 12 34 16 16 22

   * - Stage
     - Path
     - Launch, capture
     - Logic and wire
     - Main load
   * - Q
     - request pins (375 ps outside) to Q and skid
     - 375, 25
     - 379 ps
     - input buffers, skid multiplexer
   * - T
     - Q to the tag macro address
     - 90, 55
     - 622 ps
     - about 100 um of wire
   * - T
     - Q line to the match vector
     - 90, 25
     - 650 ps
     - 4,480 comparator inputs, 35-bit compare
   * - C
     - tag macro to the decision registers
     - 240, 25
     - 508 ps
     - 4 x 28-bit compare, classification, update enables
   * - D
     - C to the data and waiter macro inputs
     - 90, 55
     - 622 ps
     - address and enable to 16 macros across 330 um
   * - R
     - data macro to R
     - 240, 25
     - 508 ps
     - half and buffer multiplexers, 15 um of wire
   * - R out
     - R to response pins (330 ps outside)
     - 90, 330
     - 360 ps
     - output buffers
   * - F0
     - fill pins (420 ps outside) to F0
     - 420, 25
     - 336 ps
     - input buffers
   * - F1
     - F0 id to the F1 field registers
     - 90, 25
     - 650 ps
     - 128-to-1 selection of the entry fields
   * - F2
     - F1 to the data macro inputs and the entry masks
     - 90, 55
     - 622 ps
     - conflict check, address select, 100 um to the data row

C is the tight stage. A first estimate of its decision at RVT was about
860 ps. It must be restructured so that only the tag compare and the
final selection follow the macro, with every term that depends on the match
vector, the entry flags and the set state computed from registered values in
parallel, and with LVT cells on what remains. F1 once read the MSHR straight
into the data macro address (about 980 ps), which is why F1 registers the
fields and F2 writes.

Hold into the macros
~~~~~~~~~~~~~~~~~~~~

The macros need about 50 ps of hold at every corner, 55 ps with the derate,
and the hold uncertainty adds 10 ps. A flop at FF gives about 32 ps of
clock-to-output after the 5% early derate. Each macro input therefore needs
about 33 ps of path plus any lateness of the macro clock over the launching
flop. The block has 3,410 macro inputs (data 16 x 138, tags 2 x 73, waiters
4 x 264). At three ``BUFx2`` (0.073 um2 each) on every input, hold buffers take
746 um2, 5.0% of the cell area, under the 7% limit. To keep below that, you
should clock the macros no later than their launching flops, which the tree
builder can do with a small negative offset at the macro clock pins.

Power and IR drop
-----------------

Static IR drop must stay under 3% at 1.25 times the heaviest load of each mode.
The drop is linear in the load, so the limit at the heaviest load itself is
3% / 1.25 = 2.4%, and sign-off holds the power window to that. The heaviest
func load is a hit offered every cycle with a fill arriving every cycle, which
the workload run contains as its power window. The heaviest shift load is
random data through every chain.

Each data macro counts 2.5 mW and each other macro 1.0 mW at one access a
cycle, scaled by its access rate in the window. In the func window a full-line
hit reads the eight macros of one half and a fill writes two, so the data
macros take at most 10 x 2.5 = 25 mW. The tag macros are both read every cycle
(2 mW) and the waiter macros take at most one write and one read a cycle
(2 mW), for at most about 29 mW of macro power. The cells' power comes from
the simulated activity of the same window. In shift the macros are disabled.

The block is one level, so the whole budget is its own. The drop in the
package and bumps belongs to the chip and adds to it.

Protocol models
---------------

The lookup, MSHR and fill protocol is checked with two Murphi models, which
the document Protocol models describes with their runs. Every search explores
the whole reachable state space from reset, and each run ends within five
minutes. The message model has one set of two ways, two lines, two MSHR
entries, three waiters and two sectors a line, with invalidates and fills in
any order. The pipeline model has stages Q to R, F0 to F2 and the drain, with
the tag row of two ways, the pending tag writes, single-port data and waiter
macros, the fill buffer and the retry queue, and only the bypasses, retries,
replays and priorities of this document.

Both models find that every load gets exactly one response with its own
line's data and none older than an invalidate accepted before it, that a line
is in at most one way, that no two entries hold one line or one way, and that
nothing deadlocks. The pipeline model also finds that no macro takes two
accesses in a cycle, that a drained response never waits 16 cycles for a D
slot, and, at one fill in four cycles, that a hit takes at most 7 cycles and
a fill reaches its first waiter in at most 6. Freshness is checked at one fill
a cycle, which includes every schedule of one fill in four.

The models found the following, and the rules of this document include each
fix:

* A tag write performed at the edge at which C copies its held row into a new
  pending write restores the old tag of the other way, unless the write also
  updates the held row (section Tag writes).
* F1 must register the entry's fields from their next state, or a merge or an
  earlier fill at the F1 edge is lost and the entry completes early (section
  Fill path).
* An entry allocated at a T edge can still hold its previous line, so the
  match vector is qualified by the valid flag before that edge (section
  Bypasses).
* During a stall the allocation bypass and the state held for C must follow
  every fill, free and lock update (section Bypasses). Without this the held
  state differs from the live state, although at the model's size no response
  goes wrong.
* A drained response other than a first waiter can starve behind a hit every
  cycle, which the wait counter prevents (section Drain engine and D slots).
* When the completing fill replays the read, one withheld cycle reaches D one
  edge late, and the first waiter would answer at fill plus 7. The deadline
  stall closes this case.

The models also fix points on which the plan is silent. A deadline stall is
taken only when a hit or late hit, or a waiter write in the first waiter's
bank, would take that D edge, and otherwise the first waiter takes the free
slot. The victim is the first empty unlocked way, or else the
pseudo-LRU way. Hits and late hits point the LRU bit away from their way. A
free waiter slot is taken from bank 0 first, outside the bank that the drain
reads while another bank has one. The fill bypass never changes a decision,
because a fill writes a locked way and a locked way never matches on its tag.

The models leave out miss backpressure, the MSHR limit register, a second set
or row half, the nearly-full tag-write withhold, more than three loads in
flight (five in the streaming and crowded runs), more than one invalidate in the front end,
resets and the APB side. The stall cases of the testbench use the MSHR limit
register and miss backpressure instead.
