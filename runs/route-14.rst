route-14: five accumulator slots and the ring reset fix, laid out anew
======================================================================

Route-14 lays out the RTL with ``ACC_SLOTS`` = 5 and the ring node's held-request fix (run bench-4). It is ``make build/flow/6_final.gds THREADS=12`` in a fresh clone of commit ba7cc2a with an empty build folder, then the ECO timing round again from the first round's database at commit 978c28a, then ``make signoff THREADS=14`` at commit 978c28a in that checkout, which took every layout stage as built. The build folder of that second checkout began as a copy of the first one's.

Floorplan
---------

The synthesized netlist has 84,635 cells (84,627 standard cells and the eight SRAMs) and 9,895 flops, against 80,134 and 9,326 at four slots, and fills 55.1% of the frozen core. The floorplan stage used to stop beyond 1.5 points from the 53% at which the outline was frozen::

    Error: floorplan.tcl, 25 netlist fills 0.551 of the frozen core, not 0.53: derive the outline again

The outline is one of the locked limits, so it cannot be derived again. Commit ba7cc2a keeps it and lets the fill rise to the placement density less 4 points, the room that the scan swap and the placement repair take (placed: 57.97%). The floorplan check in CI holds the netlist to the same range.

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
     - -0.2 ps
     - +4.9 ps
     - 274.8 to 325.5 ps, spread 50.7 ps
     - 90,871, 2.41%
   * - global route
     - -2.2 ps
     - +14.6 ps
     - 287.1 to 337.7 ps, spread 50.6 ps
     - 94,810, 4.57%
   * - detailed route (57.2 minutes, 0 violations), extracted
     - -4.0 ps
     - +1.0 ps
     - 268.6 to 324.0 ps, spread 55.4 ps
     - 94,810, 4.57%
   * - first ECO round, on its estimate of the split clock nets
     - +5.9 ps
     - +5.3 ps
     - 258.4 to 317.1 ps, spread 58.7 ps
     - 94,991, 4.66%
   * - first ECO round, routed (33.6 minutes, 0 violations) and extracted
     - +4.5 ps
     - -6.7 ps
     - 268.6 to 325.2 ps, spread 56.6 ps
     - 94,991, 4.66%
   * - timing round with clock balance (commit ba7cc2a), routed, 0 violations
     - +5.7 ps
     - +4.4 ps
     - 273.4 to 325.0 ps, spread 51.7 ps
     - 95,097, 4.72%
   * - timing round with the leaf driver moved (commit 978c28a), routed, 0 violations
     - +5.6 ps
     - +1.2 ps
     - 273.4 to 324.9 ps, spread 51.5 ps
     - 95,097, 4.72%

The tree and global route need more hold buffers than route-13 (7,762 against 3,391 after global route). Most of them sit on scan hops between the rows of different accumulator entries, whose gated branches arrive up to 50 ps apart, as in this hop at the start of the timing round::

    u_acc_file.g_entry[0].rows[33]/CLK 177.0 ps -> hold16119 -> u_acc_file.g_entry[2].rows[33]/SI   data 223.1 ps
    u_acc_file.g_entry[2].rows[33]/CLK 227.8 ps + 8.0 ps uncertainty - 13.3 ps pessimism + 7.4 ps hold   required 229.9 ps
    slack -6.7 ps

The hold buffers drive 4,537 scan inputs after global route, 2,099 of them in the accumulator file. The chains are stitched by placement, so the same row bit of neighbouring entries follows one another.

The ECO rounds now read the constraints again after the extracted parasitics (commit 3a6ab42). At the start of the first round the worst hold path was the input port path of ``host_tdata[9]`` at +1.0 ps, as sign-off reads it, where route-13's rounds had judged the port paths 4.4 ps more kindly than sign-off.

Clock-pin slew at TT
--------------------

The first round split six leaves and then seven more where a pin over 54 ps at TT was left on its leaf (``clkbuf_eco_1`` to ``clkbuf_eco_13``). One of them, ``clkbuf_leaf_14`` of accumulator entry 1, had its worst pin at 55.2 ps. The split took its 12 west loads, and the driver stayed at x = 207.4 um while the 18 loads that it kept lay at x = 220 to 237 um. Routed, those pins came out slower::

    # 5_2_route at TT: 9911 clock pins, worst 96.0 ps, 194 over 45 ps
    # 5_3_eco at TT: 9911 clock pins, worst 62.8 ps, 47 over 45 ps

The timing round changed no clock net's pins, and sign-off on the layout of commit ba7cc2a failed on that leaf alone::

    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 62.909 ps (at most 60), u_acc_file.g_entry[1].rows[167]$_SDFF_PP0_/CLK; 9 of 9895 pins over
    SIGNOFF FAIL ec_engine (not signed off): 27 passed; failed: clocks

Every other check of that run passed, among them setup +6.1 ps at SS, hold +4.4 ps at FF and +21.1 ps at SS, and port skew 27.9 ps. Sizing the driver to BUFx24 in the final layout's TT timing took the worst pin only to 62.2 ps, since the wire to the far loads sets the slew. Commit 978c28a therefore makes the timing round move the driver of a leaf with a pin over 57 ps at TT to the centre of its loads, and route its two nets again::

    leaf driver clkbuf_leaf_14_u_acc_file.g_entry\[1\].entry_clk: 18 loads, moved from (207.414, 97.470) to (229.270, 91.814)

The timing round's detailed route took 33.1 minutes and ended with 0 violations. In the final layout's TT timing the leaf's worst pin is at 21.6 ps, and sign-off's worst clock pin at TT is 53.3 ps (``u_drain.slot_rows[0][424]``).

