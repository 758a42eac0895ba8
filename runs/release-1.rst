release-1: release 1.0 from a clean checkout
============================================

``make signoff THREADS=14`` in a fresh clone of commit a135ab6 with an empty build folder, every stage at 14 threads. The flow is route-6's: no datapath regions, the SLVT tree, and the ECO stage with clock-leaf sizing. Synthesis, placement, the tree and global route gave route-6's figures to the digit. ``signoff run signoff/ec_engine.toml --release`` then ran on the same build at commit ef4155e, whose stage inputs equal a135ab6's (only records, notes and the pending list changed).

Detailed routing took 81.9 minutes on this machine, against 31.3 minutes for route-5 with the same 20,820 markers after the first pass. The ECO's routing took about 50 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - ECO, extracted estimate
     - sign-off
   * - setup at SS
     - +4.4 ps
     - +14.1 ps
     - +3.2 ps
   * - hold at FF
     - +10.4 ps
     - +5.4 ps
     - -3.1 ps, 1 of 19,023 endpoints
   * - cells
     - 85,767
     - 85,787
     - 85,787
   * - hold buffers (share of cell area)
     - 6,314 (4.10%)
     - 6,328 (4.10%)
     - 6,328 (4.10%)
   * - ``clk`` late arrival at SS over the registers
     - 262.8 to 432.3 ps
     - 244.2 to 374.4 ps
     - 244.3 to 398.5 ps
   * - slew over 0.32 ns at SS
     -
     - 0 pins
     - 1 pin, 0.3222 ns

The ECO sized up 7 clock leaf drivers from BUFx16f to BUFx24 for clock pins over 50 ps, sized up 4 cells and added 1 buffer in its extracted slew rounds, added 20 cells in all (14 of them hold buffers), and reopened 43 nets plus 35 nets split on their own pins. Its routed database has 0 router violations.

Sign-off
--------

The recorded run (``signoff run --record``, in every mode at SS, TT and FF, 37 minutes) renewed ``runs/signoff.csv``::

    SIGNOFF FAIL ec_engine (not signed off): 24 passed; failed: clocks; open: slack, electrical

    PASS  size, design, structure, bench, coverage, grid, placement, crossings, equiv, mutants,
          macros, gatesim (24 of 24), lvs, parasitics, corners, power, drc, rtl, ir,
          exceptions, constrained, sdc, routing, goals
    OPEN  slack        hold/func/FF -0.003054 ns, g_lane[0].u_gf_lane.prod[267] to
                       g_lane[0].u_gf_lane.beat_data[45]/SI; 1 of 19023 endpoints; same in shift and capture
    OPEN  electrical   slew/func/SS: 1 pins over; worst place8727/A 0.3222 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 61.114 ps (at most 60), u_acc_file.g_entry[1].rows[472]/CLK

The gate-level runs pass on both netlists, which closes the reset holes that route-3 showed. Static drop is 2.58 mV (0.37%) on ``VDD`` and 2.50 mV (0.36%) on ``VSS`` at 77.6 mW, an estimate because each SRAM is taken as 3 mW.

The three misses have one cause each, all in the ECO stage:

- Hold. Launch and capture hang on sibling leaves under ``clkbuf_4_8__f_clk_regs``. The ECO's extracted slew round found that level-4 net over its limit, and since BUFx16f has no stronger f-variant, it put a BUFx4 (``slew_eco_118211``) on it, which now drives 8 leaf buffers with 70 ps of slew. The clock-pin step had sized the launch leaf (``clkbuf_leaf_159``) up to BUFx24 and left the capture leaf (``clkbuf_leaf_156``) at BUFx16f, so the capture clock arrives 60 ps after the launch clock at FF. The hold repair saw +5.4 ps on its estimate. The next step is to keep the slew rounds off clock nets (a clock driver gets the next clock buffer size, never a data buffer) and to size every leaf under one level-4 buffer together.
- Slew. ``place8728`` (BUFx5) was sized up to BUFx8 in the slew round and then legalized, and its output net was rerouted. The round had judged the net on its old wire, and the new wire leaves ``place8727/A`` at 0.3222 ns. A round on the rerouted database, or a wider margin for cells that move, would catch it.
- Clock-pin slew at TT. The leaf driver of ``u_acc_file.g_entry[1].rows[472]`` was already sized up to BUFx24, the largest clock buffer, and the pin still sees 61.1 ps at TT. That leaf spans too far for one driver, and needs to be split by the tree step.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: keep-out clear, routing on M1 to M7, 57.10% of the core, SLVT 3.60%, hold buffers 4.10%
   * - clock skew at SS
     - fail: 154.2 ps against 60 ps
   * - clock insertion at SS
     - fail: 398.5 ps against 350 ps
   * - floorplan and scan
     - pass: 8 chains of 1,235 to 1,236 flops and 294 ring flops
   * - four-state run on the final netlist
     - pass: 2,235 samples, 0 unknown
   * - scan shift simulation on the final netlist
     - pass
   * - hot spot (final layout)
     - fail: hottest tile 3,660.9 mW/mm2 in the write-data repeaters between banks 4 and 5 (``u_stripe_buffer`` 47%), 93.7 um from the keep-out; the lane 1 tile beside the keep-out is second at 3,317.9 mW/mm2 (91%); map in ``release-1/power_map.png``
   * - hand-off views and their check
     - pass: every view written, and the check passes (Liberty clock-to-output within 2.0 ps of sign-off at every corner, leakage 1.75, 1.12 and 1.09 mW at SS, TT and FF)

The layout picture is ``release-1/final.png``.

``make signoff`` ended with status 1, since the sign-off run and the clock-skew, clock-insertion and hot-spot checks fail.

Release sign-off
----------------

``signoff run signoff/ec_engine.toml --release --out build/signoff/release`` ran at commit ef4155e on the same build, in the working checkout so that the lock could be compared (in the clean checkout the lock check reads "not applicable"). Under ``--release`` the pending rows do not hold a check open::

    SIGNOFF FAIL ec_engine (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
