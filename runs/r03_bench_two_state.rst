r03: the bench on RTL in the two-state simulator
================================================

The first sign-off bench run (``--only lock,design,bench``) failed seven of
eight runs, while the same RTL matched the model in the four-state simulator.

::

    fail run/test=workload: BENCH FAIL, after: MISMATCH cycle 148: sym_i dut 36c model 36d
    fail run/test=resets: BENCH FAIL, after: MISMATCH pclk cycle 15: pready dut 1 model 0

Cause of the data mismatch. The broadcast error differed from the first update
on (design 4, -6 against model 10, -21), because the design's dispersion term
used ``R`` of QPSK: ``CTRL.qam`` read 0, not its reset value 3. The bench held
``rst_n`` low from time zero. A two-state simulator starts every register at 0,
so the reset synchronizer's output was low from the start and never fell, and
registers behind a clock gate whose enable was low in reset never saw their
asynchronous reset act. Silicon and the four-state simulator reset them by
level. Fix: the bench starts with both resets released for four ``pclk``
cycles and then asserts them, so every simulator sees the edge.

Cause of the APB mismatch. A transfer whose setup cycle fell while the bridge
was still in its own reset was never answered by the model, which started
transfers only from a setup cycle; the RTL took it in its first cycle with
``psel`` out of reset. The interface notes now state the RTL's rule, and the
model follows it. A transfer in the two ``pclk`` cycles after ``rst_n`` rises
is refused with ``pslverr`` while the bridge's copy of ``rst_n`` is still
asserted; the bench now expects that refusal.

After the fixes all eight runs pass:

::

    PASS  bench        12 of 12 items passed, 22 s
    figures: bench_cycles_per_symbol=6 bench_latency_cycles=12 bench_recovery_symbols=2443

The register comparison test (recovery run, seed 2) gave ``16807 passed, 0
failed`` in the two-state simulator.
