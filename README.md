# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine of route-10, cells coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-10/final.png)

The design is **not signed off**. Run route-10 (`runs/route-10.rst`, commit 45ef77e) gave SIGNOFF PASS (28 checks) on a layout that met setup by 5.4 ps at SS, hold by 5.0 ps at FF and the plan's clock budgets, but its hottest standard-cell tile lay 93.7 um from the sensor keep-out against 20 um. Commit b94f356 changed the RTL at that hot spot (the write data is held once for each bank pair) and blocks the gaps between SRAM pairs by default; at placement the hottest tile then lies 5.5 um from the keep-out (run trial-3, `runs/trial-3.rst`). Run route-11 (`runs/route-11.rst`) built that design with `make signoff THREADS=14` from a clean checkout of commit fe04acd. It was stopped during the detailed route of the last ECO round, which the final stage and sign-off could no longer follow within its session, with the timing round's own figures at setup +5.0 ps, hold +5.1 ps and a clock spread of 60.6 ps at SS against the plan's 60 ps, so the current design has no final layout and no sign-off run; on the first ECO round's routed and extracted layout its hottest tile lies 5.5 um from the keep-out. Release 1.0 (commit a135ab6, run release-1) remains the released build. Each open item is listed in `signoff/pending` with its figure.

## Targets and results

Each figure names its run. Run release-1 is `make signoff THREADS=14` from a clean checkout at commit a135ab6 (`runs/release-1.rst`). Run route-9 is `make signoff THREADS=14` from a clean checkout at commit 3f0639c (`runs/route-9.rst`); run route-10 reran the ECO timing round and every later step of `make signoff` on route-9's build with the clock balance step of commit 45ef77e (`runs/route-10.rst`). These layouts hold the shared write-data register of the RTL before commit b94f356; the current RTL and floorplan (write data per bank pair, 80,134 synthesized cells, gaps between SRAM pairs blocked) have figures at placement (run trial-3) and up to the last ECO round (run route-11) only, given in the rows marked route-11 and trial-3. Run bench-2 measured the rate at every k (`runs/bench-2.rst`). Figures marked *estimate* rest on the typical-only `fakeram_256x128` model: SRAM timing is that model with a 10% derate at every corner, and SRAM power is the model's figure with 3 mW added for each SRAM.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| bench, every run | pass | 16 of 16 items, 12 runs on the RTL, plus every run from all ones and 32 random start states in `make bench` | release-1 | a135ab6 |
| gate-level runs | pass on both netlists | 24 of 24 | route-10 | 45ef77e |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | route-9 | 3f0639c |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 4: 535 of 550, k = 7: 892.0 of 962.5) | bench-2 | 29a7753 |
| parity latency | at most 8 cycles | 7 (the run fails on two added stages, bench-3) | route-9 | 3f0639c |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-9 | 3f0639c |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 | route-9 | 3f0639c |
| cells | about 50,000 | 78,040 synthesized, 85,885 routed, `ACC_SLOTS` = 4 | route-9 | 3f0639c |
| cells, current RTL | about 50,000 | 80,134 synthesized, 88,017 after the timing round's repair | route-11 | fe04acd |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um at 0.529 | release-1 | a135ab6 |
| setup at SS, 941 ps | met | +5.4 ps (SRAM paths: estimate) | route-10 | 45ef77e |
| hold at FF | met | +5.0 ps | route-10 | 45ef77e |
| setup at SS, hold at FF, current RTL | met | +5.0 ps, +5.1 ps in the flow's own timing after the timing round (not sign-off) | route-11 | fe04acd |
| slew | Liberty limits, 0.32 ns | met, 0 pins over | route-10 | 45ef77e |
| clock-pin slew at TT | at most 60 ps | met on all 8,942 pins | route-10 | 45ef77e |
| hold buffers | under 8% of cell area | 4.16%, none on SRAM inputs | route-10 | 45ef77e |
| SLVT share | at most 28% of cells | 3.61% | route-10 | 45ef77e |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,235 to 1,236 core flops, 294 ring flops; shift simulation passes | route-10 | 45ef77e |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-10 | 45ef77e |
| keep-out | no cells, no M1 to M4 wiring | clear | route-10 | 45ef77e |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-10 | 45ef77e |
| static IR drop | at most 2.5% per rail | 0.33% (VDD), 0.30% (VSS) at 77.8 mW (estimate) | route-10 | 45ef77e |
| power at the workload, TT | none set | 77.8 mW, of which SRAMs 48.0 mW (estimate) | route-10 | 45ef77e |
| clock skew, insertion at SS (own budget) | 60 ps, 350 ps | 53.6 ps, 301.7 ps (route-9 without the balance step: 67.0 ps, 311.3 ps) | route-10 | 45ef77e |
| clock skew, insertion at SS, current RTL (own budget) | 60 ps, 350 ps | **60.6 ps**, 315.9 ps in the flow's own timing after the timing round (not the final layout) | route-11 | fe04acd |
| hot spot (own check) | hottest tile within 20 um of the keep-out | **93.7 um**: hottest tile 3,632 mW/mm2 in the write-data repeaters between banks 4 and 5; the lane 1 tile beside the keep-out is second at 91% | route-10 | 45ef77e |
| hot spot, current RTL (own check) | hottest tile within 20 um of the keep-out | 5.5 um on the first ECO round's routed, extracted layout (second tile 22.8 um away at 97%); final layout not measured | route-11 | fe04acd |

