r17: release run of the release commit's code
=============================================

Commits 7efdd85 and 1662b23 moved the simulator's note pattern from the
Makefile into the make include, which changed a synthesis and layout input
(``tools/tools.mk``) after run r15. A clean clone of commit 1662b23, whose
design, flow, bench, constraints and sign-off configuration are those of
release 1.0, therefore ran again::

    make signoff SIGNOFF_FLAGS=--release

It took 63 minutes on 8 threads and ``make`` reported no error.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 237 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wren_dce_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure printed by both runs equals that of run r15 (setup +0.59348 and
+0.56542 ns, hold +0.10233 ns, 40,867 and 40,599 cells, 96.63 and 97.035 mW,
recovery 2,436 and 2,572 symbols, eco_disturbance 38). The project's routed
checks, the ECO checks, the ECO equivalence proof and the five bad-input cases
(each "as it must") gave the same results as in run r15.

On the same commit, in the working checkout:

* a clean clone passed ``make ci``: 11 passed, 0 failed, 5 minutes;
* ``make bench-all``: 10 of 10 runs pass;
* ``make eco-mutants``: 8 of 8 mutants of the change caught;
* ``make eco-carrier-64qam`` fails as listed (``FREQ never read -8388608 with
  the offset beyond the limit``).
