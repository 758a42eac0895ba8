route-9: the whole flow from a clean checkout
=============================================

``make signoff THREADS=14`` in a fresh clone of commit 3f0639c, with ``build/`` linked to an empty folder. Commit 3f0639c merges the copies of the ECO procedures: both ECO rounds share one extraction script and one routing script (``ECO_STAGE`` names the round), ``flow/eco.tcl`` takes its procedures from ``flow/eco_common.tcl``, and the global-route stage and both rounds source one file of session settings (``flow/routed_session.tcl``). No step of the flow changed. Route-8 had built the same steps in a build folder reused across three commits; this run builds them in one ``make`` from an empty folder.

Every stage ran in order (synthesis 1 minute, placement 11, tree 4, global routing 36, detailed routing 45.6, first ECO round 4 and its routing 28.6, timing round 3 and its routing 26.9, final views and GDS 6; about 2 h 50 min to the GDS). Each routing step left 0 violations.

Same layout as route-8
----------------------

The final netlist (``6_final.v``) and ``6_final.def`` are byte for byte those of route-8, and so are the stage reports of placement, tree, global routing, the first ECO round and the final report. With the thread count pinned, the flow repeats exactly. Route-8's figures are therefore those of a clean build of the flow.

Sign-off
--------

::

    SIGNOFF PASS ec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged. Setup is met by 16.2 ps at SS and hold by 4.8 ps at FF (function mode; shift and capture +261.9 ps and +22.8 ps at SS). Slew, clock-pin slew at TT, gate-level runs (24 of 24), equivalence, DRC on 85 of 425 windows, LVS and routing pass. Static drop is 2.28 mV (0.33%) at 77.9 mW, an estimate because each SRAM is taken as 3 mW. The run took 25 minutes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout (keep-out, layers, utilization, SLVT share, hold buffers)
     - pass: keep-out clear, signal routing up to M7, 57.14% of the core, SLVT 3.61%, hold buffers 4.16% (none on SRAM inputs)
   * - clock skew at SS
     - fail: 67.0 ps against 60 ps, registers at 244.2 to 311.3 ps
   * - clock insertion at SS
     - pass: 311.3 ps against 350 ps
   * - floorplan and scan
     - pass: outline, sizing 52.94%, keep-out, pins, SRAM order and orientation, 8 chains of 1,235 to 1,236 flops and 294 ring flops
   * - four-state run on the final netlist
     - pass: 2,235 samples, 0 unknown
   * - scan shift simulation on the final netlist
     - pass
   * - hot spot (final layout)
     - fail: hottest tile 3,631.5 mW/mm2 in the write-data repeaters between banks 4 and 5, 93.7 um from the keep-out; the lane 1 tile beside the keep-out is second at 91% (as in route-8)
   * - hand-off views (``make views``, then ``make check-views``)
     - pass: Liberty clock-to-output within 1.9 ps of sign-off at SS, TT and FF

The design is signed off by the sign-off command, from a clean checkout, and is not signed off by the project's own measure: the clock skew budget and the hot spot at the keep-out stay open (see ``signoff/pending``).
