# Tanglang-L1T

Tanglang-L1T is the unified texture and L1 data cache of one GPU compute unit: 64 KB, 4-way, 128-byte
lines of four 32-byte sectors, 42-bit physical addresses, with an MSHR file that merges misses to a line,
a waiter store of 256 merged requests, an APB3 register block and eight event counters. It is one
hardened level, `tanglang_l1t`, in ASAP7 at 1.2 GHz (833 ps at SS, 0.63 V, 100 C), with 22 SRAM macros
(2 tag, 16 data, 4 waiter) and 24 scan chains that shift in four staggered groups.

![Routed layout of run Z10](doc/images/tanglang_l1t_routed.png)

The picture is the final layout of run Z10 after its ECO (`make picture-routed`, signal wires hidden),
on the specification's outline at RTL freeze (die 354.78 x 198.99 um): the data row of sixteen macros
in mirrored column pairs along the north edge, the tag and waiter macros in the middle band, logic
around them, the clock trunk from the east clock pin, and the clock and reset pins on the east edge.

**Status: both variants are signed off on the final layout.** The whole sign-off runs of the func and the
shift variants on run Z10's final layout, built from a clean checkout of commit d6f8c67 (the layout is
byte for byte run Z10's), each end in SIGNOFF PASS with 28 checks passed, the planted faults of the
design review and the locked die-area goal included. They read the configuration of commit 4b2530c,
which lists the scan output crossing that the first release run found, and ran side by side at three
jobs each with `make signoff-whole` in 163 minutes, with at most 37.9 GB in use on the machine and no
swap or paused process (`runs/signoff_final.rst`, Release run of run Z10). Every own check passes on
run Z10. One item stays open in `signoff/pending` (`route_overflow`, the flow's own overflow stop),
under which no check of either run fails.

## Targets and results

Figures are from run Z10, the build of commit eaf21e6's RTL (the frozen RTL of commit 012ed1f with two
arrays declared packed, 82 MSHR entries) on the freeze outline, unless the row names another run.
`runs/closure.rst` records the runs that led to it, and the other records in `runs/` the earlier ones.

| Target | Limit | Measured | Run and record |
|---|---|---|---|
| Sustained requests a cycle (`sustained_rpc`) | at least 0.8 | 0.936 | whole shift run of the release (commit d6f8c67), bench check |
| Hit latency, port to port (`hit_latency_max`) | at most 7 cycles | 6 | same |
| Fill to first waiter (`fill_latency_max`) | at most 6 cycles | 6 | same |
| Testbench runs on the RTL | all pass | 10 of 10 runs pass (BENCH PASS), 14 of 14 items | same |
| Line and branch coverage | at least 90% | 99.75% of lines (798 of 800), 99.75% of branches (406 of 407) | same |
| Mutants caught, all modules | at least 85% of 30 | 87% (26 of 30) | same; `runs/mutants.rst` |
| Mutants caught, control logic | at least 70% of 20 | 90% (18 of 20) | same |
| Planted faults of the review findings | each caught by its named run | 28 of 28 caught | same; `runs/faults.rst` |
| Protocol models | no error, every planted fault caught | both models complete their whole state space with no error (messages 1,561,816 states, saturated pipeline 4,992,626); each of the six runs with a planted fault stops on its error | `make model`; the protocol models document, Results |
| Cells, synthesis | nearest 85,000 | 85,421 at 82 entries (91,646 at 128 in the first synthesis) | `runs/synthesis_size.rst` |
| Die area at RTL freeze (locked goal) | 69,900 to 71,300 um2 | 70,598 um2 (354.78 x 198.99 um) | same, goals check |
| Func setup at SS after placement | at least -42 ps | +40.3 ps (flow, ideal clocks) | run Z10 placement |
| Setup, both modes, SS/TT/FF | no violation; the block's own aim +10 ps at SS | +42.7 ps at SS (func), +200.3 ps at SS (shift) | sign-off slack check on run Z10; `runs/closure.rst` |
| Hold, both modes, SS/TT/FF | no violation; the block's own aim +5 ps at FF | +5.38 ps at FF (shift), +7.8 ps at FF (func) | same |
| Static IR drop, func workload | at most 2.4% (locked limit) | VDD 2.02%, VSS 2.25% | sign-off ir check on run Z10 (`--only power,ir`, commit 4b2530c) |
| Static IR drop, shift workload | at most 2.4% (locked limit) | VDD 0.26%, VSS 0.47% | whole shift run of the release, ir check |
| Power, func workload at TT | reported | 183.5 mW (120.7 mW of it macros, as stated in the configuration) | sign-off power check on run Z10 (`--only power,ir`, commit 4b2530c) |
| Power, shift workload at TT | reported | 22.1 mW over 400 shift cycles at 2.5 ns | whole shift run of the release, power check |
| Insertion delay, both modes | at most 380 ps; the block's own aim 370 ps | 378.9 ps nominal at SS (397.9 ps with the 5% derate), on the open extractor's wires, by the own check; aim missed | own insertion check, run Z10; `runs/closure.rst` |
| Hold buffers | under 7% of cell area | 0.93% (2,177 cells) | own cell check, run Z10 |
| SLVT share of cells | at most 35% | 16.3% | own cell check, run Z10 |
| Utilization, cells and macros over the core | 63% within 3 points | 63.0% by the specification's derivation, 64.4% placed, 65.3% routed | own floorplan and cell checks, run Z10 |
| Global-route overflow before detailed routing | none | 1 gcell edge of one track (miss, listed in `signoff/pending`) | run Z10 global route; `runs/closure.rst` |
| Detailed-route violations | none | 0 | run Z10 |
| Scan chains | 24, within 2%, at most 30% of flops per edge | 767 to 768 flops (0.13%), 25.00% per edge, shift simulation of the final netlist passes | own chain and shift checks, run Z10 |
| Reset | no unknown control output | passes on the RTL and the final netlist | own reset check, run Z10 |
| Equivalence, RTL to final netlist | equivalent | synthesis netlist equivalent; the ECO's final netlist equivalent in two steps with scan_en at 0, after one round of both clocks and one clk tick | `make equiv` with `EQUIV_RESULTS` on the ECO of run Z10 |
| Whole sign-off, func | SIGNOFF PASS | SIGNOFF PASS, 28 passed (lock, frozen, antenna, rebuilt, levels and record not applicable) | second release run, configuration of 4b2530c; `runs/signoff_final.rst` |
| Whole sign-off, shift | SIGNOFF PASS | SIGNOFF PASS, 28 passed; the first release run at d6f8c67 failed crossings on the scan output crossing listed since | same |

