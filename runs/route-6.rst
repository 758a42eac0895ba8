route-6: clock repair by sizing in the ECO, two tree trials withdrawn
=====================================================================

``make place THREADS=8``, ``make grt THREADS=8`` and ``make signoff THREADS=14`` in a checkout with a build folder that was empty at the start, at commit ec440f7 from the tree onwards (the scripts up to placement are those of commit d935bc3, unchanged since). Synthesis, floorplan and placement are those of route-5 (same scripts, same thread count), and the placed design is the same (+11.7 ps at SS with ideal clocks).

The only change against route-5 is in the ECO stage: a clock pin over 50 ps of slew at SS gets its leaf driver's next drive strength (the tree's leaves are BUFx16f, whose next size is BUFx24) instead of a buffer on a new net. Route-5's hold miss sat behind such a buffer, which the ECO's hold repair had timed without wire. Two changes to the tree and the global-route stage were tried first on the same placement and withdrawn; they are described below.

Tree trial on this placement: leaves split at the SRAM row
----------------------------------------------------------

Before the run, the tree step was tried with one more step after the builder: every leaf net whose sinks lay in more than one zone of the SRAM row (a channel between two SRAMs, or the band north of the row) kept the zone with the most sinks, and each other zone got a copy of the leaf buffer beside its sinks, driven from the same net. The trial split 31 leaf nets with 38 copies. After the tree, latency at SS was 256.1 to 310.1 ps (route-5: 257.1 to 310.4 ps).

The stage's hold repair after global route stalled: the worst endpoint stayed at -63.4 ps and the total at -530 ps while the inserted buffers passed 1,280, and the stage was stopped. A session of its own then routed the trial's tree globally and timed it on the global routes without repair:

- Hold at FF was -86.5 ps at ``g_lane[0].u_gf_lane.multiple[1][48]/SI``. Its launch flop hung on a copy with 4 sinks beside the level-4 buffer (164 ps at FF), its capture flop on ``clknet_leaf_159``, 140 ps later. That leaf still spanned bank 4 (x = 122.9 to 158.6 um), because it also drove a dummy load of the builder (``clkload17``), which the split did not count as a leaf's load.
- The latest clock pins at SS (320 to 391 ps, about 300 registers) were all lane 0 flops in the 20.4 um gap between banks 3 and 4, and lane 1 input flops. Their leaves lie inside the gap, up to 60 um south of their level-4 buffers (``clkbuf_4_8`` at (152, 68) um, ``clkbuf_4_2`` at (89, 76) um). On the global routes the wire from ``clkbuf_4_8`` to one such leaf took 68 ps and reached it with 204 ps of slew, and the leaf's own wire 50 ps more, on M2 and M3 (the router takes leaf clock nets as signals).

So the late tail comes from the depth of the channel rather than from leaves across an SRAM alone, and a split at the leaves moves part of the long wire to the level above while giving the copies early clocks. The split was withdrawn, and this run keeps route-5's tree. The next step for the tree is a trunk of its own down each channel, with the level above the leaves placed inside it.

Trial: clock pin slew repaired at global route
----------------------------------------------

With route-5's tree, the global-route stage was given a step after its first global route and its design repair: the clock pins over 50 ps of slew at SS of each leaf net got one SLVT BUFx4 halfway between the leaf driver and their centre, kept off the SRAMs, so that the new nets would be routed and timed before the stage's hold repair. It buffered 18 leaf nets (7 to 25 pins each, among them ``clknet_leaf_156``, ``_159``, ``_163`` and ``_165`` in the gap between banks 3 and 4). The hold repair that followed stalled as in the tree trial: the worst endpoint stayed at -55.7 ps (``g_lane[0].u_gf_lane.prod[394]/SI``) and the total at -918.9 ps while the inserted buffers passed 640, and the stage was stopped after 510 iterations. The buffers delay the latest clock pins further, which widens the skew that the hold repair must bridge with data delay. Two earlier attempts at this step stopped OpenROAD: ``insert_buffer`` with a location crashed in the detailed placer's macro test (signal 8 in ``dpl::Opendp::pointOffMacro``), and buffers made by odb during incremental routing left the parasitics inconsistent for ``repair_design`` (EST-0104). The step was withdrawn, and this run keeps route-5's global-route stage.

Result at the end of the session
--------------------------------

Global route gave the same figures as route-5's, since nothing before the ECO changed: setup +4.4 ps at SS, hold +10.4 ps at FF, 6,314 hold buffers (4.10% of the standard-cell area), SLVT 3.6% of 85,767 cells, and ``clk`` latency 262.8 to 432.3 ps at SS (spread 169.5 ps). Detailed routing was in its first passes when the session ended, so the ECO change, the final layout and the sign-off run of this configuration are not measured. The hot-spot map of the placement (``make hotspot-place``, the same placement as route-5's) is ``route-6/power_map_placed.png``: its hottest tile (2,618 mW/mm2) is in the ``host_rx`` input stage at the west pins, 38.6 um from the keep-out, the next three are the write-data repeaters in the bank 4/5 channel and lane 0 in the bank 3/4 gap, and the lane 1 tile beside the keep-out reaches 91% of the hottest.

Detailed routing was started again from the kept global-route database and was stopped once more after 40 minutes, in its first pass at 80% with 12,244 violations, to leave the memory to release-1 (below the limit of the machine, two detailed routes do not fit side by side). Release-1 builds the same scripts from a clean checkout, so its record carries the ECO change's first measurement.
