r44: function of the area-recovery revision
===========================================

The revision's RTL (commit ee2274f and the start-value case below) runs the
base's locked bench and model unchanged, and every unit it changes is proved
against the base unit.

Bench and project checks
------------------------

=====================================  ==========================================
check                                  result on the area list
=====================================  ==========================================
``make area-bench-all``                10 of 10 runs pass; recovery 2,436 symbols
``make area-regcheck``                 16,912 passed, 0 failed
``make area-xcheck``                   704 passed, 0 failed
``make area-registers-check``          29,957 passed, 0 failed
``make area-control-check``            292 passed, 0 failed
``make area-datapath-check``           405,504 passed, 0 failed
=====================================  ==========================================

The datapath bench wires the area error unit to the area derotator for this
list, so it checks the rotation on the derotator's multipliers with the base's
reference arithmetic, and the base, low-power and 2 KB runs keep their logs
byte for byte. ``make area-datapath-check-fails`` fails on the area copies of
the two base cases (square bit 0: 8 failures; 16-QAM difference bit 7: 12,321
failures) and on a rotation select one phase late (174,112 failures).
``make area-registers-check-fails`` fails on the area copy of the start-value
case (661 failures).

Sign-off's function checks
--------------------------

``signoff run signoff/wren_dce_area.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/so_area_function``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 238 s
    figures: bench_cycles_per_symbol=6 bench_latency_cycles=12 bench_recovery_symbols=2436

Lines 100%, branches 99.88%.

=========  ==================  ==================  ===============================
draw       all modules         control logic       survivors in ``area/`` files
=========  ==================  ==================  ===============================
default    30 of 30, PASS      20 of 20, PASS      none (18 drawn there, all
                                                   caught)
seed 2     28 of 30, PASS      20 of 20, PASS      ``init_main[2]`` stuck at 0 in
                                                   the start value of tap 12
seed 3     24 of 30, FAIL      19 of 20, PASS      ``zr_square[0]`` inverted,
           (bar 85%)                               ``diff_q[7]`` stuck at 1,
                                                   ``main0[0]`` stuck at 1 in
                                                   ``main0 > init_main``
=========  ==================  ==================  ===============================

Every survivor is a mutant that the base and the low-power revision leave
too, in lines that the area copies carry unchanged (runs r32 and r37). The
base's seed-3 draw left eight; here the derotator's ``sum_q[10]`` is gone with
the derotator's change and seven remain. The survivors in ``area/`` files each
have a test of the project's own that fails on them in the area copy:

* ``init_main[2]``: ``make area-registers-check-fails`` (661 failures).
* ``zr_square[0]`` and ``diff_q[7]``: ``make area-datapath-check-fails`` (8
  and 12,321 failures).
* ``main0[0]`` changes ``main0 > init_main`` only where the two are equal, and
  there both arms of ``offset0`` give 0 (run r32), so no port can show it.

Sign-off's mutant check runs the locked bench only, so the seed-3 draw still
fails its bar, as on the base.

Unit proofs
-----------

``make area-unit-proofs``, then ``make area-unit-proofs-fail``:

==============  =========================  =====================================
proof           result                     bad case
==============  =========================  =====================================
derotation      PASS, induction depth 4,   counterexample, 20 s
                10 s
tree            PASS, depth 2, 1 s         part sum one bit short:
                                           counterexample, 1 s
array           PASS, depth 4, 34 s        counterexample, 188 s
monitor         PASS, depth 4, 13 s        counterexample, 22 s
==============  =========================  =====================================

The derotation proof cuts the revision's four derotator products and the base
error unit's four rotation products, and pairs them where the operands agree,
with a lemma that the sign-extended rotation operands give the base's
products; it proves no multiplier's gates. The array proof runs at 4 taps per
branch, as the low-power array proofs do, and compares ``y`` in every phase
but ``ph = 3``. The first per-branch tree, which summed each branch's ten
terms in one chain, did not finish its proof in 900 s; written as the sum of
the base's two group sums, it proves in 1 s and synthesizes to the same area
within 200 um2.

No multiplier or squarer is rewritten: every product is the source's ``*`` on
the base's operands, sign-extended where the rotation uses the derotator's
multipliers, so the revision has no exhaustive multiplier check.

Not checked
-----------

* ``area/rtl/wren_dce.sv`` is not proved against the base top; the proof
  wrappers repeat its connections and the benches run it.
* The datapath bench does not check the derotator's soft symbol; a select
  held into ``ph = 4`` passes it but fails the register check.
* Gate-level runs of the bench come with sign-off's whole run (run r43).