`signoff/pending` lists every open item with its figure.

## RTL freeze

The RTL is frozen at commit 012ed1f with `MSHR_ENTRIES` = 82; after freeze it changes only for a reason
that a report, a review or a failing test gives. Synthesis of that commit measured 85,421 cells and
12,110.9 um2 of standard cells, and the 22 macros take 29,418.4 um2 by their LEF outlines (28,772.7 um2
by their Liberty areas). With about 1,343 um2 for the scan swap and 110 um2 of taps, the core needs
42,982 / 0.63 = 68,226 um2, which at 1.8 to 1 gives the core of 350.46 x 194.67 um (63.0%). The
specification's RTL freeze section gives the derivation, and the layout is built on that outline.

One change followed, at commit eaf21e6, for a report of the sign-off runs: the MSHR file and the sector
state are declared as packed arrays. As unpacked arrays they became memories with thousands of
constant-index ports, which the sign-off command's RTL read and mutant proofs mapped into about 30
million gates (34.8 GB and 16 minutes for the read alone). Synthesis gives the same netlist, gate for
gate, with the registers renamed (`entry_q[i][b]` to `entry_q[65i+b]`, `state_q[s][b]` to
`state_q[23s+b]`). The change moved the mutant draw, and one new bench case answers the survivor that a
port rule can see (`runs/mutants.rst`).

## What is closed and what is open

Closed:
- Specification, interface, protocol models document and design review table (`doc/`). RTL freeze is
  declared in the specification at commit 012ed1f with the measured areas.
- Full-size RTL with the testbench passing, coverage above 90%, mutants above both bars and the
  workload targets met; both Murphi models pass (`make model`, outside CI).
- Every design review finding that the RTL or the macro model fixes has a planted fault, and the bench
  catches all 28 in the run that covers the finding (`runs/faults.rst`).
- The layout on the specification's outline at RTL freeze, inside the locked die-area goal, with the
  utilization inside its window (65.3%).
- The block's own margins at sign-off: setup +42.7 ps at SS and hold +5.38 ps at FF, with the flow's
  ECO timing on the same extraction as sign-off (`runs/closure.rst`).
- Insertion delay under the specification's 380 ps (378.9 ps at SS).
- No scan chain starts in the pclk domain, so the scan ports' func budget no longer meets an APB register.
- Both variants' whole sign-off runs pass (SIGNOFF PASS, 28 checks each) on run Z10.
- The whole sign-off no longer needs swap files or paused processes: with the two arrays packed, its
  RTL read takes 1 GB in place of 35 GB, and both variants ran side by side in 163 minutes in place of
  4 h 25 min each.
