Protocol models
===============

The lookup, MSHR and fill protocol of Tanglang-L1T is checked with two Murphi
models before its RTL is trusted. The message model treats every request, miss,
fill and response as one atomic step and checks the protocol itself. The
pipeline model is cycle accurate: one rule firing is one clock edge, and it
holds every stage and table that reads the protocol state and writes it later.
Both are checked with rumur. They are not part of CI.

Running the models
------------------

You run every check from the repository root with ``make model`` (the top
Makefile includes ``model/model.mk``) or with
``make -f model/model.mk model``. A single run is ``make -f model/model.mk
model-NAME``. Each run writes its variant, its generated C and its log to
``build/model/``, prints one result line, and the ``model`` target prints a
summary and fails if any run failed. A run that times out (300 s) fails.

You need the Debian package ``rumur``. The checkers are compiled with
``cc -O2 -mcx16`` and run with 4 threads. The pipeline variants are made by
editing the constants at the top of ``model/l1t_pipeline.m``, so you can also
build one by hand: set the constants, then ``rumur --threads 4 --bound N``.

Message model
-------------

The message model (``model/l1t_messages.m``) holds one set of two ways, two
lines, two MSHR entries, three waiter slots, two sectors a line, a miss queue
of two and three loads. Lines, ways, entries and loads are scalarsets, so
rumur folds symmetric states. Its steps are: a load (one sector or both), its
retry, an invalidate of one line, an invalidate of everything, L2 accepting a
miss, a fill of any requested sector in any order, and one drained response.
A fill, miss or response that the state does not expect is an error.

Data is a version number per line. L2 bumps it when an invalidate is accepted,
a load records the version at its acceptance, and L2 returns the version it
held when it accepted the miss, which is the oldest data it could return.
Because only the order of versions matters, they are renumbered densely after
every step.

The loads can stop at any point, and from then on only retries, misses, fills
and drains run. In that mode every step except a failed retry makes progress,
so a state from which some load is never answered shows as a deadlock, which
rumur reports.

The model leaves out the pipeline timing, the tag write delay (a victim's tag
is written at allocation), the drain order across entries and a fourth load.
With three loads and three waiter slots the waiter store never fills, so that
retry is not reached here. The pipeline model reaches it.

Pipeline model
--------------

The pipeline model (``model/l1t_pipeline.m``) holds, for one set and one row
half:

* the skid register, Q, T with its held registers (tag row, match vector,
  allocation bypass, valid, lock and LRU bits), the read register feeding D,
  and the waiter write in D;
* the tag row of two ways with whole-row writes and a queue of pending writes,
  each with its own copy of the row;
* one data macro per sector, single ported, the one-entry fill buffer with
  forwarding, and replays;
* three waiter slots in two single-port banks (two slots in bank 0, one in
  bank 1), the smallest split in which a drain read and a waiter write can meet;
* two MSHR entries with lists, the drain queue and drain engine, a retry queue
  of three, a miss queue of one, and F0, F1 and F2;
* ``req_ready`` from a flop, with the withheld cycles listed below.

A response is checked when its read is performed, so R is implied one edge
later. Data carries its line, so a response with another line's data is
caught. Freshness uses a watched invalidate: the environment may mark any one
invalidate, every copy of that line's data then existing (macros, buffer, F0,
F1 and fills L2 has accepted) is old, and every later load of that line must
not read old data. The watch is dropped once no old data is left. This finds
the same faults as version numbers at a fraction of the states.

The model starts from any tag contents (the tag macros are not reset) and any
resident sectors, so a collision needs no warm-up. L2 accepts every miss in
the next cycle and delivers any accepted sector at any later edge, subject to
the fill rate. The environment may stop traffic with the front end empty, and
from then on L2 must deliver as soon as the fill rate allows. Loads must then
make progress within 24 cycles.

