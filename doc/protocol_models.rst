Protocol models
===============

The lookup, MSHR and fill protocol of Tanglang-L1T is checked with two Murphi
models. The message model treats every request, miss, fill and response as one
atomic step and checks the protocol itself. The pipeline model is cycle
accurate. One rule firing is one clock edge, and the model holds every stage
and table that reads the protocol state and writes it later. Both are checked
with rumur, and every search explores the whole reachable state space from
reset. They are not part of CI.

Running the models
------------------

You run every check from the repository root with ``make model`` (the top
Makefile includes ``model/model.mk``) or with ``make -f model/model.mk
model``. A single run is ``make -f model/model.mk model-NAME``. Each run writes
its variant, its generated C and its log to ``build/model/``, or to the folder
given as ``MODEL_BUILD``, and prints one result line with its states, rules
fired and time. The ``model`` target runs them one after another, prints a
summary and fails if any run failed.

A run passes only in two cases. A run of the design must end its search with
no error. A run with a planted fault must end on the property that the fault
is meant to break. A run that is stopped at 300 s, that runs out of its 6 GB
of memory, or whose log has no final state count fails. No run has a depth
bound. The checker keeps every state whole in its seen set, with no hash
compaction, so a result is exact for the space it explored.

You need the Debian package ``rumur``. The checkers are compiled with ``cc -O2
-mcx16`` and run with 4 threads. A variant is made by editing the constants at
the top of the model, so you can also build one by hand. Set the constants,
then run ``rumur --threads 4`` on the file.

Message model
-------------

The message model (``model/l1t_messages.m``) holds one set of two ways, two
lines, two MSHR entries, three waiter slots, two sectors a line, a miss queue
of two and three loads. Lines, ways, entries and loads are scalarsets, so
rumur folds symmetric states. Its steps are a load (one sector or both), its
retry, an invalidate of one line, an invalidate of everything, L2 accepting a
miss, a fill of any requested sector in any order, and one drained response. A
fill, miss or response that the state does not expect is an error.

Data is a version number per line. L2 bumps it when an invalidate is accepted,
a load records the version at its acceptance, and L2 returns the version it
held when it accepted the miss, which is the oldest data it could return.
Because only the order of versions matters, they are renumbered densely after
every step.

The loads can stop at any point, and from then on only retries, misses, fills
and drains run. In that mode every step except a failed retry makes progress,
and a failed retry leaves the state as it was. A state from which some load is
never answered therefore has no step that changes it, and rumur reports it as
a deadlock.

The constant ``RESIDENT_ALLOCATION`` turns off the allocation on the resident
way. A sector miss of a resident line then takes a victim, and the run
``without_resident`` must find the line in two ways.

Pipeline model
--------------

The pipeline model (``model/l1t_pipeline.m``) holds, for one set and one row
half:

* the skid register, Q, T with its held registers (tag row, match vector,
  allocation bypass, valid, lock and LRU bits), the read register feeding D,
  and the waiter write queued for D with its hold flag;
* the tag row of two ways with whole-row writes and a queue of pending writes,
  each with its own copy of the row;
* one data macro per sector, single ported, the one-entry fill buffer with
  forwarding, and replays;
* three waiter slots in two single-port banks (two slots in bank 0, one in
  bank 1), the smallest split in which C can be left with free slots only in
  the bank that the drain reads;
* two MSHR entries with lists, the drain queue and drain engine with the
  first-waiter counter and its deadline, a retry queue of three, a miss queue
  of two, and F0, F1 and F2;
* ``req_ready`` from a flop, with the withheld cycles listed below.

The model starts from reset. The tag macros and the line fields of free
entries are not reset, so they start undefined, and rumur stops with an error
if the model ever reads them. L2 accepts every miss in the next cycle and
delivers any accepted sector at any later edge that the fill rate allows. At
most three loads are outstanding (five in the streaming and crowded runs) and
at most one invalidate is in the front end. With three loads the retry queue
of three never fills before the load limit does, so it behaves as the queue of
six. A response is checked when its read is performed, so R is implied one
edge later. Data carries its line, so a response with another line's data is
caught.

Freshness uses a watched invalidate. The environment may mark any one
invalidate, every copy of that line's data then existing (macros, buffer, F0,
F1 and fills L2 has accepted) is old, and every later load of that line must
not read old data. The watch is dropped once no old data is left, and then
another invalidate can be watched. The constants ``WATCH_LINES`` and
``WATCH_ALL`` allow the watch on line and whole-cache invalidates.

