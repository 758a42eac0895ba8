# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine of route-16, cells coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-16/final.png)

The design is **not signed off**: one item of the project's own checks misses, the hot spot. Run route-16 (`runs/route-16.rst`) lays out the RTL with five accumulator slots and the ring node's fix for a request held across a core reset, with clock trunks routed on M5 to M7 and the first ECO round moving each split leaf's driver to its loads. It is one `make signoff THREADS=14` in a clean checkout of commit 2395275 with an empty build folder, from synthesis to the project's own checks. `signoff run signoff/ec_engine.toml --record` in it gave SIGNOFF PASS (28 checks), with setup met by 6.3 ps at SS and hold by 5.5 ps at FF. The project's own checks pass except the hot-spot check, listed in `signoff/pending`: the hottest standard-cell tile lies 22.8 um from the sensor keep-out against 20 um, with the tile beside the keep-out at 97% of it. That is no limit of the specification. The `clk` registers now spread over 54.7 ps at SS, within the plan's 60 ps. The release bars (`signoff run signoff/ec_engine.toml --release`, in the same checkout after that run) pass as well (29 checks), and the build is release 1.4.

## Targets and results

Each figure names its run. Run route-16 is `make signoff THREADS=14` in a clean checkout of commit 2395275 with an empty build folder (`runs/route-16.rst`). Run bench-4 measured the rate in steady state (`runs/bench-4.rst`). Figures marked *estimate* rest on the typical-only `fakeram_256x128` model: SRAM timing is that model with a 10% derate at every corner, and SRAM power is the model's figure with 3 mW added for each SRAM.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| bench, every run | pass | 16 of 16 items, 12 runs on the RTL (`make bench` in CI adds every run from all ones and 32 random start states) | route-16 | 2395275 |
| gate-level runs | pass on both netlists | 24 of 24, from three random seeds and all ones | route-16 | 2395275 |
| stripe cycles, k = 8, m = 4, steady state | at most 1,100 | 1024.0 (the host port's own pace) | route-16 | 2395275 |
| rate at k = 4 to 7, alternating and mixed k, steady state | 1,100 x k / 8 a stripe | met in every case (k = 4: 516.5 of 550; k = 4 and 7 alternating: 709.2 of 756.25; k = 4 and 5 alternating: 600.5 of 618.75) | bench-4 | b7276ea |
| parity latency | at most 8 cycles | 7 (the run fails on two added stages, bench-3) | route-16 | 2395275 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-16 | 2395275 |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | route-16 | 2395275 |
| cells | about 50,000 | 84,627 synthesized, 90,129 routed, `ACC_SLOTS` = 5 | route-16 | 2395275 |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um, frozen with 53.5% at four slots; the synthesized netlist now fills 55.1% of it | route-16 | 2395275 |
| setup at SS, 941 ps | met | +6.3 ps (SRAM paths: estimate) | route-16 | 2395275 |
| hold at FF (and every corner) | met | +5.5 ps at FF, +26.8 ps at SS, on a scan hop in accumulator entry 1 | route-16 | 2395275 |
| slew | Liberty limits, 0.32 ns | met, 0 pins over, worst 0.303 ns at SS | route-16 | 2395275 |
| clock-pin slew at TT | at most 60 ps | met, worst 52.3 ps on 9,895 pins | route-16 | 2395275 |
| hold buffers | under 8% of cell area, none on an SRAM input | 1.82% (2,999), none on an SRAM input | route-16 | 2395275 |
| SLVT share | at most 28% of cells | 3.87% | route-16 | 2395275 |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,371 to 1,372 core flops, 295 ring flops; shift simulation passes | route-16 | 2395275 |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-16 | 2395275 |
| keep-out | no cells, no M1 to M4 wiring | clear | route-16 | 2395275 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-16 | 2395275 |
| static IR drop | at most 2.5% per rail | 0.24% (VDD), 0.26% (VSS) at 79.8 mW (estimate) | route-16 | 2395275 |
| power at the workload, TT | none set | 79.8 mW (estimate) | route-16 | 2395275 |
| clock skew, insertion at SS (own budget) | 60 ps, 350 ps | 54.7 ps; 320.9 ps | route-16 | 2395275 |
| hot spot (own check) | hottest tile within 20 um of the keep-out | 22.8 um, missed: hottest tile 3,879 mW/mm2, mostly ingest logic; the tile beside the keep-out is at 97% of it | route-16 | 2395275 |
| hand-off views (own check) | every view written and checked | every item passes; model clock-to-output within 0.4 ps of sign-off's | route-16 | 2395275 |
| utilization of the final layout (own check) | at most the placement density, 0.60 | 59.12% | route-16 | 2395275 |

`signoff/pending` lists the own-check miss. The weaknesses that route-16 leaves are listed below.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage, mutants and random start states in CI, constraints for the three modes and for the flow, the flow from synthesis through scan, placement, clock tree, routing, the ECO stage, fill and GDS, and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC for each mode) with their check. CI runs the model checks, the sign-off's function checks, the bench, the flow through placement, `signoff run --early` and the floorplan and scan check.

