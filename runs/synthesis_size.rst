First synthesis and the MSHR size
=================================

The first full-size synthesis took the RTL at commit 3c60105 with its own ``MSHR_ENTRIES = 128``,
the func constraints and the slow-corner libraries of all three thresholds. Cells include the 22
macros, and registers are flops.

===============  =======  =========  =================  ============
MSHR_ENTRIES     Cells    Registers  Area (um2)         SLVT share
===============  =======  =========  =================  ============
128              91,646   20,579     41,760.5           5.0%
===============  =======  =========  =================  ============

The area is Liberty's, which counts 28,772.7 um2 for the macros against 29,418 um2 in their LEF, so
the standard cells come to 12,988 um2.

Size sweep
----------

Each value was synthesized with the parameter override on the command line of synthesis, from the
same RTL and settings (``make synth MSHR_ENTRIES=N``).

============  =======  =========  ==========
MSHR_ENTRIES  Cells    Registers  Area (um2)
============  =======  =========  ==========
48            66,671   15,299     38,228.5
96            80,054   18,467     40,329.3
108           83,658   19,259     40,916.8
109           86,196   19,325     41,001.8
110           88,166   19,391     41,000.2
111           86,407   19,457     41,147.3
112           85,696   19,523     41,028.4
113           85,883   19,589     41,090.3
128           91,646   20,579     41,760.5
============  =======  =========  ==========

Registers grow by exactly 66 per entry, but the cell count scatters by up to 2,500 between
neighbouring values. The scatter comes from the clock: every build missed 833 ps by about 1.1 ns, and
synthesis then aims at what is in reach and builds the rest of the logic loosely (its note FLOW-042),
so each build differs in how much slow logic it leaves. On this RTL 112 entries (85,696 cells, 696
over the aim) came nearest 85,000.

The RTL then changed three times to meet the clock, and each change moved the count, because
builds that meet or nearly meet the clock spend more cells than loose ones. The sweep was repeated
on each, and the flow follows the last.

==========  ==========  =======  =======  =======  =======  =======  =======  =======  =======
RTL         Clock miss  88       92       94       96       98       100      112      128
==========  ==========  =======  =======  =======  =======  =======  =======  =======  =======
ed8b7be     1.1 ns                                                            89,468   93,514
f9d6752     60-200 ps            84,724   84,511   83,806   87,225                     95,339
e7b4a23     0-180 ps    84,357   85,682   87,340   86,282            88,878   93,296   95,860
==========  ==========  =======  =======  =======  =======  =======  =======  =======  =======

On e7b4a23 the other values gave 82,645 (89), 83,383 (90), 83,674 (91) and 86,300 (93), with
18,604 registers at 92 and 21,052 at 128. Neighbouring values still scatter by up to 2,000 cells.
88 (84,357) and 92 (85,682) are equally near, 643 and 682 cells away, and a straight line through
all eleven builds crosses 85,000 at 91.5. 92 entries is the value that ``flow/flow.mk`` builds, and
it was also the nearest on f9d6752. Its synthesis has 8.2% SLVT cells (7,004 of 85,660).

The RTL at commit b7a6fa2 took 92 as its own default and holds more state in registers. There 92
entries give 89,520 cells and 19,112 registers, with the clock met by synthesis' estimate, and the
sweep moves down: 82,168 (78), 84,745 (80), 86,650 (82), 85,893 (84), 85,655 (86), 87,360 (88). On
this RTL 80 entries come nearest 85,000. The placed database (run N) is still built at 92.

Size at RTL freeze
------------------

The design review fixes (commits bfece84 to c051336) changed the cell count
little at 92 entries. The synthesis estimate of the layout stayed within the
clock at every step.

==========  ============================================  =======  =========  ==========
RTL         Change                                        Cells    Registers  Estimate
==========  ============================================  =======  =========  ==========
d9c02df     before the fixes                              89,520   19,112     +7 ps
d00bbee     handshake clear, fill checks                  89,456   19,126     +2 ps
d164105     own flop for ``miss_valid``                   89,553   19,132     +3 ps
c051336     slot kept for a starved drained response      89,697   19,132     +4 ps
==========  ============================================  =======  =========  ==========

One build of the starved-response change without the ``miss_valid`` copy
missed by 11 ps, on the path from the miss queue's head flag to the pin:

.. code-block:: text

   Path from u_miss_queue.head_valid_q$_DFFE_PN0P_/QN to miss_valid slack -11.090

The flop with an asynchronous clear exists only at the weakest drive, and as
the head flag it also loaded the queue's control. With a copy that drives only
the pin the path left the list of worst paths in every later build.

The sweep was then repeated on c051336 with the same command.

============  =======  =========  ==========  ==========
MSHR_ENTRIES  Cells    Registers  Area (um2)  Estimate
============  =======  =========  ==========  ==========
79            84,302   18,222     40,714.5    +10 ps
80            83,505   18,292     40,674.9    +2 ps
81            83,802   18,362     40,727.5    +2 ps
82            85,421   18,432     40,883.5    +3 ps
83            86,638   18,502     41,013.3    +2 ps
84            83,768   18,572     40,763.3    -3 ps
85            86,105   18,642     40,988.7    0 ps
86            86,451   18,712     41,065.5    +2 ps
92            89,697   19,132     41,459.1    +4 ps
============  =======  =========  ==========  ==========

Registers grow by 70 an entry, and the cells still scatter by up to 2,900
between neighbours. 82 entries (85,421 cells, 421 over the aim) come nearest
85,000 and are the RTL's default from the commit that follows c051336. The
default gives the same netlist as the override (85,421 cells). Of those
cells, 22 are macros, and the standard cells take 12,110.9 um2 against
28,772.7 um2 for the macros in Liberty. The bench passes at 82 entries, and
its one-sector run then accepts 0.492 loads a cycle against 0.548 at 92,
because fewer entries cover its round trip. That run has no target.

For comparison, the first synthesis gave 91,646 cells at 128 entries, and
the RTL before the fixes gave 89,520 at 92.

The path that misses
--------------------

With ``synthesize -goal speed`` on the RTL at 3c60105, the fastest build reached 907 ps, limited by
``u_drain.release_id_q`` to ``u_mshr.entry_q`` (44 cells, 854 ps from the clock to the D pin). Its
first half is the 128-way priority pick of the drain engine, with the released entry compared inside
the chain. In the balanced build the same relaxation turned the 48-bit event counters into ripple
chains of 48 cells, which is why they also appear among the worst paths there. The paths have been
handed to the RTL writer.

What was not checked
--------------------

The counts were not repeated with other seeds, and no equivalence check was run on these netlists.
Only the default size (82) and 92 were run through the bench.