The environment may stop traffic with the front end empty. From then on L2
must deliver as soon as the fill rate allows, and loads must make progress
within 24 cycles. Progress is a decision in C other than a retry, a tag write,
a fill, a miss sent, a response or a free. Each load allocates or merges once,
so a stopped run has finitely many progress steps, and a state from which a
load is never answered shows as 24 cycles without one.

Reducing the state
~~~~~~~~~~~~~~~~~~

Each reduction below leaves the reachable behavior of the design as it is.

* Lines, ways, entries, sectors and waiter slots are scalarsets. A slot carries
  its bank as a field, and C searches the banks in order, as the design does.
  Within a bank the first free slot found stands for the lowest-numbered one,
  because two free slots of one bank hold nothing else.
* At the end of every edge the model undefines what no later step can read. A
  way's tag is dead while the way is unlocked and empty, or locked by an entry
  that is dropped or whose tag write is pending, and every copy of a dead tag
  is undefined (macro, pending writes, the row held for C). A sector's data is
  dead unless the way is unlocked with the sector valid, the entry that locks
  the way has received it, or the read register will read it. The macro under
  a full fill buffer is undefined because the buffer is written before any
  read takes it. When a buffered fill is dead, its data and way are
  undefined and only its sector stays, because that is all the replay rule
  reads. The LRU bit is undefined while an empty unlocked way exists, because
  that way is the victim and every allocation sets the bit again. Match and
  bypass bits of free entries are undefined.
* The victim is the first empty unlocked way found. That stands for the
  lowest-numbered one of the specification, because two empty unlocked ways
  differ in nothing after the step above.
* The hit age saturates at 7 and the first-waiter age at 6, the first values
  that fail their checks. Without latency checks the hit age is undefined and
  the first-waiter age stops at 4, the deadline, as the design's counter does.
* The fill gap counter is set to its end when no fill can arrive within the
  next two edges.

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

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Property
     - Message model
     - Pipeline model
   * - every load gets exactly one response
     - yes
     - yes
   * - a response carries its own line's data, none older than an invalidate
       accepted before its load
     - yes
     - yes, at one fill a cycle
   * - a line is in at most one way
     - yes
     - yes
   * - no two entries hold one line or one way
     - yes
     - yes
   * - a way is locked exactly while an entry holds it
     - yes
     - yes
   * - no data, waiter or tag macro takes two accesses in a cycle
     - no macros
     - yes
   * - a waiter is read only after its write
     - 
     - yes
   * - an unlocked valid sector holds the line in its tag
     - 
     - yes
   * - nothing deadlocks
     - yes
     - yes
   * - a drained response never waits 16 cycles for a D slot
     - 
     - yes
   * - a hit takes at most 7 cycles port to port
     - 
     - at one fill in four
   * - a fill reaches its first waiter in at most 6 cycles
     - 
     - at one fill in four

Five rule checks hold in the design and fail at the first cycle at which one
of rules a to d is missing: a pending tag write carries the current tag of
every other live way, F1 holds the current fields of its entry, a request in C
matches only entries of its line, it sees every entry of its line, and the
sector state held for C is the live state.

Freshness is watched only in the runs at one fill a cycle. At that rate L2 may
deliver a fill at any edge, so every fill schedule of one in four cycles is
also explored there, and only the latency counters differ. The run at one fill
in four checks the latency bounds and every other property without the watch.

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
#. A first waiter reaches its deadline when its counter reaches 4 at the edge
   at which it would be issued, so that it takes D at fill plus 5. It then
   takes the D slot and stalls Q, T and C for one cycle, but only if C holds a
   hit or late hit. Otherwise it takes the slot without that stall, and a
   waiter write queued in its bank is held back as in decision 10. A replay
   still goes first.
#. Hits and late hits point the LRU bit away from the way that they read.
#. C takes a waiter slot outside the bank of the drained response that is
   next in line, from bank 0 first, and a slot in that bank only when no
   other bank has a free one. A load retries for a waiter slot only when
   every slot is taken. A waiter write in the bank of that response takes the
   D edge from it, and the wait counter of rule e counts the edge as missed. A
   replay or a first waiter at its deadline reads all the same and holds the
   write back. The write then goes at the first later edge at which the drain
   does not read its bank, and Q, T and C stall at every edge at which it is
   held.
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

