Closure on the freeze outline
=============================

These runs rebuilt the frozen RTL on the specification's outline at RTL freeze (core 350.46 x
194.67 um, die 354.78 x 198.99 um, 70,598 um2) and worked on the margins that the block must keep
of its own: hold at least +5 ps at FF and setup at least +10 ps at SS in sign-off's own figures,
and an insertion delay of at most 370 ps at SS under the specification's 380 ps. Every run went
from synthesis or from the stage that changed to the ECO's GDS at eight threads. Sign-off figures
come from ``signoff run --only slack,electrical`` on the run's final layout; insertion, cells and
utilization from ``make own-checks``.

Outline and the placement repair
--------------------------------

Run Z1 changed only the outline. Its placement missed setup by 190 ps on the write data select of
the data columns (``u_drain.first_copy_q[2]`` to ``wd_in`` of column 4), where run Y had met it
by 32 ps. The timing repair had judged the clock out of reach after its first steps and stopped
with the select still behind long chains of buffers, 30 or more inverters and buffers in series up
a data channel::

  [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 %
  of the period would stay missed. Fewer steps were taken, ...
  [INFO LPN-0116] The worst path runs from u_drain.first_copy_q\[2\]$_SDFF_PP0_/CLK to
  u_data_array.g_column\[4\].g_half\[0\].u_sram.u_macro/wd_in[0], with slack -189.681.

The repair's outcome hung on small differences in its start: on the same placement it closed at
+41.7 ps or stopped at -159.6 ps. ``repair_design`` before the timing repair rebuilds the chains as
trees, and the repair then closed from both starts (+28.5 and +36.0 ps), and at +28 to +41 ps in
every later run. A second pass of the timing repair alone gained 10 ps and was not kept.

What the flow saw against sign-off
----------------------------------

On run Y sign-off read the group 1 data macros' clock 15 ps later than the flow did. The same
layout timed in the layout tool with sign-off's SPEF gave sign-off's slack within 5 ps, so the cause
was the extraction: the technology LEF gives the via cuts no resistance, and sign-off sets the
platform's values (17.2 ohms on V1 to V3, down to 6.3 on V8 and V9) before it extracts. Every stage
now gives the cuts those values. The layout tool's own extractor still read shift hold up to 9 ps
better than sign-off on the scan_in paths after that (run Z4: 9.1 ps against 0.3 ps at
``scan_in[18]``), while the layout tool with sign-off's SPEF gave 0.28 ps. The ECO therefore times
the routed layout on a SPEF that OpenROAD's extractor writes from the DEF with the same rules and via
values (``flow/extract.tcl``), and the own insertion check reads the same.

The ECO put a macro's shift hold cell at the input of the cell that drives the macro, meant to be
the cell that merges the scan_en branch with the functional paths. Where the func hold repair had
already put hold cells before the pin, that cell was a buffer on the functional path as well, and on
run Z7 three such cells cost the drain path to ``ce_in`` of data column 7 its setup margin (+6.1 ps at
sign-off). The hold cell now goes before the first cell on the path that is not a buffer, inverter
or hold cell, and run Z7's ECO again gave +12.0 ps.

Insertion delay
---------------

With the via cuts' resistance the insertion check read 384.4 ps on run Z3, over the 380 ps limit; the
figure of 375.4 ps on run Y had left the vias out. The trunk from the east pin to the group gates,
and the chains that feed the far macros, now route at double width and spacing on M4 to M7 (373.0 ps
on run Z4, read on the layout tool's extraction). On the open extractor's wires run Z7 read 381.1 ps,
with the group 1 data macros of columns 6 and 7 last: their chains started after the first buffer of
the group tree, which drives the whole upper tree. Fed straight from the group gate's output, the
gate drove the chain's first 100 um and slowed its whole group (431.2 ps on run Z9, not kept). A
buffer of their own beside the gate gave 378.9 ps on run Z10. The 370 ps aim is not reached; the
largest arrival is now a group 2 register, and the group trees themselves reach about 357 to 379 ps.

=========================================  ==========  ==========  =====================
Run and change                             Insertion   With 5%     Extraction
=========================================  ==========  ==========  =====================
Y (vias at zero ohms)                      375.4 ps    394.2 ps    layout tool
Z3, vias with resistance                   384.4 ps    403.7 ps    layout tool
Z4, trunk at double width                  373.0 ps    391.6 ps    layout tool
Z7, same, open extractor                   381.1 ps    400.1 ps    open extractor
Z9, chains from the gate output            431.2 ps    452.8 ps    open extractor
Z10, chains from a buffer at the gate      378.9 ps    397.9 ps    open extractor
=========================================  ==========  ==========  =====================

The scan chain in the pclk domain
---------------------------------

The worst func path of run Y ran from ``scan_in[22]`` into the scan input of an APB register, timed
as a crossing from clk because the group 3 chain that holds the APB registers began on them, and the
shift hold repair delayed the same wire. The pclk flops now close their chain behind a lockup latch
on the group 3 gate (``clk_g3``), so every chain starts on a clk register, and the path is gone from
the worst func paths.

Global-route overflow
---------------------

In every run global routing left one to five overflowing gcell edges of one track, and detailed
routing ended with no violation. The figures after a full route below are the markers in the
router's congestion report, which repeats the last incremental route's edges when the full route
is clean. On run Z10 the router's own table for that route read no overflow (Waiter store mend
and the gated layout record, section Overflow). The edges moved between the waiter pin walls, the north mouths of
the data channels and the south mouth of the lookup gap. Each change below was made for the edges
that the run before it showed, and none removed the last one, so ``ALLOW_ROUTE_OVERFLOW`` stays and
the item stands in ``signoff/pending``.

===================================================  ================  ==================
Change                                               After repairs     After a full route
===================================================  ================  ==================
Freeze outline (Z4)                                  2                 3
Data channels 9 um, north strip 16 um (Z5)           2                 1
Group gates and trunk buffers 6 um off pin walls     2                 2
(Z6)
Packed-array netlist, same flow (Z7)                 1                 3
Rows 4 um clear of the macros' side walls (Z8)       1                 5
Chains from a buffer at the gate (Z10)               1                 1
===================================================  ================  ==================

The wider channels and north strip cleared the north mouths for good, and the last edges since sit
at the west pin walls of waiter banks 0 and 2 or at the south mouth of the lookup gap. The wider row
halo of run Z8 was not kept. A region adjustment of the global router in front of the pin walls was
tried on run Z4's routed database and wrecked the route in both directions (171 edges with no
capacity taken, 620 with full capacity kept), so the router's regions were not used. A density limit
in front of the pin walls broke the placement check on the fixed taps under it and was not kept.

