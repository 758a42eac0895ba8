# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine of route-17, cells coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-17/final.png)

The design is **signed off**. Run route-17 (`runs/route-17.rst`) is one `make signoff THREADS=14` in a clean checkout of commit 62dc363 with an empty build folder, from synthesis to the project's own checks and the hand-off views. It lays out the RTL with five accumulator slots and the ring node's fix for a request held across a core reset. `signoff run signoff/ec_engine.toml --record` in it gave SIGNOFF PASS (28 checks), with setup met by 7.6 ps at SS and hold by 4.1 ps at FF, and every one of the project's own checks passes. The hottest standard-cell tile now lies 8.7 um from the sensor keep-out, within the hot-spot check's 20 um, because global placement keeps the mouths of the SRAM pair channels half empty. `signoff/pending` is empty. The release bars (`signoff run signoff/ec_engine.toml --release`, in the same checkout after that run) pass as well (29 checks), and the build is release 1.5.

## Targets and results

Each figure names its run. Run route-17 is `make signoff THREADS=14` in a clean checkout of commit 62dc363 with an empty build folder (`runs/route-17.rst`). Run bench-4 measured the rate in steady state (`runs/bench-4.rst`). Figures marked *estimate* rest on the typical-only `fakeram_256x128` model: SRAM timing is that model with a 10% derate at every corner, and SRAM power is the model's figure with 3 mW added for each SRAM.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| bench, every run | pass | 16 of 16 items, 12 runs on the RTL (`make bench` in CI adds every run from all ones and 32 random start states) | route-17 | 62dc363 |
| gate-level runs | pass on both netlists | 24 of 24, from three random seeds and all ones | route-17 | 62dc363 |
| stripe cycles, k = 8, m = 4, steady state | at most 1,100 | 1024.0 (the host port's own pace) | route-17 | 62dc363 |
| rate at k = 4 to 7, alternating and mixed k, steady state | 1,100 x k / 8 a stripe | met in every case (k = 4: 516.5 of 550; k = 4 and 7 alternating: 709.2 of 756.25; k = 4 and 5 alternating: 600.5 of 618.75) | bench-4 | b7276ea |
| parity latency | at most 8 cycles | 7 (the run fails on two added stages, bench-3) | route-17 | 62dc363 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-17 | 62dc363 |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | route-17 | 62dc363 |
| cells | about 50,000 | 84,627 synthesized, 89,632 routed, `ACC_SLOTS` = 5 | route-17 | 62dc363 |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um, frozen with 53.5% at four slots; the synthesized netlist now fills 55.1% of it | route-17 | 62dc363 |
| setup at SS, 941 ps | met | +7.6 ps (SRAM paths: estimate) | route-17 | 62dc363 |
| hold at FF (and every corner) | met | +4.1 ps at FF, +14.0 ps at TT, +30.1 ps at SS; the worst at FF is a scan hop in accumulator entry 3 | route-17 | 62dc363 |
| slew | Liberty limits, 0.32 ns | met, 0 pins over, worst 0.298 ns at SS | route-17 | 62dc363 |
| clock-pin slew at TT | at most 60 ps | met, worst 52.9 ps on 9,895 pins | route-17 | 62dc363 |
| hold buffers | under 8% of cell area, none on an SRAM input | 1.69% (2,788), none on an SRAM input | route-17 | 62dc363 |
| SLVT share | at most 28% of cells | 3.82% | route-17 | 62dc363 |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,371 to 1,372 core flops, 295 ring flops; shift simulation passes | route-17 | 62dc363 |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-17 | 62dc363 |
| keep-out | no cells, no M1 to M4 wiring | clear | route-17 | 62dc363 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-17 | 62dc363 |
| static IR drop | at most 2.5% per rail | 0.25% (VDD), 0.25% (VSS) at 79.6 mW (estimate) | route-17 | 62dc363 |
| power at the workload, TT | none set | 79.6 mW (estimate) | route-17 | 62dc363 |
| clock skew, insertion at SS (own budget) | 60 ps, 350 ps | 55.7 ps; 314.9 ps | route-17 | 62dc363 |
| hot spot (own check) | hottest tile within 20 um of the keep-out | 8.7 um: hottest tile 4,213 mW/mm2, mostly ingest logic, beside the keep-out's south edge | route-17 | 62dc363 |
| hand-off views (own check) | every view written and checked | every item passes; model clock-to-output within 0.7 ps of sign-off's | route-17 | 62dc363 |
| utilization of the final layout (own check) | at most the placement density, 0.60 | 59.00% | route-17 | 62dc363 |

The weaknesses that route-17 leaves are listed below.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage, mutants and random start states in CI, constraints for the three modes and for the flow, the flow from synthesis through scan, placement, clock tree, routing, the ECO stage, fill and GDS, and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC for each mode) with their check. CI runs the model checks, the sign-off's function checks, the bench, the flow through placement, `signoff run --early` and the floorplan and scan check.

Open:

- Margins are small: setup +7.6 ps at SS, hold +4.1 ps at FF, clock-pin slew 7.1 ps under its limit.
- The ECO timing round stopped on RSZ-0074 for one data net in route-15, whose global route gave the resizer a tree to one of its 22 loads. The repair runs again on placement estimates for the nets it changes when that happens (it did not in route-16 or route-17). The cause in the resizer or the global router was not traced.
- The held write-data copies have no clock gate of their own, so each copy's 512 enable muxes and clock pins cost power while idle.
- The ingest's next-bank hint (mutant survivor 96) changes only the order of reads, and no rate case sees it.
- A clean-checkout build with sign-off and views takes about three hours and twenty-five minutes on this machine (route-17, 14 threads).

Runs and withdrawn trials are recorded under `runs/`, and `runs/runs.rst` lists the layout runs.

## Release 1.5

Release 1.5 is the design of commit 62dc363, built by run route-17 (record in `runs/route-17.rst`, release notes in `doc/release.rst`, figures in `doc/integration.rst`). The commits after it change documents, run records and `signoff/pending` only. `signoff run signoff/ec_engine.toml --release` ran on that build in the same checkout, at commit 84780f6:

```
SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Release 1.5 has the RTL of releases 1.2 to 1.4 and a new placement: during global placement the mouths of the four SRAM pair channels carry half-density blockages, so the hottest tile lies 8.7 um from the sensor keep-out against release 1.4's 22.8 um. It is the first release since 1.1 that is signed off, with every own check passing. Release 1.4 (commit 2395275, run route-16) routed the clock nets above the leaves on M5 to M7 and moved the driver of each leaf that the first ECO round splits, and gave SIGNOFF PASS with the hot spot open. Release 1.3 (commit 5214f90, run route-15) kept each clock gate's flops together in the scan chains and put a buffer at the `ring_clk` pin, and gave SIGNOFF PASS with the spread and the hot spot open. Release 1.2 (commit 978c28a, run route-14) answered RESET to a ring request held across a short core reset and added the fifth accumulator slot, and gave SIGNOFF PASS with the fill and a model figure open. None of the three was signed off. Release 1.1 (commit 71c3a12, run route-13) was signed off with every own check passing. Release 1.0 (commit a135ab6, run release-1) was not signed off. The pins, supply straps, outline and keep-out are those of release 1.0.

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
| `make gds` | clock tree, global and detailed routing, the ECO rounds on the extracted layout (clock nets, slew, setup and hold, then a timing round with a clock balance step, run twice), final views and GDS under `build/flow` (`ECO=0` finishes the routed database without them) |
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
