Hand-off views of run Z7
========================

The chip team receives the GDS, the LEF abstract, the routed netlist, its SPEF, a timing model and a
set of constraints for each mode and corner, and the scan chain definitions of ``tanglang_l1t``.
``make views`` writes them from the ECO's final layout into ``$(FLOW_WORK)/views`` with a manifest,
and ``make view-checks`` reads every view back, each in a session of its own, the way the level above
will read it. This record covers run Z7's final layout.

Run
---

Run Z7 was copied to a folder of its own at 15:18 UTC, after its ECO stage had last run at 15:08 UTC
(from the working tree on commit 710f39c). The copy's DEF has the SHA-256 that sign-off's slack check
of the same layout lists (``98c60ba4...``). The views and checks ran in one command, from an empty
views folder, on commit d6f8c67 with this work uncommitted::

   W=/var/cache/tanglang-l1t/build/views-z7
   make -j 3 -k views view-checks FLOW_WORK=$W FLOW_THREADS=4 VIEW_THREADS=1 VIEW_RUN=Z7 \
     -o $W/results/asap7/tanglang_l1t/eco/6_final.gds

The ``-o`` keeps make from running the ECO again, because ``flow/eco.tcl`` is newer than the copied
layout. Three sessions of one thread each ran side by side, each under 3 GB, and the command took
30.5 minutes and ended with ``view checks: PASS``.

Views
-----

================================  ======================================================  ================
File                              Content                                                 Use
================================  ======================================================  ================
``tanglang_l1t.gds``              layout merged with the cell layouts                     chip assembly
``tanglang_l1t.lef``              abstract: outline, pins, obstructions                   chip floorplan
``tanglang_l1t.v``                routed netlist with the scan chains                     flat timing, LVS
``tanglang_l1t.spef``             parasitics of the open extractor, as sign-off extracts  flat timing
``tanglang_l1t_MODE_CORNER.lib``  timing model, written at one corner                     the level above
``MODE_CORNER.sdc``               constraints in plain SDC, resolved at one corner        flat timing
``scan_chains.txt``               chain definitions                                       chain assembly
``manifest.txt``                  each file with its mode, corner, size and checksum
================================  ======================================================  ================

MODE is ``func`` or ``shift`` and CORNER is ``slow``, ``typ`` or ``fast`` (SS, TT and FF). ASAP7 has
one set of extraction rules, so one SPEF serves every corner. The chain file is the one that the
stitching wrote for the layout that the ECO started from, since the ECO does not restitch.

To time the block flat, read the netlist and the SPEF with one corner's libraries and that corner's
SDC only. Each SDC file names, in every port delay, the reference register that the mean clock
arrival chose at its own corner, so a file read at another corner times the ports against the wrong
register. At the level above, use the timing model of the mode and corner with the abstract, and
drive every input of the block, the clock pins included, with that level's own cells and on-chip
variation derate. The models carry neither.

Read-back checks
----------------

=====================  ================================================  ===============================
Check                  Compared                                          Result on run Z7
=====================  ================================================  ===============================
LEF                    outline, origin, every pin's direction, use and   PASS: 1,940 pins, 2,008 shapes,
                       shapes, obstructions on each layer in use         354.780 x 198.990 um, M1 to M9
GDS                    top cell and extent, die area, placed cells by    PASS: 226,329 cells of 367
                       master, one label per pin on its pin shape        masters, 1,940 labels
Chains                 chain file against the chains traced in the       PASS: 24 chains, 767 to 768
                       hand-off netlist                                  flops, 25.00% on each edge
SDC                    worst setup and hold, hand-off SDC read alone     PASS, 6 of 6, every difference
                       against the block's own constraints               0.000 ps
Models                 each port's setup and hold slack, model against   PASS, 6 of 6, within 0.55 ps
                       the block with the same port delays               better and 22.93 ps worse
=====================  ================================================  ===============================

The GDS check notes that the three SRAM masters have no shapes in the GDS. The platform ships them
as empty cells, so the chip team must merge the real macro layouts. The chain check now passes: the
pclk flops close every group 3 chain that has them, and chain 19 carries the one lockup latch, on
``clk_g3``.