Runs
----

=====  ===========================================  ========  =======  =========  ========
Run    Change                                       Placed    Flow     Sign-off   Sign-off
                                                    WNS       WNS      setup      hold
=====  ===========================================  ========  =======  =========  ========
Z1     freeze outline                               -189.7    +0.5     not run    not run
Z3     via resistance, chains end on pclk           -198.3    -158.2   not run    not run
Z4     repair_design first, trunk double width      +29.6     -47.0    +14.3      +0.26
Z5     channels 9 um, north strip 16 um             +40.7     -9.4     not run    not run
Z6     gates off the pin walls                      +40.7     -52.8    not run    not run
Z7     packed arrays, ECO on the open extractor     +40.3     +5.4     +12.0      +6.2
Z8     rows 4 um clear of side walls                +38.1     -13.6    not run    not run
Z9     chains from the gate output                  +40.3     -52.5    not run    not run
Z10    chains from a buffer at the gate             +40.3     +8.4     +42.7      +5.4
=====  ===========================================  ========  =======  =========  ========

Run Z10 is the final layout. Its ECO was run twice more: once with 10% of the slew and load limits
kept in hand after the hold cells, which changed nothing, and once with a second round on the
routed wires that resizes each driver over the slew limit. On the first ECO sign-off had read
``rebuffer28893``, a hold cell that the func hold repair had made of a BUFx2, 34 ps over the 320 ps
limit on its new route; a second round that let ``repair_design`` buffer that net cost the drain
path 90 ps, and resizing the driver alone passed. Sign-off then read setup +42.7 ps at SS and hold
+5.38 ps at FF (shift), with the electrical check passing; the own checks gave an insertion delay of
378.9 ps, 65.3% utilization and 16.3% SLVT cells.

Slacks are in ps. The flow's WNS is its final report after the ECO, on the layout tool's own
extraction and the layout constraints, which leave scan_en free and time it at one core period; the
negative figures of runs Z4, Z5, Z6 and Z9 are scan_en paths into the data macros that no mode times
at that period (func holds scan_en at 0, shift has 2.5 ns), lengthened by the shift hold cells. Run Z7
was judged after its ECO was run again with the shift hold cells before the merging cell.
