r34: release run of release 1.3
===============================

A fresh clone of commit 6e252b9, beside the lock folder as in runs r15, r17,
r24 and r27, with ``build`` a link to an empty folder under ``/var/cache``,
ran::

    make signoff SIGNOFF_FLAGS=--release

It took 9,796 s (2 h 43 min 16 s) on 8 layout threads, and ``make`` exited 0.
The run rebuilt all six builds from synthesis, wrote the hand-off views of
each, and ran the six sign-offs under the release bars with the project's
checks of each build: the bad inputs of the routed checks and of the power
split, the grade's and the low-power revision's unit proofs with their bad
cases, and the bad inputs of the spare report and the mask list. The code was
frozen at 6e252b9 for the run; the commits after it change only this record,
the run index, the README and the release note. ``runs/signoff.csv`` did not
move, and the clone's working tree was clean afterwards.

Flags and verdicts
------------------

``SPARES_FLAGS``, ``ECO_METAL_FLAGS`` and ``LP_FLAGS`` were left unset, so
they took ``SIGNOFF_FLAGS``: every build ran with ``--release``. No build has a
``signoff/pending`` row, so no build needed to run without it. The low-power
revision met its power goal in run r33, so it runs under the release bars
here, as the other five do.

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
low-power revision      ``wren_dce_lp``             --release    SIGNOFF PASS, 31 passed; n/a rebuilt,
                                                                 levels, faults
======================  ==========================  ===========  ===========================================

Each ``report.json`` reads ``"release": true`` and an empty ``not_run``. The
low-power revision counts 31 checks against run r33's 30, because r33 wrote
its figures with ``--record``; here the record check compared them and passed
(21 of 21 items). Excerpt of the log::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 189 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wren_dce_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 322 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_83mhz: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 209 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 260 s
    PASS  goals        11 of 11 items passed, 0 s
            note: nets_rerouted = 88, with no bound
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_eco_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 195 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_lp: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Every figure equals that of the run the README cites (base and ECO: r15 and
r17; grade: r21; spare base and metal-only ECO: r26; low-power revision:
r33). The routed DEFs are byte for byte those of the earlier runs, by sha256:
base 8cf55710 (release 1.0), ECO 2d8d6352 (run r24), grade 5503054d (run
r21), spare base ecc20eac and metal-only ECO 4e2c5fa2 (run r26), low-power
revision 6a10a8fc (run r33).

===============================  =========  =========  =========  ==========  =========  =========
figure                           base       ECO        grade      spare base  metal ECO  low-power
===============================  =========  =========  =========  ==========  =========  =========
``clk`` setup at ss, func        +0.593 ns  +0.565 ns  +0.377 ns  +0.431 ns   +0.081 ns  +0.220 ns
hold at ff                       +0.102 ns  +0.102 ns  +0.106 ns  +0.118 ns   +0.118 ns  +0.079 ns
setup at ss, shift               +2.253 ns  +2.253 ns  +1.104 ns  +2.168 ns   +2.168 ns  +0.886 ns
power, workload run at tt        96.63 mW   97.03 mW   115.05 mW  96.83 mW    97.21 mW   72.99 mW
IR drop                          0.49%      0.49%      0.54%      0.47%       0.47%      0.36%
cells after synthesis            40,867     40,599     42,281     40,867      40,599     40,648
outage recovery (symbols)        2,436      2,572      2,472      2,436       2,572      2,436
===============================  =========  =========  =========  ==========  =========  =========

The project's checks of the low-power revision in the same run::

    lp     check scan_chains: PASS lengths 519 518 518 518 518 518 518 84, 3711 scan flops
    lp     clocks clk ss_100C_1v60: 3627 registers, insertion 2.805 ns, skew 0.264 ns against 4.400 and 1.333: PASS
    lp     clocks pclk ss_100C_1v60: 84 registers, insertion 1.002 ns, skew 0.013 ns against 8.250 and 2.500: PASS
    lp     check power_sources: PASS VDD 56 points; PASS VSS 56 points
    lp     capture ss, tt, ff: worst slack 0.859, 0.446, 0.279 ns: PASS
    lp     704 passed, 0 failed; 16912 passed, 0 failed; 2497 passed, 0 failed
    lp     Verdict: EQUIVALENT (exit 0)           (routed netlist against the lp RTL)
    proof lp_tap (induction at depth 8), lp_decode, lp_tree (depth 4), lp_sram (depth 8): PASS
    proof lp_tap failed on its bad case, as it must  (and lp_decode, lp_tree, lp_sram)

The checks of the other five builds gave the lines of run r27 again, among
them::

    base   clocks clk ss_100C_1v60: 3627 registers, insertion 3.844 ns, skew 0.319 ns against 4.400 and 1.333: PASS
    base   capture ss, tt, ff: worst slack 0.670, 0.330, 0.199 ns: PASS
    base   Verdict: EQUIVALENT (exit 0)           (routed netlist against the RTL)
    grade  check scan_chains: PASS lengths 553 553 553 553 553 552 552 84, 3953 scan flops
    grade  capture ss, tt, ff: worst slack 0.683, 0.345, 0.209 ns: PASS
    proof sequencer, regs, loop_filter (induction at depth 8), slot_phase: PASS
    spare  spares: PASS
    metal  mask list: PASS (7 layers differ, all allowed)
    check-clocks failed on the bad case, as it must
    report-sram-capture failed on the bad case, as it must
    eco-scan-sim failed on a wrong chain length, as it must
    eco-equivalence found the base netlist unequal to the ECO RTL, as it must
    eco_cones.py stopped on false cuts, as it must
    power-units failed on the bad table, as it must
    report-spares failed on the bad case, as it must
    mask-list failed on the bad copy, as it must

Sign-off's rtl check left 1,202 of 11,403 compare points of the low-power
revision on random cycles, as the other builds leave about 1,200 (run r27);
the project's own equivalence proofs of the routed netlists, listed above,
are complete.

The run took 34 minutes longer than run r27. The sixth build's part, from
the end of the mask list's bad copy (00:54) to the end of the run (01:27),
took 33 minutes: its layout stages 2 minutes, its sign-off 20 minutes, and
its routed checks, routed equivalence proof and unit proofs with their bad
cases the rest, by the files' times in the clone's build folder.

After the release run, ``make ci`` ran in a second clean clone of 6e252b9
with an empty HOME and an empty build folder (``env -i PATH PDK_ROOT
FLOW_HOME HOME=$(mktemp -d) make ci``), with nothing else running on the
machine: 21 passed, 0 failed, in 788 s (13 min 8 s), against 18 min 42 s on
2c2cba3 under load in the session before. The low-power steps took 66 s
(function sign-off), 1 s (register and four-state checks) and 86 s (unit
proofs with their bad cases).

Not run in this record: the bench run lists (``make bench-all``,
``make regcheck-all``), the seed-2 and seed-3 mutant draws (run r32) and the
listed misses (``make eco-carrier-64qam``, ``make eco-metal-carrier-64qam``;
last run in run r26, failing as they must stay listed). Sign-off's bench,
coverage and mutant checks ran in all six sign-offs above.
