Own checks on the final layout
==============================

The project's own checks judge the layout on what the sign-off command does not measure: the scan
shift simulation of the final netlist, the four-state reset check, insertion delay in both modes,
utilization, the SLVT share, hold buffer area and chain balance. You run all of them with
``make scan-checks``. The target takes the last stage of the newest flow run (``6_final`` once
routing exists, else ``5_route``, ``4_cts`` or ``3_place``), runs every check even when one fails,
and ends with ``scan checks: PASS`` or a line that names the failing checks. The equivalence proof
of the same netlist (``make equiv``) is recorded below the checks, because it is also the
project's own.

=====================  ================================  ============================================
Target                 Script                            Limit
=====================  ================================  ============================================
``check-chains``       ``scripts/check_chains.tcl``      24 chains within 2%, each as listed in the
                                                         chain file, at most 30% of the scan flops
                                                         per edge
``check-cells``        ``scripts/check_cells.tcl``       SLVT at most 35% of cells, hold buffers
                                                         under 7% of cell area, utilization 63%
                                                         within 3 points
``check-insertion``    ``scripts/check_insertion.tcl``   at most 380 ps in func and shift at SS
``scan-shift``         ``scripts/scan_shift_sim.tcl``    every chain shifts twice its length without
                                                         an error, and each edge clocks its own group
                                                         only
``reset-xcheck``       ``scripts/reset_xcheck.tcl``      no unknown control output in 400 core cycles
                                                         after both resets, on the RTL and the netlist
=====================  ================================  ============================================

The chain file is ``flow/scan_chains.txt`` unless ``SCAN_CHAINS`` names another. Hold buffers are
the cells whose names start with ``hold``, as hold repair names them. Insertion delay is the
largest nominal latency of any clock at SS, read from the final SPEF, with the derated figure
printed beside it.

Results
-------

Run Z13
~~~~~~~

``make own-checks`` was run in the clean clone of commit ``c9555e1`` in which run Z13 was built
(the chain check's walk of the scan_en tree is that commit's change), on run Z13's final database
after its ECO, with the chain file that run Z13's stitching wrote. It ends with
``scan checks: PASS on 6_final``, and the floorplan check with ``floorplan: 36 passed, 0 failed``:

====================  ==========================================================
Check                 Run Z13, final after ECO
====================  ==========================================================
Chains                PASS, 24 chains, 18,417 scan flops, 767 to 768 flops, 0.13%
Flops per shift edge  25.00% on each edge (limit 30%)
scan_en tree          reaches every scan flop through buffers, deepest 20 cells
SLVT share            14.8% of 115,122 cells (limit 35%)
Hold buffers          0.87% of cell area (2,102 cells, 135.5 um2)
Utilization           65.8% routed (cells 15,500.9 um2, macros 29,418.4 um2, core
                      68,224.0 um2), 64.8% placed, against 63% within 3 points
Insertion, func       376.5 ps on clk (395.3 ps with derates), 304.2 ps on pclk
Insertion, shift      376.5 ps on clk_g1, 357.5 ps on clk_g2 (limit 380 ps)
Scan shift            PASS, 24 chains, 1,544 shifts a chain, 0 errors
Reset X check         PASS on the RTL and ``6_final.v``
====================  ==========================================================

``make equiv`` with ``EQUIV_RESULTS`` on the same ECO results proved the synthesis netlist
equivalent to the RTL, and the ECO's final netlist equivalent in two steps with scan_en at 0,
after one round of both clocks and one clk tick (``equiv: PASS in two steps``).

``make own-checks`` was run again on the same layout, rebuilt in the clean clone of commit ``f343a93``
in which both whole sign-off runs of run Z13 passed (the final DEF is byte for byte the same). It ends
with ``scan checks: PASS on 6_final`` and ``floorplan: 36 passed, 0 failed``, with every figure of the
table above; the test command proved both netlists again at commit ``5bb40ad``.

