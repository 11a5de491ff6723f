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

**Status: not yet signed off on the final layout.** Run Z10, the final layout on the specification's
freeze outline, passes sign-off's slack and electrical checks in both modes (setup +42.7 ps at SS,
hold +5.38 ps at FF; `runs/closure.rst`) and every own check (chains, shift simulation of the final
netlist, reset, insertion 378.9 ps, utilization 65.3%, SLVT share, hold cells, floorplan and scan
rules). The whole sign-off runs of both variants on it, from a clean checkout of commit d6f8c67 with
`make signoff`, are under way; until they end, the whole-run rows below are open. The earlier whole
runs that passed on run Y no longer apply, since the outline, the clock trees and the chains have
changed. One item stays open in `signoff/pending` (`route_overflow`).

## Targets and results

Figures are from run Z10, the build of commit eaf21e6's RTL (the frozen RTL of commit 012ed1f with two
arrays declared packed, 82 MSHR entries) on the freeze outline, unless the row names another run.
`runs/closure.rst` records the runs that led to it, and the other records in `runs/` the earlier ones.

| Target | Limit | Measured | Run and record |
|---|---|---|---|
| Sustained requests a cycle (`sustained_rpc`) | at least 0.8 | 0.936 | sign-off bench check at commit bed576a's bench |
| Hit latency, port to port (`hit_latency_max`) | at most 7 cycles | 6 | same |
| Fill to first waiter (`fill_latency_max`) | at most 6 cycles | 6 | same |
| Testbench runs on the RTL | all pass | 10 of 10 runs pass (BENCH PASS), 14 of 14 items | same |
| Line and branch coverage | at least 90% | above 90% (99.75% of lines and branches before the new case; not yet read at d6f8c67) | same |
| Mutants caught, all modules | at least 85% of 30 | 87% (26 of 30) | sign-off mutants check with the new case; `runs/mutants.rst` |
| Mutants caught, control logic | at least 70% of 20 | 90% (18 of 20) | same |
| Planted faults of the review findings | each caught by its named run | 28 of 28 caught (faults check on the packed RTL) | `make faults` at commit 710f39c; `runs/faults.rst` |
| Protocol models | no error, every planted fault caught | both models complete their whole state space with no error (messages 1,561,816 states, saturated pipeline 4,992,626); each of the six runs with a planted fault stops on its error | `make model`; the protocol models document, Results |
| Cells, synthesis | nearest 85,000 | 85,421 at 82 entries (91,646 at 128 in the first synthesis) | `runs/synthesis_size.rst` |
| Die area at RTL freeze (locked goal) | 69,900 to 71,300 um2 | 70,598 um2 (354.78 x 198.99 um) | sign-off goals check in the whole runs (under way) |
| Func setup at SS after placement | at least -42 ps | +40.3 ps (flow, ideal clocks) | run Z10 placement |
| Setup, both modes, SS/TT/FF | no violation; the block's own aim +10 ps at SS | +42.7 ps at SS (func), +200.3 ps at SS (shift) | sign-off slack check on run Z10; `runs/closure.rst` |
| Hold, both modes, SS/TT/FF | no violation; the block's own aim +5 ps at FF | +5.38 ps at FF (shift), +7.8 ps at FF (func) | same |
| Static IR drop, func workload | at most 2.4% (locked limit) | under way (run Y: VDD 1.91%, VSS 2.34%) | sign-off ir check, func variant of the release run |
| Static IR drop, shift workload | at most 2.4% (locked limit) | under way (run Y: 0.43%) | sign-off ir check, shift variant of the release run |
| Power, func workload at TT | reported | under way (run Y: 185.7 mW) | sign-off power check, func variant |
| Power, shift workload at TT | reported | under way (run Y: 22.2 mW) | sign-off power check, shift variant |
| Insertion delay, both modes | at most 380 ps; the block's own aim 370 ps | 378.9 ps nominal at SS (397.9 ps with the 5% derate), on the open extractor's wires, by the own check; aim missed | own insertion check, run Z10; `runs/closure.rst` |
| Hold buffers | under 7% of cell area | 0.93% (2,177 cells) | own cell check, run Z10 |
| SLVT share of cells | at most 35% | 16.3% | own cell check, run Z10 |
| Utilization, cells and macros over the core | 63% within 3 points | 63.0% by the specification's derivation, 64.4% placed, 65.3% routed | own floorplan and cell checks, run Z10 |
| Global-route overflow before detailed routing | none | 1 gcell edge of one track (miss, listed in `signoff/pending`) | run Z10 global route; `runs/closure.rst` |
| Detailed-route violations | none | 0 | run Z10 |
| Scan chains | 24, within 2%, at most 30% of flops per edge | 767 to 768 flops (0.13%), 25.00% per edge, shift simulation of the final netlist passes | own chain and shift checks, run Z10 |
| Reset | no unknown control output | passes on the RTL and the final netlist | own reset check, run Z10 |
| Equivalence, RTL to final netlist | equivalent | synthesis netlist equivalent; the ECO's final netlist equivalent in two steps with scan_en at 0, after one round of both clocks and one clk tick | `make equiv` with `EQUIV_RESULTS` on the ECO of run Z10 |
| Whole sign-off, func | SIGNOFF PASS | under way | release run at commit d6f8c67 |
| Whole sign-off, shift | SIGNOFF PASS | under way | same |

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
- The whole sign-off no longer needs swap files or paused processes: with the two arrays packed, its
  RTL read takes 1 GB in place of 35 GB, and `make signoff` runs both variants side by side.
- The layout rebuilds from a clean checkout byte for byte (the release run's final DEF equals run Z10's).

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
- The sign-off DRC deck runs on 144 of the die's 720 windows, as the command draws them.
- The equivalence of the routed netlist holds after one round of both clocks and one clk tick, not from
  power-up: the checker keeps a group gate's latch as state where a macro hangs on it.
- The flow's own final report times scan_en at one core period under the layout constraints, which no
  mode does, so its worst setup figure (+8.4 ps on run Z10, negative on several closure runs) is not
  the block's; sign-off's is.
- No level above reads the hand-off views here. Release 1.0 is not declared while `signoff/pending` has
  a row, since a release run needs nothing open.
- The test command was not run whole at the closing commit on this machine (the release run held the
  machine); its function checks passed in parts (bench, mutants) as `runs/mutants.rst` records.
- The whole sign-off runs of both variants on run Z10 are under way (release run at commit d6f8c67).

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
| `make signoff` | the level from a clean build to the ECO's GDS, the whole sign-off runs of both variants side by side (their wall time and the machine's peak memory in `build/signoff/whole.usage`), the own checks, then the hand-off views; each step is a target of its own (`eco`, `signoff-whole`, `own-checks`, `views`) |
| `make own-checks` | the floorplan and scan rules, chains, cells, insertion, shift simulation and reset checks on the ECO's layout |
| `make scan-checks` | the own checks on the last layout stage |
| `make views` | the hand-off views of the final layout: GDS, abstract, netlist, SPEF, a timing model and plain SDC constraints for each mode and corner, the chain definitions, and their manifest (`runs/views.rst`) |
| `make view-checks` | each view read back in a session of its own: abstract and GDS against the layout, chain file against the netlist, constraints and timing models against the block's own timing at every mode and corner (run with `-k`) |
| `make model` | the protocol models (outside CI) |

`build/` holds every output and is never committed. The test command runs its function checks beside the
flow, with its own sign-off time-outs (`signoff/pace_ci.toml`); run whole in a fresh clone on commit
b1fb6c7 it passed in 29 minutes (`runs/ci_trial.rst`).
