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

The checks were run at commit ``53b3c15`` on copies of two databases of the frozen RTL
(``012ed1f``, 82 MSHR entries), so that later flow runs could not change them underneath. The
placed database is the one that the flow wrote at 21:03 UTC, after run Q. Both
runs used the chain file that the stitching of the same run wrote, because the committed
``flow/scan_chains.txt`` is still the one of the first full-size placement (19,545 flops).

=====================  ===============================  ===============================
Check                  Run Q, routed (``6_final``)      Placed database (``3_place``)
=====================  ===============================  ===============================
Chains                 FAIL (order, see below)          PASS, 767 to 768 flops, 0.13%
Flops per shift edge   25.00% on each edge              25.00% on each edge
SLVT share             12.1%                            9.3%
Hold buffers           0.77% (1,771 cells, 114.3 um2)   none yet
Utilization            65.9%                            65.3%
Insertion, func        347.7 ps (365.1 ps derated)      FAIL, no clock tree
Insertion, shift       347.7 ps (``clk_g2``)            FAIL, no clock tree
Scan shift             PASS, 24 chains, 0 errors        PASS, 24 chains, 0 errors
Reset X check          PASS on RTL and ``6_final.v``    PASS on RTL and the written netlist
=====================  ===============================  ===============================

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
files exactly, and the cause for run Q was not found. It is left to the flow to settle. The hand-off chain file must come from the same run as the final database,
and ``flow/scan_chains.txt`` must be refreshed from it (``make scan-chains``). Until then
``make scan-checks`` fails on ``check-chains`` and ``scan-shift`` with the committed file.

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

On run Q the results were:

==========================================================  ====  ======
Netlist                                                     Exit  Time
==========================================================  ====  ======
Synthesis netlist                                           0     50 s
``6_final``, as routed                                      2     240 s
``6_final`` with every clock sink on its RTL group gate     0     58 s
The same copy with one ``AND2x2`` turned into ``OR2x2``     1     182 s
==========================================================  ====  ======

The routed netlist is therefore not proved, and ``make equiv`` fails on it. The copy differs from
the routed netlist only in the clock pins of the sinks that the layout moves to their strip's gate,
and it passes, so nothing else stays open. The target runs that copy by itself whenever the
layout proof fails, and says which of the two cases it found.

The cause was narrowed down on run O's placed database (15,126 sinks moved) with scratch
netlists:

- The same netlist with a single sink moved (``u_data_array.buffer_data_q[0]``, from group gate 1 to
  group gate 2) is undecided as well. The checker reports that clock pin as different and then
  fails its own certificate step with ``no difference in this frame``, so the claim of a difference
  is not upheld either.
- The result is the same against the RTL and against the copy with the RTL's grouping, with the
  clock gates taken as cells or as enables, with ``settle_ticks: 2``, in modes ``replace``,
  ``settled`` and ``reset`` (both resets held 8 cycles), and with or without the synthesis hints.
  With registers paired by name the checker stops in 13 s, because it takes the group enable
  registers of the test clock unit as constants on the reference side and finds no partner for the
  same registers of the netlist.
- Synthetic designs of 4,100 flops on four such gates, with word registers split across gates, with
  scan flops and with a moved third of the flops, prove in 4 to 14 s. What in the real design keeps
  the checker from the same proof was not found.

Unit-by-unit proofs were not tried, because one moved flop already fails and the netlist is flat.
Two changes in the design would avoid the question: the RTL could feed each unit from the group
clock that the layout gives it, or the layout could keep the RTL's group clocks and let the chains
follow them.
