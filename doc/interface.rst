Tanglang-L1T interface
======================

Tanglang-L1T (top module ``tanglang_l1t``) is the unified texture and L1 data
cache of one GPU compute unit. It holds 64 KB as 128 sets of 4 ways with
128-byte lines, and each line has four 32-byte sectors with their own valid
bits. The cache is read-only. Stores reach L2 on another path, and the
load-store unit keeps the cache coherent with them by invalidate requests. The
core clock ``clk`` runs at 1.2 GHz (833.3 ps) and the APB clock ``pclk`` at
100 MHz, asynchronous to it.

This document gives what you see at the ports and registers. A testbench
written from it alone must be able to check every response, miss, counter and
register read.

.. list-table:: Interfaces
   :header-rows: 1
   :widths: 22 12 14 52

   * - Interface
     - Clock
     - Handshake
     - Use
   * - Request
     - ``clk``
     - valid/ready
     - loads and invalidates from the load-store and texture units
   * - Response
     - ``clk``
     - valid only
     - whole line with echoed fields, to register-file writeback
   * - Miss
     - ``clk``
     - valid/ready
     - sector requests to the L2 interface
   * - Fill
     - ``clk``
     - valid only
     - one 32-byte sector a cycle from the L2 interface
   * - APB
     - ``pclk``
     - APB3
     - configuration, status and event counters
   * - Test
     - both
     - none
     - scan shift, stitched after synthesis

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. The
parameter ``MSHR_ENTRIES`` (default 82, legal 48 to 160) sets the number of
MSHR entries and changes no port width.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 833.3 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - request valid
   * - ``req_ready``
     - out
     - 1
     - request ready, driven from a flop
   * - ``req_kind``
     - in
     - 2
     - 0 load (load-store unit), 1 load (texture unit), 2 invalidate line,
       3 invalidate all
   * - ``req_line``
     - in
     - 35
     - line address PA[41:7]; set is ``req_line[6:0]``, tag is
       ``req_line[34:7]``
   * - ``req_mask``
     - in
     - 32
     - active threads of a load
   * - ``req_offset``
     - in
     - 160
     - 5-bit word offset in the line for each thread, thread t at
       ``[5t+4:5t]``
   * - ``req_dest``
     - in
     - 20
     - destination of a load, returned unchanged
   * - ``rsp_valid``
     - out
     - 1
     - response valid for one cycle, no backpressure
   * - ``rsp_data``
     - out
     - 1024
     - line data; column c (bytes 16c to 16c+15) is ``[128c+127:128c]``
   * - ``rsp_mask``
     - out
     - 32
     - ``req_mask`` of the load
   * - ``rsp_offset``
     - out
     - 160
     - ``req_offset`` of the load
   * - ``rsp_dest``
     - out
     - 20
     - ``req_dest`` of the load
   * - ``miss_valid``
     - out
     - 1
     - miss request valid
   * - ``miss_ready``
     - in
     - 1
     - miss request ready
   * - ``miss_line``
     - out
     - 35
     - line address of the miss
   * - ``miss_sectors``
     - out
     - 4
     - sectors requested, bit s for sector s, never zero
   * - ``miss_id``
     - out
     - 8
     - MSHR entry that owns the miss, 0 to ``MSHR_ENTRIES`` - 1
   * - ``fill_valid``
     - in
     - 1
     - fill valid, no backpressure
   * - ``fill_id``
     - in
     - 8
     - ``miss_id`` of the miss that the fill answers
   * - ``fill_sector``
     - in
     - 2
     - sector number
   * - ``fill_data``
     - in
     - 256
     - sector data, byte b of the sector at ``[8b+7:8b]``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 controls, ``pclk`` domain
   * - ``apb_paddr``
     - in
     - 12
     - byte address, ``pclk`` domain
   * - ``apb_pwdata``
     - in
     - 32
     - write data, ``pclk`` domain
   * - ``apb_prdata``
     - out
     - 32
     - read data, ``pclk`` domain
   * - ``apb_pready``
     - out
     - 1
     - transfer done, ``pclk`` domain
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error, ``pclk`` domain
   * - ``scan_en``
     - in
     - 1
     - shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 24
     - chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 24
     - chain outputs, tied low in the RTL

