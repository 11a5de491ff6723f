# Tanglang-L1T

Tanglang-L1T is the unified texture and L1 data cache of one GPU compute unit: 64 KB, 4-way, 128-byte
lines of four 32-byte sectors, 42-bit physical addresses, with an MSHR file that merges misses to a line,
a waiter store of 256 merged requests, an APB3 register block and eight event counters. It is one
hardened level, `tanglang_l1t`, in ASAP7 at 1.2 GHz (833 ps at SS, 0.63 V, 100 C), with 22 SRAM macros
(2 tag, 16 data, 4 waiter) and 24 scan chains that shift in four staggered groups.

![Routed layout of run Y](doc/images/tanglang_l1t_routed.png)

The picture is the final layout of run Y after its ECO (`make picture-routed`, signal wires hidden):
the data row of sixteen macros in mirrored column pairs along the north edge, the tag and waiter
macros in the middle band, logic around them, and the clock and reset pins on the east edge.

**Status: both variants are signed off.** The latest whole sign-off runs of the func and the shift
variants on run Y's final layout each end in SIGNOFF PASS with 29 checks passed, the planted faults
of the design review included (`runs/signoff_final.rst`, Whole func run with the planted faults, and
Whole shift run with the planted faults). The func run read the configuration of commit 8c91321 and
the shift run that of commit 3b79e24; layout, RTL, bench, constraints and fault list are the same in
both, and the shift variant runs its power workload at the 2.5 ns shift period. Their figures equal
those of the earlier passing whole runs (commits ab56e3b and 33313c7). One open item stays in
`signoff/pending` (`planned_cells`, the locked cell count), under which no check of either run fails.
Rebuilt from a clean checkout (commit bf0c5cd) on another machine, the layout gives the same sign-off
slack and electrical results in both variants (`runs/signoff_final.rst`, Rebuild on a new machine).

## Targets and results

Figures are from run Y, the build of the frozen RTL (commit 012ed1f, 82 MSHR entries) from synthesis
to the ECO's GDS at commit a90aae9, unless the row names another run. `runs/` holds the records.

| Target | Limit | Measured | Run and record |
|---|---|---|---|
| Sustained requests a cycle (`sustained_rpc`) | at least 0.8 | 0.936 | whole func sign-off run, bench check; equal on the bench of b911a8d (`runs/faults.rst`) |
| Hit latency, port to port (`hit_latency_max`) | at most 7 cycles | 6 | same |
| Fill to first waiter (`fill_latency_max`) | at most 6 cycles | 6 | same |
| Testbench runs on the RTL | all pass | 10 of 10 runs pass (BENCH PASS), 14 of 14 items | same |
| Line and branch coverage | at least 90% | 99.75% of lines (798 of 800), 99.75% of branches (406 of 407) | same |
| Mutants caught, all modules | at least 85% of 30 | 90% (27 of 30) | same; `runs/mutants.rst` |
| Mutants caught, control logic | at least 70% of 20 | 85% (17 of 20) | same |
| Planted faults of the review findings | each caught by its named run | 28 of 28 caught | sign-off faults check at commit f4f885b (`make faults`) and in both latest whole runs; `runs/faults.rst` |
| Protocol models | no error, every planted fault caught | both models complete their whole state space with no error (messages 1,561,816 states, saturated pipeline 4,992,626); each of the six runs with a planted fault stops on its error | `make model`; the protocol models document, Results |
| Cells, synthesis | nearest 85,000 | 85,421 at 82 entries (91,646 at 128 in the first synthesis) | `runs/synthesis_size.rst` |
| Func setup at SS after placement | at least -42 ps | +31.9 ps (flow, ideal clocks) | run Y placement |
| Setup and hold, both modes, SS/TT/FF | no violation | setup +9.9 ps, hold +0.05 ps | sign-off slack check on run Y; `runs/route_first.rst` |
| Static IR drop, func workload | at most 2.4% (locked limit) | VDD 1.91%, VSS 2.34% | sign-off ir check, func run |
| Static IR drop, shift workload | at most 2.4% (locked limit) | 0.43% (3.0 mV) | sign-off ir check, shift variant (whole shift runs, commits 33313c7 and 3b79e24) |
| Power, func workload at TT | reported | 185.7 mW (120.7 mW of it macros, as stated in the configuration) | sign-off power check, func run |
| Power, shift workload at TT | reported | 22.2 mW over 400 shift cycles at 2.5 ns (8.8 mW of it macros) | sign-off power check, shift variant (same run) |
| Insertion delay, both modes | at most 380 ps | 375.4 ps nominal at SS (394.2 ps with the 5% derate) by the own check; 355.9 ps largest mean arrival (clk_g1, shift, SS) in sign-off's clocks check, which passes | own insertion check, `runs/own_checks.rst`; sign-off clocks check |
| Hold buffers | under 7% of cell area | 1.10% (2,607 cells) | own cell check |
| SLVT share of cells | at most 35% | 14.8% | own cell check |
| Utilization, cells and macros over the core | 63% | 63.0% by the specification's derivation, 63.9% placed, 66.4% routed (own check window 63 +- 3: miss) | own cell check |
| Global-route overflow before detailed routing | none | 1 gcell edge of one track (miss) | run Y global route |
| Detailed-route violations | none | 0 | run Y |
| Scan chains | 24, within 2%, at most 30% of flops per edge | 767 to 768 flops (0.13%), 25.00% per edge, shift simulation of the final netlist passes | own chain and shift checks |
| Reset | no unknown control output | passes on the RTL and the final netlist | own reset check |
| Equivalence, RTL to final netlist | equivalent | synthesis netlist equivalent; routed netlist and the ECO's final netlist each equivalent in two steps with scan_en at 0, after one round of both clocks and one clk tick | `make equiv` (with `EQUIV_RESULTS` for the ECO's); `runs/own_checks.rst` |
| Whole sign-off, func | SIGNOFF PASS | SIGNOFF PASS (29 passed with the faults check at commit 8c91321; frozen, antenna, rebuilt, levels and record not applicable) | `runs/signoff_final.rst` |
| Whole sign-off, shift | SIGNOFF PASS | SIGNOFF PASS (29 passed with the faults check at commit 3b79e24; frozen, antenna, rebuilt, levels and record not applicable); the first of three whole runs failed only on power at the core period | `runs/signoff_final.rst` |