Run Y
~~~~~

``make scan-checks SCAN_RESULTS=build/flow/results/asap7/tanglang_l1t/eco`` was run at commit
``a90aae9`` on run Y's final database after its ECO, with the committed ``flow/scan_chains.txt``,
which is byte for byte the file that run Y's stitching wrote. The target ends with
``scan checks: FAIL on 6_final: check-cells``, on the utilization alone:

====================  ==========================================================
Check                 Run Y, final after ECO
====================  ==========================================================
Chains                PASS, 24 chains, 18,417 scan flops, 767 to 768 flops, 0.13%
Flops per shift edge  25.00% on each edge (limit 30%)
SLVT share            14.8% of 109,748 cells (limit 35%)
Hold buffers          1.10% of cell area (2,607 cells, 166.8 um2)
Utilization           MISS, 66.4% (cells 15,234.2 um2, macros 29,418.4 um2, core
                      67,249.8 um2), against 63% within 3 points
Insertion, func       375.4 ps on clk (394.2 ps with derates), 342.7 ps on pclk
Insertion, shift      375.4 ps on clk_g1, 374.1 ps on clk_g2 (limit 380 ps)
Scan shift            PASS, 24 chains, 1,544 shifts a chain, 0 errors
Reset X check         PASS on the RTL and ``6_final.v``
====================  ==========================================================

