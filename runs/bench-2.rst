bench-2: bench extended for the mutant survivors, coverage in CI
================================================================

``make check`` (``signoff run signoff/ec_engine.toml --only lock,design,bench,mutants,coverage``) on the RTL of commit 29a7753 with the extended bench:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 151 s
    figures: bench_stripe_cycles=1005.3 bench_parity_latency_cycles=7

Coverage is 99.7% of lines and 99.1% of branches with no exclusion. The lines not reached cannot be reached by design: a register read through a pending load in ``regs`` (the bridge never issues requests on consecutive cycles), and in ``ring_node`` an acknowledge still high in the setup state and the default of the state decode.

The new run ``profiles`` checks the row 0 guard prediction on every profile and column, with row 0 of ones below k and one column changed, and stripes without parity on both contexts. The back-pressure runs now check that the host stops at exactly 128 x (k0 + k1) beats while both contexts are held. The core reset run checks the profiles' written flags across resets on every word position, and a reset with ``test_mode`` high. The ring access run checks STATUS, illegal commits, unmapped addresses one bit from a register, and ordered responses on a stalled ring. Every run checks that no host beat is taken beyond the descriptors accepted. Each new check was seen to fail on a mutant or a scratch copy of the RTL with a planted fault.

Mutants: 29 of 30 in the main draw and 18 of 20 in the control draw (before: 26 and 14). The survivors:

- ``scheduler``, one bit of the age-ordered entry index (survivor 8), and the next-bank hint (survivor 96). Both change only the order of reads. With each mutant in, every k from 4 to 8 and m from 1 to 4 stayed inside 1,100 x k / 8 cycles a stripe, so no check from the specification can see them. They are listed as test weaknesses.
- ``bridge_core``, the synchronized request match (survivor 107). The same access repeats while the request is held, and every repeat lands before the response leaves, with the same effect as one access. Also a listed weakness.

The bench's parity latency subtracts a front depth of five edges from the last host handshake to the slot's last SRAM read. That depth was measured once with a probe in a scratch copy of the bench (bench-1) and is not measured by the bench itself, so an RTL change in the front of the pipeline could move the true figure without the bench seeing it. The scheduler and descriptor queue changes of place-2 to place-5 did not change the depth of the host path, but this was reasoned, not measured.

The rate at k = 4 runs at 535 cycles a stripe against 550, a margin of 2.7%.
