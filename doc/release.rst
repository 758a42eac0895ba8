ec_engine release 1.4
=====================

``ec_engine`` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. It is delivered as one flat hard macro on ASAP7 of 247.32 um by 166.32 um, with eight ``fakeram_256x128`` SRAMs, ``clk`` at 941 ps and ``ring_clk`` at 5.0 ns. The ports and registers are given in the interface specification, and pins, supplies, clocks, resets and test in the integration notes.

Release 1.4 is the design of commit 2395275, built by run route-16: one ``make signoff THREADS=14`` in a clean checkout of that commit with an empty build folder, from synthesis to the project's own checks. Its ``signoff run signoff/ec_engine.toml --record`` gave SIGNOFF PASS, 28 checks. The project's own checks pass except for the hot spot, which stands in ``signoff/pending``: the hottest standard-cell tile lies 22.8 um from the sensor keep-out against 20 um, with the tile beside the keep-out at 97% of it. The design is therefore not signed off. The release sign-off (``signoff run signoff/ec_engine.toml --release``) then ran on the same build in the same checkout, at commit 4b44a3d, which changes only ``signoff/pending``, ``runs/signoff.csv`` and the pictures under ``runs/``::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 has the RTL of releases 1.2 and 1.3 and is laid out anew:

- The global router keeps the clock nets above the leaves on M5 to M7, where release 1.3 had them on M4 to M7; the tree builder estimates them with the resistance of M5.
- The first ECO round moves the driver of each leaf that it splits to the centre of the loads it keeps, so that the move is routed and extracted before the timing round balances the tree.
- The ``clk`` registers spread over 54.7 ps at SS (release 1.3: 65.2 ps), and the latest arrives at 320.9 ps (339.7 ps). Hold buffers are 2,999 (3,263), and the fill is 59.12% (59.17%).

The pins, the supply straps, the outline and the sensor keep-out are where release 1.3 had them.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized and routed
     - 84,627 and 90,129, with 8 SRAMs
   * - setup worst slack at SS, hold worst slack
     - +6.3 ps at SS; +26.8 ps at SS, +5.5 ps at FF
   * - ``clk`` mean arrival at the registers, SS, TT and FF
     - 266.4 ps, 211.4 ps and 183.9 ps
   * - ``clk`` skew and insertion at SS (the plan's budgets: 60 ps, 350 ps)
     - 54.7 ps and 320.9 ps
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.24% and 0.26%
   * - power at TT on the workload (estimate)
     - 79.8 mW
   * - hottest standard-cell tile from the sensor keep-out
     - 22.8 um (over the project's 20 um; the tile beside the keep-out is at 97% of it)
   * - ``stripe_cycles`` at k = 8, m = 4 in steady state, and parity latency
     - 1024.0 cycles, 7 cycles
   * - gate-level runs, DRC and LVS
     - pass

Views
-----

``make views`` writes these files into ``build/flow/views`` from the final layout and checks them against the final DEF and the sign-off run. The integration notes describe each view.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ec_engine.gds``, ``ec_engine.def``
   * - LEF abstract
     - ``ec_engine.lef``
   * - Liberty timing models
     - ``ec_engine_SS.lib``, ``ec_engine_FF.lib``, ``ec_engine_TT.lib``
   * - netlist
     - ``ec_engine.v`` (scan chains stitched, without fill and tap cells)
   * - parasitics
     - ``ec_engine.spef``, with a copy for each corner
   * - constraints
     - ``ec_engine_func.sdc``, ``ec_engine_shift.sdc``, ``ec_engine_capture.sdc`` (flat, clocks propagated), and ``ec_engine.sdc``, which is the ``func`` file

Known limitations
-----------------

- The ``fakeram_256x128`` Liberty has only a typical view, used at every corner with a 10% derate. SRAM timing, SRAM power and the 3 mW per SRAM in the drop are estimates.
- The LEF abstract leaves M1 to M4 open over the thermal sensor keep-out, but the macro's outline is a plain rectangle, so the sensor must be placed in the opening as a fixed instance. The keep-out is given in the integration notes and in the DEF.
- The mode constraints under ``constraints/`` take their port budgets from the installed sign-off command, so a flow that reads them needs that installation. The flat SDC views do not.
- The views check compares the models' late clock-to-output with sign-off's (within 0.4 ps on ``par_tvalid`` and ``ring_out_valid``). The early side was not compared.
- Margins are small: hold +5.5 ps at FF on a scan hop in accumulator entry 1, setup +6.3 ps, clock-pin slew 7.7 ps under its limit. The hot spot lies 22.8 um from the keep-out. The integration notes list these under Known weaknesses with what a chip flow should allow for.
