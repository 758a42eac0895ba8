route-17: channel-mouth blockages in global placement, every check passing
=========================================================================

Route-17 lays out the RTL of route-16 again with one floorplan change, to move the hot spot that route-16 left at 22.8 um from the sensor keep-out. The RTL and the synthesized netlist are those of route-16.

How it was built
----------------

``make signoff THREADS=14`` in a fresh clone of commit 62dc363 with an empty build folder, from synthesis to the GDS, the sign-off run, the project's own checks and the hand-off views. It started at 04:17; synthesis ended at 04:18, the GDS was written at 07:11 and the views at 07:43, so the whole build took about 3 h 25 min. A CI run on another checkout shared the machine for its first 16 minutes. ``make build/flow/6_final.png`` and ``make clock-arrivals`` then drew the layout picture and read the clock arrivals of the integration notes.

After ``make signoff``, ``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` ran on the same build in the same checkout, at commit 84780f6, which changes only ``signoff/pending``, ``runs/signoff.csv`` and the plan.

Change
------

Channel-mouth blockages (commit 62dc363). The floorplan puts a placement blockage at 50% density over the mouth of each pair's pin channel: 20 um wide (the 12 um channel and 4 um on either side) and 16 um tall, centred on the top edge of the SRAM row. The placement script removes them after global placement, before the scan chains and legalization, because the detailed placer reports the tap and end cells under a partial blockage as outside rows (DPL-0004, seen in a trial on route-16's database). In route-16 the placer had packed ingest write-data flops and four clock buffers into the mouth between banks 2 and 3, which made it the hottest tile.

The clock tree step gave the same figures as the trial on route-16's database, to the last digit (setup +0.1 ps, hold +5.0 ps, ``clk`` spread 50.3 ps, 1,020 hold buffers), and so did global routing (setup -5.6 ps, ``clk`` spread 48.1 ps, no overflow).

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
     - +0.1 ps (route-16: -0.1 ps)
     - +5.0 ps
     - 266.6 to 316.9 ps, spread 50.3 ps (52.3 ps)
     - 87,596, 1,020 (0.63%)
   * - global route
     - -5.6 ps (-9.5 ps)
     - +14.1 ps
     - 275.2 to 323.3 ps, spread 48.1 ps (56.4 ps)
     - 89,564, 2,735 (1.66%)
   * - detailed route (45.9 minutes, 0 violations), extracted
     - -17.3 ps (-44.6 ps)
     - +7.4 ps
     - 258.9 to 309.2 ps, spread 50.2 ps
     - 89,564, 2,735 (1.66%)
   * - first ECO round, on its estimate of the split clock nets (9 splits of 8 leaves, 9 drivers moved)
     - +6.9 ps
     - +5.0 ps
     - 247.8 to 309.2 ps, spread 61.4 ps
     - 89,615, 2,771 (1.68%)
   * - first ECO round, routed (27.5 minutes, 0 violations) and extracted
     - +7.1 ps
     - -17.8 ps
     - 258.0 to 320.5 ps, spread 62.5 ps
     - 89,615, 2,771 (1.68%)
   * - timing round, first pass (13 clock buffers sized, no driver moved)
     - +8.2 ps
     - +6.0 ps
     - 260.0 to 313.3 ps, spread 53.2 ps
     - 89,628, 2,784 (1.69%)
   * - first pass, routed (25.2 minutes, 0 violations) and extracted
     - +8.2 ps
     - +3.3 ps
     - 260.1 to 315.4 ps, spread 55.3 ps
     - 89,628, 2,784 (1.69%)
   * - second pass, routed (24.1 minutes, 0 violations), final
     - +7.2 ps
     - +4.1 ps
     - 259.2 to 314.9 ps, spread 55.7 ps
     - 89,632, 2,788 (1.69%)

The routed layout's worst clock pin at TT was 79.5 ps, on ``clkbuf_leaf_16`` of accumulator entry 1, and the first ECO round split that leaf twice. After the round's route the worst was 52.9 ps. Neither timing pass stopped on RSZ-0074.

Sign-off
--------

``make signoff`` at commit 62dc363 ran ``signoff run signoff/ec_engine.toml --record``::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (renewed in ``runs/signoff.csv``): setup +7.6 ps at SS in function mode (``host_tvalid`` to ``u_host_rx.beat_data[105]``); hold +4.1 ps at FF (a scan hop from ``u_acc_file.g_entry[3].rows[113]`` to ``rows[120]``), +14.0 ps at TT and +30.1 ps at SS, the same in every mode; 64,217 timed endpoints. Slew passes at every corner (worst 0.298 ns against 0.32 ns), and clock-pin slew at TT passes at 52.9 ps against 60 ps on 9,895 pins. Port skew is 28.9, 27.6 and 27.3 ps for ``clk`` at SS, TT and FF against 47.05 ps, and 8.3 to 9.4 ps for ``ring_clk``. Gate-level runs pass (24 of 24), as do equivalence, the RTL compare, crossings, DRC on 85 of the 425 windows (120,235 markers in 16 rules that stock blocks break too, not judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), routing and the power grid. Power at the workload is 79.6 mW at TT (clock 6.7, registers 10.6, combinational 14.2, SRAMs 48.0, leakage 1.1), an estimate because the SRAMs' power is the model's figure with 3 mW added each, and static drop is 0.250% on ``VDD`` and 0.254% on ``VSS``.

The release run::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The steps of ``make signoff`` after the sign-off run, on ``6_final.odb`` and ``6_final.spef``. Every one passes, and ``make signoff`` ended without an error.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: cells 11,990.9 um2 and macros 11,235.8 um2 fill 59.00% of the core (at most 0.60), keep-out clear of cells and of M1 to M4 wiring, signal routing up to M7, SLVT 3.82%, hold buffers 1.69% of standard-cell area (2,788, none driving an SRAM input)
   * - clock skew and insertion at SS (plan: 60 ps, 350 ps)
     - pass: 55.7 ps and 314.9 ps; 9,600 registers at 259.2 to 314.9 ps, the SRAM clock pins at 235.0 to 261.8 ps
   * - floorplan and scan
     - pass: outline 243.0 x 162.0 um, synthesized fill 55.13%, placed 57.88%, eight chains (seven of 1,371 or 1,372 core flops, 295 ring flops), no chain ends on a synchronizer's first stage
   * - four-state run on ``6_final.v``
     - pass
   * - scan shift simulation through every chain
     - pass
   * - hot spot (limit 20 um)
     - pass: the hottest tile, (72.2,92.2)-(82.2,102.2), 4,212.5 mW/mm2, 65% ingest logic, is 8.7 um from the keep-out; the three hottest tiles all lie within 20 um of it, and the hottest beyond, in lane 0, is at 75% (``route-17/power_map.png``)
   * - hand-off views
     - pass: every item; the models' clock-to-output with the late derate lies 0.7 ps under sign-off's on ``par_tvalid`` and 0.2 ps under on ``ring_out_valid`` at every corner

The pin shapes and the M8 and M9 straps in the final DEF are the same as route-16's, and so is the LEF abstract, byte for byte.

What it shows, and what is left
-------------------------------

- With the channel mouths kept half empty during global placement, the three hottest tiles form a band along the south edge of the keep-out, from its west edge to 12 um east of it, and the mouth between banks 2 and 3 is no longer among them. The hottest tile lies 8.7 um from the keep-out (route-16: 22.8 um).
- Setup improved at every step from global routing on (-17.3 ps against -44.6 ps after detailed routing), and the final fill fell from 59.12% to 59.00% with 211 fewer hold buffers.
- The design was built once from an empty folder, synthesis to sign-off and views, at one commit, and every sign-off check and own check passes.
- Margins stay thin: setup +7.6 ps, hold +4.1 ps at FF, clock-pin slew 7.1 ps under its limit.
- Mutant survivor 96 (the next-bank hint) still survives.
