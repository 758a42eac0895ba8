# ec_engine

`ec_engine` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information (CRC-16 guard, application tag, Type 1 reference tag), forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. Rebuilds run decode matrices through the same path. It is built as one flat hard macro on ASAP7 with eight `fakeram_256x128` SRAMs, at a core clock of 941 ps.

The design is **not signed off**. The RTL, the bench and the mutants pass; the layout stops at placement and timing is not met (see below).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| bench, every run | pass | 11 of 11 runs pass | bench-1 |
| stripe cycles, k = 8, m = 4 | at most 1,100 | 1005.3 | bench-1 |
| rate at k = 4 to 7 and mixed k | 1,100 x k / 8 a stripe | met (k = 7: 892.0 of 962.5) | bench-1 |
| parity latency | at most 8 cycles | 7 | bench-1 |
| mutants | 26 of 30, 14 of 20 control | pass, survivors listed in runs/bench-1.rst | bench-1 |
| cells | about 50,000 | 64,020 logic cells, 77,212 in all, `ACC_SLOTS` = 4 | trial-1 |
| outline | 1.5:1 at 53% | core 241.8 x 161.2 um at 0.529 | trial-1 |
| core setup at SS, 941 ps | met | placed WNS -77.1 ps, TNS -23,902 ps (no scan flops or tree yet) | trial-1 |
| SLVT share | at most 28% | 9.8% after synthesis | trial-1 |
| hold, IR drop, DRC, LVS, routing | met | not run | |

Figures name the records under `runs/`. Open items are listed in `signoff/pending`.

## What is closed and what is open

Closed: the port and register specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the review table (`doc/design_review.rst`), the reference model and its directed cases, the full-size RTL of every unit, the bench with mutants in CI, constraints for the three modes, and the flow from synthesis to placement.

Open: timing closure (the scheduler's slot pick and the drain's guard compare are the longest paths), scan stitching, clock tree, routing, GDS and the whole sign-off run; the flow and `signoff run --early` are not yet in CI.

## Tools

The project needs the installed `signoff` command (the sign-off, see `signoff help`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Use

| command | does |
|---|---|
| `make check` | the test command: `signoff run signoff/ec_engine.toml --only lock,design,bench,mutants` |
| `make test-model` | the reference model's self-checks |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench` | the bench runs with Verilator, outside sign-off |
| `make place` | synthesis, floorplan, power grid and placement under `build/flow` |

`build/` is kept out of the repository; a link to a cache folder serves.
