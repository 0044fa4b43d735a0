r24: release run of release 1.1
===============================

A clean clone of commit 5b62468, with ``build`` a link to an empty folder
under ``/var/cache``, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 75 minutes 25 seconds on 8 layout threads, and ``make`` exited 0. The
run rebuilt all three builds from synthesis, wrote the hand-off views of all
three, and ran the three sign-offs under the release bars, the project's
routed checks of each build, the bad inputs of the routed checks and the
grade's unit proofs with their bad cases. ``runs/signoff.csv`` did not move;
the clone's working tree was clean afterwards.

A first attempt from a clone under ``/var/cache`` was stopped after the base
revision's sign-off: with no lock folder beside the clone, sign-off's lock
check was not applicable (``29 passed``). The run above used a clone beside
the lock, as runs r15 and r17 did.

Verdicts
--------

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 236 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wren_dce_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 232 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_83mhz: 31 passed; not applicable: rebuilt, levels, faults

The grade counts 31 checks against run r21's 30, because r21 wrote its
figures with ``--record``, which leaves the record check not applicable; here
the record check compared them and passed.

Figures
-------

Every figure equals that of the run the README cites (base and ECO: r15 and
r17; grade: r21). The routed DEFs are byte for byte those of release 1.0 and
run r21 (base 8cf55710, grade 5503054d), and the ECO revision's is that of
its rebuild of this session (2d8d6352).

===================================  ============  ============  ============
figure                               base          ECO           grade
===================================  ============  ============  ============
``clk`` setup at ss, func            +0.593 ns     +0.565 ns     +0.377 ns
hold at ff                           +0.102 ns     +0.102 ns     +0.106 ns
setup at ss, shift                   +2.253 ns     +2.253 ns     +1.104 ns
cells after synthesis                40,867        40,599        42,281
registers                            3,711         3,711         3,953
power, workload run at tt            96.63 mW      97.03 mW      115.05 mW
outage recovery                      2,436         2,572         2,472
                                     symbols       symbols       symbols
utilization                          46.5%         46.6%         47.7%
ECO disturbance                      -             38 (30 + 8)   -
===================================  ============  ============  ============

The project's checks in the same run::

    base   clocks clk ss_100C_1v60: 3627 registers, insertion 3.844 ns, skew 0.319 ns against 4.400 and 1.333: PASS
    base   check power_sources: PASS VDD 56 points
    base   704 passed, 0 failed; 16912 passed, 0 failed; 2497 passed, 0 failed
    base   Verdict: EQUIVALENT (exit 0)           (routed netlist against the RTL)
    ECO    2497 passed, 0 failed; Verdict: EQUIVALENT (exit 0)
    grade  clocks clk ss_100C_1v60: 3869 registers, insertion 3.468 ns, skew 0.294 ns against 3.960 and 1.200: PASS
    grade  check scan_chains: PASS lengths 553 553 553 553 553 552 552 84, 3953 scan flops
    grade  704 passed, 0 failed; 16956 passed, 0 failed; 2527 passed, 0 failed
    grade  Verdict: EQUIVALENT (exit 0)           (routed netlist against the grade RTL)
    proof sequencer: PASS; proof regs: PASS; proof loop_filter: PASS (induction at depth 8)
    proof slot_phase: PASS (base against grade from reset, reset free after 1 cycle, 136 s)
    check-clocks failed on the bad case, as it must
    report-sram-capture failed on the bad case, as it must
    eco-scan-sim failed on a wrong chain length, as it must
    eco-equivalence found the base netlist unequal to the ECO RTL, as it must
    eco_cones.py stopped on false cuts, as it must
    proof sequencer failed on its bad case, as it must  (and regs, loop_filter, slot_phase)

The same commit's code passed ``make ci`` in a clean clone with an empty
HOME and no lock folder beside it (commit 4010cd3, whose code differs from
5b62468 only in the tools notes): 14 passed, 0 failed, 626 s.

Not run in this record: the bench run lists (``make bench-all``,
``make regcheck-all``), the ECO mutants and the listed miss. They ran last in
run r17 (base and ECO) and run r19 (grade); sign-off's bench, coverage and
mutant checks ran in all three sign-offs above.
