CI trial in a fresh clone
=========================

``make ci`` was run in a fresh clone of the repository with an empty home folder and an empty build
folder, to see that every step of CI builds from committed files. The function checks and the early
checks ran on commit b7a6fa2, and the flow, the slack gate, the floorplan check and the equivalence
proofs were repeated on 08149c0 after the outline was resized.

===============================  =========  =====================================================
Step                             Commit     Result
===============================  =========  =====================================================
lock, design, bench, coverage    b7a6fa2    pass (lock not applicable outside the project's
                                            home, where no locked copy lies beside the clone)
mutants                          b7a6fa2    open: 20 of 30 all, 17 of 20 control, 1,043 s
synthesis and placement          08149c0    setup +28.7 ps at SS, hold +0.1 ps at FF, 104,772 cells
early sign-off, func and shift   b7a6fa2    lock, sdc, constrained, exceptions and taps pass
floorplan and scan rules         08149c0    33 passed, 0 failed (chains not stitched)
equivalence, synthesis netlist   b7a6fa2    equivalent
equivalence, placed netlist      b7a6fa2    equivalent, scan_en held at 0, 58 s
===============================  =========  =====================================================

The slack gate first failed on the trial, because the pending file still listed placed setup after
it was met, and then because placed hold (-3.9 ps at b7a6fa2) was not listed. Both rows were put
right. A stale row is now reported as a note.

The mutant step takes about 18 minutes and the early checks about 11 minutes for each mode, so a
whole CI run takes about 45 minutes, over the aim of 30.

The trial above was not repeated as one run; the runs below were.

Fresh clone on a new machine
----------------------------

``.ci/run`` was run twice in a fresh clone with an empty home folder and an empty build folder, on a
machine that had no build of the project, each time as the whole test command from package
install to the last proof, with the wall time taken from the start and end of the script.

================  ===========================================  ==========  ======
Commit            How ``make ci`` runs its steps               Wall time   Result
================  ===========================================  ==========  ======
``bf0c5cd``       one after another                            42 min      pass
``77cd14f``       function checks, flow and synthesis proof    --          fail
                  side by side (at most four recipes)
``21d53d2``       the same, with the stock flow's make serial  37 min      pass
``167e5bf``       the flow and its checks at nice 10           stopped     --
                                                               at 39 min
``b1fb6c7``       the same, with the test command's own        29 min      pass
                  sign-off time-outs (``pace = ci``)
``08631b1``       the same, with the two new bench cases       29 min      pass
                  and the fault list in the configuration
``f4b6b1e``       the same, with the views targets for each    29 min      pass
                  mode and corner
================  ===========================================  ==========  ======

In both passing runs every step passed: design, bench, coverage and mutants (27 of 30 and 17 of
20; the check's proofs of the survivors were ended with exit -9, so all six count), the
placed setup gate (+31.9 ps), the early checks of both modes, the floorplan and scan rules, detailed
routing, the proof of the synthesis netlist and the two-step proof of the routed netlist.

The run at ``77cd14f`` failed at once in the floorplan: the stock flow's make inherited the
parallel job slots and started a floorplan step before the one whose file it needs. Its make now
runs with one job. In the passing parallel run the function checks took 31.5 min against 19.5 min
alone, and the func early checks 17.4 min against 6.0, since the three share the machine's 15 cores
with the flow, so the whole run stays 7 minutes over the aim of 30.

The run at ``167e5bf`` was stopped by hand after 39 minutes. Its flow had routed in under five
minutes, but the mutant check's proof of the survivors (one Yosys process of 37 GB) had not been
ended by the machine's memory this time and was still running after 38 minutes; under the whole
runs' stretch of eight its time-out is 120 minutes, which would have made the test command take over
two hours. The earlier passing runs were short only because the machine's memory ended that proof
early. The func early check also took 35 minutes there, against 6 alone, with the proof beside it.

The test command therefore runs its sign-off checks with ``-D pace=ci``, which reads
``signoff/pace_ci.toml`` (time-outs one and a half times the plain ones) in place of
``signoff/pace_whole.toml`` (eight times, for the whole runs). An unfinished proof leaves its mutant
a survivor either way. At ``b1fb6c7`` the proof stopped at its 22.5-minute time-out, the mutant check
passed in 1,416 s with the same six survivors (27 of 30 and 17 of 20), the early checks took 901 s
(func) and 359 s (shift), and the whole run passed in 28.7 minutes, within the aim of 30.

At ``08631b1`` the bench carries the two cases added for the planted faults and the configuration
includes the fault list, which the test command does not run. The run passed in 29.3 minutes on the
same machine, in a fresh clone with an empty home folder: the mutant check took 1,433 s with the same
six survivors, the early checks 465 s (func) and 643 s (shift), and the routed netlist was again
proved in two steps after the direct proof ran out of its 240 s.

At ``f4b6b1e`` the flow's settings name the typical libraries for the hand-off views, which the test
command does not build. The run passed in 29.2 minutes (12:38 to 13:08 UTC) on the same machine, in
a fresh clone with an empty home folder: the mutant check took 1,448 s with the same six survivors,
the early checks 855 s (func) and 294 s (shift), and the routed netlist was again proved in two
steps.

At ``5bb40ad`` (the layout of run Z13, whose flow and checks are unchanged since ``c9555e1``) the test
command ``make ci`` was run in a fresh clone with an empty build folder, on the machine's own home
folder and without the package install of ``.ci/run``, while both whole sign-off runs of run Z13 were
in their audits beside it. It passed in 1,301 s (21.7 minutes; 12:25 to 12:47 UTC): all 22 gate tests
behaved as expected; design, bench, coverage and mutants passed (the mutant check in 356 s); the placed
setup gate +49.5 ps; the early checks of both modes passed (sdc, constrained, exceptions, placement);
the full global route had no overflowing edge, and the router's and the ECO's DRC reports no marker;
the ECO's final layout had setup +36.1 ps and hold +8.0 ps (func) and +485.0 ps and +8.0 ps (shift)
by the flow's own timing; the synthesis netlist was proved equivalent, and the routed one in two
steps. Its final DEF equals that of run Z13 byte for byte (SHA-256 beginning ``c5114f05``).