The same target was run again at commit ``b56b8e4`` on the rebuild of run Y on a new machine (the
sign-off record's section on that rebuild), with the same results in every row above and the same
ending, ``scan checks: FAIL on 6_final: check-cells``, on the utilization alone.

Earlier runs
~~~~~~~~~~~~

The checks were run on copies of three databases of the frozen RTL (``012ed1f``, 82 MSHR
entries), so that later flow runs could not change them underneath: run X after its ECO, which is
the flow's final database, run Q as routed, and the placed database that the flow wrote at
21:03 UTC. Run X was checked at commit ``1ae6c3e``, the other two at ``53b3c15``. Each run used the
chain file that the stitching of the same run wrote, because the committed ``flow/scan_chains.txt``
is still the one of the first full-size placement (19,545 flops).

====================  ============================  ===========================  ============================
Check                 Run X, final after ECO        Run Q, routed                Placed database
====================  ============================  ===========================  ============================
Chains                PASS, 767 to 768 flops,       FAIL (order, see below)      PASS, 767 to 768 flops,
                      0.13%                                                      0.13%
Flops per shift edge  25.00% on each edge           25.00% on each edge          25.00% on each edge
SLVT share            15.3%                         12.1%                        9.3%
Hold buffers          1.09% (2,600 cells)           0.77% (1,771 cells)          none yet
Utilization           FAIL, 66.4%                   65.9%                        65.3%
Insertion, func       372.4 ps (391.0 ps derated)   347.7 ps (365.1 ps derated)  FAIL, no clock tree
Insertion, shift      372.4 ps (clk_g2)             347.7 ps (clk_g2)            FAIL, no clock tree
Scan shift            PASS, 24 chains, 0 errors     PASS, 24 chains, 0 errors    PASS, 24 chains, 0 errors
Reset X check         PASS on RTL and 6_final.v     PASS on RTL and 6_final.v    PASS on RTL and the written
                                                                                 netlist
====================  ============================  ===========================  ============================

On run X the utilization of 66.4% (15,248.5 um2 of cells and 29,418.4 um2 of macros in a core of
67,249.8 um2) is outside the check's window of 63% within 3 points, because the clock tree, hold
repair and the ECO add cells to the 65.3% of the placement. The window is the check's own reading of
the specification's 63%, and it is not widened here. It is a miss on the final database.

On run X the chain check first failed on 64 scan flops whose ``SE`` is driven through a
``CKINVDCx20`` that repair had put into the ``scan_en`` tree. The check followed only ``BUF``,
``HB`` and ``INV`` cells, so it now follows clock inverters as well (commit ``1ae6c3e``), and the
chains then pass.

Insertion cannot be measured before the tree is built, so the check fails on a placed database by
design. Run Q's clock tree database (``4_cts``) gives 360.6 ps in both modes on placement
parasitics, against 347.7 ps after routing.

Run Q's chains do not follow the chain file that its stitching wrote. In every chain about half of
the traced flops are listed in another chain, for example::

  chain check: MISS chain 0: the flop order differs from the chain file from position 0
    (u_mshr.entry_q[27][41]$_DFFE_PP_, listed u_mshr.entry_q[48][42]$_DFFE_PP_), 392 flops not listed in this chain
  chain check: FAIL, 24 misses

Lengths, groups and inversions still agree, which is why the shift simulation passes, because its
bench takes those from the file and counts clock edges at the listed flops only. Run Q's clock tree
database shows the same difference. The placed databases of run O and of the later run match their
files exactly, and the cause for run Q was not found. The hand-off chain file must come from the
same run as the final database, and ``flow/scan_chains.txt`` is refreshed from it
(``make scan-chains``); the committed file is run Y's, and the chain check passes on run Y.

Failures on bad inputs
----------------------

Each check was seen to fail on an input made wrong on purpose in ``build/scan/bad/``. None of these
files is kept.

=============  ====================================================  ==============================
Check          Bad input                                             Result
=============  ====================================================  ==============================
Chains         run Q's ``6_final.odb`` with ``scan_out[0]`` moved    lengths 1 to 768, 99.87%
               to the output of chain 0's first flop                 apart, FAIL with 28 misses
Cells          run Q's ``6_final.odb`` with 40,000 RVT and LVT       SLVT 44.5%, hold 8.29%,
               cells swapped to SLVT and 12,000 ``HB4xp67`` cells    utilization 67.8%, FAIL with 3
               named ``hold_bad_*`` added                            misses
Insertion      run Q's ``6_final.odb`` with six ``BUFx2`` between    485.7 ps in both modes, FAIL
               the ``clk`` port and its net                          with 2 misses
Insertion      a placed database                                     FAIL, no clock tree buffers
Scan shift     run Q's chain file with chain 0 marked not inverted   778 errors on chain 0, SCAN
                                                                     SHIFT FAIL
Reset X check  ``6_final.v`` with the ``req_ready`` output buffer    400 samples with ``req_ready``
               fed by an undriven wire                               unknown, FAIL
=============  ====================================================  ==============================

Equivalence of the final netlist
--------------------------------

``make equiv`` proves the synthesis netlist and then the netlist of the last layout stage against
the RTL. The layout proof holds ``scan_en`` at 0 and takes ``scan_out`` off both the reference and
a copy of the netlist. With ``scan_en`` at 0 every group gate is open through its test pin, so
moving a clock sink from one group gate to another changes nothing in functional mode. The budget
is 240 s for each proof.

The exit codes and times were as follows (commit ``3bfc5b3`` for the last step):

========================================  ==============  ==============  ===============
Netlist                                   Against         Run Q, routed   Placed database
========================================  ==============  ==============  ===============
Synthesis netlist                         RTL             0 in 50 s       0 in 50 s
Layout netlist                            RTL             2, 240 s spent  2, 240 s spent
Copy with every clock sink on its RTL     RTL             0 in 69 s       0 in 60 s
group gate
Copy with only the macros on their RTL    the copy above  0 in 39 s       0 in 39 s
group gates, gates settled
The first copy with one ``AND2x2``        RTL             1 in 182 s      not run
turned into ``OR2x2``
========================================  ==============  ==============  ===============

The settled step was then seen to fail on a bad input as well, on run Y's routed netlist. Its
folder (``build/equiv/layout_settled``, job file and both netlists, exit 0 in 24 s) was copied, and
in the copy's layout netlist the cell ``_087700_`` was changed from ``AND2x2`` to ``OR2x2``; the same
job on the copy ended ``NOT-EQUIVALENT`` with exit 1, on the output ``miss_sectors[0]``.

The ECO's final netlist of run Y (``build/flow/results/asap7/tanglang_l1t/eco/6_final.odb``) was proved
the same way with the tools of commit ``10b311f``, on the rebuild of run Y, with
``make equiv EQUIV_RESULTS=build/flow/results/asap7/tanglang_l1t/eco`` (six minutes in all): the
synthesis netlist exit 0 in 34 s; the copy with every one of its 22 macro clock pins and 18,421
further clock sinks put back on the RTL's group gates exit 0 in 51 s against the RTL; and the ECO's
netlist against that copy, settled, exit 0 in 23 s (``equiv: PASS in two steps``).

Run O's placed database, the first with regrouped clocks, gave the same picture earlier with a
budget of 480 s (exit 2 after 477 s, and 0 in 66 s for the copy with every sink put back). Neither
layout netlist is proved, and ``make equiv`` fails on both. The copies differ from the
layout netlist only in clock pins, and they pass, so what stays open are the clock pins of the
macros that the layout moves to their strip's gate.

Cause
~~~~~

The cause was narrowed down with scratch netlists of run O's placed database (15,126 sinks moved)
and of the later placed database:

- Moving a single flop between two gates is enough. From gate 0 to gate 3, or from gate 3 to gate 0,
  the proof passes in 10 to 12 s. Moves from gate 0 to gate 1 or 2, from 1 to 0 and from 1 to 2
  stay undecided. The checker
  reports the clock pin of the moved flop as different and then fails its own certificate step with
  ``no difference in this frame``.
- Gates 1 and 2 are the ones that clock macros. A synthetic design of 4,100 flops on four such
  gates, with a third of its flops moved, proves in 4 s, and becomes undecided in the same way once
  a single ``fakeram7_128x64`` is clocked by gate 1. With registers paired, the checker then gives
  its witness, which is the power-up state of the gates' latches (``u_g0:q`` 1, ``u_g1:q`` 0). A
  macro on a gate thus makes the checker keep the gate's latch as state, and a sink on another gate
  sees a different first edge.
- ``settle_ticks: 2`` with ``settle_on: each_clock`` lets one round of ``clk`` and ``pclk`` and one
  ``clk`` tick pass uncompared, which opens every gate. With it the synthetic design passes, and so
  does the copy with only the macros put back on their RTL gates, proved against the copy with
  every sink put back (exit 0 in 39 s on the later placed database). Every moved flop is therefore
  proved.
- A moved macro stays undecided under every setting tried, in the synthetic design as in the real
  one: clock gates as cells or as enables, the macro clock pins named as box controls, 2 or 4
  settling ticks, cloned gates allowed, registers paired, and modes ``replace``, ``settled`` and
  ``reset``. Settling against the RTL reference itself does not finish in 240 s, even for the copy
  that passes without it in 60 s, so the settled step is made between two netlists.

When the layout proof fails, ``make equiv`` runs the two copies (target ``equiv-locate``) and says
how far they get. In the later placed database the layout moves 14 of the 22 macros to another
gate, and those clock pins are what remains unproved. Two changes in the design would avoid them: the RTL could feed each unit from the
group clock that the layout gives it, or the layout could keep every macro on the group gate of the
RTL and move only flops, which the checker can prove.

Lockup latches against the chain file
-------------------------------------

The chain check compared each chain's flops with the chain file but not its lockup latches, so a
lockup line moved by one position still passed. It now compares the latches that it traces in the
netlist, with the flops before each and its clock, against the file's lockup lines. On run Z10's
final layout the check passes with the layout's own chain file, and fails on a copy whose lockup line
of chain 19 was moved by one position::

  chain check: MISS chain 19: lockup latches 567 clk_g3 in the netlist, the chain file gives 568 clk_g3 (flops before each, clock)
  chain check: FAIL, 1 misses
