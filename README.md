# Tanglang-L1T

Tanglang-L1T is the unified texture and L1 data cache of one GPU compute unit: 64 KB, 4-way, 128-byte
lines of four 32-byte sectors, 42-bit physical addresses, with an MSHR file that merges misses to a line,
a waiter store of 256 merged requests, an APB3 register block and eight event counters. It is one
hardened level, `tanglang_l1t`, in ASAP7 at 1.2 GHz (833 ps at SS, 0.63 V, 100 C), with 22 SRAM macros
(2 tag, 16 data, 4 waiter) and 24 scan chains that shift in four staggered groups.

![Routed layout of run Z13](doc/images/tanglang_l1t_routed.png)

The picture is the final layout of run Z13 after its ECO (`make picture-routed`, signal wires hidden),
on the specification's outline at RTL freeze (die 354.78 x 198.99 um): the data row of sixteen macros
in mirrored column pairs along the north edge, the tag and waiter macros in the middle band, logic
around them, the clock trunk from the east clock pin, and the clock and reset pins on the east edge.

**Status: run Z13 is the final layout, signed off in both variants: SIGNOFF PASS for
`tanglang_l1t-func` and `tanglang_l1t-shift`.** Run Z13 lays out the mended RTL on the freeze outline.
In a clean clone of commit f343a93 its layout was built with every route and slack gate passing
(`make eco-check`, the final DEF byte for byte that of the first build), and the whole sign-off of
both variants passed there, each with 28 checks passed and none open; every own check, the hand-off
views and all their read-back checks pass in the same clone, and the test command passes whole at
commit 5bb40ad (`runs/signoff_final.rst`, Whole runs of run Z13; `runs/ci_trial.rst`).
`signoff/pending` is empty.

## Targets and results

Figures are from run Z13, the build of commit bebcc1f's RTL (the frozen RTL with the two arrays declared
packed and the waiter store mended, 82 MSHR entries) on the freeze outline with the flow of commit
df733d6, as the whole sign-off runs of commit f343a93 read it, unless the row names another run. `runs/waiter_mend.rst` records the runs that led to it,
`runs/closure.rst` those before, and the other records in `runs/` the earlier ones.

