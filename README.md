# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

![routed ec_engine of route-14, cells coloured by unit, SRAM row in grey, sensor keep-out hatched](runs/route-14/final.png)

The design is **signed off** by the sign-off command, with two items of the project's own checks open. Run route-14 (`runs/route-14.rst`) lays out the RTL with five accumulator slots and the ring node's fix for a request held across a core reset. `signoff run signoff/ec_engine.toml --record` on it gave SIGNOFF PASS (28 checks), with setup met by 6.8 ps at SS and hold by 1.2 ps at FF. The project's own checks pass except for two items, both listed in `signoff/pending`: the layout check finds cells and macros at 60.04% of the core, over the flow's placement density of 0.60 that it holds the final layout to, and the views check finds the Liberty models' clock-to-output of `ring_out_valid` 6.1 to 6.2 ps over sign-off's, against its 5 ps tolerance. Neither is a limit of the specification. The release bars (`signoff run signoff/ec_engine.toml --release`, in the same checkout after that run) pass as well (29 checks), and the build is release 1.2.

## Targets and results

Each figure names its run. Run route-14 is `make build/flow/6_final.gds THREADS=12` from a clean checkout at commit ba7cc2a with an empty build folder, the ECO timing round again at commit 978c28a, and `make signoff THREADS=14` at commit 978c28a in that checkout (`runs/route-14.rst`). Run bench-4 measured the rate in steady state (`runs/bench-4.rst`). Figures marked *estimate* rest on the typical-only `fakeram_256x128` model: SRAM timing is that model with a 10% derate at every corner, and SRAM power is the model's figure with 3 mW added for each SRAM.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| bench, every run | pass | 16 of 16 items, 12 runs on the RTL (`make bench` in CI adds every run from all ones and 32 random start states) | route-14 | 978c28a |
| gate-level runs | pass on both netlists | 24 of 24, from three random seeds and all ones | route-14 | 978c28a |
| stripe cycles, k = 8, m = 4, steady state | at most 1,100 | 1024.0 (the host port's own pace) | route-14 | 978c28a |
| rate at k = 4 to 7, alternating and mixed k, steady state | 1,100 x k / 8 a stripe | met in every case (k = 4: 516.5 of 550; k = 4 and 7 alternating: 709.2 of 756.25; k = 4 and 5 alternating: 600.5 of 618.75) | bench-4 | b7276ea |
| parity latency | at most 8 cycles | 7 (the run fails on two added stages, bench-3) | route-14 | 978c28a |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | route-14 | 978c28a |
| mutants | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | route-14 | 978c28a |
| cells | about 50,000 | 84,627 synthesized, 95,097 routed, `ACC_SLOTS` = 5 | route-14 | 978c28a |
| outline | 1.5:1 at 53% at RTL freeze | core 243.0 x 162.0 um, frozen with 53.5% at four slots; the synthesized netlist now fills 55.1% of it | route-14 | 978c28a |
| setup at SS, 941 ps | met | +6.8 ps (SRAM paths: estimate) | route-14 | 978c28a |
| hold at FF (and every corner) | met | +1.2 ps at FF, +21.1 ps at SS, on a scan hop between accumulator entries | route-14 | 978c28a |
| slew | Liberty limits, 0.32 ns | met, 0 pins over, worst 0.302 ns at SS | route-14 | 978c28a |
| clock-pin slew at TT | at most 60 ps | met, worst 53.3 ps on 9,895 pins | route-14 | 978c28a |
| hold buffers | under 8% of cell area, none on an SRAM input | 4.72%, none on an SRAM input | route-14 | 978c28a |
| SLVT share | at most 28% of cells | 3.42% | route-14 | 978c28a |
| scan | 8 chains, 0 to 6 balanced | 7 x 1,371 to 1,372 core flops, 295 ring flops; shift simulation passes | route-14 | 978c28a |
| routing | M1 to M7, no violation | 0 router violations, nothing above M7 | route-14 | 978c28a |
| keep-out | no cells, no M1 to M4 wiring | clear | route-14 | 978c28a |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 85 of 425 windows) | route-14 | 978c28a |
| static IR drop | at most 2.5% per rail | 0.28% (VDD), 0.28% (VSS) at 79.9 mW (estimate) | route-14 | 978c28a |
| power at the workload, TT | none set | 79.9 mW (estimate) | route-14 | 978c28a |
| clock skew, insertion at SS (own budget) | 60 ps, 350 ps | 51.5 ps, 324.9 ps | route-14 | 978c28a |
| hot spot (own check) | hottest tile within 20 um of the keep-out | 5.5 um: hottest tile 3,991 mW/mm2, mostly ingest logic; the second, 22.8 um away, is at 96% of it | route-14 | 978c28a |
| hand-off views (own check) | every view written and checked | 61 of 64 items; the 3 misses are the `ring_out_valid` clock-to-output, 6.1 to 6.2 ps over sign-off's against 5 ps | route-14 | 978c28a |
| utilization of the final layout (own check) | at most the placement density, 0.60 | 60.04%, missed | route-14 | 978c28a |

