route-16: clock trunks on M5 to M7, leaf drivers moved with their splits, one clean build
=========================================================================================

Route-16 lays out the RTL of route-15 (five accumulator slots) again to close the ``clk`` register spread that route-15 left at 65.2 ps against the plan's 60 ps, and it is the first layout of this RTL built by one ``make signoff`` from an empty build folder. The RTL and the synthesized netlist are those of route-15 (the netlist is byte for byte the same, and so is the placed database).

How it was built
----------------

``make signoff THREADS=14`` in a fresh clone of commit 2395275 with an empty build folder, from synthesis to the GDS, the sign-off run and the project's own checks. Synthesis ended at 23:31, the GDS was written at 02:11 and the own checks ended at 02:41, with the clock-arrival figures of the integration notes read beside it by ``scripts/clock_arrivals.tcl`` (one session a corner). ``make build/flow/6_final.png`` then drew the layout picture.

After ``make signoff``, ``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` ran on the same build in the same checkout, at commit 4b44a3d, which changes only ``signoff/pending``, ``runs/signoff.csv`` and the pictures under ``runs/route-16``.

Changes
-------

Where route-15 lost its spread. On route-15's layouts the latest registers hung on ``clkbuf_leaf_14`` of accumulator entry 0. Its input came 36 ps after its parent's output on the first ECO round's routed layout and 45 ps after it on the timing round's, with 115 ps and then 139 ps of slew at SS: the level-1 net of that tree ran about half of its length on M4, and the timing round's move of a sibling leaf driver had it routed again. The first ECO round had caused that move. It split ``clkbuf_leaf_7`` of entry 0 toward a pin at its east end and left the driver with ten loads 35 to 50 um to its west, which came out of the round's route at up to 79.5 ps at TT (the worst of them had 53.8 ps before the round). Sizing could not mend it: on route-15's final layout, timed at SS alone, BUFx12 or BUFx24 in place of that leaf, its parent or the level above gave spreads of 65.7 to 73.6 ps, and BUFx24 on any of the three buffers above the entry's clock gate 67.8 to 70.0 ps, against 65.2 ps as built.

Clock trunks on M5 to M7 (commit 2395275). The global router keeps the clock nets above the leaves on the clock layers, and those were M4 to M7; the tree builder estimates them with M5's resistance. With them on M5 to M7, global routing of route-15's own tree gave 280.4 to 336.8 ps at SS (spread 56.4 ps), against 285.2 to 347.4 ps (62.2 ps), with no overflow (M5 at 14.9% of its tracks, M7 at 1.0%). Leaf nets are routed as signals either way.

Leaf drivers move with their split (commit 2395275). When the first ECO round splits a leaf, the driver now moves to the centre of the loads that it keeps, so the move is routed and extracted within that round, before the timing round balances the tree. On route-16 the round split 14 leaves and moved 9 drivers; ``clkbuf_leaf_7`` of entry 0 moved 35 um west with its 12 loads. After the round's route the worst clock pin at TT was 52.3 ps (route-15: 79.5 ps), and the timing round moved no driver.

Clock balance stop (commit 2395275). The balance step stopped its climb at a buffer named ``clkbuf_port``, but the tree step's ``insert_buffer`` appends a number to that name, so the test never matched. It now stops at the buffer whose input net holds a port.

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
     - -9.5 ps
     - +14.9 ps
     - 280.4 to 336.8 ps, spread 56.4 ps
     - 90,043, 2,934 (1.78%)
   * - detailed route (41.0 minutes, 0 violations), extracted
     - -44.6 ps
     - +9.4 ps
     - 266.3 to 321.5 ps, spread 55.2 ps
     - 90,043, 2,934 (1.78%)
   * - first ECO round, on its estimate of the split clock nets (14 leaves split, 9 drivers moved)
     - +6.1 ps
     - +5.7 ps
     - 255.2 to 320.6 ps, spread 65.3 ps
     - 90,128, 2,998 (1.82%)
   * - first ECO round, routed (26.0 minutes, 0 violations) and extracted
     - -16.1 ps
     - +3.0 ps
     - 266.7 to 325.2 ps, spread 58.5 ps
     - 90,128, 2,998 (1.82%)
   * - timing round, first pass (12 clock buffers sized, no driver moved)
     - +5.2 ps
     - +5.5 ps
     - 266.7 to 320.9 ps, spread 54.3 ps
     - 90,129, 2,999 (1.82%)
   * - first pass, routed (24.0 minutes, 0 violations) and extracted
     - +4.1 ps
     - +5.5 ps
     - 266.1 to 320.8 ps, spread 54.7 ps
     - 90,129, 2,999 (1.82%)
   * - second pass, routed (23.8 minutes, 0 violations), final
     - +6.5 ps
     - +5.5 ps
     - 266.2 to 320.9 ps, spread 54.7 ps
     - 90,129, 2,999 (1.82%)

The extracted setup miss after detailed routing (-44.6 ps, route-15: -12.3 ps) lay on the path from ``u_stripe_buffer.read_bank_d2[0][0]`` into lane 0, whose chain of placement buffers crosses the die; the first ECO round repaired it. Neither timing pass stopped on RSZ-0074.

Sign-off
--------

``make signoff`` at commit 2395275 ran ``signoff run signoff/ec_engine.toml --record``::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (renewed in ``runs/signoff.csv``): setup +6.3 ps at SS in function mode (``par_tready`` to ``u_drain.out_user[30]``); hold +5.5 ps at FF (a scan hop from ``u_acc_file.g_entry[1].crc[9]`` to ``crc[8]``), +13.5 ps at TT and +26.8 ps at SS, the same in every mode; 64,217 timed endpoints. Slew passes at every corner (worst 0.303 ns against 0.32 ns), and clock-pin slew at TT passes at 52.3 ps against 60 ps on 9,895 pins (``u_acc_file.g_entry[3].rows[504]``). Port skew is 29.8, 31.1 and 34.2 ps for ``clk`` at SS, TT and FF against 47.05 ps (route-15: 21.7 to 24.8 ps), and 5.1 to 7.1 ps for ``ring_clk``. Gate-level runs pass (24 of 24), as do equivalence, the RTL compare, crossings, DRC on 85 of the 425 windows (120,336 markers in 17 rules that stock blocks break too, not judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), routing and the power grid. Power at the workload is 79.8 mW at TT (clock 6.9, registers 10.6, combinational 14.3, SRAMs 48.0, leakage 1.1), an estimate because the SRAMs' power is the model's figure with 3 mW added each, and static drop is 0.240% on ``VDD`` and 0.257% on ``VSS``.

The release run::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The steps of ``make signoff`` after the sign-off run, on ``6_final.odb`` and ``6_final.spef``. ``make signoff`` ended with an error, because the hot-spot check fails.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: cells 12,039.2 um2 and macros 11,235.8 um2 fill 59.12% of the core (at most 0.60), keep-out clear of cells and of M1 to M4 wiring, signal routing up to M7, SLVT 3.87%, hold buffers 1.82% of standard-cell area (2,999, none driving an SRAM input)
   * - clock skew and insertion at SS (plan: 60 ps, 350 ps)
     - pass: 54.7 ps and 320.9 ps; 9,600 registers at 266.2 to 320.9 ps, the SRAM clock pins at 236.6 to 260.5 ps
   * - floorplan and scan
     - pass: outline 243.0 x 162.0 um, synthesized fill 55.13%, placed 57.97%, eight chains (seven of 1,371 or 1,372 core flops, 295 ring flops), no chain ends on a synchronizer's first stage
   * - four-state run on ``6_final.v``
     - pass (2,235 samples, 0 unknown)
   * - scan shift simulation through every chain
     - pass
   * - hot spot (limit 20 um)
     - fails: the hottest tile, (82.2,82.2)-(92.2,92.2), 3,879.0 mW/mm2, mostly ingest logic, is 22.8 um from the keep-out; the tile beside it, (62.2,92.2)-(72.2,102.2), is at 3,744.3 mW/mm2, 97% of it (``route-16/power_map.png``)
   * - hand-off views
     - pass: every item; the models' clock-to-output with the late derate lies 0.2 to 0.4 ps under sign-off's on ``par_tvalid`` and 0.1 to 0.2 ps under on ``ring_out_valid`` at every corner

The pin shapes and the M8 and M9 straps in the final DEF are the same as route-15's.

The hot tile lies at the mouth of the channel between banks 2 and 3. Of its 387.9 uW, 86.4 uW are in clock-tree cells, 79.9 uW of them in four buffers: two register-tree leaves (23.5 and 23.4 uW), bank 2's clock buffer (17.3 uW) and a level-1 buffer (15.8 uW). The largest of the other cells are the ingest write-data flops that feed the banks (about 5 uW each). The placement is route-15's, and the map of the first ECO round's layout gave the same two tiles at 3,878.8 and 3,744.4 mW/mm2, so the ECO rounds do not decide it.

What it shows, and what is left
-------------------------------

- Routing the clock trunks on the layers that the tree was estimated on, and moving a split leaf's driver in the round that splits it, took the spread from 65.2 ps to 54.7 ps and the latest register from 339.7 ps to 320.9 ps, with no leaf move left for the timing round. Port skew rose from 21.7 to 29.8 ps at SS and stays under its 47.05 ps limit.
- The design was built once from an empty folder, synthesis to sign-off, at one commit.
- The hot spot is unchanged from route-15, since the placement is the same: the two tiles lie within 4% of each other.
- Two trials on route-16's power-grid database, outside the flow, put partial placement blockages at 50% over the mouths of the four pair channels: each 20 um wide (the 12 um channel and 4 um on either side) and 16 um tall, centred on the top edge of the SRAM row. Kept through legalization, they stopped the placement stage's check (DPL-0004: 339 fixed edge and tap cells inside them reported outside rows). Removed after global placement, before the scan chains and legalization, they let the stage and the tree step run. On the tree step's database, with wires estimated from placement, the hot-spot check then found the hottest tile at (72.2,92.2)-(82.2,102.2), 4,164.8 mW/mm2, 8.7 um from the keep-out (pass). The three hottest tiles all lay within 20 um, and the hottest beyond it, in lane 0, was at 75% of the hot spot. The same measure on route-16's own tree step gave 22.8 um and 98%. That tree step spread the ``clk`` registers over 50.3 ps (route-16: 52.3 ps), with 1,020 hold buffers (1,203), and setup at +0.1 ps (-0.1 ps). ``ring_clk`` spread over 22.3 ps against 9.7 ps. The flow's global-route step on that tree, run from a copy of its script, ended with no overflow (879.9 mm of wire against route-16's 880.1 mm), setup at -5.6 ps against -9.5 ps, hold at +14.1 ps against +14.9 ps, and the ``clk`` registers over 48.1 ps (275.2 to 323.3 ps) against 56.4 ps. Neither trial was taken through detailed routing or sign-off.
- Margins stay thin: setup +6.3 ps, hold +5.5 ps, clock-pin slew 7.7 ps under its limit.
- Mutant survivor 96 (the next-bank hint) still survives.
