ec_engine release 1.2
=====================

``ec_engine`` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. It is delivered as one flat hard macro on ASAP7 of 247.32 um by 166.32 um, with eight ``fakeram_256x128`` SRAMs, ``clk`` at 941 ps and ``ring_clk`` at 5.0 ns. The ports and registers are given in the interface specification, and pins, supplies, clocks, resets and test in the integration notes.

Release 1.2 is the design of commit 978c28a, built by run route-14: ``make build/flow/6_final.gds THREADS=12`` in a fresh clone of commit ba7cc2a with an empty build folder, the ECO timing round again at commit 978c28a, and ``make signoff THREADS=14`` at commit 978c28a in that checkout, which took every layout stage as built. The sign-off (``signoff run signoff/ec_engine.toml --record``) gave SIGNOFF PASS, 28 checks. The project's own checks pass except for two items, which stand in ``signoff/pending``: the final layout fills 60.04% of the core against the flow's placement density of 0.60, and the Liberty models' clock-to-output of ``ring_out_valid`` lies 6.1 to 6.2 ps above sign-off's against the views check's 5 ps. The release sign-off (``signoff run signoff/ec_engine.toml --release``) then ran on the same build in the same checkout, at commit 64fd3fb, which adds only those two rows::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 replaces release 1.1 (commit 71c3a12, run route-13) and changes the function in two places:

- A read or write for this node that waits in the ring node behind other flits while a short core reset comes and goes is answered RESET and not executed. Release 1.1 executed it after the reset and answered OK.
- The accumulator file has five slots instead of four, so that every sequence of stripes with k from 4 to 8 and m up to 4 meets 1,100 x k / 8 cycles a stripe in steady state. Release 1.1 ran stripes that alternate k = 4 with k = 6 or 7 at m = 4 up to 6 cycles a stripe over that rate.

The ECO stage also reads the constraints again after the extracted parasitics, so its port budgets count from the reference register that sign-off uses, and its timing round moves a clock leaf's driver to the centre of its loads where a pin is near the TT slew limit. The pins, the supply straps, the outline and the sensor keep-out are where release 1.1 had them.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized and routed
     - 84,627 and 95,097, with 8 SRAMs
   * - setup worst slack at SS, hold worst slack
     - +6.8 ps at SS; +21.1 ps at SS, +1.2 ps at FF
   * - ``clk`` mean arrival at the registers, SS, TT and FF
     - @REL_ARRIVALS@
   * - ``clk`` skew and insertion at SS (the plan's budgets: 60 ps, 350 ps)
     - 51.5 ps and 324.9 ps
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.28% and 0.28%
   * - power at TT on the workload (estimate)
     - 79.9 mW
   * - hottest standard-cell tile from the sensor keep-out
     - 5.5 um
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
- The Liberty models' clock-to-output of ``ring_out_valid`` is 6.1 to 6.2 ps later than sign-off's, so a chip timer that uses the models sees that output slightly late. The early side was not compared.
- Margins are small: hold +1.2 ps at FF on a scan hop inside the accumulator file, setup +6.8 ps, clock-pin slew 6.7 ps under its limit. The integration notes list them under Known weaknesses with what a chip flow should allow for.
