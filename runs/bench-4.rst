bench-4: steady-state rate, accumulator slots and a ring request held across a core reset
=========================================================================================

The ``workload``, ``rates`` and ``core_reset`` runs were built with Verilator (zero start state, no read probe) at commit b7276ea on three copies of the RTL: as committed (``ACC_SLOTS`` = 5), the same with ``ACC_SLOTS`` = 4, and the same with release 1.1's ``ring_node`` (commit c104149). The other runs and the random-start builds were not run on the copies.

Rate
----

The bench used to take the mean interval between last parity beats from stripe 1 to the last stripe, over six stripes (eight in the workload). The stripe buffer holds two stripes, so the host ran ahead at the start and the last stripe was encoded with no ingest beside it. The workload gave 1005.3 cycles a stripe at k = 8, below the 1,024 cycles that the host port needs for one stripe, so the figure was mostly that start and end effect.

Each rate case now sends a period of one to ten stripes back to back until it has 26 to 30 stripes. The rate is the mean interval over the second half of the stripes, leaving out the last, and its limit is the mean of 1,100 x k / 8 over the same stripes. Every case is at m = 4.

.. list-table::
   :header-rows: 1

   * - case
     - stripes measured
     - ``ACC_SLOTS`` = 5
     - ``ACC_SLOTS`` = 4
     - limit
   * - ``workload``, k = 8 (``stripe_cycles``)
     - 14 to 25 of 27
     - 1024.0
     - 1024.0
     - 1,100
   * - ``rate_k4``
     - 14 to 25 of 27
     - 516.5
     - 516.5
     - 550
   * - ``rate_k5``
     - 14 to 25 of 27
     - 640.0
     - 669.0
     - 687.5
   * - ``rate_k6``
     - 14 to 25 of 27
     - 768.0
     - 797.0
     - 825
   * - ``rate_k7``
     - 14 to 25 of 27
     - 896.0
     - 925.0
     - 962.5
   * - ``rate_k4_k7``, k = 4 and 7 alternating
     - 13 to 24 of 26
     - 709.17
     - 762.5, fails
     - 756.25
   * - ``rate_k4_k6``, k = 4 and 6 alternating
     - 13 to 24 of 26
     - 658.5
     - 692.5, fails
     - 687.5
   * - ``rate_k4_k5``, k = 4 and 5 alternating
     - 13 to 24 of 26
     - 600.5
     - 614.5
     - 618.75
   * - ``mixed``, k = 4, 5, 7 and 8
     - 19 to 28 of 30
     - 768.0
     - 809.7
     - 825

The rates run at four slots ends with::

    BENCH FAIL: rate_k4_k7: 762.50 cycles a stripe, over the limit of 756.25
    BENCH FAIL: rate_k4_k6: 692.50 cycles a stripe, over the limit of 687.50
    BENCH FAIL: 2 errors

Four slots leave the window bound of the plan at exactly 128 slots a stripe for every sequence of k from 4 to 8 (plan, Throughput), and the scheduler's losses at the changes between a k = 4 and a k = 6 or 7 stripe exceed the 7% in the limit. ``ACC_SLOTS`` is now 5, the smallest value with slots to spare for every sequence. At five slots the cases of one k from 5 to 8 run at the host's pace of 128k cycles a stripe (k = 4 at 516.5 against 512), and the alternations run 18 to 47 cycles a stripe under their limits.

Before the bench was changed, a scratch copy of the old bench with the same measure ran 30 sequences at 4, 5 and 6 slots (each k alone, every alternating pair, eight sequences of period three and six random ones) and then 150 random sequences of four random profiles with m from 1 to 4 at 4 and 5 slots. At five slots the smallest margin was 18.2 cycles a stripe (k = 4 and 5 alternating). The scratch bench and its generator are not in the tree, so that sweep cannot be repeated from it.

Ring request held across a core reset
-------------------------------------

With ``ring_out_ready`` low, the node holds an ID response in its output register, a request for the next node at the head of its buffer, and a request for itself behind that. A core reset of 4, 12 or 20 ``clk`` edges then starts 1 to 6 ring cycles later, and ``ring_out_ready`` rises 20 to 60 ring cycles after the release. The held request is a read of ``PROFILE_COMMIT[1]`` or a write of a profile word, 36 cases in all. Each must be answered RESET, and a write must leave the word and its written flag as they were.

With release 1.1's ring node every case fails. A read is answered OK with data zero, and a write is done after the reset and answered OK::

    BENCH FAIL: read held over a core reset of 4 clk edges 1 ring cycles on, ready 37 cycles after: flit 2 is 803e011f00000000, expected 833e011f00000000
    BENCH FAIL: write held over a core reset of 4 clk edges 1 ring cycles on, ready 57 cycles after, flags after: read 11f gave status 0 data 00000008, expected OK 00000000

The node sampled the synchronized core reset level only when the request reached the head of its buffer, and a short reset had come and gone by then. It now remembers a reset seen while its request is pending, until the response leaves, and the ``core_reset`` run passes with all 36 cases.

Sign-off's function checks
--------------------------

``make check`` (``signoff run --only lock,design,bench,mutants,coverage``) on the same RTL and bench passed: bench 16 of 16, coverage 99.7% of lines and 99.1% of branches, mutants 30 of 30 in the main draw and 19 of 20 in the control draw. The survivor is the next-bank hint of the ingest (survivor 96), which changes only the order of reads. It survives the steady-state rate cases as well, since the alternations keep within their limits with it, and it stays a listed test weakness.