Hand-off constraints
--------------------

The constraints in ``constraints/`` count port budgets from the mean clock arrival through a helper
of the sign-off installation, which the chip team does not have. ``scripts/view_write_sdc.tcl``
loads the routed layout with the hand-off SPEF and one corner's libraries, sources the mode's
constraints as sign-off does, and writes what the timer holds with ``write_sdc``. The same session
keeps the block's worst slacks. Times are in ps and capacitances in fF, and ``set_driving_cell``
stays in.

The earlier files held the slow corner's reference registers for every corner, and the func fast
read-back missed setup by 4.5 ps. One file is now written for each mode and corner. The func
reference registers differ at each corner, while shift chooses the same two at all three:

======  ======  =============================================  ================================================
Mode    Corner  pclk reference                                 clk reference
======  ======  =============================================  ================================================
func    slow    ``u_apb_regs.counter_high_q[0][15]``           ``u_mshr.entry_q[4374]``
func    typ     ``u_apb_regs.read_data_q[16]``                 ``u_waiter_store.next_q[149][0]``
func    fast    ``u_apb_regs.read_data_q[12]``                 ``u_data_array.buffer_data_q[232]``
shift   all     ``u_apb_reset_sync.stage1_q``                  ``u_test_clock.group_enable_q[1]``
======  ======  =============================================  ================================================

``scripts/view_check_sdc.tcl`` reads the hand-off netlist, the SPEF, one corner's libraries and
that corner's SDC in OpenSTA, without the helper, and compares the worst slacks with the block's
own (0.5 ps allowed). Worst slack in ps:

=====  ======  =======================  ======================  ======
Mode   Corner  Setup, own and hand-off  Hold, own and hand-off  Result
=====  ======  =======================  ======================  ======
func   slow    11.972                   18.718                  PASS
func   typ     129.372                  11.644                  PASS
func   fast    175.318                  8.022                   PASS
shift  slow    221.492                  18.718                  PASS
shift  typ     422.616                  11.644                  PASS
shift  fast    532.427                  6.196                   PASS
=====  ======  =======================  ======================  ======

All twelve figures equal those of sign-off's slack check of the same layout, because the hand-off
SPEF now comes from the open extractor with the via resistances that sign-off uses. Both read-back
sessions use a copy of the sequential libraries in which the clock gates' falling arc has no enable
condition. Without it OpenSTA passes no edge through a group gate whose enable is held high in func,
and the registers behind the gates are untimed.

Timing models
-------------

The model check wraps each model in a top with the block's ports, sets the port delays, and
compares each port's setup and hold slack with the block's. The earlier check failed 6 of 6, with
15 to 30 ps on most ports and up to 673 ps on ``scan_in[22]`` in func. Three causes were found and
one remainder is left.

The block side came from the constraints with ``set_driving_cell``, while the models are written
without it. The block is now timed from the same constraints as the models, and its port delays are
counted from the clock pin (budget plus the reference register's mean arrival, less it at an
output), which the check then sets around the model unchanged. Counting from the pin changed no
figure.

The models leave out path exceptions given with ``-through`` or ``-to``, as the layout tool warns
when it writes them. In func the paths between ``clk`` and ``pclk`` are bounded only by
``set_max_delay -ignore_clock_latency``. On run Y chain 22 began with pclk flops, so ``scan_in[22]``,
whose budget counts from ``clk``, met a pclk setup arc in the model, timed against the nearest edges
of the two clocks. On run Z7 the pclk flops close the chain, and the crossing moved to
``scan_out[19]``. Such ports are not timed by the mode in the usual way, so the check handles them as
the model does: the block is timed without the exceptions that the model leaves out, and each port
that those exceptions bound is named. On run Z7 that is only ``scan_out[19]`` in func, for example at
slow 607.3 ps of setup under the mode's exceptions and 217.2 ps without them, so the model is tighter
there. Shift has no such exception.

The models' clock-to-output arcs carry no on-chip variation derate, while their setup and hold
arcs do. ``rsp_dest[15]`` at slow reads 658.7 ps in the model and 691.0 ps late in the block, 1.05
times as much, and 625.9 against 594.9 ps early. Every output therefore read 22 to 32 ps better in
the model, for setup and hold alike. The check now sets the mode's 5% derate on the model instance
for cell delays, as the level above derates its own cells, and the outputs then agree within 1.9 ps.

