Tanglang-L1T integration notes
==============================

Tanglang-L1T is delivered as one hard macro, ``tanglang_l1t``, for each of the
chip's compute units. Its die is 354.78 x 198.99 um in ASAP7, with the core
2.16 um inside the die on every side. Request and response pins are on the
north edge, miss and fill pins on the south edge, and clock, reset, APB and
scan pins on the east edge. Signals route on M2 to M7 inside the block, the
pins are on M4 to M7, and M8 and M9 carry the supply from bumps placed
directly over the block.

The ports, registers and their rules are given in the Tanglang-L1T interface
document, and the design and its budgets in the Tanglang-L1T specification.
These notes give what the chip must provide and what it gets. The final
layout is run Z13 after its ECO, and every figure below names the run that
gave it.

Pins
----

The pins were counted on run Z13's final layout by edge and layer. Every pin
is a single shape that touches the die edge on its layer.

=====  =====  =====  =====  =====  ======  ===========================================
Edge   M4     M5     M6     M7     Total   Ports
=====  =====  =====  =====  =====  ======  ===========================================
North         1,024         464    1,488   ``rsp_data`` on M5, every other ``req_*``
                                           and ``rsp_*`` port on M7
South         192           124    316     ``miss_*``, ``fill_*``
East   77            57            134     ``apb_*``, ``scan_*``, ``clk``, ``pclk``,
                                           ``rst_n``, ``presetn``
West                                0      none
=====  =====  =====  =====  =====  ======  ===========================================

The 1,938 signal pins are placed as follows on run Z13:

* ``rsp_data`` column c (bits 128c to 128c+127) lies above data column pair c,
  and the 1,024 pins span x = 7.8 to 347.0 um.
* The request and response metadata span x = 70.4 to 284.4 um, each request
  field beside the response field that echoes it (``req_mask`` beside
  ``rsp_mask``, and so on).
* Miss and fill pins span x = 123.8 to 233.2 um on the south edge.
* On the east edge, ``clk`` (M4, y = 8.27 um), ``pclk`` (M6, y = 7.89 um),
  ``rst_n`` and ``presetn`` (M4) sit with the APB pins between y = 4.0 and
  8.6 um, except ``apb_pwdata``, which spreads up to y = 193.5 um.
  ``scan_in`` is at the north-east corner (y = 193.5 to 194.9 um),
  ``scan_out`` at the south-east corner (y = 4.2 to 5.5 um) and ``scan_en``
  at y = 54.4 um.

Pin shapes are 0.024 x 0.084 um on M5, 0.032 x 0.069 um on M7,
0.084 x 0.024 um on M4 and 0.069 x 0.032 um on M6, with at least two tracks
between pins and none within 4 um of a die corner. The chip's router must
reach each pin from outside the die on the pin's own layer.

Routing layers and keep-outs
----------------------------

Inside the outline the block uses every layer from M1 to M9. Signals route on
M2 to M7, M1 and M2 carry the cell rails, and the supply grid has straps on
M5, M6 and M7 and on the two layers that the chip meets:

=====  ==========  ========  ========  ==========
Layer  Direction   Width     Pitch     Offset
=====  ==========  ========  ========  ==========
M8     horizontal  1.6 um    10 um     1.5 um
M9     vertical    1.6 um    10 um     5.34 um
=====  ==========  ========  ========  ==========

