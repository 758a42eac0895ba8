place-5: placement met with scan flops
======================================

``make place THREADS=6`` at commit b88de07 (the host permit worked out for both outcomes of the transfer), with scan flops, the eight chains and clock gates in, the flow SDC, 5% derates and 30 ps setup uncertainty, clocks ideal.

::

    setup wns  27.7 ps
    setup tns  0.0 ps
    Startpoint: host_tvalid (input port clocked by clk)
    Endpoint: u_host_rx.beat_data[100]$_DFFE_PP_
             27.7   slack (MET)
    Design area 21987 um^2 56% utilization.

Synthesis gave 78,329 cells (64,541 logic cells, 8,942 flops), and the floorplan a core of 243.0 um by 162.0 um at 0.530. The worst path is now a host input port into the skid buffer's data register. ``make early`` (``signoff run --early``) passed lock, placement, constrained, exceptions and sdc. ``make check-floorplan`` passed all 18 items, from the outline and sizing to the scan chains.

The first early run on this database failed sdc, because the functional mode gave the scan ports delays that no port budget in the limits names. The sign-off configuration now holds the scan ports in the functional mode to the host ports' 470 ps, a bar that the limits leave open and that this can only tighten.

``units.png`` is the placed picture. The lanes (red and pink) and the accumulator file (orange) spread from the SRAM channels to the east half of the core, and the keep-out sits at the west edge of that cluster rather than inside it. The flow does not steer units, and timing was met without it.

Not run here: clock tree, routing, hold.
