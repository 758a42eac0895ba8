route-15: scan chains by clock net, a port buffer on ring_clk, and a second timing round
=========================================================================================

Route-15 lays out the RTL of route-14 (five accumulator slots) again to close the two items of the project's own checks that route-14 missed: the final fill of 60.04% against the placement density of 0.60, and the Liberty models' ``ring_out_valid`` clock-to-output 6.1 to 6.2 ps over sign-off's. The RTL and the synthesized netlist are those of route-14.

How it was built
----------------

- ``make build/flow/6_final.gds THREADS=14`` in a fresh clone of commit 11892c7, whose build folder began as a copy of route-14's, so that synthesis was taken as built and every stage from the floorplan on ran anew (the floorplan script's comment changed). The stages up to the first ECO round's routed layout come from this commit.
- The ECO timing round stopped on RSZ-0074 (below). Commits b895011, 9efd0db, 84ef2c6 and 416a4c6 tried to mend it and failed in the same way; commit c6b9563 mended it, and the timing round's first pass was built at that commit.
- Commit 5214f90 adds the timing round's second pass (stage ``5_5_eco_timing2``), built with ``make -o build/flow/5_4_eco_timing_place.odb -o build/flow/5_4_eco_timing.odb build/flow/6_final.gds THREADS=14``. The ``-o`` options keep the first pass as built: 5214f90 changes its script only to take its file names from the environment, with the first pass's names as the defaults. The content stamp of that script was then dated back to before the first pass, so that the sub-makes of ``make signoff``, which do not inherit ``-o``, take it as built too.
- ``make -o build/flow/5_4_eco_timing_place.odb -o build/flow/5_4_eco_timing.odb signoff THREADS=14`` at commit 5214f90 in that checkout.

A build from an empty folder at commit 5214f90 would run the same scripts in the same order; that build was not run.

Changes
-------

Scan chains by clock net (commit 11892c7). Route-14's chains were stitched by location alone, so the same row bit of neighbouring accumulator entries followed one another, and their gated branches arrive up to 50 ps apart. Counted on route-14's final layout, 3,795 of the 9,887 shift hops crossed from one clock net to another and carried 5,696 of the 7,050 hold buffers on scan paths; the hops between accumulator entries alone carried 2,849. The stitcher now walks the flops of each clock net in a chain's strip as a serpentine of their own and joins the walks nearest end to start::

    scan stitch: 8 chains of 1371, 1371, 1372, 1371, 1372, 1371, 1372, 295 flops, 0 unchained, 100 hops between clock nets, 6 synchronizer first stages (0 moved off a chain end), 9 tie cells and buffers removed

The chains' estimated wire grew from 20.2 mm to 34.4 mm, and global routing's total wire from 867.6 mm to 876.4 mm, with no overflow on any layer.

Port buffer on ``ring_clk`` (commit 11892c7). The tree step puts a BUFx16f at the ``ring_clk`` pin as it does at ``clk``. In route-14 the port's driving cell took 35.6 ps to the pin at SS, against 10.5 ps on ``clk``, and the models, which keep the driving cell's edge and not its delay, were 6.1 to 6.2 ps slower than sign-off on ``ring_out_valid`` where ``par_tvalid`` agreed within 0.2 ps.

RSZ-0074 in the timing round (commit c6b9563). On the first round's routed layout, setup repair stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7526/Y' and net 'net7526' at grid (4275, 135375): found route to 1 pins, expected 22

The net has 22 loads in OA21 and NAND2 pairs at x = 2.6 to 4.0 um, by the west edge of the core. It stopped the repair in the same way with the net set dont_touch, with the net and all its cells set dont_touch, without buffering, and with its global route renewed by reconnecting a load. A repair that stops so now runs again with the resizer's estimates of the nets that it changes taken from placement; the other nets keep their extracted parasitics. The cause in the resizer or the global router was not traced.