Cycle conventions
-----------------

Edges of ``clk`` are numbered. A transfer on a valid/ready interface takes
place at the edge at which valid and ready are both high, and a fill at the
edge at which ``fill_valid`` is high. A latency of n cycles means that the
block's output is driven from edge a+n when the input was taken at edge a. A
testbench that samples both on rising edges sees the output at edge a+n+1 and
must subtract one. Every output of the block is driven from a flop.

Requests
--------

A request is accepted at an edge at which ``req_valid`` and ``req_ready`` are
both high. ``req_ready`` does not depend on ``req_valid`` in the same cycle.
While ``req_valid`` is high and ``req_ready`` is low, the requester holds the
request unchanged. The block takes up to one request a cycle.

.. list-table:: Request kinds
   :header-rows: 1
   :widths: 8 22 20 50

   * - Kind
     - Name
     - Fields read
     - Effect
   * - 0
     - load, load-store unit
     - all
     - returns the line in exactly one response
   * - 1
     - load, texture unit
     - all
     - the same as kind 0
   * - 2
     - invalidate line
     - ``req_line``
     - clears every valid sector of the line and drops a pending miss of the
       line, with no response
   * - 3
     - invalidate all
     - none
     - does the same for every line, in one cycle, with no response

The sectors that a load needs are the sectors ``offset[4:3]`` of its active
threads. A load must have at least one active thread, and the block's
behaviour for a load with ``req_mask`` zero is not defined. Word w of a line
(bytes 4w to 4w+3) lies in column ``w[4:2]`` and in sector ``w[4:3]``, and
``rsp_data[32w+31:32w]`` carries it.

Invalidates never retry and never wait for a miss. They take effect in request
order with the loads around them, as the ordering rules below state.

Responses
---------

Every accepted load gets exactly one response, unless a core reset comes first.
``rsp_valid`` is high for one cycle for each response, and the receiver cannot
hold it off. ``rsp_mask``, ``rsp_offset`` and ``rsp_dest`` are the load's own
fields. ``rsp_data`` is the whole line, with no byte alignment. The columns of
the sectors that the load needs (columns 2s and 2s+1 for sector s) carry the
line's data. The other columns are not specified and must not be checked.

The block never reads ``req_dest``. To match responses to loads, give every
outstanding load its own destination in the testbench.

Ordering and data
-----------------

* Loads to different lines may respond in any order.
* Loads to one line may respond in any order, whether or not an invalidate of
  the line lies between them.
* A load is ordered after every invalidate accepted before it. Each needed
  sector in its response carries the data of a fill of that line and sector
  whose miss request was sent after the acceptance of the last invalidate
  (kind 2 of the line, or kind 3) accepted before the load. With no such
  invalidate since reset, any fill of that line and sector qualifies.
* A load accepted before an invalidate may return data from before or after
  the invalidate.
* An invalidate has no visible effect other than on the data of later loads,
  the misses that they cause and the counters.

The data rule means that you can model L2 memory as versions of each line. If
the testbench changes a line in its L2 model, it must then invalidate the line
before it relies on new data, and it may accept either version from loads
accepted before that invalidate.

Miss and fill contract
----------------------

A miss request is sent at an edge at which ``miss_valid`` and ``miss_ready`` are
both high. Once ``miss_valid`` is high, it stays high until the transfer or a
core reset, and while ``miss_ready`` is low the block holds ``miss_line``,
``miss_sectors`` and ``miss_id`` unchanged. ``miss_ready`` may stay low for any
time. Misses are sent in the order in which they were decided, up to one a
cycle.

``miss_id`` names an MSHR entry. An entry is allocated by one load, which sends
the entry's first miss, and a later load that merges into it can send a further
miss with the same id for sectors not requested yet. The misses of one entry
never request a sector twice. An entry frees once every requested sector has
been filled and every load waiting on it has had its response. Its id can then
be used again for another line.