Open:

- The hottest standard-cell tile lies 22.8 um from the sensor keep-out against the 20 um of the hot-spot check, at the mouth of the channel between banks 2 and 3: ingest write-data flops and four clock buffers. The tile beside the keep-out carries 97% of its power density; in route-14 the order was the other way round (96%). The placement decides it. Partial placement blockages over the four channel mouths during global placement alone moved the hottest tile to 8.7 um of the keep-out on a trial's tree-step database (`runs/route-16.rst`), but no such lever has been taken through routing and sign-off.
- Margins are small: setup +6.3 ps at SS, hold +5.5 ps at FF, clock-pin slew 7.7 ps under its limit.
- The ECO timing round stopped on RSZ-0074 for one data net in route-15, whose global route gave the resizer a tree to one of its 22 loads. The repair runs again on placement estimates for the nets it changes when that happens (it did not in route-16). The cause in the resizer or the global router was not traced.
- The held write-data copies have no clock gate of their own, so each copy's 512 enable muxes and clock pins cost power while idle.
- The ingest's next-bank hint (mutant survivor 96) changes only the order of reads, and no rate case sees it.
- A clean-checkout build with sign-off takes about three hours and ten minutes on this machine (route-16, 14 threads).

Runs and withdrawn trials are recorded under `runs/`, and `runs/runs.rst` lists the layout runs.

## Release 1.4

Release 1.4 is the design of commit 2395275, built by run route-16 (record in `runs/route-16.rst`, release notes in `doc/release.rst`, figures in `doc/integration.rst`). The commits after it change documents, run records and `signoff/pending` only. `signoff run signoff/ec_engine.toml --release` ran on that build in the same checkout, at commit 4b44a3d:

```
SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Release 1.4 has the RTL of releases 1.2 and 1.3 and a new layout: the clock nets above the leaves are routed on M5 to M7, and the first ECO round moves the driver of each leaf that it splits to the centre of the loads it keeps. The `clk` registers spread over 54.7 ps at SS against release 1.3's 65.2 ps, and the latest arrives at 320.9 ps against 339.7 ps. It is the first release built by one `make signoff` from an empty build folder. Release 1.3 (commit 5214f90, run route-15) kept each clock gate's flops together in the scan chains and put a buffer at the `ring_clk` pin, and gave SIGNOFF PASS with the spread and the hot spot open. Release 1.2 (commit 978c28a, run route-14) answered RESET to a ring request held across a short core reset and added the fifth accumulator slot, and gave SIGNOFF PASS with the fill and a model figure open. Neither was signed off. Release 1.1 (commit 71c3a12, run route-13) was signed off with every own check passing. Release 1.0 (commit a135ab6, run release-1) was not signed off. The pins, supply straps, outline and keep-out are those of release 1.0.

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