Rules checked in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule below is a constant in the model, so you can run the plan without
it. They are the rules of the Tanglang-L1T specification, section Request
pipeline, that a second reading of the plan added.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Rule
     - Statement
   * - a
     - Every tag write also updates the row held for the request in C, including
       during stalls, before that row is copied into a new pending write.
   * - b
     - F1 registers the entry fields from their next state, and F2 uses the live
       dropped flag.
   * - c
     - The match comparison in T is qualified by the entry's valid flag before
       the edge, so a new entry matches only through the allocation bypass.
   * - d
     - The allocation bypass holds every entry allocated since the match vector
       was registered until C advances, and every fill, free and lock update made
       during a stall is applied to the state held for C.
   * - e
     - When the next drained response has waited 8 cycles without a D slot,
       ``req_ready`` is withheld for one cycle.

Properties
~~~~~~~~~~

Both models check that every load gets exactly one response, with its own
line's data and none older than an invalidate accepted before it, that a line
is in at most one way, that no two entries hold one line or one way, that a
way is locked exactly while an entry holds it, and that nothing deadlocks. The
pipeline model also checks that no data, waiter or tag macro takes two
accesses in a cycle, that an unlocked valid sector holds the line in its tag,
that a drained response never waits 16 cycles for a D slot, and, at one fill in
four cycles, that a hit takes at most 7 cycles port to port and a fill reaches
its first waiter in at most 6.

Five rule checks hold in the design and fail at the first cycle at which one
of rules a to d is missing: a pending tag write carries the current tag of
every other way, F1 holds the current masks of its entry, a request in C
matches only entries of its line, it sees every entry of its line, and the
sector state held for C is the live state.

Decisions the RTL must follow
-----------------------------

The plan is silent on the points below. The models use these rules, and the
RTL must follow them.

#. A way matches only when it is unlocked and holds a valid sector. A locked
   way is reached only through the MSHR, because a victim keeps its old tag
   until the tag write, and tags after reset are not trusted.
#. An allocation on the resident way starts its received mask with the way's
   valid sectors and requests those plus the needed ones. Its miss asks only
   for needed sectors that are not valid.
#. A load in C that matches an entry is decided in this order: retry if that
   entry is in F2, retry if it is dropped, late hit if its received sectors
   cover the need, retry if it is complete, retry if new sectors are needed and
   the miss queue is full, otherwise merge.
#. An invalidate clears the valid bits of unlocked ways whose held tag is its
   line and of the way of the entry it matches, and drops that entry. It beats
   a fill in F2 of that entry at the same edge.
#. A buffered fill is written at the first edge at which no read uses its
   columns. When a fill arrives with the buffer full, the buffered fill is
   written, a read that uses its columns replays, and the new fill is written
   directly if its columns are free, or else enters the buffer.
#. A drained response reads every column of the way, because its needed
   sectors arrive with the payload.
#. The drain engine serves the first waiter of any complete entry before later
   waiters of older entries, and reads a waiter only after its write.
#. A waiter slot is taken outside the bank that the drain reads at the next
   edge. If every free slot is in that bank, the load retries as if the store
   were full.
#. A withheld cycle is either free (for a first waiter, a starving drain or a
   tag write at completion) or for a retry. A free cycle is never used by a
   retry, free cycles go first, and a withhold asked for while the skid
   register is full takes effect once it is empty.
#. The first-waiter withhold is decided in the F1 cycle from the entry's
   current masks and is skipped only when Q holds a free empty slot or an
   invalidate.
#. A retried load re-enters only from the head of the queue, and only after a
   fill, drained response, free or sent miss since it entered.
#. An entry frees at the edge at which its list is empty and its tag is
   written. A completion with the tag unwritten withholds one cycle.
#. ``req_ready`` is low while the free retry entries are fewer than the loads
   in the skid register, Q and T plus one.

Results
-------