`signoff/pending` lists the two own-check misses. The weaknesses that route-14 leaves are listed below.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan with the RTL freeze, outline, grid and budgets (`doc/plan.rst`), the integration notes (`doc/integration.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL, the bench with coverage, mutants and random start states in CI, constraints for the three modes and for the flow, the flow from synthesis through scan, placement, clock tree, routing, the ECO stage, fill and GDS, and the hand-off views (LEF, Liberty for SS, FF and TT, netlist, DEF, SPEF, SDC for each mode) with their check. CI runs the model checks, the sign-off's function checks, the bench, the flow through placement, `signoff run --early` and the floorplan and scan check.

Open:

- The final layout fills 60.04% of the core, over the 0.60 to which the layout check holds it. The fifth accumulator slot adds 1.6 points, and the hold buffers on scan hops between accumulator entries about 0.4 more (8,027 hold buffers against route-13's 6,067). The chains are stitched by placement, so the same row bit of neighbouring entries, whose gated clocks arrive up to 50 ps apart, follow one another. Stitching that keeps each entry's rows together has not been tried.
- The Liberty models' clock-to-output of `ring_out_valid`, with sign-off's late derate, lies 6.1 to 6.2 ps above sign-off's at SS, FF and TT, over the views check's 5 ps (route-13: 4.6 to 4.7 ps). The cause is not traced, and the early side is not compared.
- Margins are small: hold +1.2 ps at FF on a scan hop inside the accumulator file, setup +6.8 ps, clock-pin slew 6.7 ps under its limit, skew 8.5 ps under the plan's budget, and the hot spot's second tile, 22.8 um from the keep-out, at 96% of the first.
- The held write-data copies have no clock gate of their own, so each copy's 512 enable muxes and clock pins cost power while idle.
- The timing round's report counts the nets it reroutes as 0, although its repair changes cells and it moves a leaf driver; the router's incremental global route opens those nets itself, and the count was not corrected.
- The ingest's next-bank hint (mutant survivor 96) changes only the order of reads, and no rate case sees it.
- A clean-checkout build with sign-off takes about three hours on this machine.

Runs and withdrawn trials are recorded under `runs/`, and `runs/runs.rst` lists the layout runs.

## Release 1.2

Release 1.2 is the design of commit 978c28a, built by run route-14 (record in `runs/route-14.rst`, release notes in `doc/release.rst`, figures in `doc/integration.rst`). The commits after it change documents, run records and `signoff/pending` only. `signoff run signoff/ec_engine.toml --release` ran on that build in the same checkout, at commit 64fd3fb:

```
SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Release 1.2 answers RESET to a request for the ring node that waits behind other flits while a short core reset comes and goes, where release 1.1 executed it after the reset and answered OK, and it has five accumulator slots, so that every sequence of stripes with k from 4 to 8 meets the rate in steady state (release 1.1 missed it by up to 6 cycles a stripe when k = 4 alternated with k = 6 or 7). Release 1.1 (commit 71c3a12, run route-13) was signed off with every own check passing. Release 1.0 (commit a135ab6, run release-1) was not signed off. The pins, supply straps, outline and keep-out are those of release 1.0.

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
