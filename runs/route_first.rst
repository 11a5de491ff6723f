First routed layout (runs O to R)
=================================

Run O placed the 92-entry netlist with the scan chains stitched in the flow for the first time:
19,101 scan flops in four groups of exactly 25.00%, 24 chains of 795 to 796 flops (0.13% apart) and
one lockup latch, on chain 18, where it leaves the pclk flops of group 3. Placed setup was +25.1 ps
and hold +0.4 ps at ideal clocks. The floorplan rules check first failed on the chains, because it
did not follow the buffers that repair puts into a chain (one link runs through a CKINVDCx20 pair).
It now follows buffers, inverters and lockup latches, and checks the share of each shift edge, the
pclk flops and the chain ends as well.

Frozen outline
--------------

The RTL was frozen at commit 012ed1f with 82 MSHR entries. Its synthesis gave 85,421 cells, 18,432
registers and 11,465 um2 of standard cells. The outline is derived as in the floorplan run record,
from the areas after the scan swap.

==========================================================  ==========
Item                                                        Area (um2)
==========================================================  ==========
Standard cells as synthesized                               11,465
Floorplan sizing pass (as measured in run M)                23
Scan swap (18,421 flops, +0.0729 um2 each)                  1,343
Taps and end caps                                           110
Macros                                                      29,418
Total                                                       42,359
==========================================================  ==========

The core is 42,359 / 0.63 = 67,237 um2, which at 1.8 to 1 and on whole sites and rows is 6,442
sites by 716 rows, 347.868 by 193.320 um (62.99%, 1.799 to 1). With 2.16 um on each side the die
is 352.188 by 197.640 um. The data row of 331.52 um leaves side strips of 8.2 um, which stay
blocked.

Run Q
-----

Run Q took the frozen netlist from the floorplan to GDS at a placement density of 0.66. Detailed
routing ended with no violation and no antenna fault, but global routing left overflow, which the
flow let through for this run only (``ALLOW_ROUTE_OVERFLOW``) to try the later stages.

::

  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (216.6, 39.9) (218.9, 42.2) um: 115% of what detailed routing can fill
  Global route: 23 overflowing gcell edges in congestion_post_recover_power.rpt
  [INFO DRT-0199]   Number of violations = 0.
  Final slow: setup -11.2 ps, hold 24.7 ps
  Final fast: setup 175.2 ps, hold 7.0 ps

The one setup miss is ``fill_data[1]`` into ``u_fill_in.f0_data_q[1]``, through two HB1xp67 hold
cells that the global-route repair put on the input and that drive 12.6 fF with a slew of 291 ps.
The insertion delay is at most 365 ps at SS with derates (about 348 ps nominal), and the repairs
left 1,771 hold cells.

Overflow
--------

Global routing after the clock tree is the judge. Every overflowing edge is horizontal, and nearly
all of them lie at the corners and pin walls of the tag and waiter macros, in the north strip above
the data row, and in the MSHR band under the lookup gap. The pins of the inner waiter and of the
tag macro face each other across the 24 um lookup gap on M4, and the MSHR band below is filled to
80 to 90% by the placer. Overflow also grows in the repairs of the global-route stage, because the
incremental routes after them route only the changed nets.

==============================================  ==========  ===========  ===========
Change                                          First route  After repair  Run
==============================================  ==========  ===========  ===========
Stock adjustments, density 0.70 (scratch)       179         164          scratch
M4 and M6 at 0.12, density 0.70 (scratch)       97          62           scratch
M4 and M6 at 0.12, density 0.66                 8           23           Q
Lookup gap widened to 30 um                     9           37           R (scratch)
M2 0.22, M4 and M6 0.08                         0           10           Q, route only
and a full route after the repairs              0           2            Q, route only
M2 0.18, full route after the repairs           0           1            Q, route only

M2 0.15, M4 and M6 0.05, 100 rounds              3           2            T
Soft blockages before the macro pin walls       0           2            S (failed)
M2 0.08                                         2           2            T, route only
Clock trees without the wide-spacing rule       1           1            U
One free site beside each cell when legalized   1           1            V (failed)
==============================================  ==========  ===========  ===========

The wider gap only moved the hotspot to the outer waiter's corner, so it was not kept. The soft
blockages in front of the pin walls changed the placement enough to lose 157 ps at the write data
of data column 4 (``u_drain.first_copy_q`` to ``wd_in``) and left the overflow where it was, and the
padding of run V lost 10 ps of setup after the tree for nothing, so neither was kept. From run T on,
every edge left was a single track in a gcell of 0.57 um, at the west wall of waiter bank 2 (where
group gate 2 and its root buffers sit) or at the north mouth of a data channel, where the read
data leaves the channel.

The next run (W) keeps the tree without the wide-spacing rule, keeps cells out of the north mouth
of each data channel with a soft blockage 3 um deep, and routes every net once more after the
global-route repairs.

Runs W and X
------------

Run W placed the frozen netlist again with the north mouths of the data channels under soft
blockages and the M9 straps moved for the bumps. Its tree left far macros on distant leaves (412 ps)
and its global route three single-track edges, so it was stopped after global routing. Run X built
the tree again on the same placement (``clock_tree.rst``) and went through detailed routing, the
final report, the GDS and the ECO.