L2 returns exactly one fill for each sector of each miss request, in any
order, interleaved with fills of other entries, at most one sector a cycle
over the one fill port. ``fill_id`` is the miss's ``miss_id`` and
``fill_sector`` the sector number. A fill for sector s writes columns 2s and
2s+1 of the line from ``fill_data[127:0]`` and ``fill_data[255:128]``.

A fill is accepted only when a miss with the same ``miss_id`` and a
``miss_sectors`` bit for its sector was sent at an earlier edge than the fill,
and no fill of that id and sector has been accepted since that miss was sent.
Every other fill is a bad fill and is dropped. This covers an id of
``MSHR_ENTRIES`` or more, an id with no miss outstanding, a repeated fill, and
a fill for a miss that the block has decided but not yet sent, or sends at the
edge of the fill itself. A dropped fill writes nothing and changes no entry. It
pulses event 7 and sets STATUS.FILL_ERROR. An accepted fill pulses event 6. A
fill that arrives while the core is in reset is ignored and counts as
neither.

A fill for an entry that an invalidate has dropped is accepted as usual. Its
data serves the loads already waiting on the entry, and the sector does not
become valid in the cache.

Latency and throughput
----------------------

The bounds below hold while no four consecutive cycles contain more than one
fill. With fills every cycle, no latency bound is given. Every load still gets
its response, and the testbench reports the maxima as figures.

.. list-table:: Latency and throughput
   :header-rows: 1
   :widths: 40 14 46

   * - Figure
     - Value
     - Measured
   * - Hit latency, without a stall
     - 4 cycles
     - acceptance to ``rsp_valid``
   * - Hit latency, bound (``hit_latency_max``)
     - at most 7 cycles
     - acceptance to ``rsp_valid``
   * - Fill to first waiter, without a stall
     - 4 cycles
     - last fill of an entry to its first waiter's ``rsp_valid``
   * - Fill to first waiter, bound (``fill_latency_max``)
     - at most 6 cycles
     - as above
   * - Gap between drained responses
     - at most 17 cycles
     - while a complete entry has waiters left
   * - Requests accepted
     - at most 1 a cycle
     - ``req_valid`` and ``req_ready``
   * - Sustained workload (``sustained_rpc``)
     - at least 0.8 a cycle
     - loads accepted per cycle
   * - One-sector misses to new lines
     - at most 0.75 a cycle
     - loads accepted per cycle

A load is a hit for these figures when the cache decides it as a hit or a late
hit. At the ports, a load is certain to be one when, at its acceptance, every
needed sector of its line was filled at least one cycle earlier for a miss
decided after the line's last invalidate (kind 2 of the line, or kind 3), or
after reset if there was none, every sector of the line's misses decided since
then has been filled, and the line has not been evicted. Only those misses
count, because the fills of a miss decided before an invalidate set no valid
sector, even when the miss is sent after it. For an invalidate accepted at
edge a, a miss decided before it is among the first ten misses sent after edge
a. It is sent by edge a+10 when ``miss_ready`` is high at every edge after a,
and while ``miss_ready`` is low it can be sent at any later edge. A resident
line is evicted only to allocate another line of its set when every way of the
set that is not awaiting a fill holds a valid sector. The way chosen then is a
pseudo-LRU choice that you should not predict, so a testbench that keeps at
most four lines of a set in use knows every hit.

The first waiter of an entry is the load that allocated it. The last fill of
an entry is the fill that completes it, which is the last fill with its id
before the first waiter's response. At the ports, take the first response to a
load of the entry's line after that fill. It is the first waiter's response or
an earlier one, so it meets the same bound. Further waiters of the entry are
answered one after another, in the order in which they merged.

The sustained workload offers a load every cycle, each needing all four
sectors of its line, while L2 returns one fill every fourth cycle after a
512-cycle round trip, so a new line is allocated every 16 cycles. The
one-sector figure is for loads that each need one sector of a new line, with
the same L2. The specification derives both rates.

``req_ready`` is low in a cycle that the block withholds for one of the
following, and accepted requests are never delayed by it:

