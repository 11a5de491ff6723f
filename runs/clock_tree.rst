Clock trees (scratch runs on the 92-entry placement)
====================================================

The clock trees are built by ``flow/clock_trunk.tcl`` before the tree builder runs and finished by
``flow/cts_repair.tcl`` after it. The trunk is an H from the east clock pin: a chain of buffers to
a split point, one buffer midway between groups 0 and 1 and one midway between groups 2 and 3, and
the four group gates moved to the centre of their strips. The tree builder then builds register
trees below the gates, on the ungated branch and on pclk only. These runs were made on a scratch
copy of a placement of the RTL before freeze (89,697 cells) and decided the settings below.

=====================================  ===============  ===============  ===========
Tree                                   Gate output (ps)  Largest (ps)    Setup (ps)
=====================================  ===============  ===============  ===========
RVT trunk, RVT tree, ICGx1             251 to 294       566 (late)       not repaired
SLVT trunk and tree, ICGx1             170 to 229       408 (late)       not repaired
SLVT trunk and tree, ICGx4             179 to 213       364 (late)       not repaired
as above, padded, macros on leaves     about 210        378 nominal      +20.1
as above, macros on own leaf buffers   about 210        371 (late)       +3.5
=====================================  ===============  ===============  ===========

Arrivals are at SS with the constraints' 5% derate unless marked nominal. At SS each RVT stage
of the trunk took 33 to 68 ps, so the first tree missed the specification's 380 ps by far. The
fastest threshold and a gate of drive 4 brought the trunk and the tree within the limit.

Three further faults were found and fixed in these runs.

- Padding every group up to the latest one leapfrogged: each pad of a 4x buffer (31 ps) put another
  group last, and 48 pads lifted the insertion to 815 ps. The groups are now padded with the
  smallest buffer (about 14 ps) only while they lie more than 10 ps under the mean of the four.
- A macro clock pin loads 25 fF. Hung on a shared register leaf, it slowed that leaf by about 40 ps,
  so the registers beside it came last (``u_lookup.retry_q`` at 378 ps nominal). Each macro now has
  a leaf buffer of its own, fed from the net above the nearest register leaf and padded to the mean
  of its group.
- The repair spent skew on data paths when the tree builder had a skew limit of 20 ps. A limit of 0,
  which the tree builder takes as no skew on purpose, keeps the tree through the repair.

The repair reads the layout constraints (``constraints/layout.sdc``), the functional constraints
with scan_en free. A first version gave scan_en the scan ports' 333 ps input delay at the 833 ps
period, which left 500 ps for the enable tree and failed 15,000 SE pins by up to 574 ps. Its input
delay is now 0 against both clocks, which still leaves the tree less time than the 1.5 ns that the
shift budget gives.

Frozen RTL (runs W and X)
-------------------------

A whole sign-off of run Q failed the equivalence check on 14 macro clock pins, which the regrouping
had moved to the gate of their strip, and shift hold by up to 216 ps on scan_en and scan_in paths,
whose budgets against pclk met core registers early because the pclk tree was about 200 ps shorter
than the clk tree. The macros now keep the gate that synthesis gave them (they are disabled in
shift, so their gate does not change the shift edges), and pclk is padded at its pin to the mean
clk arrival, because both clocks run in phase in shift.

A macro in another strip than its group first got its leaf buffer from the nearest register leaf
of that group, up to 150 um away, and arrived at 412 ps. Ten separate chains from the group gates
then slowed the gates by 75 ps. In run X the far macros share one chain per data column or waiter
pair, fed from the first buffer of their group tree.

==============================  ===========  ===========  ==========
Figure (SS, derated)            Run Q        Run W        Run X
==============================  ===========  ===========  ==========
Group means after padding       329 ps       332 ps       344 ps
Latest macro                    343 ps       412 ps       395 ps
Largest insertion, routed       365 ps       not routed   391 ps
pclk registers                  about 130    not padded   338 ps
==============================  ===========  ===========  ==========

The largest insertion of run X is about 372 ps without derates, against the specification's
380 ps, so the margin is small. The latest register is ``u_lookup.q_request_q[85]``.