Second timing pass (commit 5214f90). The first pass moved two leaf drivers to the centre of their loads, ``clkbuf_leaf_7`` of entry 0 by 35 um west and ``clkbuf_leaf_14`` of entry 1 by 24 um east, and timed them on the extraction from before the moves. Routed, the first pass came out at setup -12.1 ps and hold -4.4 ps, with the ``clk`` registers at SS up to 339.0 ps, the latest of them in accumulator entry 0. The second pass balances and repairs on that layout's own extraction.

Stages
------

Figures from the flow's own reports: setup at SS, hold at FF, the ``clk`` register arrivals at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - ``clk`` at SS
     - cells, hold buffers
   * - clock tree
     - -0.1 ps
     - +4.8 ps
     - 275.3 to 327.5 ps, spread 52.3 ps
     - 88,109, 1,203 (0.74%)
   * - global route
     - -3.7 ps
     - +12.8 ps
     - 285.2 to 347.4 ps, spread 62.2 ps
     - 90,300, 3,166 (1.92%)
   * - detailed route (43.5 minutes, 0 violations), extracted
     - -12.3 ps
     - +7.6 ps
     - 268.3 to 330.0 ps, spread 61.8 ps
     - 90,300, 3,166 (1.92%)
   * - first ECO round, on its estimate of the split clock nets (13 leaves split)
     - +8.2 ps
     - +5.5 ps
     - 257.3 to 330.0 ps, spread 72.7 ps
     - 90,390, 3,234 (1.96%)
   * - first ECO round, routed (24.6 minutes, 0 violations) and extracted
     - -2.6 ps
     - -8.9 ps
     - 268.4 to 330.2 ps, spread 61.8 ps
     - 90,390, 3,234 (1.96%)
   * - timing round, first pass, on the extraction before it (two leaf drivers moved)
     - +5.4 ps
     - +5.1 ps
     - 274.2 to 329.0 ps, spread 54.8 ps
     - 90,404, 3,248 (1.96%)
   * - first pass, routed (23.7 minutes, 0 violations) and extracted
     - -12.1 ps
     - -4.4 ps
     - 273.2 to 339.0 ps, spread 65.8 ps
     - 90,404, 3,248 (1.96%)
   * - second pass, routed (25.1 minutes, 0 violations), final
     - +4.7 ps
     - +4.8 ps
     - 274.5 to 339.7 ps, spread 65.2 ps
     - 90,419, 3,263 (1.97%)

Against route-14, the tree needs 1,203 hold buffers where it needed 3,992, and the final layout 3,263 where route-14's had 8,027 (237.9 um2 against 585.2 um2).

The second pass took one clock balance step and found no other that narrowed the spread. The latest registers hang on ``clkbuf_leaf_14`` of entry 0, a BUFx16f with 31 loads whose output came 84.6 ps after its input at SS on the first pass's routed layout, on the same level-1 net as the moved ``clkbuf_leaf_7`` of entry 0. Neither balance step nor repair splits a leaf for its delay.

Sign-off
--------

``make signoff`` at commit 5214f90 ran ``signoff run signoff/ec_engine.toml --record``::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (renewed in ``runs/signoff.csv``): setup +5.0 ps at SS in function mode (``u_stripe_buffer.read_bank_d2[0][0]`` to ``g_lane[0].u_gf_lane.beat_data[78]``); hold +4.8 ps at FF (a scan hop from ``u_host_rx.beat_data[45]`` to ``beat_data[46]``), +12.2 ps at TT and +22.0 ps at SS, the same in every mode; 64,217 timed endpoints. Slew passes at every corner (worst 0.294 ns against 0.32 ns), and clock-pin slew at TT passes at 55.2 ps against 60 ps on 9,895 pins (``u_stripe_buffer.write_data[101]``, on a leaf that the first round could not split further). Port skew is 21.7, 23.2 and 24.8 ps for ``clk`` at SS, TT and FF against 47.05 ps, and 6.1 to 7.6 ps for ``ring_clk``. Gate-level runs pass (24 of 24), as do equivalence, the RTL compare, crossings, DRC on 85 of the 425 windows (120,434 markers in 17 rules that stock blocks break too, not judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), routing and the power grid. Power at the workload is 79.7 mW at TT (clock 6.8, registers 10.6, combinational 14.3, SRAMs 48.0, leakage 1.1), an estimate because the SRAMs' power is the model's figure with 3 mW added each, and static drop is 0.240% on ``VDD`` and 0.257% on ``VSS``.

