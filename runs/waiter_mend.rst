Waiter store mend and the gated layout
======================================

These runs laid out the RTL with the mended waiter store (commit ``bebcc1f``) on the same outline
and flow as run Z10, and brought the flow's own route and slack checks back into CI. Every run went
from synthesis to the ECO's GDS at eight threads. Sign-off figures come from
``signoff run --only slack,electrical`` on the run's final layout.

The RTL change
--------------

The waiter slot chosen in C used to avoid the whole bank that the drain reads next. A long list
fills banks 0 to 3 lowest first and drains them in the same order, so the slots that the drain
frees lay in the bank that C excluded while the other three were full, and loads retried with far
fewer than 256 waiting. C now takes a slot of the drain's bank when no other bank has one, and such
a write takes that bank's D edge from the drain. The bench case that shows the fault
(``case_merges_in_drained_bank``) failed on the old RTL on every seed tried and passes now:

===========================  ==========================  ===============================
Directed case                RTL of 6262a0c              RTL of bebcc1f
===========================  ==========================  ===============================
Retries, 20 merges           14, with at most 216        0, with at most 225 loads
                             loads waiting               waiting
Edges a merge waited         up to 4                     at most 1 (a withheld cycle)
===========================  ==========================  ===============================

Synthesis gave 87,440 cells and 41,080 um2 (85,421 and 40,884 um2 before); the added cells are
spread over the whole netlist rather than in the waiter store. Every bench run, all 28 planted
faults and the placed setup (+49.5 ps, +40.3 ps on run Z10) passed.

Run Z11
-------

Run Z11 took the new netlist through the flow of commit ``6262a0c``. The ECO's shift hold rounds
work on global-route estimates, and its own routes then took hold away: sign-off read
``SIGNOFF FAIL`` on slack::

  fail hold/shift/FF: -0.00292 ns (at least 0), scan_en to
  u_data_array.g_column[5].g_half[1].u_sram.u_macro/ce_in; 1 of 58492 endpoints miss

The ECO's own figure for that path was -0.4 ps. The ECO now extracts the routed layout and mends
slew and shift hold on those wires twice more, putting a small buffer at each pin under 8 ps. On run
Z11 that added 29 and then 1 buffer and took the ECO's shift hold at FF to +8.0 ps.

Overflow
--------

Since the first routes the flow had reported one to five overflowing gcell edges after its full
global route, and let detailed routing start past them. On run Z10 that figure was not the
router's: the router writes into its congestion report the markers that the database holds, a route
without overflow stores none, and so the report of a clean full route repeated the edge of the last
incremental route. The router's own table for that route read ``0 / 0 / 0``. The route check now
removes the old markers first, and on run Z10's placement it reads 0. The ``after a full route``
column of the closure record counted those old markers wherever the full route was clean.

Run Z11's full route did end on a real edge, on M6 at the west pin wall of waiter bank 0, and run
Z12 was the first to meet the restored stop, in a clean clone of commit ``b412a59``::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  M6             1440802        450033           31.23%             1 /  0 /  1
  [ERROR FLW-0990] Global routing left 1 overflowing gcell edges, over the waiver of 0.

The edge at (70.1, 46.2) um had a capacity of 3 tracks for a usage of 4. That gcell holds four M6
tracks, and the 5% that M6 kept back rounded one of them away. With no capacity kept back on M6 the
full route has no overflow, and detailed routing and the ECO's routes end with no violation.

Insertion delay
---------------

The own insertion check failed on run Z12: both macros of data column 6 were clocked at 380.4 and
380.3 ps at SS, against the 380 ps limit (378.9 ps on run Z10). The clock tree pads each macro's
leaf buffer up to its group's mean on placement estimates, 328.0 ps against a mean of 324.4 ps for
column 6, and the chain of 125 um from the group gate came out slower once routed, 24 ps after
the group's routed mean. The ECO now takes the last pad out of the chain of each macro clocked
past 375 ps on the routed wires. On run Z12's base layout that took one pad from each macro of
column 6 (run Z13), and the check read 376.5 ps, with a group 1 register the latest sink.

Runs
----

=====  ================================================  ======  ========  =====  =========  ========  =========
Run    Change                                            Placed  Overflow  DRC    Sign-off   Sign-off  Insertion
                                                         WNS                      setup      hold
=====  ================================================  ======  ========  =====  =========  ========  =========
Z11    mended waiter store, flow of 6262a0c              +49.5   1         0      +42.0      -2.9      not run
Z12    ECO mends shift hold on routed wires, M6 full     +49.5   0         0      +39.6      +5.2      380.4
Z13    ECO takes a pad out of column 6's macro clocks    +49.5   0         0      +39.6      +5.15     376.5
=====  ================================================  ======  ========  =====  =========  ========  =========

Slacks are in ps, sign-off's at SS for setup and FF for hold, each the worst of both modes, and the
insertion delay is the own check's, nominal at SS. Run Z12's flow is that of commit ``1522cbf`` and
run Z13's that of ``df733d6``, which differ only in the ECO; a clean clone of each rebuilt its
layout byte for byte.
