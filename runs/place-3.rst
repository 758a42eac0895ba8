place-3 and place-4: scan flops in, scheduler issue path
========================================================

Both runs are ``make place THREADS=6`` with the flow SDC (scan controls free), scan flops swapped before global placement and the eight chains stitched after it.

place-3 (commit 1909c3c, RTL of 7716532) ended at a setup WNS of -94.4 ps and a TNS of -8,268 ps at SS. The scan flops cost about 18 ps on every path, as the kit notes predict, but the worst endpoints were all on the scheduler's issue path:

::

    Startpoint: u_ingest.wr_bank[0]$_DFFE_PP_
    Endpoint: u_stripe_buffer.bank_addr[0][0]$_DFFE_PP_
            -94.4   slack (VIOLATED)

The path ran from the ingest write bank through the blocked mask, the age-ordered need masks, the key compare, the first pick, the second pick (which waited for the first), the lane encode, the entry and slot lookup, and the stripe buffer's address select into the SRAM input flops.

Commit 29a7753 takes the lane encode and the lookups off the path. Each bank's entry and address follow from its age, which is known before the compare, so the scheduler hands the stripe buffer a bank mask and eight addresses. The second pick is the bank that exactly one other bank beats, which no longer waits for the first pick. The masks clear by bank in the same way. The bench passed with unchanged figures.

place-4 (commit 29a7753) had one failing endpoint:

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - setup WNS at SS
     - -94.4 ps
     - -43.9 ps
   * - setup TNS at SS
     - -8,268 ps
     - -43.9 ps
   * - failing endpoints
     - many
     - 1
   * - placed area
     - 22,041 um2 (56%)
     - 21,936 um2 (56%)
   * - scan chains
     - 7 x 1,235-1,236 core flops, 294 ring flops
     - same

The one endpoint was ``host_tvalid`` to ``u_host_rx.host_tready``, through the ingest's port count and its compare against the stripe's beat total. Commit after it works out the permit for both outcomes of the host transfer, so that the transfer only selects.