* a tag write of a newly allocated line, in a cycle with no lookup;
* a D slot for the first waiter of a completed entry, unless a free slot is
  already certain;
* a D slot for a drained response that has missed 8 slots, and again each
  time a first waiter takes that slot;
* a retried request going through the lookup again;
* a full skid register, or a retry queue that could not take every request in
  flight.

Meeting cases
-------------

Where requests, fills and misses meet on one line, entry or table, the
outcome is as follows.

.. list-table:: Outcomes when requests meet
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two loads to one line, back to back, both missing
     - The second merges into the first's entry. It never allocates a second
       entry or way.
   * - Load decided in the cycle in which the block accepts a fill for the
       load's entry (without a stall, a load and a fill taken at the same edge)
     - The load retries and is decided again at the next edge that the block
       withholds for it. Whether the fill completes the entry is decided by
       the masks without that load. A bad fill at that edge has no effect on
       the load.
   * - Load whose line has a complete entry that is draining and not dropped
     - If every needed sector was received, it is answered from the entry's
       way as a late hit. Otherwise it retries until the entry frees.
   * - Invalidate of a line with a pending miss
     - The entry is dropped. Its waiting loads get responses with its fill
       data, its fills set no valid sector, and loads accepted after the
       invalidate retry until it frees and then miss again.
   * - Invalidate of a line that is draining
     - The remaining waiters still get the entry's data. Later loads retry
       until it frees.
   * - Invalidate and a fill of the same line in one cycle
     - The sector stays invalid. The fill still serves the entry's waiters.
   * - Invalidate all
     - Every line and every pending entry as for one line, in one cycle.
   * - Fills of one entry in any order
     - Accepted. The entry completes at the last requested sector.
   * - Bad fill (see Miss and fill contract)
     - Dropped and counted, sets FILL_ERROR, no other effect. No load retries
       because of it.
   * - MSHR full (every entry below the limit in use)
     - Loads that need a new entry retry. Hits, late hits and merges go on.
   * - Waiter store full (256 waiting loads)
     - Loads that need to wait retry. Hits and late hits go on.
   * - Miss queue full (8 misses not yet sent)
     - Loads that need a new miss request retry. Hits go on.
   * - Retry queue (6 entries) could not take every request in flight
     - ``req_ready`` is low until it can.
   * - Every way of the set awaiting a fill
     - Loads that need a new way in the set retry until one frees.
   * - ``miss_ready`` held low
     - Loads that need a new miss retry. While at most three loads wait in the
       retry queue, a stream of hits is accepted at one a cycle. With more
       waiting, ``req_ready`` is low in some cycles, because every request in
       flight could still need a retry entry. With six waiting, ``req_ready``
       stays low until one of them can go on, which for a load that needs a
       miss is after a miss is sent.
   * - Responses out of order
     - Allowed as stated under Ordering and data.
   * - MSHR_LIMIT changed while entries are in use
     - Entries in use finish normally, including those at or above a lower
       limit. New entries are allocated only below the limit in force.
   * - APB access during a reset
     - See Resets.

A retried load is decided again once its cause may have cleared, and every
cause clears through fills, drains or the miss port. A retry therefore never
deadlocks while L2 answers every miss. The time from the fill, response or miss
transfer that clears the cause to the new decision is free, and the load may
retry again.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain, and the logic behind it then resets synchronously. The domain
leaves reset at the second or third edge of its own clock after the pin rises.
Both clocks must run at all times in functional operation and while either
reset is asserted. A stopped clock is not supported, because the wait states
and crossing times in this document count on both clocks running. The minimum
length of each reset is 4 ``pclk`` periods (40 ns).