What remains is on inputs only, and always on the pessimistic side: 79 of 3,818 port checks at slow
read 2 to 23 ps worse in the model, most of them ``req_offset``, ``apb_paddr`` and ``req_line`` bits.
At ``req_offset[44]`` the model asks 204.0 ps of hold, where the block's worst path (clock 376.5 ps
plus hold 7.5 ps less data 203.0 ps) gives 181.1 ps. In the block that input reaches two
registers only, and the cause of the difference in the model is not settled. No port read more than 0.55 ps better in the
model. The check therefore allows a model to be at most 1 ps more optimistic than the block, for the
interpolation of its tables, and at most 25 ps more pessimistic, which costs the level above margin
but hides no violation (``VIEW_MODEL_OPTIMISM`` and ``VIEW_MODEL_PESSIMISM``).

Largest differences of model slack less block slack, in ps, and the port checks that differ by
more than 2 ps (of about 3,820 timed on both sides in each case):

======  ======  ====================================  ====================================  ============
Mode    Corner  Setup                                 Hold                                  Over 2 ps
======  ======  ====================================  ====================================  ============
func    slow    -16.63 (``req_offset[68]``)           -22.93 (``req_offset[44]``)           79
func    typ     -10.06 (``req_offset[69]``)           -17.41 (``req_offset[44]``)           74
func    fast    -7.70 (``req_offset[69]``)            -11.68 (``req_offset[44]``)           52
shift   slow    -16.63 (``req_offset[68]``)           -22.93 (``req_offset[44]``)           79
shift   typ     -10.06 (``req_offset[69]``)           -17.41 (``req_offset[44]``)           74
shift   fast    -7.70 (``req_offset[69]``)            -11.68 (``req_offset[44]``)           53
======  ======  ====================================  ====================================  ============

The largest optimistic difference is +0.55 ps at slow, +0.33 ps at typ and +0.22 ps at fast, in
both modes. The check's history, over all six cases on run Y and at func slow on run Z7:

=============================================================  ===============  ================
Check as run                                                   Over 5 ps        Largest
=============================================================  ===============  ================
run Y, block with the port drivers and every exception         2,708 to 2,759   -673 ps (func fast,
                                                               in each case     ``scan_in[22]``)
run Z7, block as the models are written, no derate on a model  2,748            +32.27 ps
                                                                                (``rsp_dest[15]``)
run Z7, the mode's derate on the model instance                60               -22.93 ps
                                                                                (``req_offset[44]``)
=============================================================  ===============  ================

Failed on purpose
-----------------

Each check was run once on a bad copy of its input, with the same script and the other inputs of
run Z7.

======  =====================================================  ==============================================
Check   Bad input                                              Output
======  =====================================================  ==============================================
LEF     the abstract with the shape of ``apb_paddr[0]`` moved  ``MISS pin apb_paddr[0] has 1 shapes in the
        up 0.1 um (``sed`` on its ``RECT``)                    abstract and 1 in the layout, which differ``,
                                                               exit 1
