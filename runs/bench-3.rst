bench-3: parity latency run against added pipeline stages
=========================================================

The latency run was built with the read probe (zero start state, Verilator) on the RTL of commit a135ab6 and on three scratch copies of it, each with one planted change. Each copy also ran ``workload``. Only these two runs were made, and the random-start builds were not run on the copies.

.. list-table::
   :header-rows: 1

   * - RTL
     - change
     - SRAM read after the handshake (edges)
     - ``parity_latency_cycles``
     - ``latency``
     - ``workload``
   * - as committed
     - none
     - 5
     - 7
     - pass
     - pass
   * - copy A
     - one register stage in ``gf_lane`` between the SRAM read data and the lane input register, with its valid, tag and coefficients
     - 5
     - 8
     - pass
     - pass
   * - copy B
     - two such stages
     - 5
     - 9
     - fail
     - pass
   * - copy C
     - one register stage at the output of ``host_rx``, with its valid
     - 6
     - 7
     - fail
     - pass

The failing runs printed::

    BENCH FAIL: latency: 9 cycles from the SRAM read to the par_ output register, limit 8 (t=2101.337 ns)
    BENCH FAIL: latency: SRAM read 6 edges after the host handshake, the port figure assumes 5 (t=2101.337 ns)

A stage ahead of the SRAM read is caught by the front-depth check, and the figure itself does not move. A stage behind the read moves the figure, which the run measures correctly. One such stage leaves the block at 8 cycles, which the interface specification still allows, so the run passes it. Copy A is listed as a change that the bench sees only in the printed figure, not as a failure.