Open items are listed in `signoff/pending` with their figures and causes.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage, mutants and random start states in CI, constraints for the three modes and for the flow, the flow from synthesis through scan, placement, clock tree, routing, the ECO stage, fill and GDS, and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC for each mode) with their check. CI runs the model checks, the sign-off's function checks, the bench, the flow through placement, `signoff run --early` and the floorplan and scan check.

Open: a final layout of the current RTL. Route-11 (`runs/route-11.rst`) took it from a clean checkout through both ECO rounds' repair but was stopped during the last detailed route, so its sign-off, hot spot and clock skew on the final layout are not measured; on the first ECO round's routed layout the hottest tile lies 5.5 um from the keep-out, within the 20 um. The flow's own timing after that round gives a clock spread of 60.6 ps at SS against the plan's 60 ps: the first ECO round sized 104 leaf buffers up to BUFx24 against the clock-pin slew, which clocks their registers later, and the clock balance step took back only 14 buffers. One clean-checkout build with sign-off would take over six hours on this machine, most of it in three detailed routes (route-11 reached the last one after five hours). Runs and withdrawn trials are recorded under `runs/`, and `runs/runs.rst` lists them all.

## Release 1.0

Release 1.0 is commit a135ab6. `make signoff THREADS=14` built it from a clean checkout with an empty build folder (run release-1, record in `runs/release-1.rst`, release notes in `doc/release.rst`). `signoff run signoff/ec_engine.toml --release` then ran on that build at commit ef4155e, which changes records and notes only:

```
SIGNOFF FAIL ec_engine (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
```

The verdict is not SIGNOFF PASS. The listed misses of release 1.0 are:

- hold at FF, -3.1 ps on 1 of 19,023 endpoints (`ec_engine:slack`)
- slew at SS, 1 pin at 0.3222 ns against 0.32 ns (`ec_engine:electrical`)
- clock-pin slew at TT, 61.1 ps against 60 ps on 1 of 8,942 register pins (`ec_engine:clocks`)
- clock skew 154.2 ps and insertion 398.5 ps at SS against the plan's 60 ps and 350 ps (own check)
- hottest standard-cell tile 93.7 um from the sensor keep-out against 20 um (own check)

## Tools

The project needs the installed `signoff` command (the sign-off, see `signoff help`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

| command | does |
|---|---|
| `make check` | the test command: `signoff run signoff/ec_engine.toml --only lock,design,bench,mutants,coverage` |
| `make test-model` | the reference model's self-checks |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | the bench runs with Verilator, outside sign-off |
| `make place` | synthesis, floorplan, power grid, scan flops, placement and scan chains under `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's check of the placed design against the floorplan and scan targets |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make picture` | the placed layout picture, flops coloured by unit |
| `make gds` | clock tree, global and detailed routing, the two ECO rounds on the extracted layout (clock nets, slew, setup and hold, then a timing round with a clock balance step), final views and GDS under `build/flow` (`ECO=0` finishes the routed database without them) |
| `make signoff` | the whole sign-off run (renews `runs/signoff.csv`), the project's own checks on the final layout (layout, floorplan and scan, four-state run, scan shift simulation, hot spot), and the hand-off views |
| `make check-layout` | the project's check of the final layout: keep-out, layers, utilization, SLVT share, hold-buffer share, clock skew and insertion |
| `make check-hotspot` | the standard-cell power map of the final layout at the workload's activity (TT, 10 um tiles) and the hottest tile's distance from the sensor keep-out |
| `make hotspot-place` | the same map on the placed design |
| `make clock-arrivals` | the clock arrivals of the final layout at SS, TT and FF for the integration notes |
| `make unit-cells` | cells and area of the synthesized netlist by unit |
| `make views` | hand-off views (GDS, LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF for each corner, SDC for each mode) under `build/flow/views` |
| `make check-views` | compares the views with the final database and the last sign-off run |

`build/` is kept out of the repository; a link to a cache folder serves. Run one `make` at a time in a checkout: two that refresh the same stamps at once can give a stamp a new date, and the flow then reruns from synthesis (seen beside run trial-2).

A stage reruns when the content of one of its inputs changes, not its date. Every RTL file, flow script and constraint file that a stage reads has a stamp under `build/flow/stamps` holding its SHA-256 hash, and the stamp is rewritten only when the hash differs. A fresh checkout next to a kept build folder therefore reruns nothing, and `make -n` lists only the stages that would run. `make -n signoff` is the exception: its recipe calls `$(MAKE)`, so make runs it, sign-off included. The stages' own outputs are still compared by date, so a stage that reruns takes the later stages with it.
