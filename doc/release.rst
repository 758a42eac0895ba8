ec_engine release 1.0
=====================

``ec_engine`` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. It is delivered as one flat hard macro on ASAP7 of 247.32 um by 166.32 um, with eight ``fakeram_256x128`` SRAMs, ``clk`` at 941 ps and ``ring_clk`` at 5.0 ns. The ports and registers are given in the interface specification, and pins, supplies, clocks, resets and test in the integration notes.

Values shown as *release run* are to be filled from the release run.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - commit built by ``make signoff``
     - *release run*
   * - cells, synthesized and routed
     - *release run*
   * - setup worst slack at SS, hold worst slack at FF
     - *release run*
   * - ``clk`` mean arrival at the registers, SS, TT and FF
     - *release run*
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - *release run*
   * - power at TT on the workload (estimate)
     - *release run*
   * - ``stripe_cycles`` at k = 8, m = 4, and parity latency
     - *release run*
   * - DRC and LVS
     - *release run*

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
- Open items of the release run: *release run* (``signoff/pending``).