.. list-table:: Effect of one reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Its own domain
     - The other domain
   * - ``rst_n``
     - ``req_ready``, ``rsp_valid`` and ``miss_valid`` fall when ``rst_n``
       falls, without waiting for a ``clk`` edge, and stay low until release.
       Fills are ignored from the first ``clk`` edge after assertion. Every
       line becomes invalid, every entry, queue and waiter is cleared,
       counters and FILL_ERROR become 0, and loads and misses in flight are
       abandoned without a response or a transfer.
     - APB-side registers keep their values. Core-side accesses complete with
       ``apb_pslverr`` as below. After release the core takes the current
       CONTROL and MSHR_LIMIT values.
   * - ``presetn``
     - ``apb_pready`` falls when ``presetn`` falls and stays low until
       release, so no transfer completes. APB registers take
       their reset values and an access in flight is abandoned.
     - The core goes on serving traffic with its last configuration, which
       it keeps until it takes the reset values of CONTROL and MSHR_LIMIT,
       within 80 ns after ``presetn`` rises. A request accepted in that time
       may see either configuration.

The four outputs are cleared through their reset synchronizer's asynchronous
path, which timing bounds at one core period (833 ps) from the reset pin to the
adjacent unit. In zero-delay simulation they fall in the same time step as the
reset pin, so no transfer takes place at any edge after the pin falls. In
silicon, an edge less than 833 ps after the pin falls can still see the old
value, and a transfer at that edge is lost like every other one in flight. To
avoid that, the chip must assert a reset while its neighbours are idle or in
reset themselves.

The L2 interface shares the core reset. L2 must forget every miss sent before
``rst_n`` was asserted and send no fill for it.

``req_ready`` is high within 4 ``clk`` cycles after ``rst_n`` is released. An
APB access that starts in the first ``pclk`` cycle after ``presetn`` is
released is held with ``apb_pready`` low until the APB domain leaves reset, and
then completes normally. A core-side access whose setup phase is sampled later
than 4 ``pclk`` periods after ``rst_n`` is released completes normally. One
sampled earlier may still complete with ``apb_pslverr``, and a write whose
setup phase is sampled from one ``pclk`` period before the release until
4 ``pclk`` periods after it may take effect even when it ends with
``apb_pslverr``.

The 40 ns minimum covers the slowest of the steps that a reset must complete
before it ends:

* The APB domain sees a core reset through a two-flop synchronizer on
  ``pclk``. Because the reset is asynchronous to ``pclk``, this takes up to
  two periods (20 ns), and one more edge clears the APB side of the crossing
  handshake (30 ns).
* The core's synchronizer of that cleared handshake, which has no reset,
  must flush before the core leaves reset. It takes two ``clk`` cycles, and the
  core leaves reset at least two ``clk`` cycles after ``rst_n`` rises.
* For ``presetn``, the core sees the reset within three ``clk`` cycles
  (2.5 ns) and drops its acknowledge, and the APB side's acknowledge
  synchronizer flushes in two ``pclk`` periods (about 23 ns after assertion).

Both resets thus need about 30 ns, and 40 ns leaves one ``pclk`` period of
margin. The same length for both keeps the rule simple for chip integration.

APB registers
-------------

The APB slave follows APB3 with 32-bit data. ``apb_paddr`` is a byte address.
An address whose bits 1:0 are not zero, or that the table does not list,
completes with ``apb_pslverr`` high and zero wait states, reads 0 and has no
effect. A write to a read-only register or field is ignored without error.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 8 9 14 39

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - APB
     - RO
     - see fields
     - [31:8] 0x4C3154, [7:0] ``MSHR_ENTRIES``
   * - 0x004
     - CONTROL
     - APB
     - RW
     - 0x1
     - [0] COUNT_ENABLE
   * - 0x008
     - MSHR_LIMIT
     - APB
     - RW
     - ``MSHR_ENTRIES``
     - [7:0] LIMIT, usable entries
   * - 0x00C
     - STATUS
     - core
     - RW1C
     - 0
     - [0] FILL_ERROR, [15:8] MSHR_IN_USE (RO)
   * - 0x010
     - COUNTER_CLEAR
     - core
     - WO
     - 
     - [0] CLEAR
   * - 0x100 + 8i
     - COUNTERi_LO
     - core
     - RO
     - 0
     - [31:0] bits 31:0 of counter i, i = 0 to 7
   * - 0x104 + 8i
     - COUNTERi_HI
     - APB
     - RO
     - 0
     - [15:0] bits 47:32 of the snapshot

Bits that the table does not name read 0 and ignore writes.

