ec_engine release 1.1
=====================

``ec_engine`` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. It is delivered as one flat hard macro on ASAP7 of 247.32 um by 166.32 um, with eight ``fakeram_256x128`` SRAMs, ``clk`` at 941 ps and ``ring_clk`` at 5.0 ns. The ports and registers are given in the interface specification, and pins, supplies, clocks, resets and test in the integration notes.

Release 1.1 is commit 71c3a12, built by one ``make signoff THREADS=14`` in a fresh clone with an empty build folder (run route-13). That command ran the sign-off (``signoff run signoff/ec_engine.toml --record``: SIGNOFF PASS, 28 checks), the project's own checks and the hand-off views, all passing. The release sign-off (``signoff run signoff/ec_engine.toml --release``) then ran on the same build in the same checkout::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is signed off. Release 1.1 replaces release 1.0 (commit a135ab6, run release-1), which was not signed off. Between the two, the RTL holds the write data once for each SRAM pair, the floorplan keeps cells out of the gaps between SRAM pairs, the clock tree and the ECO stage were reworked to the plan's budgets, and no hold buffer drives an SRAM input. The pins, the supply straps, the outline and the sensor keep-out are where release 1.0 had them.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized and routed
     - 80,126 and 87,891, with 8 SRAMs
   * - setup worst slack at SS, hold worst slack
     - +10.6 ps at SS; +0.5 ps at SS, +0.9 ps at FF
   * - ``clk`` mean arrival at the registers, SS, TT and FF
     - 259.8, 206.5 and 179.8 ps
   * - ``clk`` skew and insertion at SS (the plan's budgets: 60 ps, 350 ps)
     - 53.4 ps and 305.8 ps
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.28% and 0.26%
   * - power at TT on the workload (estimate)
     - 76.9 mW
   * - hottest standard-cell tile from the sensor keep-out
     - 5.5 um
   * - ``stripe_cycles`` at k = 8, m = 4, and parity latency
     - 1005.3 cycles, 7 cycles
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
- Margins are small: hold +0.5 ps at SS on the ``scan_in[6]`` input path, setup +10.6 ps, clock-pin slew 4.9 ps under its limit. The integration notes list them under Known weaknesses with what a chip flow should allow for.