GDS     the GDS with the label of ``rsp_data[0]`` deleted      ``MISS pin rsp_data[0] has no label``, exit 1
        (KLayout's Python, ``erase`` on its text)
Chains  the chain file with flops 10 and 11 of chain 19        ``MISS chain 19: the flop order differs from
        swapped                                                the chain file from position 10``, exit 1
SDC     ``func_slow.sdc`` read at the fast corner against      ``worst setup 171.521 ps with the hand-off
        the block's own at fast                                constraints, 175.318 ps with the block's own,
                                                               difference -3.797 ps``, exit 1
Models  ``tanglang_l1t_func_slow.lib`` at the fast corner,     ``FAIL, 3407 misses``, with the largest at
        against the block at fast                              ``rsp_dest[15]``, hold 125.10 ps in the block
                                                               and 352.67 ps in the model, exit 1
======  =====================================================  ==============================================

A chain file with the lockup line of chain 19 moved one position earlier still passed. The chain
check traces the latches in the netlist and holds them to the clocks of the flops around them, and
it does not compare the file's lockup lines.

What was not done
-----------------

* The views of run Z10, the layout that ``make signoff`` now builds, were not made. The commands
  above serve with ``FLOW_WORK`` on a copy of it.
* The cause of the models' input pessimism (up to 23 ps) is not settled.
* No level above reads the models here. The model check stands in for it.
* The sign-off command does not judge the views.

Run Z10
-------

The views of run Z10, the final layout, were built and read back the same way, on a copy of its flow
folder, at commit 5845bc1, with the manifest naming run Z10 (``make -j 3 -k views view-checks
VIEW_RUN=Z10``, 31 minutes). The abstract, the GDS and the chain file pass, and each hand-off SDC
reads back with exactly the block's own worst setup and hold at its corner (difference 0.000 ps in all
six), which are also sign-off's figures for run Z10 (func typ setup 132.218 ps, func fast hold
7.773 ps). Four of the six timing models pass; the two slow models fail the check on one port each:

::

  model check tanglang_l1t_func_slow: MISS scan_out[2] setup: block 155.83 ps, model 157.48 ps
  model check tanglang_l1t_func_slow: FAIL, 1 misses
  model check tanglang_l1t_shift_slow: MISS scan_out[2] setup: block 1131.47 ps, model 1133.12 ps
  model check tanglang_l1t_shift_slow: FAIL, 1 misses

At ``scan_out[2]`` the slow models are 1.65 ps more optimistic than the block, over the check's
allowance of 1 ps; the cause was not looked for, and the check stands as a listed miss. The largest
pessimistic differences are within the 25 ps allowance:

========  ==================================  ==================================
Corner    Setup, largest difference           Hold, largest difference
========  ==================================  ==================================
slow      -18.79 ps at ``req_offset[44]``     -18.64 ps at ``apb_pwdata[0]``
typ       -10.97 ps at ``req_offset[69]``     -13.02 ps at ``apb_pwdata[0]``
fast      -9.00 ps at ``req_offset[69]``      -9.65 ps at ``req_offset[10]``
========  ==================================  ==================================

The figures are the same in both modes. No port of run Z10 is bounded by an exception that the models
leave out.

Run Z13
-------

The views of run Z13, the final layout, were built and read back in the clean clone of commit
``c9555e1`` in which run Z13 was built, with the manifest naming run Z13 (``make views
VIEW_RUN=Z13`` and ``make -k view-checks VIEW_RUN=Z13``, four threads each, beside the whole
sign-off runs: 34 and about 60 minutes). The abstract, the GDS and the chain file pass, and each
hand-off SDC reads back with exactly the block's own worst setup and hold at its corner (difference
0.000 ps in all six). In func and for hold in shift these equal sign-off's figures for run Z13 (func
slow setup 39.621 ps, shift fast hold 5.153 ps). Shift setup at slow (492.738 ps) is the recovery
check of the core reset synchronizer, which sign-off lists apart from its setup item (recovery
492.74 ps, setup 505.11 ps), so the two agree. Every timing model passes, the slow ones included, with these largest
differences, all on the pessimistic side:

========  ==================================  ==================================
Corner    Setup, largest difference           Hold, largest difference
========  ==================================  ==================================
slow      -16.45 ps at ``req_offset[80]``     -19.61 ps at ``req_offset[3]``
typ       -7.62 ps at ``req_offset[60]``      -14.01 ps at ``req_offset[3]``
fast      -6.14 ps at ``req_offset[60]``      -10.12 ps at ``req_offset[9]``
========  ==================================  ==================================

The figures are those of func; shift gives the same ports within 0.01 ps. The cause
of the pessimism on the request inputs was not looked for.

The views were built and read back again in the clean clone of commit ``f343a93``, on the same layout
(``make views`` and ``make -k view-checks`` at eight threads, beside the whole sign-off runs, from
12:53 to 14:15 UTC together with the own checks). Every view check passes with the same figures: the
six hand-off SDCs read back with the block's own worst setup and hold (difference 0.000 ps), and the
six timing models give the largest differences of the table above.