- The layout rebuilds from a clean checkout byte for byte (the release run's final DEF equals run Z10's).
- Hand-off views of run Z10 with a manifest: GDS, abstract, netlist, SPEF, a timing model and a plain
  SDC for each mode and corner, and the chain file, each read back in a session of its own
  (`runs/views.rst`); the abstract, GDS, chain and SDC checks pass, the model check as listed below.
- Integration notes from run Z10's layout, with its insertion delay per clock and corner, port
  references, pins, keep-outs, and power and IR drop in both modes (`doc/integration.rst`).

Open:
- Global routing leaves one overflowing gcell edge of one track, so detailed routing is let past the
  overflow stop (`signoff/pending`, row `route_overflow`); five changes aimed at the edges moved them
  but none removed the last one. Detailed routing ends with no violation.
- The insertion delay misses the block's own aim of 370 ps (378.9 ps); three changes to the trunk
  and the macro chains are recorded in `runs/closure.rst`.
- The shift hold margin is 0.38 ps above the block's own 5 ps aim, so any change to the layout needs
  the slack check again.
- Six mutants of the new draw survive; the bars pass, and `runs/mutants.rst` says why no run sees them.
- Parts of two review fixes are seen by no run alone (the starvation counter of row 26 and the bank
  exclusion at a replay edge of row 29), since another part of the same fix covers the case.
- The rtl check proves all but three of its compare points; the top bit of three tag-array pending
  registers rests on random runs without a difference.
- The sign-off DRC deck runs on 144 of the die's 720 windows, as the command draws them.
- The view checks of run Z10 fail on the two slow timing models, which are 1.65 ps more optimistic than
  the block at `scan_out[2]` against an allowance of 1 ps; some inputs read up to 19 ps more
  pessimistic in the models, for a reason not yet found (`runs/views.rst`).
- The equivalence of the routed netlist holds after one round of both clocks and one clk tick, not from
  power-up: the checker keeps a group gate's latch as state where a macro hangs on it.
- The flow's own final report times scan_en at one core period under the layout constraints, which no
  mode does, so its worst setup figure (+8.4 ps on run Z10, negative on several closure runs) is not
  the block's; sign-off's is.
- No level above reads the hand-off views here. Release 1.0 is not declared while `signoff/pending` has
  a row, since a release run needs nothing open.
- `make signoff` has not yet run whole, unattended, from one clean checkout of the closing commit: the
  signed-off runs read the configuration of 4b2530c on the layout that the clean checkout of d6f8c67
  built (the flow is the same in both), and the own checks and views ran on run Z10 beside them.
- The test command was not run whole at the closing commit. Its parts ran: its function checks with
  the test command's time-outs at commit 82ec3eb (lock, design, bench, coverage and mutants pass), and
  on run Z10 the early checks of both modes, the floorplan check and both equivalence proofs.

## Building and testing

The project needs the `signoff` command (the sign-off tool of this machine, which judges every check
above that names it) and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst`
names them, their versions and which tool runs each step. The layout flow is OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; synthesis and placement at full size with the placed setup gate against `signoff/pending`; sign-off's early checks in both modes on the placed design; the floorplan and scan rules check; clock trees and detailed routing at full size; and the equivalence proofs of the synthesis and the routed netlists |
| `make bench` | the testbench on the RTL through sign-off's bench check |
| `make faults` | sign-off's faults check: each planted fault of the design review applied to a copy, where its bench run must fail (outside CI, about 15 minutes) |
| `make place`, `make route`, `make eco` | the flow up to placement, routing, or the ECO's final layout and GDS |
| `make signoff` | the level from a clean build to the ECO's GDS, the whole sign-off runs of both variants side by side at three jobs each (their wall time and the machine's peak memory in `build/signoff/whole.usage`), the own checks, then the hand-off views; each step is a target of its own (`eco`, `signoff-whole`, `own-checks`, `views`) |
| `make own-checks` | the floorplan and scan rules, chains, cells, insertion, shift simulation and reset checks on the ECO's layout |
| `make scan-checks` | the own checks on the last layout stage |
| `make views` | the hand-off views of the final layout: GDS, abstract, netlist, SPEF, a timing model and plain SDC constraints for each mode and corner, the chain definitions, and their manifest (`runs/views.rst`) |
| `make view-checks` | each view read back in a session of its own: abstract and GDS against the layout, chain file against the netlist, constraints and timing models against the block's own timing at every mode and corner (run with `-k`) |
| `make model` | the protocol models (outside CI) |

`build/` holds every output and is never committed. The test command runs its function checks beside the
flow, with its own sign-off time-outs (`signoff/pace_ci.toml`); run whole in a fresh clone on commit
b1fb6c7 it passed in 29 minutes (`runs/ci_trial.rst`).
