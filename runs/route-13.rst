route-13: one make signoff from an empty build folder, no hold buffer on an SRAM input
======================================================================================

Route-13 is ``make signoff THREADS=14`` in a fresh clone of commit 71c3a12 with an empty build folder: synthesis through the GDS, the ECO stage, the sign-off run, the project's own checks and the hand-off views, at one commit and in one command. Nothing was rerun or resumed by hand.

The change
----------

Route-12 had one hold buffer on an SRAM input: ``hold15427`` (BUFx2), placed by the global-route hold repair between bank 0's chip-enable inverter and ``ce_in``. Its FF path, read on route-12's detailed-routed layout::

    u_stripe_buffer.bank_ce[0]$_SDFF_PN0_/QN -> hold15426 -> _079838_ (INVx1) -> hold15427 -> u_bank_0.u_sram/ce_in
    slack 18.3 ps against the SRAM's flat 50 ps hold

The SRAM clock pins lead their earliest input flop by about 10 ps at FF by construction (the tree step), which covers most inputs; on this path the repair's 15 ps margin at global route asked for more, and the repair put its buffer on the last net of the path, the one into the SRAM pin. Commit 71c3a12 makes every hold repair of the flow (tree, global route, both ECO rounds) run with the 676 SRAM input nets marked dont-touch, so that the repair buffers ahead of the pin's driver, and makes each stage report stop the flow if a hold buffer drives an SRAM input. On route-12's global-route database that check stopped with ``hold buffers drive SRAM inputs: hold15427 -> u_stripe_buffer.u_bank_0.u_sram/ce_in``. From route-12's tree database, global route with the change gave route-12's figures to the digit (3,391 hold buffers, setup +9.6 ps, hold +14.2 ps), with bank 0's second buffer ahead of the inverter (FF slack 24.1 ps on the global-route estimate).

Stages
------

Figures from the flow's own reports (``build/flow/reports``): setup at SS, hold at FF, the ``clk`` register arrivals at SS. Placement, the tree and global route gave route-12's figures to the digit; the detailed route differs from there, since one buffer of 87,809 cells stands elsewhere.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - ``clk`` at SS
     - cells, hold buffers
   * - clock tree
     - +3.3 ps
     - +4.9 ps
     - 265.3 to 309.3 ps, spread 44.0 ps
     - 84,396, 1.70%
   * - global route
     - +9.6 ps
     - +14.2 ps
     - 269.8 to 323.3 ps, spread 53.5 ps
     - 87,809, 3.81%
   * - detailed route (45.7 minutes, 0 violations), extracted
     - -4.0 ps
     - +5.4 ps
     - 248.9 to 307.8 ps, spread 58.9 ps
     - 87,809, 3.81%
   * - first ECO round, on its estimate of the split clock nets
     - +15.9 ps
     - +5.3 ps
     - 248.9 to 304.9 ps, spread 56.0 ps
     - 87,871, 3.84%
   * - first ECO round, routed (25.9 minutes, 0 violations) and extracted
     - -4.8 ps
     - -0.6 ps
     - 249.1 to 305.4 ps, spread 56.3 ps
     - 87,871, 3.84%
   * - timing round with clock balance, routed in 26.5 minutes, 0 violations
     - +9.8 ps
     - +5.3 ps
     - 252.6 to 305.4 ps, spread 52.8 ps
     - 87,891, 3.86%