| Target | Limit | Measured | Run and record |
|---|---|---|---|
| Sustained requests a cycle (`sustained_rpc`) | at least 0.8 | 0.936 | whole sign-off of run Z13 (commit f343a93); `runs/signoff_final.rst`, Whole runs of run Z13 |
| Hit latency, port to port (`hit_latency_max`) | at most 7 cycles | 6 | same |
| Fill to first waiter (`fill_latency_max`) | at most 6 cycles | 6 | same |
| Testbench runs on the RTL | all pass | 10 of 10 runs pass (BENCH PASS), 14 of 14 items | same |
| Line and branch coverage | at least 90% | 99.75% of lines (803 of 805), 99.52% of branches (411 of 413) | same |
| Mutants caught, all modules | at least 85% of 30 | 86.7% (26 of 30) | whole sign-off of run Z13 (commit f343a93); `runs/signoff_final.rst`, Whole runs of run Z13; `runs/mutants.rst` |
| Mutants caught, control logic | at least 70% of 20 | 90% (18 of 20) | same |
| Planted faults of the review findings | each caught by its named run | 28 of 28 caught, in each variant | whole sign-off of run Z13 (commit f343a93); `runs/signoff_final.rst`, Whole runs of run Z13; `runs/faults.rst` |
| Protocol models | no error, every planted fault caught | every run of the design completes its whole state space with no error (messages 1,561,816 states, saturated pipeline 5,007,013, crowded 6,602,077); each of the six runs with a planted fault stops on its error | `make model` at commit 8c6fe2e; the protocol models document, Results |
| Cells, synthesis | nearest 85,000 | 87,440 at 82 entries (85,421 at RTL freeze, 91,646 at 128 in the first synthesis) | synthesis of commit bebcc1f; `runs/synthesis_size.rst` |
| Die area at RTL freeze (locked goal) | 69,900 to 71,300 um2 | 70,598 um2 (354.78 x 198.99 um) | same outline; goals check |
| Func setup at SS after placement | at least -42 ps | +49.5 ps (flow, ideal clocks) | run Z13 placement |
| Setup, both modes, SS/TT/FF | no violation; the block's own aim +10 ps at SS | +39.6 ps at SS (func), +505.1 ps at SS (shift; its recovery check +492.7 ps) | whole sign-off of run Z13 (commit f343a93); `runs/signoff_final.rst`, Whole runs of run Z13 |
| Hold, both modes, SS/TT/FF | no violation; the block's own aim +5 ps at FF | +5.15 ps at FF (shift), +7.7 ps at FF (func) | same |
| Static IR drop, func workload | at most 2.4% (locked limit) | VDD 1.99% (14.0 mV), VSS 2.20% (15.4 mV) | whole sign-off, func variant (commit f343a93) |
| Static IR drop, shift workload | at most 2.4% (locked limit) | VDD 0.28% (1.95 mV), VSS 0.45% (3.14 mV) | whole sign-off, shift variant (commit f343a93) |
| Power, func workload at TT | reported | 184.8 mW (120.8 mW of it macros, as stated in the configuration) | whole sign-off, func variant (commit f343a93) |
| Power, shift workload at TT | reported | 22.3 mW over 400 shift cycles at 2.5 ns (8.8 mW of it macros) | whole sign-off, shift variant (commit f343a93) |
| Insertion delay, both modes | at most 380 ps; the block's own aim 370 ps | 376.5 ps nominal at SS (395.3 ps with the 5% derate), on the open extractor's wires, by the own check; aim missed | own insertion check, run Z13; `runs/waiter_mend.rst` |
| Hold buffers | under 7% of cell area | 0.87% (2,102 cells) | own cell check, run Z13 |
| SLVT share of cells | at most 35% | 14.8% | own cell check, run Z13 |
| Utilization, cells and macros over the core | 63% within 3 points | 63.0% by the specification's derivation, 64.8% placed, 65.8% routed | own floorplan and cell checks, run Z13 |
| Global-route overflow before detailed routing | none | 0 (the router's table and the route check) | run Z13 global route; `runs/waiter_mend.rst` |
| Detailed-route violations | none | 0 in detailed routing and in the ECO's routes | run Z13, route and ECO checks |
| Scan chains | 24, within 2%, at most 30% of flops per edge | 767 to 768 flops (0.13%), 25.00% per edge, shift simulation of the final netlist passes | own chain and shift checks, run Z13 |
| Reset | no unknown control output | passes on the RTL and the final netlist | own reset check, run Z13 |
| Equivalence, RTL to final netlist | equivalent | synthesis netlist equivalent; the ECO's final netlist equivalent in two steps with scan_en at 0, after one round of both clocks and one clk tick | `make equiv` with `EQUIV_RESULTS` on the ECO of run Z13 |
| Whole sign-off, func | SIGNOFF PASS | SIGNOFF PASS: 28 passed; not applicable: lock (no locked copy beside a clone; it passes in the project's home), frozen, antenna, rebuilt, levels, record; 190 min | whole sign-off of run Z13 (commit f343a93); `runs/signoff_final.rst`, Whole runs of run Z13 |
| Whole sign-off, shift | SIGNOFF PASS | SIGNOFF PASS: 28 passed, the same not applicable; 197 min | same |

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

A second change, at commit bebcc1f, mends a design bug that a bench case shows: loads retried for a full
waiter store with far fewer than 256 loads waiting, because the slot chosen in C avoided the whole bank
that the drain reads next, where a long list's freed slots lie. Every free slot is now usable. A write
in the drain's bank takes that D edge from the drain, and a first waiter at its deadline or a replay
holds the write back one edge (the specification's Drain engine and D slots section). Synthesis gives
87,440 cells (85,421 before), and the layout was built again (run Z13, `runs/waiter_mend.rst`).

## What is closed and what is open

Closed:
- Whole sign-off of run Z13: SIGNOFF PASS in both variants, run in the clean clone of commit f343a93
  at four jobs each, the second variant 12 minutes after the first (190 and 197 minutes, at most
  40.3 GB in use on the machine with other work beside them), as `make signoff-whole` now runs them.
- Specification, interface, protocol models document and design review table (`doc/`). RTL freeze is
  declared in the specification at commit 012ed1f with the measured areas; the waiter store mend of
  commit bebcc1f is in all of them.
- Full-size RTL with the testbench passing, coverage above 90%, mutants above both bars and the
  workload targets met; every protocol model run passes (`make model`, outside CI).
- Loads no longer retry for a full waiter store with fewer than 256 loads waiting. The directed case
  `case_merges_in_drained_bank` failed on the old RTL on every seed tried and passes on the mended one.
- The mutant that the mend left without a test (mutant 9, the drain's next bank in the cycle in which a
  first waiter issues) is caught by the directed case `case_first_waiter_beside_walk`, and the
  all-modules bar passes again (26 of 30).
- Every design review finding that the RTL or the macro model fixes has a planted fault, and the bench
  catches all 28 in the run that covers the finding (`runs/faults.rst`).
- CI gates the routed layout: any overflowing gcell edge of the full global route, any marker of the
  detailed router's and the ECO's DRC reports, and negative setup or hold of the ECO's final layout in
  either mode fail it unless `signoff/pending` lists them, and each gate fails on a bad input
  (`make gate-tests`). `signoff/pending` is empty.
- Global routing ends with no overflow. The one edge listed before was the report's old marker, not
  the router's (`runs/waiter_mend.rst`, Overflow).
- The layout on the specification's outline at RTL freeze, inside the locked die-area goal, with the
  utilization inside its window.
- The block's own margins at sign-off on run Z13: setup +39.6 ps at SS and hold +5.15 ps at FF, with the
  flow's ECO mending shift hold on its routed wires.
- Insertion delay under the specification's 380 ps (376.5 ps at SS), with the ECO taking a pad buffer
  out of the clock of any macro that the routed tree brings past 375 ps.
- No scan chain starts in the pclk domain, so the scan ports' func budget no longer meets an APB register.
- The layout rebuilds from a clean checkout byte for byte (run Z13's final DEF in the clean clones of
  commits df733d6, c9555e1, f343a93 and 5bb40ad equals that of its first build).
- The test command passes whole at commit 5bb40ad in a fresh clone (21.7 minutes, `runs/ci_trial.rst`);
  the commits after it change only documents and records, and it was not run again on them.
- Hand-off views of run Z13 with a manifest: GDS, abstract, netlist, SPEF, a timing model and a plain
  SDC for each mode and corner, and the chain file, each read back in a session of its own
  (`runs/views.rst`, Run Z13); every view check passes, the six timing models included, in the clean
  clones of commits c9555e1 and f343a93 alike.
- Integration notes from run Z13's layout, with its insertion delay per clock and corner, port
  references, pins, keep-outs, and power and IR drop in both modes (`doc/integration.rst`).

Open:
- The insertion delay misses the block's own aim of 370 ps (376.5 ps); the changes to the trunk and
  the macro chains are recorded in `runs/closure.rst` and `runs/waiter_mend.rst`.
- The shift hold margin is 0.15 ps above the block's own 5 ps aim, so any change to the layout needs
  the slack check again.
- Six mutants of the draw survive; the bars pass, and `runs/mutants.rst` says why no run sees them.
- Parts of two review fixes are seen by no run alone (the starvation counter of row 26 and the bank
  preference at a replay edge of row 29), since another part of the same fix covers the case.
- No bench run reaches the held waiter write (a first waiter at its deadline or a replay meeting a write
  in its bank): branch coverage leaves that branch of the waiter store uncovered, and the protocol
  models reach it only on a path that the design does not take (the protocol models document, What the
  models leave out).
- The directed test fails at 160 MSHR entries, on RTL before and after the mend alike: the merge lines
  of `case_entry_sweep` reach tags that its fast-fill lines use, so a line gets three misses where the
  case expects two. The bench cannot set the parameter, and the design's 82 entries pass.
- The reference model of the bench counts a fill as valid when its miss was sent after the line's last
  invalidate, where the design counts misses decided after it (the interface document, Latency and
  throughput), so its certain-hit prediction can be wrong in that case; no run has met it.
- The rtl check proves all but three of its compare points; the top bit of three tag-array pending
  registers rests on random runs without a difference.
- The sign-off DRC deck runs on 144 of the die's 720 windows, as the command draws them.
- The timing models read some request inputs up to 19.6 ps more pessimistic than the block (hold at
  `req_offset[3]`, slow), within the view check's 25 ps allowance, for a reason not looked for.
- The equivalence of the routed netlist holds after one round of both clocks and one clk tick, not from
  power-up: the checker keeps a group gate's latch as state where a macro hangs on it.
- The flow's own final report times scan_en at one core period under the layout constraints, which no
  mode does, so its worst setup figure (+25.9 ps on run Z13) is not the block's; the ECO's final lines
  and sign-off's are.
- No level above reads the hand-off views here. Release 1.0 is not declared: `signoff/pending` is
  empty and both whole runs pass, but no run with the release bars (`signoff run --release`) has been
  made.
- `make signoff` has not run as one unattended command. In the clean clone of commit f343a93 its steps
  ran as targets of their own: `make eco-check` (the layout with every gate), the two whole variants
  (`make signoff-func` and `make signoff-shift` at four jobs, started 12 minutes apart by hand, as
  `make signoff-whole` of commit 5bb40ad starts them), then `make own-checks`, `make views` and
  `make -k view-checks` beside them.
- Why the shift-mode audit of the whole runs takes about 2 h 33 min on run Z13, against 82 minutes on
  run Z10, was not looked into beyond its rate per port (`runs/signoff_final.rst`, Whole runs of run
  Z13); it is the longest step of a whole run.

## Building and testing

The project needs the `signoff` command (the sign-off tool of this machine, which judges every check
above that names it) and the team's synthesis, layout, simulation and equivalence tools; `tools/README.rst`
names them, their versions and which tool runs each step. The layout flow is OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks; the gate tests; synthesis and placement at full size with the placed setup gate; sign-off's early checks in both modes on the placed design; the floorplan and scan rules check; clock trees, routing and the ECO at full size with the route and slack gates; and the equivalence proofs of the synthesis and the routed netlists. Every gate judges against `signoff/pending` |
| `make route-check` | routing at full size, failing on any overflowing gcell edge of the full global route beyond the first figure of the `route_overflow` row of `signoff/pending` (none without the row; the flow stops on the same figure), and on any marker of the detailed router's DRC report that the pending list does not name |
| `make eco-check` | the route check, then the ECO, failing on any marker of the ECO's DRC report and on negative setup or hold of its final layout in either mode at either corner (the ECO times that layout on its extracted wires with each mode's own constraints) that the pending list does not name |
| `make gate-tests` | every gate on the small good and bad inputs of `tests/gates/`, where each bad input must fail |
| `make bench` | the testbench on the RTL through sign-off's bench check |
| `make faults` | sign-off's faults check: each planted fault of the design review applied to a copy, where its bench run must fail (outside CI, about 15 minutes) |
| `make place`, `make route`, `make eco` | the flow up to placement, routing, or the ECO's final layout and GDS |
| `make signoff` | the level from a clean build to the ECO's GDS, the whole sign-off runs of both variants at four jobs each, the second started 12 minutes after the first (their wall time and the machine's peak memory in `build/signoff/whole.usage`; about 3 h 30 min on run Z13), the own checks, then the hand-off views; each step is a target of its own (`eco`, `signoff-whole`, `own-checks`, `views`) |
| `make own-checks` | the floorplan and scan rules, chains, cells, insertion, shift simulation and reset checks on the ECO's layout |
| `make scan-checks` | the own checks on the last layout stage |
| `make views` | the hand-off views of the final layout: GDS, abstract, netlist, SPEF, a timing model and plain SDC constraints for each mode and corner, the chain definitions, and their manifest (`runs/views.rst`) |
| `make view-checks` | each view read back in a session of its own: abstract and GDS against the layout, chain file against the netlist, constraints and timing models against the block's own timing at every mode and corner (run with `-k`) |
| `make model` | the protocol models (outside CI) |

`build/` holds every output and is never committed. The test command runs its function checks beside the
flow, with its own sign-off time-outs (`signoff/pace_ci.toml`); run whole in a fresh clone on commit
5bb40ad it passed in 21.7 minutes (`runs/ci_trial.rst`).