.. list-table:: Runs (4 threads)
   :header-rows: 1
   :widths: 16 30 8 14 8 24

   * - Run
     - Settings
     - Bound
     - States
     - Time
     - Result
   * - messages
     - as written
     - none
     - 1,561,816
     - 57 s
     - no error
   * - sustained
     - one fill in four, latency checks
     - 8
     - 8,351,804
     - 172 s
     - no error
   * - saturated
     - one fill a cycle
     - 7
     - SATURATED_STATES
     - SATURATED_TIME
     - SATURATED_RESULT
   * - streaming
     - five loads, full-line loads only, no invalidates
     - none
     - 38,906
     - 1 s
     - first waiter at fill plus 7 (CE6)
   * - without_a
     - rule a off
     - 9
     - 36,082
     - 1 s
     - pending tag write stale (CE1)
   * - without_b
     - rule b off
     - 9
     - 200,544
     - 3 s
     - F1 masks stale (CE2)
   * - without_c
     - rule c off
     - 9
     - 3,075
     - 0 s
     - match on another line (CE3)
   * - without_d
     - rule d off, one fill a cycle, retry queue of two
     - 9
     - 10,274,897
     - 194 s
     - held state stale (CE4)
   * - without_e
     - rule e off, streaming
     - none
     - 58,739
     - 1 s
     - drained response starves (CE5)

With the rule checks turned off, the runs without rules a, b and c go on to
the end effect: a line in two ways after 8 edges (2,684,187 states, 36 s), a
response reading a sector never filled after 9 (5,365,008 states, 91 s), and a
response with another line's data after 5 (84,120 states, 1 s).

The full pipeline model does not finish in five minutes (more than 11 million
states with two loads), so the sustained and saturated runs are bounded. They
cover every input sequence of the first 8 or 7 cycles from every start state.
Longer sequences are covered only by the streaming run, which drops single-sector
loads and invalidates to reach five loads in flight without a bound.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample is a directed bench case.

CE1
  A victim allocation whose tag write is pending, then a second allocation in
  the same row decided at the edge at which the first tag write is performed.
  Without rule a the second write restores the old tag of the first way.
CE2
  A one-sector miss, its fill in F1 while a second load merges and adds the
  other sector. Without rule b the entry completes on the first fill and the
  merged load reads an unfilled sector.
CE3
  An allocation into an entry whose line field still holds another line, with
  a load of that other line entering T at the same edge. Without rule c it takes
  a late hit in the new entry.
CE4
  A replay stall while a fill of another entry sets a valid bit. Without rule d
  the request held in C decides on the old bits.
CE5
  An entry with three waiters and a hit every cycle. Without rule e the second
  and third waiters never get a D slot.
CE6
  A full-line hit every cycle and two fills of a new line four cycles apart. The
  first fill waits in the buffer, the completing fill replays the read, and the
  stall delays the withheld cycle, so the first waiter is in R at fill plus 7.

Faults in the plan
~~~~~~~~~~~~~~~~~~

With all five rules the streaming run fails the fill-to-first-waiter limit
(CE6). One withheld cycle cannot protect the first waiter when its own fill
replays the read, because the stall moves the empty slot one edge later. The
Tanglang-L1T specification, section Drain engine and D slots, adds a deadline
stall in which the first waiter takes D at fill plus 5 and stalls Q, T and C.
That rule is not in the model, so it is unchecked. With the limit relaxed to 7
the streaming run passes (63,152 states, 2 s), so the hit bound of 7 held there.

The fill bypass of the plan never changes a decision in the model, because a
fill always writes a locked way and a locked way never matches on its tag.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Cycles beyond the bounds above, except in the streaming run.
* The deadline stall of the specification.
* Miss backpressure, the MSHR limit register, a second set and a second row half.
* The nearly-full withhold of the pending tag writes, because the model's queue
  holds one write per entry and cannot overflow.
* More than one invalidate in the front end at a time, and invalidates in the
  streaming run.
* Resets, the APB side and the counters.