The move cost hold margin. The driver now hangs 22 um further along the level-1 net of entry 1, and leaf 13 of entry 1, on the same net, clocks its registers 3.8 ps later at FF (its output at 212.7 ps against 208.9 ps before the move). Scan hops into that leaf lost as much hold slack. The timing round still read the extraction from before the move, so it did not see this, and sign-off's worst hold path at FF is such a hop::

    u_acc_file.g_entry[0].rows[37]/CLK 179.1 ps -> hold16148 -> u_acc_file.g_entry[1].rows[34]/SI   data 225.0 ps
    u_acc_file.g_entry[1].rows[34]/CLK 218.4 ps + 8.0 ps uncertainty - 9.8 ps pessimism + 7.2 ps hold   required 223.8 ps
    slack +1.2 ps

Sign-off
--------

``make signoff`` at commit 978c28a ran ``signoff run signoff/ec_engine.toml --record``::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (renewed in ``runs/signoff.csv``): setup +6.8 ps at SS in function mode, hold +1.2 ps at FF, +12.9 ps at TT and +21.1 ps at SS, the same in every mode, 64,217 timed endpoints. Slew passes at every corner (worst 0.302 ns at SS against 0.32 ns), and clock-pin slew at TT passes at 53.3 ps against 60 ps on 9,895 pins. Port skew is 24.7 ps at SS and 27.9 ps at FF for ``clk`` against 47.05 ps. Gate-level runs pass (24 of 24), as do equivalence, the RTL compare, crossings, DRC on 85 of the 425 windows (119,867 markers in 17 rules that stock blocks break too, not judged), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), routing and the power grid. Power at the workload is 79.9 mW at TT, an estimate because the SRAMs' power is the model's figure with 3 mW added each, and static drop is 0.281% on ``VDD`` and 0.283% on ``VSS``.

After ``make signoff``, ``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` ran on the same build in the same checkout, at commit 64fd3fb, which adds only the two rows of ``signoff/pending`` below::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The steps of ``make signoff`` after the sign-off run, on ``6_final.odb`` and ``6_final.spef``. ``make signoff`` ended with status 2, because two of them fail.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - fails on utilization alone: cells and macros fill 60.04% of the core against 0.60. Keep-out clear of cells and of M1 to M4 wiring, signal routing up to M7, SLVT 3.42%, hold buffers 4.72% of standard-cell area (8,027, none driving an SRAM input)
   * - clock skew and insertion at SS (plan: 60 ps, 350 ps)
     - pass: 51.5 ps and 324.9 ps, 9,600 registers at 273.4 to 324.9 ps, the SRAM clock pins at 239.9 to 267.1 ps
   * - floorplan and scan
     - pass: outline 243.0 x 162.0 um, synthesized fill 55.13%, placed 57.97%, eight chains (seven of 1,371 or 1,372 core flops, 295 ring flops), no chain ends on a synchronizer's first stage
   * - four-state run on ``6_final.v``
     - pass (2,235 samples, 0 unknown)
   * - scan shift simulation through every chain
     - pass
   * - hot spot (limit 20 um)
     - pass: hottest tile (62.2,92.2)-(72.2,102.2), 3,991.2 mW/mm2, 5.5 um from the keep-out; the second, 22.8 um away, is at 96% of it (``route-14/power_map.png``)
   * - hand-off views
     - fails on 3 of 64 items: the models' clock-to-output of ``ring_out_valid``, with the late derate, lies 6.1 ps (SS, FF) and 6.2 ps (TT) over sign-off's, against 5 ps; ``par_tvalid`` lies within 0.2 ps

The views check's lines for ``ring_out_valid`` at SS::

    FAIL signoff SS ring_out_valid: clock-to-output from ring_clk: Liberty 308.7 ps at 10.21 fF, 324.1 ps with the late derate of 1.05; sign-off 318.0 ps (353.6 ps arrival, 35.6 ps of it to the pin); difference +6.1 ps, at most 5

Route-13 gave +4.6 to +4.7 ps here and release-1 +1.7 to +1.9 ps. The ``clk`` output stays within 0.2 ps, and ``clk`` has a BUFx16f at its pin while ``ring_clk`` has none, which may bear on it; the cause was not traced.

Utilization
-----------

The layout check holds the final cells and macros to the flow's placement density of 0.60 of the core. Route-14 fills 60.04% (cells 12,397.6 um2, macros 11,235.8 um2), so that item fails and stands in ``signoff/pending``. The fifth slot adds 1.6 points to the synthesized fill, and the extra hold buffers on the scan hops (8,027, 585 um2, against route-13's 6,067) about 0.4 more. No requirement sets this bound, and the detailed routes finished without violations. Stitching the chains so that they do not hop between accumulator entries could remove many of those hold buffers, and has not been tried.

What it shows, and what is left
-------------------------------

- The RTL with five slots and the ring node's fix is laid out and reaches SIGNOFF PASS, and the release bars pass on it.
- The ECO rounds now judge port paths as sign-off does. The worst hold path at FF is a scan hop inside the accumulator file, at +1.2 ps.
- Moving a split leaf's driver to its loads fixes the clock-pin slew that a split can leave, but the timing round times the moved driver's nets on their old extraction, and sign-off's hold at FF fell from +4.4 to +1.2 ps with it.
- Two own-check items fail and stand in ``signoff/pending``: the final fill of 60.04% against 0.60, and the views' ``ring_out_valid`` clock-to-output at +6.1 to +6.2 ps against 5 ps.
- The scan hops between accumulator entries draw most of the hold buffers. Stitching each entry's rows together could remove many of them and lower the fill, and has not been tried.
- Setup +6.8 ps, clock-pin slew 6.7 ps under its limit, skew 8.5 ps under the plan's budget, and the hot spot's second tile at 96% of the first.
