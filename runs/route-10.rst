route-10: clock balance by sizing in the timing round
====================================================

Route-9's clock skew was 67.0 ps at SS against the plan's 60 ps. Route-10 adds a clock balance step (``flow/clock_balance.tcl``) to the start of the ECO timing round (``flow/eco_timing.tcl``), commit 45ef77e. The run took route-9's build folder up to the first ECO round's routed database (``5_3_eco.odb``, unchanged inputs) and ran ``make signoff THREADS=12`` from the timing round on, in a checkout of its own. That checkout held the scripts of 3f0639c with the step added; commit 45ef77e differs from them only by commit df1123e, which passes the legalizer's reach explicitly at its default of 500 sites and 100 rows while ``PAIR_GAPS`` is 0. A first start of its routing was killed by the kernel for memory while route-9's sign-off ran beside it (``Out of memory: Killed process ... (openroad.bin)``), and the stage was started again alone.

Diagnosis
---------

On route-9's final layout, with its extracted parasitics, the register clock pins at SS spread from 244.2 to 311.3 ps:

- The latest 150 pins hang on the leaves below ``clkbuf_4_2__f_clk_regs``, in the gap between banks 3 and 4. The first ECO round had sized those eight leaves and one split copy from BUFx16f to BUFx24 together, because one of their pins was over the clock-pin slew limit. Setting them back to BUFx16f in the same timing (the what-if of the run, STA only) took the latest pin from 311.3 to 304.6 ps: at these loads a BUFx24 leaf clocks its registers later than a BUFx16f, and its larger input loads the level-4 net.
- The earliest 330 pins hang on the eleven leaves below the drain's slot gate (``u_drain.slot_clk``), from 244.2 to 257.5 ps, against 252 ps for the earliest 2% of all pins. Setting the two buffers below that gate from BUFx16f to BUFx12 took the earliest pin to 250.8 ps. BUFx12 leaves in their place moved it by only 3 ps, since the lighter leaves also sped up the level above.

The step
--------

The step runs on the extracted layout of the first round, before the round's repair. It finds the latest and the earliest register pin, and tries a step of one clock-buffer size (BUFx12, BUFx16f, BUFx24) up or down for each of the two buffers above the latest pin, for the latest pin's leaf together with every sibling of its size, and a step down for each of the three buffers above the earliest pin. It keeps the step that narrows the spread most, and stops at 55 ps (the plan's 60 ps less 5 ps for the new routes of the resized buffers' nets), when no step narrows the spread by 0.3 ps, or after 16 steps. A step that puts more register clock pins over 50 ps at SS, or the latest pin past 340 ps, is not taken. No net is split or moved, so the extracted parasitics stay valid for the repair that follows.

In this run it took three steps, 19 buffers::

    clock balance, round 1: 244.3 to 311.3 ps at SS, spread 67.0 ps, 18 clock pins over 50 ps
    clock balance: clkbuf_eco_2, clkbuf_leaf_164 to _170 and clkbuf_leaf_11: BUFx24 -> BUFx16f, spread 60.4 ps
    clock balance: clkbuf_1_1__f_u_drain.slot_clk BUFx16f -> BUFx12, spread 56.4 ps
    clock balance: the same nine leaves BUFx16f -> BUFx12, spread 53.6 ps
    clock balance, round 4: 248.3 to 301.9 ps at SS, spread 53.6 ps, 18 clock pins over 50 ps

The round's repair then found the same 17 setup endpoints and 33 hold endpoints as in route-9 and made the same repairs (27 threshold-voltage swaps, 33 hold buffers). Detailed routing of the changed nets took 28.8 minutes and left 0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-10
   * - ``clk`` registers at SS, flow's final report
     - 244.2 to 311.3 ps, spread 67.0 ps
     - 248.1 to 301.7 ps, spread 53.6 ps
   * - setup at SS, hold at FF, flow's final report
     - +16.2 ps, +4.8 ps
     - +5.0 ps, +5.0 ps
   * - cells, hold buffers
     - 85,885, 4.16%
     - 85,885, 4.16%

Sign-off
--------

::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run renewed ``runs/signoff.csv``. Setup is met by 5.4 ps at SS and hold by 5.0 ps at FF in function mode (shift and capture +261.9 ps and +22.8 ps at SS). The worst setup path is the input port ``host_tvalid`` to ``u_host_rx.skid_data[11]``, whose budget follows the mean register arrival. Slew, clock-pin slew at TT, gate-level runs (24 of 24), equivalence, DRC on 85 of 425 windows, LVS and routing pass. Static drop is 2.28 mV (0.33%) at 77.8 mW (estimate: each SRAM is taken as 3 mW), and the clock network takes 6.50 mW against route-9's 6.66 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: keep-out clear, signal routing up to M7, 57.13% of the core, SLVT 3.61%, hold buffers 4.16% (none on SRAM inputs)
   * - clock skew at SS
     - pass: 53.6 ps against 60 ps, registers at 248.1 to 301.7 ps
   * - clock insertion at SS
     - pass: 301.7 ps against 350 ps
   * - floorplan and scan
     - pass
   * - four-state run on the final netlist
     - pass
   * - scan shift simulation on the final netlist
     - pass
   * - hot spot (final layout)
     - fail: unchanged from route-9, hottest tile 3,631.5 mW/mm2 in the write-data repeaters between banks 4 and 5, 93.7 um from the keep-out (``route-10/power_map.png``)
   * - hand-off views (``make views``, then ``make check-views``)
     - pass: Liberty clock-to-output within 1.9 ps of sign-off at SS, TT and FF

The clock tree now meets both of the plan's budgets, which closes the skew item after route-6's tree trials and the first ECO round's splits (route-7 and route-8). Setup margin fell from 16.2 to 5.4 ps; the worst path is a port path, not one of the resized branches. The layout picture is ``route-10/final.png``.

Not done: the run is not a clean-checkout build. Its stages up to the first ECO round are route-9's, built from a clean checkout with inputs that are unchanged at commit 45ef77e (apart from the legalizer's reach, passed explicitly at its default since df1123e). The hot spot stays open.