::

  Global route: 2 overflowing gcell edges after a full route
  [INFO DRT-0199]   Number of violations = 0.
  Final slow: setup 18.3 ps, hold 16.6 ps
  Final fast: setup 173.6 ps, hold 5.0 ps
  ECO: 207 cells new, resized or moved, 409 nets to route again
  Final slow: setup 14.4 ps, hold 18.3 ps
  Final fast: setup 170.4 ps, hold 7.0 ps

==========================  ===========  ===========
Figure                      Run X        After ECO
==========================  ===========  ===========
Setup WNS, SS               +18.3 ps     +14.4 ps
Hold, FF                    +5.0 ps      +7.0 ps
Slew violations             1            0
Router violations           0            0
Antenna violations          0            0
Global-route overflow       2 edges      2 edges
Cells (without taps, fill)  106,771      106,974
Cell area                   15,132 um2   15,144 um2
Hold cells                  2,398        2,600 (1.10% of cell area)
Utilization (cells, taps    66.4%        66.4%
and macros over the core)
==========================  ===========  ===========

The slew miss before the ECO was a hold cell (``hold53389``) driving 453 ps against the 320 ps
limit. Both slacks are the flow's own, with its extraction and the layout constraints (scan_en
free), not sign-off's.

What is unmet or unchecked
--------------------------

Global routing still leaves two overflowing gcell edges of one track each. In nine runs the last
one or two edges moved between the west pin wall of waiter bank 2, the mouth of the lookup gap and
the north mouths of the data channels, and no setting removed the last one, so run X was let past
the overflow check with ``ALLOW_ROUTE_OVERFLOW`` and the specification's rule of a route without
overflow is not met. Detailed routing closed with no violation. The insertion delay of run X is
about 372 ps without derates, close to the 380 ps limit.

Run Y
-----

Run Y rebuilt the frozen netlist from synthesis in an empty build folder at commit ``a90aae9``,
with three changes to the flow after run X, each found by sign-off on run X:

* The clock tree step pads the registers on the ungated pclk (the APB reset synchronizer and the
  test clock's pclk enable) to the arrival of the registers behind the pclk gate. In shift the
  mode's pclk reaches only those registers, so the port budgets against pclk counted from a
  register about 200 ps early, and shift hold read -186 ps on run X.
* The ECO puts a buffer beside every port that has none: ``req_line[2]``, which fed a gate beside
  its buffer, and ``scan_out[18]`` to ``[20]``, which a chain's last flop drove while also feeding
  logic.
* The ECO repairs hold in the shift mode as well, with a hold cell at each end under its aim (8 ps,
  20 ps at the macros) or, at a macro, at the input of the cell that drives it on that path.

::

  cells 85421
  worst slack max 31.9                          (placement, ideal clocks)
  worst slack min -2.9
  Clock tree: ungated pclk registers at 336.5 ps, gated ones at 337.9 ps
  Global route: 1 overflowing gcell edges after a full route
  [INFO DRT-0199]   Number of violations = 0.
  Final slow: setup 30.5 ps, hold 16.6 ps
  Final fast: setup 171.9 ps, hold 3.0 ps
  ECO: 4 ports buffered
  ECO: 100 shift hold cells
  ECO: 386 cells new, resized or moved, 749 nets to route again
  Final slow: setup 19.2 ps, hold 18.7 ps
  Final fast: setup 156.1 ps, hold 7.8 ps

The whole flow from synthesis to the ECO's GDS took about six minutes at eight threads.

=====================================  ==========================================
Figure                                 Run Y after ECO
=====================================  ==========================================
Setup WNS, SS (flow)                   +19.2 ps
Hold, FF (flow)                        +7.8 ps
Sign-off slack, both modes, 3 corners  setup +9.9 ps, hold +0.05 ps (pass)
Sign-off electrical                    13 of 13 pass
Router violations                      0
Global-route overflow                  1 edge of one track
Cells (without taps and fill)          109,748
Cell area                              15,234 um2
Hold cells                             2,607, 1.10% of cell area
SLVT share                             14.8%
Utilization                            66.4%
Insertion, SS                          375.4 ps nominal, 394.2 ps with derates
=====================================  ==========================================

The sign-off figures come from ``signoff run --only slack,electrical`` on the ECO's database. Its
shift hold margin is 0.05 ps, at the group 1 data macros' ``ce_in`` from ``scan_en``, so any change
to the layout needs the check again. The cell, utilization and insertion figures are the own
checks' (``make scan-checks``).

Before the shift-mode repair was given its present aims, three tries were read at sign-off or in the
flow: an aim of 15 ps gave 1,322 hold cells and broke func setup (-29.8 ps), and one of 4 ps put a
second cell on ``scan_in[22]`` and broke func setup on the same path (-5.1 ps), since that path is
timed in func as a crossing into an APB register; an aim of 2 ps left 9 ends under zero at
sign-off, down to -7.5 ps at a data macro's ``ce_in``, where sign-off's clock reached the macro
15 ps later than the flow's.