`signoff/pending` lists every open item of the sign-off command with its figure.

## RTL freeze

The RTL is frozen at commit 012ed1f with `MSHR_ENTRIES` = 82; after freeze it changes only for a reason
that a report, a review or a failing test gives. Synthesis of that commit measured 85,421 cells and
12,110.9 um2 of standard cells, and the 22 macros take 29,418.4 um2 by their LEF outlines (28,772.7 um2
by their Liberty areas). With about 1,343 um2 for the scan swap and 110 um2 of taps, the core needs
42,982 / 0.63 = 68,226 um2, which at 1.8 to 1 gives the core of 350.46 x 194.67 um (63.0%). The
specification's RTL freeze section gives the derivation.

## What is closed and what is open

Closed:
- Specification, interface, integration notes, protocol models document and design review table
  (`doc/`). RTL freeze is declared in the specification at commit 012ed1f with the measured areas.
- Full-size RTL with the testbench passing, coverage above 90%, mutants above both bars and the
  workload targets met; both Murphi models pass (`make model`, outside CI).
- Every design review finding that the RTL or the macro model fixes has a planted fault, and the bench
  catches all 28 in the run that covers the finding (`runs/faults.rst`). Two of them first passed every
  run, and two cases were added to the bench for them.
- Constraints for both modes; synthesis counted and `MSHR_ENTRIES` set to 82.
- Floorplan, macros, pins, power grid and bumps, scan swap, regrouping and stitching, the clock trees of
  both modes from the project's own trunk, routing on M1 to M7, GDS, and a scripted ECO stage that
  repairs func and shift timing and buffers the ports.
- Sign-off timing: slack passes in both modes at all three corners, and the electrical check passes.
- Power and static IR drop of both modes' workloads, each at its mode's period, and the func IR map
  read at the core's corners (1.32% at most, against 2.34% at the peak).
- Own checks on the final layout: chains, scan shift, reset, insertion, SLVT share and hold buffers.
- Hand-off views of the final layout, with a timing model for each mode and corner, each written with
  only its corner's libraries loaded (`runs/views.rst`).
- The test command passes whole in a fresh clone with an empty home folder, in 29 minutes (commits b1fb6c7,
  08631b1 and f4b6b1e).

Open:
- Six mutants survive (three over all modules, three in control logic); the bars pass, but no test
  catches these six, and `runs/mutants.rst` says why no port rule of the specification sees them.
- Parts of two review fixes are seen by no run alone (the starvation counter of row 26 and the bank
  exclusion at a replay edge of row 29): taken out alone, they change nothing at the ports, since another
  part of the same fix covers the case. Their planted faults break the whole fix (`runs/faults.rst`).
- The rtl check proves all but three of its compare points; the top bit of three tag-array pending
  registers rests on random runs without a difference.
- In both whole runs the mutant check could not try its six survivors for equivalence or for
  differences that no output uses: its proofs did not end within their time-outs on this machine
  (`runs/signoff_final.rst` says how the machine's memory was shared among them).
- The sign-off DRC deck ran on 144 of the die's 720 windows, as the command draws them.
- The locked limits give 170,000 planned cells, twice the specification's 85,000 (`signoff/pending`,
  row `planned_cells`); the size is held to the specification's figure in `runs/` instead.
- Global routing leaves one overflowing gcell edge of one track, so detailed routing is let past the
  overflow stop; the specification's rule of a route without overflow is not met. Detailed routing
  ends with no violation.
- Utilization is 66.4% on the final layout, against 63% within 3 points in the own cell check: the
  clock tree, hold repair and the ECO add two and a half points to the 63.9% of the placement. With
  the same cell area, 63% would take a core of about 70,900 um2, 5.4% more than the 67,250 um2 of now.
- Insertion delay is 375.4 ps against the 380 ps limit, with 4.6 ps in hand; with the 5% derate it is
  394.2 ps.
- The shift mode's hold margin is 0.05 ps, so any change to the layout needs the slack check again.
- The equivalence of the routed netlist holds after one round of both clocks and one clk tick, not from
  power-up: the checker keeps a group gate's latch as state where a macro hangs on it.
- No level above reads the hand-off timing models here, and the layout tool's models leave out path
  exceptions given with `-through` or `-to`, so a model may be tighter than the block.
- There is one level, so there is no flat timing across a hierarchy to run.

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
| `make signoff` | the level from a clean build to the ECO's GDS, the whole sign-off run in both modes, the hand-off views and the own checks; it ends in failure while the own cell check misses utilization |
| `make scan-checks` | the own checks on the last layout stage |
| `make views` | the hand-off views: GDS, abstract, Liberty for each mode and corner (six, each written in a session of its own), netlist, SPEF and both modes' SDC (`runs/views.rst`) |
| `make model` | the protocol models (outside CI) |

`build/` holds every output and is never committed. The test command runs its function checks beside the
flow, with its own sign-off time-outs (`signoff/pace_ci.toml`); run whole in a fresh clone on commit
b1fb6c7 it passed in 29 minutes (`runs/ci_trial.rst`).