Clock-pin slew at TT (the flow's own timing, ``build/flow/5_2_route_clock_slew_tt.txt`` and ``5_3_eco_clock_slew_tt.txt``)::

    # 5_2_route at TT: 9342 clock pins, worst 67.4 ps, 121 over 45 ps
    # 5_3_eco at TT: 9342 clock pins, worst 55.1 ps, 59 over 45 ps

The first ECO round split six leaves (``clkbuf_eco_1`` to ``clkbuf_eco_6``), sized no clock buffer, added 62 cells and reopened 62 nets plus 41 nets opened at a joint on a pin. The timing round's clock balance took ``clkbuf_1_0__f_u_drain.slot_clk`` from BUFx16f to BUFx12, as in route-12, which narrowed the spread from 56.3 to 52.8 ps, and its repair added 20 hold buffers.

Sign-off
--------

``make signoff`` then finished the layout (``6_final.odb`` with its extraction, and the GDS) and ran ``signoff run signoff/ec_engine.toml --record``::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (renewed in ``runs/signoff.csv``): setup +10.6 ps at SS in function mode (``u_ingest.check_guard[7]`` to ``u_src_tx.src_tuser[57]``, the same path as route-12's), hold +0.5 ps at SS, +2.8 ps at TT and +0.9 ps at FF, the same in every mode, 60,800 timed endpoints. Slew passes at every corner (worst 0.3162 ns at FF against 0.32 ns), and clock-pin slew at TT passes at 55.1 ps against 60 ps on 9,326 pins, the figure that the flow's own TT timing gave after the first round. Port skew is 22.5 ps at SS and 25.2 ps at FF for ``clk`` against 47.05 ps. Gate-level runs pass (24 of 24), as do equivalence, the RTL compare (4 of 30,399 compare points on 20,000 random cycles), crossings, DRC on 85 of the 425 windows (118,414 markers in 17 rules that stock blocks break too, not judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), routing and the power grid. Power at the workload is 76.9 mW at TT, an estimate because the SRAMs' power is the model's figure with 3 mW added each, and static drop is 0.28% on ``VDD`` and 0.26% on ``VSS``.

The hold margin is smaller than route-12's (+5.1 ps). The worst hold path at every corner is an input port path of scan chain 6, read at FF::

    scan_in[6] (in, 0 ps outside) -> input11568 (BUFx2) -> u_ingest.side_apptag[43]/SI    data 211.4 ps
    u_ingest.side_apptag[43]/CLK 201.7 ps + 8.0 ps uncertainty + 0.8 ps hold           required 210.5 ps
    slack +0.9 ps

In route-12 the timing round had put a hold buffer (``hold18157``) between ``scan_in[6]`` and the input buffer, and sign-off read +5.1 ps elsewhere. Here the flow's own FF timing gave this endpoint +5.4 ps after both ECO rounds, so the timing round's repair, with its 5 ps margin, left it alone. The path itself did not change: a session on ``6_final.odb`` and ``6_final.spef`` that reads the constraints as the ECO rounds do gives the same delays to the tenth of a picosecond and +5.4 ps. What differs is the port budget's reference register. The constraints place it at the register nearest the mean clock arrival when they are read, and both ECO rounds read them (``flow/routed_session.tcl``) before they read the extracted parasitics, so the rounds time port paths from ``g_lane[0].u_gf_lane.beat_data[100]`` (170.4 ps at FF on the final parasitics), while the final stage and sign-off, which read the constraints after the parasitics, take ``u_drain.row_crc[2][12]`` (165.9 ps). Every input port path thus had 4.4 ps more hold slack in the ECO rounds than in sign-off, and every output path as much less. The fix is to read the constraints again after the parasitics in both rounds, as the final stage does; it was not made here, since this build is the one from a single commit, and it is the first item for the next run.

A probe outside the build tried the fix on the timing round alone: ``flow/eco_timing.tcl`` with the constraints read again after the parasitics and after the clock balance step, on route-13's first-round database and parasitics, 6 threads. At its start the ``scan_in[6]`` path read +1.3 ps, as in sign-off, against +5.4 ps in the build; the repair found 21 hold misses and added 21 hold buffers (the build: 20), and the round's own figures were setup +6.5 ps (the build: +9.8 ps) and hold +5.3 ps. The probe was not routed or signed off, so what the fix gives after routing is not known.

Own checks
----------

The steps of ``make signoff`` after the sign-off run, on ``6_final.odb`` and ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: keep-out clear of cells and of M1 to M4 wiring, signal routing up to M7, 57.68% of the core, SLVT 3.70%, hold buffers 3.86% of standard-cell area (6,067, none driving an SRAM input)
   * - clock skew and insertion at SS (plan: 60 ps, 350 ps)
     - pass: 53.4 ps and 305.8 ps, 9,032 registers at 252.5 to 305.8 ps, the SRAM clock pins at 240.5 to 257.5 ps
   * - floorplan and scan
     - pass: outline 243.0 x 162.0 um, eight chains (seven of 1,290 or 1,291 core flops, 294 ring flops), no chain ends on a synchronizer's first stage
   * - four-state run on ``6_final.v``
     - pass (2,224 samples, 0 unknown)
   * - scan shift simulation through every chain
     - pass
   * - hot spot (limit 20 um)
     - pass: hottest tile (52.2,92.2)-(62.2,102.2), 3,703.0 mW/mm2, 5.5 um from the keep-out; the second, ingest logic 22.8 um away, is at 97% of it (``route-13/power_map.png``)
   * - hand-off views
     - pass: 64 of 64 items; the models' clock-to-output lies within -0.3 ps (par_tvalid) and +4.7 ps (ring_out_valid) of sign-off's, against 5 ps

The hot spot's lines::

    hot spot: tile (52.2,92.2)-(62.2,102.2) 3703.0 mW/mm2, 5.5 um from the keep-out edge (0.5 um from the tile's edge); limit 20 um: PASS
    1    (52.2,92.2)-(62.2,102.2)         3703.0   0.370    350        5.5      0.5  u_host_rx 47%
    2    (82.2,82.2)-(92.2,92.2)          3588.9   0.359    224       22.8     15.8  u_ingest 72%

Release bars
------------

With ``make signoff`` done, ``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` ran on the same build in the same checkout, beside the own checks and the views::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29th check is the record, which compared the run's figures with ``runs/signoff.csv`` as ``make signoff`` had renewed it. This build is release 1.1 (release notes in ``doc/release.rst``, figures in the integration notes).

Run time
--------

From the log dates of the build folder: synthesis, floorplan and grid 2 minutes, placement and scan chains 12, clock tree 3, global route with repair 23, detailed route with extraction 46, first ECO round 5 and its detailed route 26, timing round 3 and its detailed route 27, final stage and GDS 5, sign-off run 15, own checks 12 and views 8: 3 hours 7 minutes in all. The release run and a few short timing sessions ran beside the own checks and the views.

What it shows, and what is left
-------------------------------

- One ``make signoff`` from an empty build folder at one commit reaches SIGNOFF PASS with every own check passing, and the release bars pass on it.
- No hold buffer drives an SRAM input; each stage's report would have stopped the flow if one did.
- Hold is met by only 0.5 ps at SS and 0.9 ps at FF. The ECO rounds read the constraints before the extracted parasitics, so their port budgets count from a different reference register than sign-off's (4.4 ps later at FF here); reading the constraints again after the parasitics in both rounds is the fix, and it needs a run of its own.
- The views check compares the models' clock-to-output with sign-off's within 5 ps; ``ring_out_valid`` came out at +4.7 ps at SS and FF and +4.6 ps at TT (route-12: +4.7 to +4.8 ps; release-1: +1.7 to +1.9 ps), close to that tolerance. The cause was not traced.
- Setup +10.6 ps, clock-pin slew 4.9 ps under its limit, skew 6.6 ps under the plan's budget, and the hot spot's second tile at 97% of the first.
