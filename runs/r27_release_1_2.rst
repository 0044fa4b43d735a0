r27: release run of release 1.2
===============================

A fresh clone of commit eed34ed, beside the lock folder as in runs r15, r17
and r24, with ``build`` a link to an empty folder under ``/var/cache``, ran::

    make signoff SIGNOFF_FLAGS=--release

It took 7,775 s (2 h 9 min 35 s) on 8 layout threads, and ``make`` exited 0.
The run rebuilt all five builds from synthesis, wrote the hand-off views of
each, and ran the five sign-offs under the release bars with the project's
checks of each build, the bad inputs of the routed checks, the grade's unit
proofs with their bad cases, and the bad inputs of the spare report and the
mask list. ``runs/signoff.csv`` did not move; the clone's working tree was
clean afterwards.

Flags and verdicts
------------------

``SPARES_FLAGS`` and ``ECO_METAL_FLAGS`` were left unset, so they took
``SIGNOFF_FLAGS``: every build ran with ``--release``. No build has a
``signoff/pending`` row, so no build needed to run without it.

======================  ==========================  ===========  ===========================================
build                   configuration               flags        verdict
======================  ==========================  ===========  ===========================================
base                    ``wren_dce``                --release    SIGNOFF PASS, 30 passed; n/a frozen,
                                                                 rebuilt, levels, faults
ECO                     ``wren_dce_eco``            --release    SIGNOFF PASS, 31 passed; n/a rebuilt,
                                                                 levels, faults
speed grade             ``wren_dce_83mhz``          --release    SIGNOFF PASS, 31 passed; n/a rebuilt,
                                                                 levels, faults
spare base              ``wren_dce_spares``         --release    SIGNOFF PASS, 31 passed; n/a rebuilt,
                                                                 levels, faults
metal-only ECO          ``wren_dce_eco_metal``      --release    SIGNOFF PASS, 31 passed; n/a rebuilt,
                                                                 levels, faults
======================  ==========================  ===========  ===========================================

Each ``report.json`` reads ``"release": true`` and an empty ``not_run``.
The spare base and the metal-only ECO count 31 checks against run r26's 30,
because r26 wrote their figures with ``--record``; here the record check
compared them and passed (21 of 21 items each). Excerpt of the log::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 173 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wren_dce_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 197 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_83mhz: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 292 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 234 s
    PASS  goals        11 of 11 items passed, 0 s
            note: nets_rerouted = 88, with no bound
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_eco_metal: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Every figure equals that of the run the README cites (base and ECO: r15 and
r17; grade: r21; spare base and metal-only ECO: r26). The routed DEFs are byte
for byte those of the earlier runs: base 8cf55710 (release 1.0), ECO 2d8d6352
(run r24), grade 5503054d (run r21), spare base ecc20eac and metal-only ECO
4e2c5fa2 (run r26), by sha256.

===============================  ==========  ==========  ==========  ==========  ==========
figure                           base        ECO         grade       spare base  metal ECO
===============================  ==========  ==========  ==========  ==========  ==========
``clk`` setup at ss, func        +0.593 ns   +0.565 ns   +0.377 ns   +0.431 ns   +0.081 ns
hold at ff                       +0.102 ns   +0.102 ns   +0.106 ns   +0.118 ns   +0.118 ns
setup at ss, shift               +2.253 ns   +2.253 ns   +1.104 ns   +2.168 ns   +2.168 ns
power, workload run at tt        96.63 mW    97.03 mW    115.05 mW   96.83 mW    97.21 mW
IR drop                          0.49%       0.49%       0.54%       0.47%       0.47%
placed cells                     50,855      50,885      60,350      52,080      52,080
utilization                      46.5%       46.6%       47.7%       46.5%       46.5%
outage recovery (symbols)        2,436       2,572       2,472       2,436       2,572
ECO figures                      -           30 added,   -           -           0 added,
                                             8 moved,                            0 moved,
                                             18 resized                          0 resized,
                                                                                 88 rerouted
