Tanglang-L1T integration notes
==============================

Tanglang-L1T is delivered as one hard macro, ``tanglang_l1t``, for each of the
chip's compute units. Its die is 360.72 x 202.50 um in ASAP7. Request and
response pins are on the north edge, miss and fill pins on the south edge, and
clock, reset, APB and scan pins on the east edge. Signals use M1 to M7, and M8
and M9 carry power from bumps placed directly over the block.

The ports, registers and their rules are given in the Tanglang-L1T interface
document, and the design and its budgets in the Tanglang-L1T specification.
These notes cover what the chip must provide and what it gets.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 12 18 18 52

   * - Pin
     - func
     - shift
     - Notes
   * - ``clk``
     - 1.2 GHz (833.3 ps)
     - 400 MHz (2.5 ns)
     - core clock, root of the four group gates
   * - ``pclk``
     - 100 MHz (10 ns)
     - 400 MHz (2.5 ns), in phase with ``clk``
     - APB clock, asynchronous to ``clk`` in func

The block's insertion delay is at most 380 ps in both modes, which matches the
adjacent units. Port budgets count from the mean clock arrival at the port
registers, whose clocks lie within about 40 ps of that mean, so you can time
the block's ports against the clock at the block pin plus the insertion delay
given in its Liberty views. The budgets that the block meets at its pins are:

.. list-table:: Port budgets, func
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Delay outside
     - Clock
   * - ``req_*`` in, ``req_ready`` out
     - 375 ps
     - ``clk``
   * - ``rsp_*`` out
     - 330 ps
     - ``clk``
   * - ``miss_*`` in and out
     - 455 ps
     - ``clk``
   * - ``fill_*`` in
     - 420 ps
     - ``clk``
   * - ``apb_*`` in and out
     - 4 ns
     - ``pclk``

In shift mode every port, the scan ports included, has a budget of 1 ns against
both shift clocks.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asserted
asynchronously. The block releases each through its own two-flop synchronizer,
so you need not align the release to a clock. Hold each reset low for at least
4 ``pclk`` periods (40 ns), with both clocks running. The interface document
derives this length and gives what each reset does alone. In short, a core
reset empties the cache and abandons every load and miss in flight, while an
APB reset returns the registers to their reset values and leaves traffic
running.

The resets may be asserted in any order and together. After shift, assert
both resets before functional traffic, because shift leaves every flop in an
arbitrary state.

L2 contract
-----------

The L2 interface shares the core reset. It must meet the following:

* Answer each miss request with exactly one fill for each sector in
  ``miss_sectors``, with ``fill_id`` set to the ``miss_id``.
* Send the sectors of a miss in any order, interleaved with other misses, at
  most one sector a cycle.
* Send no fill for a miss sent before a core reset.
* ``miss_ready`` may be held low for any time. That stalls only the loads
  that need a new miss, until the retry queue fills.

The block takes every fill that arrives and cannot hold one off. A fill that
names no pending sector is dropped and flagged in STATUS.FILL_ERROR. Up to
``MSHR_ENTRIES`` entries (82) can have misses outstanding, with ids 0 to
``MSHR_ENTRIES`` - 1, which covers a 328-cycle round trip at one fill a
cycle, and the 512-cycle round trip at up to five fills in eight cycles. The latency bounds hold
while fills come at most one in four cycles.

Test
----

The chip's test clock controller drives ``clk`` and ``pclk`` together at
400 MHz during shift and raises ``scan_en`` for the whole shift. The block
divides the shift into four groups with its own clock gates. The first ``clk``
edge with ``scan_en`` high shifts group 0, the next one group 1, then groups 2
and 3, and the sequence repeats, so each chain shifts at 100 MHz and no edge
clocks more than 30% of the scan flops.

.. list-table:: Scan
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 24, ``scan_in[i]`` to ``scan_out[i]``
   * - Group of chain i
     - i / 6 (integer), six chains a group
   * - Length
     - about 770 flops, all chains within 2% of each other
   * - Edges to load every chain
     - 4 times the longest chain (about 3,100 edges, 7.7 us)
   * - ``scan_in`` sampled, ``scan_out`` changes
     - on the edges of the chain's group
   * - Macros
     - disabled while ``scan_en`` is high
   * - Capture
     - ``scan_en`` low, functional clocks, timed as func

A chain whose first flops are in the APB domain crosses to ``clk`` through a
lockup latch, so both pins must be driven in phase as stated. The chain
definition file lists, for each chain, its ports, its group, its length and its
flops in shift order, with the pin edge on which each flop shifts. Use it to
build the chip's chain assembly and patterns.

Supply
------

The bumps lie on a 50 um grid over the die, starting 25 um from the south-west
corner. A bump at column c and row r is VDD when c + r is even and VSS
otherwise, which gives 7 x 4 = 28 bumps, 14 for each rail. They land on the
block's M9 straps, and the block's abstract shows M9 supply pins at each bump.
The chip's bump map must place a bump of the right rail at each of these
points.

The block's static IR drop is at most 3% of the supply at 1.25 times its
heaviest load in each mode, measured from its M9 bump points down to the cells.
The drop in the package, the bumps and the chip's own grid above M9 is outside
that budget and adds to it.

Hand-off views
--------------

The Makefile builds every view from the routed database of the same run, so
they agree with one another.

.. list-table:: Views
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the block's layout merged with the cell and macro layouts
   * - LEF
     - abstract with the outline, signal pins on M4 to M7, M9 supply pins at the
       bumps, and obstructions on M1 to M7 and over the macros
   * - Liberty
     - one timing model for each corner (SS, TT, FF) and each mode (func,
       shift), ``tanglang_l1t_MODE_CORNER.lib`` with the corners named slow,
       typ and fast; each is written with only its corner's libraries
       loaded, from its mode's constraints without the port driving cell, so
       the level above adds its own driver. The models leave out path
       exceptions given with ``-through`` or ``-to``.
   * - Netlist
     - the final routed netlist with scan stitched, in Verilog
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - ``func.sdc`` and ``shift.sdc``, the constraints that signed the block off
   * - Chain definitions
     - the chain file described under Test

Timing that rests on the SRAM macros comes from their typical-only views with
a 10% derate, so those figures are estimates. The README states the sign-off
status of the delivered views.