The abstract obstructs the whole outline on every layer from M1 to M9 (as
read back on run Z13's abstract), so you must route nothing over the block, on
M8 and M9 included, and place no cell inside the die. The chip connects to
the block only at the signal pins on the die edge and at the supply bumps on
M9. Inside the block, the macros have a 2 um halo, the 9 um channels between
the data column pairs are blocked to cells, and the rows beside the data row
on the west and east edges hold no cells. None of these reaches outside the
die.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 12 20 24 44

   * - Pin
     - func
     - shift
     - Notes
   * - ``clk``
     - 1.2 GHz (833.3 ps)
     - 400 MHz (2.5 ns)
     - core clock, and the root of the four scan group gates
   * - ``pclk``
     - 100 MHz (10 ns)
     - 400 MHz (2.5 ns), in phase with ``clk``
     - APB clock, asynchronous to ``clk`` in func

The block's insertion delay, from the clock pin to the register and macro
clock pins, must be at most 380 ps in both modes at SS, to match the adjacent
units. Use the mean arrivals below to balance the chip's clock to the block
pins against the adjacent units.

The arrivals were measured on run Z13's final layout with the open extractor's
parasitics (the SPEF that is handed off), one session for each mode and
corner with only that corner's libraries, the mode's constraints sourced as
sign-off sources them, and propagated clocks. The script
``scripts/clock_insertion_table.tcl`` runs in the layout tool (``tools/README.rst``
names it) with ``CLOCK_DB``, ``CLOCK_SPEF``, ``CLOCK_MODE``, ``CLOCK_CORNER`` and
``CLOCK_OUT`` set to the layout database, its SPEF, the mode, the corner and
the table to write.

Each entry gives the earliest, mean and latest rising arrival in ps, without
on-chip variation. Group clock times count from the ``clk`` or ``pclk`` edge
that the group passes. Clock gates and the tree's own cells are not counted as
sinks. The register rows include the macros' clock pins, which the macro rows
also give alone.

Clock arrival in func (run Z13, ps):

========  =========  ======  =====================  =====================  =====================
Clock     Sinks      Count   SS                     TT                     FF
========  =========  ======  =====================  =====================  =====================
``clk``   registers  18,250  312.6 / 336.3 / 376.5  248.0 / 267.3 / 299.2  213.3 / 230.6 / 261.0
``clk``   macros     22      336.8 / 356.1 / 373.9  268.5 / 283.6 / 299.2  233.0 / 245.4 / 261.0
``pclk``  registers  205     283.9 / 295.3 / 304.2  211.2 / 221.9 / 229.8  170.3 / 181.4 / 188.5
========  =========  ======  =====================  =====================  =====================

Clock arrival in shift (run Z13, ps):

===========  =========  =====  =====================  =====================  =====================
Clock        Sinks      Count  SS                     TT                     FF
===========  =========  =====  =====================  =====================  =====================
``clk``      registers  8      316.5 / 323.9 / 333.5  249.6 / 255.1 / 262.8  213.5 / 218.0 / 224.7
``clk_g0``   registers  4,604  312.6 / 324.9 / 340.4  248.0 / 257.5 / 272.7  213.3 / 221.6 / 236.7
``clk_g1``   registers  4,623  340.8 / 356.1 / 376.5  270.7 / 282.5 / 299.2  233.4 / 243.4 / 261.0
``clk_g1``   macros     16     346.7 / 359.5 / 373.9  273.5 / 286.4 / 299.2  234.6 / 247.7 / 261.0
``clk_g2``   registers  4,611  321.0 / 335.8 / 357.5  257.3 / 268.1 / 284.2  224.2 / 233.0 / 246.7
``clk_g2``   macros     6      336.8 / 347.2 / 357.5  268.5 / 276.2 / 284.2  233.0 / 239.2 / 246.7
``clk_g3``   registers  4,404  315.2 / 328.2 / 340.3  251.2 / 260.6 / 271.9  216.8 / 224.2 / 235.4
``pclk``     registers  3      283.9 / 289.1 / 294.6  211.2 / 214.7 / 218.5  170.3 / 172.8 / 175.7
``pclk_g3``  registers  202    288.3 / 295.3 / 304.2  217.2 / 222.0 / 229.8  177.6 / 181.5 / 188.5
===========  =========  =====  =====================  =====================  =====================

The largest arrival is 376.5 ps at SS, at ``u_data_array.buffer_data_q[241]``
(on ``clk`` in func and ``clk_g1`` in shift), which leaves 3.5 ps under the
380 ps limit. The latest macro clock pin, that of
``u_data_array.g_column[5].g_half[0].u_sram.u_macro``, reads 373.9 ps. With
the constraints' 5% on-chip variation the latest arrival at SS reads 395.3 ps.
In shift the 16 data macros are on group 1, and the tag and waiter macros on
group 2. The ``clk`` and ``pclk`` registers that stay on the ungated clocks in
shift are the phase counter, the group enables and the reset synchronizers.

Port budgets
------------

Each port budget is the share of the cycle that the logic outside the block
may take. It counts from the clock arrival at a reference register, the
register of the port's clock nearest the mean arrival over all that clock's
registers, as the constraints' ``at_mean_arrival`` finds it. The adjacent
units count their budgets the same way, so the insertion delay cancels. The
block meets setup within the rest of the period less the 25 ps of setup
uncertainty. The minimum delay outside is 0 for every port, so the block
meets hold at its pins without any delay outside.

.. list-table:: Port budgets, func
   :header-rows: 1
   :widths: 44 20 16

   * - Ports
     - Delay outside
     - Clock
   * - ``req_*`` inputs, ``req_ready``
     - 375 ps
     - ``clk``
   * - ``rsp_*``
     - 330 ps
     - ``clk``
   * - ``miss_*`` outputs, ``miss_ready``
     - 455 ps
     - ``clk``
   * - ``fill_*``
     - 420 ps
     - ``clk``
   * - ``apb_*``
     - 4 ns
     - ``pclk``
   * - ``scan_in``, ``scan_out``
     - 333.3 ps
     - ``clk``

The scan ports carry no functional data in func and keep the share of the
cycle that the scan budget takes in shift. ``scan_en`` is held at 0 in func.
In shift every port has a budget of 1 ns, the scan ports against both ``clk``
and ``pclk``, the APB ports against ``pclk`` and the others against ``clk``.
The reset pins have no budget. Their path to the synchronizers is bounded by
one core period, as given under Resets.

The constraints in ``constraints/`` find the reference register through a
helper of the sign-off installation, which the chip team does not have. The
hand-off SDC of each mode and corner (``func_slow.sdc`` to ``shift_fast.sdc``)
is written by the timer from the mode's constraints on the routed layout with
that corner's libraries alone. Every value in it is resolved, and each port
delay names its reference register with ``-reference_pin``. Budgets,
uncertainty, derates, driving cell (``BUFx2_ASAP7_75t_R``), loads (4 fF) and
exceptions are those of ``constraints/``. The Hand-off views record, section
Hand-off constraints, gives how the files are written and read back.

In func the case analysis on ``scan_en`` holds the five group clock gates open
through their test enable. The clock gate cells (``ICGx*``) of the kit's
sequential Liberty carry the condition ``when : "(ENA) + (!ENA * SE)"`` on
their falling arc, and with it OpenSTA passes no clock edge through those
gates. Every register behind them is then left untimed, and OpenSTA neither
reports a path into them nor lists them as unconstrained endpoints. Time the
func files in OpenSTA with a copy of the sequential Liberty from which that
condition is deleted, as the views' own sessions do. With any other timer,
check that it reports paths into the registers behind the group gates.

On run Z13 the six files were written this way in sessions of their own
(the views' constraint writer on the final layout and the hand-off SPEF, with
the sequential Liberty so edited). The block's worst setup and hold slack in
each session equal those of its own constraints, and sign-off's in func and
for hold in shift. Shift setup at slow (492.7 ps) is the recovery check of
the core reset synchronizer, which sign-off lists apart from its setup check
(505.1 ps). They name these reference
registers. The mean arrival is the one that the clock tables above
were measured with.

.. list-table:: Reference registers, run Z13
   :header-rows: 1
   :widths: 8 8 42 10 22 10

   * - Mode
     - Corner
     - ``clk`` reference
     - Mean
     - ``pclk`` reference
     - Mean
   * - func
     - slow
     - ``u_mshr.entry_q[5220]``
     - 336.8 ps
     - ``u_apb_regs.read_data_q[4]``
     - 295.6 ps
   * - func
     - typ
     - ``u_waiter_store.write_payload_q[121]``
     - 267.6 ps
     - ``u_apb_regs.read_data_q[2]``
     - 222.1 ps
   * - func
     - fast
     - ``u_mshr.entry_q[2946]``
     - 230.8 ps
     - ``u_apb_regs.counter_high_q[6][8]``
     - 181.5 ps
   * - shift
     - all three
     - ``u_test_clock.phase_q[0]``
     - 324.2, 255.3 and 218.2 ps
     - ``u_apb_reset_sync.stage1_q``
     - 289.3, 214.8 and 172.9 ps

The register nearest the mean differs from corner to corner in func, which is
why there is one file for each corner. In shift the mean of ``clk`` is taken
over the eight registers that stay on the ungated clock. The group means in
the shift table above lie up to 32 ps after it (``clk_g1`` at SS), and the
scan port budgets count from it all the same, as sign-off times them.

Resets
------

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 14 22 52

   * - Pin
     - Domain
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``clk``
     - 40 ns (4 ``pclk`` periods)
     - empties the cache and abandons every load and miss in flight
   * - ``presetn``
     - ``pclk``
     - 40 ns (4 ``pclk`` periods)
     - returns the APB registers to their reset values, traffic goes on

Both resets are active low and asserted asynchronously. The block releases
each through its own two-flop synchronizer, so you need not align the release
to a clock. Both clocks must run at all times in functional operation and
while either reset is low, and a stopped clock is not supported. The interface
document derives the length and gives what each reset does alone.

The path from each reset pin to its synchronizer is bounded by one core period
(833.3 ps). ``req_ready``, ``rsp_valid`` and ``miss_valid`` fall within that
time after ``rst_n`` falls, so assert a reset while the neighbours are idle or
in reset themselves. The resets may be asserted in any order and together.
After shift, assert both resets before functional traffic, because shift leaves
every flop in an arbitrary state.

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
``MSHR_ENTRIES`` entries (82) can have misses outstanding, with ids 0 to 81.
Each entry holds four sectors for the L2 round trip, from the miss transfer to
its fills, and stays in use a few cycles beyond it. In RTL simulation with a
load to a new line offered every cycle, the 82 entries sustain 0.97 fills a
cycle at a 328-cycle round trip, and at 512 cycles they keep up with an L2 that
returns five fills in eight cycles (0.625 a cycle). The latency bounds hold
while fills come at most one in four cycles.

Scan test
---------

The chip's test clock controller drives ``clk`` and ``pclk`` together, in
phase, at 400 MHz during shift, and holds ``scan_en`` high for the whole
shift. The block divides the shift into four groups with its own clock gates,
so each chain shifts at 100 MHz and each edge clocks 25% of the scan flops.

Number the ``clk`` rising edges of a shift from 0, at the first edge with
``scan_en`` high. Group g shifts on edges 4k+g, through its gate on ``clk``
(``clk_g0`` to ``clk_g3``), and the APB registers of group 3 through the gate
on ``pclk`` (``pclk_g3``) at the same edges. The phase counter is cleared at
every ``clk`` edge with ``scan_en`` low, so give at least one such edge before
each shift, as functional operation does.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 22 14 64

   * - Port
     - Chains
     - Sampled or changed
   * - ``scan_en``
     - all
     - timed against every ``clk`` and ``pclk`` rising edge. Raise it at
       least 1 ns before edge 0 and keep it high until the last shift edge.
   * - ``scan_in[0]`` to ``scan_in[5]``
     - group 0
     - sampled at the rising edges 4k, by ``clk_g0``
   * - ``scan_in[6]`` to ``scan_in[11]``
     - group 1
     - sampled at the rising edges 4k+1, by ``clk_g1``
   * - ``scan_in[12]`` to ``scan_in[17]``
     - group 2
     - sampled at the rising edges 4k+2, by ``clk_g2``
   * - ``scan_in[18]`` to ``scan_in[23]``
     - group 3
     - sampled at the rising edges 4k+3, by ``clk_g3``
   * - ``scan_out[i]``
     - chain i
     - changes after the rising edges of the chain's group and holds until
       its next one, 10 ns later. ``scan_out[19]`` is driven by a ``pclk_g3``
       register, every other one by a register of its ``clk`` group.

The block times every scan port with 1 ns outside against every shift edge of
both clocks, so a tester that drives and strobes the ports in step with the
2.5 ns shift clock also meets the 10 ns window of each group. The block meets
shift hold at FF with no delay outside, with 5.15 ps to spare in sign-off's
slack check of run Z13 (``scan_en`` to a scan enable pin).

The chain assembly of run Z13 is as follows:

.. list-table:: Chains, run Z13
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 24, ``scan_in[i]`` to ``scan_out[i]``, six in each group (group of
       chain i = i / 6, rounded down)
   * - Scan flops
     - 18,417, 767 or 768 in each chain (0.13% apart)
   * - Flops by clock
     - ``clk_g0`` 4,604, ``clk_g1`` 4,605, ``clk_g2`` 4,604, ``clk_g3``
       4,403, ``pclk_g3`` 201
   * - Clock crossing
     - chain 19 only. Its positions 0 to 566 are on ``clk_g3``, then the
       lockup latch ``scan_lockup_19`` on the group 3 gate, then the 201
       APB flops on ``pclk_g3`` at positions 567 to 767, so the chain ends on
       the APB registers. Every chain starts on a ``clk`` register.
   * - Edges to load every chain
     - 4 x 768 = 3,072 edges, 7.68 us at 2.5 ns
   * - Inversion
     - every scan flop inverts. The chain file gives, for each flop, whether
       its loaded and its unloaded bit are inverted.
   * - Macros
     - disabled while ``scan_en`` is high
   * - Capture
     - ``scan_en`` low, functional clocks, timed as func

The chain definition file (``scan_chains.txt``) lists each chain with its
ports, group, shift edges, length and lockup latches, and its flops in shift
order with their clocks. Use it to build the chip's chain assembly and
patterns. The lockup latch is timed only while ``clk`` and ``pclk`` arrive in
phase, so the test clock controller must drive both pins from one source
during shift.

Supply
------

The bumps lie on a 50 um grid over the die, starting 25 um from the
south-west corner in x and y. A bump at column c and row r (from 0 at the
south-west) is VDD when c + r is even and VSS otherwise, which gives
7 x 4 = 28 bumps, 14 for each rail:

========  =====  =====  =====  =====  =====  =====  =====
y \\ x    25     75     125    175    225    275    325
========  =====  =====  =====  =====  =====  =====  =====
175 um    VSS    VDD    VSS    VDD    VSS    VDD    VSS
125 um    VDD    VSS    VDD    VSS    VDD    VSS    VDD
75 um     VSS    VDD    VSS    VDD    VSS    VDD    VSS
25 um     VDD    VSS    VDD    VSS    VDD    VSS    VDD
========  =====  =====  =====  =====  =====  =====  =====

Each bump lands on the block's M9 straps of its rail under a 16 um pad, which
covers two straps of its own net. The supply sources of the block's IR
analysis are the three points on each of those straps under the pad, 84 for
each rail (``flow/bumps.toml``, which run Z13's flow wrote again unchanged).
The chip's bump map must place a bump of the right rail at each of these 28
points.

The block's own share of the static IR drop is at most 3% of the supply at
1.25 times its heaviest load in each mode, from its M9 bump points down to the
cells, which is 2.4% at the heaviest load itself. The drop in the package, the
bumps and anything of the chip's above M9 is outside that share and adds to
it. The figures below were read on run Z13's layout by sign-off's power and IR
checks, run on their own in each variant and again in both whole sign-off runs,
which give the same figures (Whole sign-off of the final layout record, section
Run Z13).
The drop is static, with ideal supplies at the source points.

.. list-table:: Power and IR drop, run Z13
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Power at TT
     - Largest static IR drop (limit 2.4%)
   * - func
     - 184.8 mW on the func workload window, of which 120.8 mW are the
       macros as configured
     - VDD 1.99% (14.0 mV), VSS 2.20% (15.4 mV)
   * - shift
     - 22.3 mW over 400 shift cycles at 2.5 ns on the shift workload, of
       which 8.8 mW are the macros
     - VSS 0.45% (3.1 mV), VDD 0.28% (2.0 mV)

Macro power is what the macro Liberty and the configured power per macro
state, and the activity comes from a simulation without cell delays, so
glitch power is left out.

Hand-off views
--------------

``make views`` writes every view from the ECO's final layout of one run, so
they agree with one another. The views of run Z13 were written and read back
(Hand-off views record, section Run Z13).

.. list-table:: Views
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the block's layout merged with the standard cell layouts
   * - LEF
     - abstract with the outline, the signal pins, the M9 supply pins and
       obstructions over the whole outline
   * - Liberty
     - one timing model for each mode (func, shift) and corner (slow, typ
       and fast, which are SS, TT and FF), ``tanglang_l1t_MODE_CORNER.lib``,
       each written with only its corner's libraries loaded and without the
       port driving cell, so that the level above adds its own driver
   * - Netlist
     - the final routed netlist with the scan chains, in Verilog
   * - SPEF
     - the open extractor's parasitics of the final layout, one file for
       every corner, since ASAP7 has one set of extraction rules
   * - SDC
     - ``MODE_CORNER.sdc`` for each mode and corner, resolved as described
       under Port budgets
   * - Chain definitions
     - ``scan_chains.txt``, described under Scan test

What the views leave out
------------------------

* The SRAM macros have typical-only Liberty. The constraints derate their
  cells by 10% either way at every corner, so every timing figure through a
  macro is an estimate.
* The timing models drop path exceptions given with ``-through`` or ``-to``.
  In the block's constraints these are the bounds on the crossings between
  ``clk`` and ``pclk``, which the models therefore do not carry. On run Z7's
  views the only port that such a bound reaches is ``scan_out[19]`` in func,
  where the model is tighter than the block.
* The models' clock-to-output arcs carry no on-chip variation, while their
  setup and hold arcs do. Give the block instance the constraints' 5% derate
  at the level above, as the read-back check does. So derated, the models on
  run Z7 agree with the block within 0.55 ps on the optimistic side and 23 ps
  on the pessimistic side, the latter on some inputs for a reason not yet
  found (Hand-off views record). No level above reads them here.
* The views include no standard cell Liberty. Time the func SDC with the
  sequential Liberty edited as given under Port budgets, or the registers
  behind the group clock gates are left untimed.
* The platform ships the three SRAM masters (``fakeram_256x128``,
  ``fakeram7_128x64``, ``fakeram7_64x256``) as empty cells in the GDS. You
  must merge the real macro layouts before DRC, LVS and mask data.