===============================  ==========  ==========  ==========  ==========  ==========

The project's checks in the same run::

    base   clocks clk ss_100C_1v60: 3627 registers, insertion 3.844 ns, skew 0.319 ns against 4.400 and 1.333: PASS
    base   check power_sources: PASS VDD 56 points; PASS VSS 56 points
    base   capture ss, tt, ff: worst slack 0.670, 0.330, 0.199 ns: PASS
    base   704 passed, 0 failed; 16912 passed, 0 failed; 2497 passed, 0 failed
    base   Verdict: EQUIVALENT (exit 0)           (routed netlist against the RTL)
    ECO    2497 passed, 0 failed; Verdict: EQUIVALENT (exit 0)
    grade  clocks clk ss_100C_1v60: 3869 registers, insertion 3.468 ns, skew 0.294 ns against 3.960 and 1.200: PASS
    grade  check scan_chains: PASS lengths 553 553 553 553 553 552 552 84, 3953 scan flops
    grade  704 passed, 0 failed; 16956 passed, 0 failed; 2527 passed, 0 failed
    grade  Verdict: EQUIVALENT (exit 0)           (routed netlist against the grade RTL)
    proof sequencer, regs, loop_filter (induction at depth 8), slot_phase: PASS
    spare  clocks clk ss_100C_1v60: 3667 registers, insertion 3.827 ns, skew 0.258 ns against 4.400 and 1.333: PASS
    spare  check scan_chains: PASS lengths 524 524 524 524 524 524 523 84, 3751 scan flops
    spare  capture ss, tt, ff: worst slack 0.718, 0.360, 0.218 ns: PASS
    spare  spares: PASS (380 spares free, 796 data inputs on tie nets alone, 40 flops on ungated leaves, scan_en, core reset, chains)
    spare  2497 passed, 0 failed; Verdict: EQUIVALENT (exit 0)   (routed netlist against the base RTL)
    metal  2497 passed, 0 failed; Verdict: EQUIVALENT (exit 0)   (routed netlist against the ECO RTL)
    metal  spares: PASS (380 spares, 31 of them used)
    metal  mask list: PASS (7 layers differ, all allowed)   68/20 68/44 69/20 69/44 70/20 70/44 71/20
    check-clocks failed on the bad case, as it must
    report-sram-capture failed on the bad case, as it must
    eco-scan-sim failed on a wrong chain length, as it must
    eco-equivalence found the base netlist unequal to the ECO RTL, as it must
    eco_cones.py stopped on false cuts, as it must
    proof sequencer failed on its bad case, as it must  (and regs, loop_filter, slot_phase)
    report-spares failed on the bad case, as it must
    mask list: FAIL (2 layers not allowed: 65/20 67/20)
    mask-list failed on the bad copy, as it must

The mask list of this run gives the same layers and areas as run r26: met1
394.95 um2 of XOR, via 18.92, met2 785.85, via2 17.76, met3 941.94, via3
2.68 (67 cuts of 0.04 um2) and met4 403.26; li1, mcon and every base layer
are the same.

Sign-off's rtl check left 1,216 (base), 1,212 (ECO), 1,265 of 12,123 (grade),
1,224 (spare base) and 1,219 (metal-only ECO) of 11,397 compare points on
random cycles; the project's own equivalence proofs of the routed netlists,
listed above, are complete.

Not run in this record: ``make ci`` (run on commit eed34ed in a clean clone
with an empty HOME in the session before: 15 passed, 13 minutes), the bench
run lists (``make bench-all``, ``make regcheck-all``), the ECO mutants and
the listed misses (``make eco-carrier-64qam``, ``make eco-metal-carrier-64qam``;
last run in run r26, failing as they must stay listed). Sign-off's bench,
coverage and mutant checks ran in all five sign-offs above.
