# Tanglang-L1T

Tanglang-L1T is the unified texture and L1 data cache of one GPU compute unit: 64 KB, 4-way, 128-byte
lines of four 32-byte sectors, 42-bit physical addresses, with an MSHR file that merges misses to a line,
a waiter store of 256 merged requests, an APB3 register block and eight event counters. It is one
hardened level, `tanglang_l1t`, in ASAP7 at 1.2 GHz (833 ps at SS, 0.63 V, 100 C), with 22 SRAM macros
(2 tag, 16 data, 4 waiter) and 24 scan chains that shift in four staggered groups.

![Placed layout](doc/images/tanglang_l1t_placed.png)

The picture shows the placement of the layout run recorded in `runs/` (data row of sixteen macros in
mirrored column pairs along the north edge, tag and waiter macros in the middle band, logic below).

**The design is not signed off.** The RTL passes its testbench and coverage, and the layout is placed
on the designed floorplan with func setup met at SS, but mutants, hold, the clock trees, routing and
every layout-level sign-off check are still open (see the table and `signoff/pending`). Figures come
from the commits and runs named in the table; the newest commit of the repository was not run as a
whole.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Sustained requests a cycle (`sustained_rpc`) | at least 0.8 | 0.936 | sign-off bench check, commit 6b05666 |
| Hit latency, port to port (`hit_latency_max`) | at most 7 cycles | 6 | same |
| Fill to first waiter (`fill_latency_max`) | at most 6 cycles | 6 | same |
| One-sector misses to new lines (`narrow_rpc`) | cap 0.75 (stated) | 0.735 | same |
| Testbench, ten runs on the RTL | all pass | 10 of 10 pass, 26 s | same |
| Line and branch coverage | at least 90% | 100% and 100% | sign-off coverage check, commit 6b05666 |
| Mutants caught, all modules | at least 85% of 30 | 20 to 21 of 30, open | sign-off mutants check, commits 6b05666, b7a6fa2 and 2ed2718 (`runs/mutants.rst`) |
| Mutants caught, control logic | at least 70% of 20 | 85% (17 of 20) | same |
| Cells, synthesis | nearest 85,000 | 91,646 at 128 entries (first synthesis); 85,682 at 92 after restructuring | `runs/synthesis_size.rst` |
| Utilization, cells and macros over the core | 63% | 63.0% at the floorplan, 64.3% placed | run M, RTL e7b4a23 (`runs/place_final.rst`) |
| Func setup slack at SS after placement | at least -42 ps | +28.2 ps (run M); +28.7 ps in a fresh clone at 08149c0 | `runs/place_final.rst`; CI trial of `make ci` |
| SLVT share of cells | at most 35% | 10.6% (run M), 7.6% (b7a6fa2) | same |
| Hold at FF after placement, ideal clocks | no violation | -5.6 ps (run M), +0.1 ps in a fresh clone at 08149c0, before any hold repair | same; CI trial |
| Global-route overflow after placement | 0 before detailed routing | 317 tracks (run M), 1,175 (run N, most in the MSHR band), open | `runs/README.rst` |
| Insertion delay, both modes | at most 380 ps | no flow-built clock tree yet; 333 ps on a scratch tree (not a result) | |
| Hold, IR drop, DRC, LVS, both modes | signed off | not run yet | |

`signoff/pending` lists every open item with its figure. The protocol models, the specification and
the review table are in `model/` and `doc/`.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review table (`doc/`).
- Full-size RTL with the testbench passing all ten runs, coverage above 90%, and the workload targets
  met.
- Constraints for both modes, passing sign-off's early checks (lock, sdc, constrained, exceptions, taps)
  on the synthesized netlist and on the placed design.
- Synthesis counted and `MSHR_ENTRIES` set to 92.
- Floorplan, macro and pin placement, power grid, bumps and scan-flop swap, placed at full size.
- Own check scripts for scan shift, chains, reset X, insertion delay and cell mix, each seen to fail
  on a bad input.

Open:
- Mutants (20 to 21 of 30 against 26); the answered and the unreachable survivors are in
  `runs/mutants.rst`.
- Hold before repair (up to -5.6 ps at FF into waiter bank 0 in run M, +0.1 ps at 08149c0) and 1,175 tracks of global-route
  overflow after placement (run N), most of it in the MSHR band. The outline must be derived again at RTL freeze.
- The Murphi message and pipeline models are committed and run by `make model` (outside CI); the
  pipeline model is checked to a bound of 7 to 9 cycles (see the protocol models document). Their results were not gathered into this
  README, so the models are not counted as passed here.
- Review findings 24 to 31 of `doc/design_review.rst` (a reading of the specification) have no fix or
  test yet.
- Moving clock sinks to their strip's group gate (`flow/scan_groups.tcl`) leaves the equivalence proof
  undecided, so the flow does not run it yet.
- Scan stitching inside the flow, clock trees, routing, GDS and the whole sign-off run in both modes.
- There is one level, so there is no flat timing across a hierarchy to run.

## Building and testing

The project needs the `signoff` command (the sign-off tool of this machine) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them, their versions and which
tool runs each step. The layout flow is OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis and placement at full size, the placed-slack gate against `signoff/pending`, sign-off's early checks in both modes on the placed design, and the floorplan and scan rules check |
| `make bench` | the testbench on the RTL through sign-off's bench check |
| `make place` | synthesis, floorplan and placement |
| `make signoff` | the level from a clean build, sign-off in both modes, and the own scan checks |
| `make model` | the protocol models (outside CI) |

`build/` holds every output and is never committed. Run records are in `runs/`.
