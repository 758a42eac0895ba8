ec_engine release 1.5
=====================

``ec_engine`` is the erasure-coding protection-information engine of a storage array controller. It checks host writes that carry T10 protection information, forwards the source sectors to their drives with remapped reference tags, and computes up to four Reed-Solomon parity fragments over GF(2^8) at one 16-byte beat per cycle. It is delivered as one flat hard macro on ASAP7 of 247.32 um by 166.32 um, with eight ``fakeram_256x128`` SRAMs, ``clk`` at 941 ps and ``ring_clk`` at 5.0 ns. The ports and registers are given in the interface specification, and pins, supplies, clocks, resets and test in the integration notes.

Release 1.5 is the design of commit 62dc363, built by run route-17: one ``make signoff THREADS=14`` in a clean checkout of that commit with an empty build folder, from synthesis to the project's own checks and the hand-off views. Its ``signoff run signoff/ec_engine.toml --record`` gave SIGNOFF PASS, 28 checks, and every one of the project's own checks passes, so the design is signed off. The release sign-off (``signoff run signoff/ec_engine.toml --release``) then ran on the same build in the same checkout, at commit 84780f6, which changes only ``signoff/pending``, ``runs/signoff.csv`` and the plan::

    SIGNOFF PASS ec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.5 has the RTL of releases 1.2 to 1.4 and is placed anew:

- During global placement the mouth of each SRAM pair channel carries a placement blockage at 50% density, which the placement script removes before legalization. The hottest standard-cell tile lies 8.7 um from the sensor keep-out (release 1.4: 22.8 um, against the project's 20 um).
- Setup is met by 7.6 ps (6.3 ps) and hold by 4.1 ps at FF (5.5 ps). Hold buffers are 2,788 (2,999), and the fill is 59.00% (59.12%).
- The ``clk`` registers spread over 55.7 ps at SS (54.7 ps), and the latest arrives at 314.9 ps (320.9 ps).

The pins, the supply straps, the outline and the sensor keep-out are where release 1.4 had them.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, synthesized and routed
     - 84,627 and 89,632, with 8 SRAMs
   * - setup worst slack at SS, hold worst slack
     - +7.6 ps at SS; +30.1 ps at SS, +4.1 ps at FF
   * - ``clk`` mean arrival at the registers, SS, TT and FF
     - 260.8 ps, 206.7 ps and 179.6 ps
   * - ``clk`` skew and insertion at SS (the plan's budgets: 60 ps, 350 ps)
     - 55.7 ps and 314.9 ps
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 0.25% and 0.25%
   * - power at TT on the workload (estimate)
     - 79.6 mW
   * - hottest standard-cell tile from the sensor keep-out
     - 8.7 um (the project's limit: 20 um)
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
- The views check compares the models' late clock-to-output with sign-off's (within 0.7 ps on ``par_tvalid`` and ``ring_out_valid``). The early side was not compared.
- Margins are small: hold +4.1 ps at FF on a scan hop in accumulator entry 3, setup +7.6 ps, clock-pin slew 7.1 ps under its limit. The integration notes list these under Known weaknesses with what a chip flow should allow for.