.. list-table:: Fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Description
   * - COUNT_ENABLE
     - The eight event counters count while it is 1 and hold while it is 0.
   * - LIMIT
     - Reads back as written. The core uses min(max(LIMIT, 1),
       ``MSHR_ENTRIES``) and allocates only entries whose index is below that
       value, so every first miss of an entry has a ``miss_id`` below it.
   * - FILL_ERROR
     - Set by a dropped fill and held until software writes 1 to it. A fill
       dropped in the cycle of the clear sets it again.
   * - MSHR_IN_USE
     - Number of entries in use when the core handles the read, 0 to
       ``MSHR_ENTRIES``. It can exceed LIMIT after LIMIT is lowered.
   * - CLEAR
     - Writing 1 sets all eight counters to 0 before the write completes.
       An event in the cycle of the clear may or may not be counted. Reads 0.
   * - COUNTERi_LO
     - A read takes a snapshot of all 48 bits of counter i and returns bits
       31:0.
   * - COUNTERi_HI
     - Returns bits 47:32 of the snapshot taken by the most recent read of
       COUNTERi_LO, or 0 if there was none since the APB reset.

A write to CONTROL or MSHR_LIMIT reaches the core through a qualified crossing.
The core uses the new value at most 8 ``pclk`` periods (80 ns) after the
``pclk`` edge that completes the write. A request accepted before then, or
retried across that time, may see either value. After a core reset the core
uses COUNT_ENABLE 1 and LIMIT ``MSHR_ENTRIES`` until the register values
arrive, within the same time after the core leaves reset.

Access timing and errors
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Access timing
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Wait states
     - Result
   * - APB-side register, or an unlisted address
     - 0
     - normal, or ``apb_pslverr`` for an unlisted address
   * - Core-side register, core out of reset
     - 2 to 8
     - normal
   * - Core-side register, core seen in reset by the APB domain
     - 2 to 4
     - ``apb_pslverr``, read data 0, no effect, except that a write whose
       setup phase is sampled near the release of ``rst_n`` may take effect
       (see Resets)
   * - Core-side register, core reset asserted during the access
     - 2 to 8
     - ``apb_pslverr``, read data 0, the effect is not defined. An access
       that the core answered before ``rst_n`` fell may instead complete
       normally, at the fourth ``pclk`` edge after the fall at the latest.
   * - Any register, APB domain in reset
     - held until release
     - normal after release

A core-side access sends a request to the core, which reads or writes the
register and returns a held snapshot with an acknowledge. ``apb_pready`` stays
low until the acknowledge arrives. ``apb_prdata`` is valid only in the cycle in
which ``apb_pready`` is high, and ``apb_pslverr`` is high only in that cycle.

Event counters
~~~~~~~~~~~~~~

The counters are 48 bits wide, run on ``clk``, count one for each pulse and wrap
to 0.

.. list-table:: Events
   :header-rows: 1
   :widths: 8 24 68

   * - i
     - Event
     - Counted once for each
   * - 0
     - load accepted
     - load (kind 0 or 1) accepted at the request port
   * - 1
     - hit
     - load decided as a hit or a late hit
   * - 2
     - miss request sent
     - edge with ``miss_valid`` and ``miss_ready`` high
   * - 3
     - merge
     - load appended to a pending entry
   * - 4
     - retry
     - load entering the retry queue, each time
   * - 5
     - replay
     - data read repeated after a fill collision
   * - 6
     - fill accepted
     - fill taken for an entry
   * - 7
     - fill dropped
     - bad fill

Events 0, 2, 6 and 7 are exact at the ports. Every load that gets a response
is counted once as a hit or a merge, or allocated an entry, which sends that
entry's first miss. A load that retries is also counted by event 4 each time.

Test ports
----------

``scan_en`` must be low in functional operation. In shift, the chip's test
clock controller drives ``clk`` and ``pclk`` at 400 MHz, in phase, and the 24
chains shift as the Integration notes describe. Shift destroys the cache state
and the macros are disabled while ``scan_en`` is high, so apply both resets
after shift and before functional traffic.