After ``make signoff``, ``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` ran on the same build in the same checkout, at commit c13a864, which changes only ``signoff/pending``, ``runs/signoff.csv`` and the power map under ``runs/route-15``::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The steps of ``make signoff`` after the sign-off run, on ``6_final.odb`` and ``6_final.spef``. ``make signoff`` ended with status 2, because two of them fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: cells 12,058.3 um2 and macros 11,235.8 um2 fill 59.17% of the core (at most 0.60), keep-out clear of cells and of M1 to M4 wiring, signal routing up to M7, SLVT 3.87%, hold buffers 1.97% of standard-cell area (3,263, none driving an SRAM input)
   * - clock skew and insertion at SS (plan: 60 ps, 350 ps)
     - fails on skew: 65.2 ps, insertion 339.7 ps; 9,600 registers at 274.5 to 339.7 ps, the SRAM clock pins at 240.9 to 262.1 ps
   * - floorplan and scan
     - pass: outline 243.0 x 162.0 um, synthesized fill 55.13%, placed 57.97%, eight chains (seven of 1,371 or 1,372 core flops, 295 ring flops), no chain ends on a synchronizer's first stage
   * - four-state run on ``6_final.v``
     - pass (2,235 samples, 0 unknown)
   * - scan shift simulation through every chain
     - pass
   * - hot spot (limit 20 um)
     - fails: the hottest tile, (82.2,82.2)-(92.2,92.2), 3,868.2 mW/mm2, mostly ingest logic, is 22.8 um from the keep-out; the tile beside it, (62.2,92.2)-(72.2,102.2), is at 3,760.7 mW/mm2, 97% of it (``route-15/power_map.png``)
   * - hand-off views
     - pass: every item; the models' clock-to-output with the late derate lies 0.2 to 0.4 ps under sign-off's on ``par_tvalid`` and 0.2 ps under on ``ring_out_valid`` at every corner

The views check's lines for ``ring_out_valid`` at SS, against route-14's +6.1 ps::

    PASS signoff SS ring_out_valid: clock-to-output from ring_clk: Liberty 345.9 ps at 10.19 fF, 363.2 ps with the late derate of 1.05; sign-off 363.4 ps (373.4 ps arrival, 10.0 ps of it to the pin); difference -0.2 ps, at most 5

The pin shapes and the M8 and M9 straps in the final DEF are the same as route-14's.

What it shows, and what is left
-------------------------------

- Keeping each clock gate's flops together in a chain takes the final hold buffers from 8,027 to 3,263 and the fill from 60.04% to 59.17%, for 14 mm more scan wire.
- A buffer at the ``ring_clk`` pin brings the models' ``ring_out_valid`` clock-to-output within 0.2 ps of sign-off's, where the unbuffered port left 6.1 to 6.2 ps.
- The timing round's leaf moves lengthen the net into the moved driver, and the first pass times that on old extraction; the second pass closed setup and hold on the real one, but the spread stayed at 65.2 ps, with the latest registers on a 31-load leaf of accumulator entry 0 beside a moved driver. Neither the balance step nor the repairs split a leaf for its delay. Placing a moved driver between its loads and its parent, or splitting the latest leaf in the second pass, are the next things to try, and neither has been tried.
- The hot spot sits between two ingest tiles 17 um apart whose power densities lie within 3% of each other; in route-14 the one beside the keep-out led by 4%, here the other leads by 3%.
- The timing round stopped on RSZ-0074 for one data net, and the cause in the resizer or the global router was not traced; the rerun on placement estimates is a workaround.