The figures below are those of one ``make model`` run of the models as they
are now, with rumur 2025.02.02 and 4 threads. Every run of the design explored
its whole state space from reset. Times are wall-clock times on a shared
machine that was busy with other jobs, and they vary with its load.

.. list-table:: Runs
   :header-rows: 1
   :widths: 16 30 14 14 8 18

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - as written
     - 1,561,816
     - 8,794,593
     - 51 s
     - no error
   * - without_resident
     - messages, no allocation on the resident way
     - 3,717
     - 9,847
     - 0 s
     - line in two ways
   * - sustained
     - one fill in four, latency checks, no watch
     - 997,951
     - 2,788,333
     - 27 s
     - no error
   * - saturated
     - one fill a cycle, watch on both invalidate kinds
     - 5,007,013
     - 17,281,480
     - 165 s
     - no error
   * - streaming
     - five loads, full-line loads only, no invalidates, latency checks
     - 19,825
     - 50,331
     - 1 s
     - no error
   * - crowded
     - five loads, one fill a cycle, no invalidates
     - 6,602,077
     - 20,543,791
     - 202 s
     - no error
   * - without_a
     - rule a off
     - 613
     - 961
     - 0 s
     - pending tag write stale (CE1)
   * - without_b
     - rule b off
     - 2,560
     - 4,215
     - 0 s
     - F1 fields stale (CE2)
   * - without_c
     - rule c off
     - 136,634
     - 287,465
     - 2 s
     - match on another line (CE3)
   * - without_d
     - rule d off, one fill a cycle
     - 530,729
     - 1,245,463
     - 11 s
     - held state stale (CE4)
   * - without_e
     - rule e off, streaming
     - 18,962
     - 46,911
     - 1 s
     - drained response starves (CE5)

The runs with a planted fault stop at the first error, so their counts cover
only the states that the breadth-first search reached before it, and they vary
from run to run with the order of the threads.

With the rule checks turned off (``RULE_CHECKS`` false, variants built by
hand), the runs without rules a, b and c go on to an end effect. Without rule
a or b an unlocked valid sector no longer holds its line in the tag (137,402
and 47,785 states, 2 s and 1 s). Without rule c a response carries data older
than an invalidate accepted before its load (1,835,004 states, 41 s). Without
rule d at one fill a cycle the search ends with no error (5,008,148 states,
160 s), so at this size only the rule check shows that the rule is missing.

The streaming and crowded runs are the only ones with more than three loads in
flight. The streaming run is needed for the drain wait, because with three
loads an entry with waiters leaves too few loads for a hit every cycle. The
crowded run is needed for the held waiter write. In it two fills of one entry
arrive at consecutive edges, and the forecast in F1 does not count the fill
then in F2, so no cycle is withheld for the first waiter. Hits take D at the
next two edges, and at the deadline edge C allocates while the only free slot
is in the first waiter's bank. The sustained and saturated runs also reach a
waiter write in the drain's bank, to which the drain gives way, but no held
write.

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
  stall delays the withheld cycle. Without the deadline stall the first waiter
  is in R at fill plus 7. With it the first waiter takes D at fill plus 5 and
  the hit in C waits one cycle, which the streaming and sustained runs confirm.

The fill bypass of the plan never changes a decision in the model, because a
fill always writes a locked way and a locked way never matches on its tag.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Miss backpressure and a full miss queue, because L2 accepts every miss in
  the next cycle. The retry for a full miss queue is never reached.
* The MSHR limit register, a second set and a second row half.
* The nearly-full withhold of the pending tag writes, because the model's queue
  holds one write per entry and cannot overflow.
* More than three loads in flight, except in the streaming and crowded runs,
  and more than one invalidate in the front end at a time.
* Waiter banks 2 and 3, and any choice of waiter slot other than the
  design's.
* A waiter write held for a replay or for more than one edge, and a held
  write at one fill in four cycles. No run reaches these, so the latency bounds
  are never checked across a held write.
* The design's completion forecast in F1 counts the fill then in F2, and the
  model's does not. The crowded run reaches its held write only through two
  fills at consecutive edges that get no withheld cycle, a path that the design
  does not take, so no run shows a held write on one of the design's own paths.
* Resets, the APB side and the counters.
