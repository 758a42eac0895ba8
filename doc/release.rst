ec_engine release 1.0
=====================

``ec_engine`` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. It is delivered as one flat hard macro on ASAP7 of 247.32 um by 166.32 um, with eight ``fakeram_256x128`` SRAMs, ``clk`` at 941 ps and ``ring_clk`` at 5.0 ns. The ports and registers are given in the interface specification, and pins, supplies, clocks, resets and test in the integration notes.

Release 1.0 is commit a135ab6, built by ``make signoff THREADS=14`` from a clean checkout (run release-1). Its release sign-off (``signoff run signoff/ec_engine.toml --release``) ran on that build at commit ef4155e, which changes no input of the build, and gave SIGNOFF FAIL with 26 checks passed and slack, clocks and electrical failed. The block is not signed off.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized and routed
     - 78,040 and 85,787, with 8 SRAMs
   * - setup worst slack at SS, hold worst slack at FF
     - +3.2 ps, -3.1 ps on 1 of 19,023 endpoints
   * - ``clk`` mean arrival at the registers, SS, TT and FF
     - 251.1, 199.3 and 173.2 ps
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.37% and 0.36%
   * - power at TT on the workload (estimate)
     - 77.6 mW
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
- Open items of release-1, each in ``signoff/pending``: hold at FF -3.1 ps on one endpoint, one pin at 0.3222 ns against the 0.32 ns slew limit at SS, one register clock pin at 61.1 ps against 60 ps at TT, clock skew 154.2 ps and insertion 398.5 ps at SS against the plan's budgets of 60 ps and 350 ps, and the hottest standard-cell tile 93.7 um from the sensor keep-out against 20 um.
