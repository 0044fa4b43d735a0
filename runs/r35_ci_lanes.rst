r35: the landing checks in three lanes
======================================

``make ci`` ran its 21 steps one after another: 788 s in a clean clone of
6e252b9 with an empty HOME and nothing else running (run r34), and 18 min
42 s on 2c2cba3 while a layout ran beside it (session before). The target is
about 20 minutes, and the landing machine also installs its packages first.

``scripts/ci.sh`` now runs three lanes side by side, each lane in its old
order:

1. the function sign-offs of the base, ECO, grade and low-power RTL (with the
   ECO sources and the corner points);
2. the unit proofs of the grade (with their bad cases) and of the low-power
   revision;
3. the flow through placement, its equivalence proof and early sign-off, the
   spare report's bad case, and every simulation check with the bad-input
   cases.

No two lanes write the same files: each sign-off has its own ``--out``
folder, the proofs work under ``build/proofs``, and every simulation and
layout target stays in lane 3 (the simulator writes nothing in the working
folder; a trial in an empty folder left only the source file). The steps and
their commands are those of before; only the grade's and the low-power
revision's simulation checks moved from beside their sign-offs into lane 3.
The results print in a fixed order once all lanes have ended.

Runs
----

A clean clone of 05ba326 with this ``scripts/ci.sh``, an empty build folder
and an empty HOME (``env -i PATH PDK_ROOT FLOW_HOME HOME=$(mktemp -d) make
ci``)::

    PASS  function (106 s)
    PASS  eco-function (86 s)
    PASS  grade-function (89 s)
    PASS  lp-function (64 s)
    PASS  grade-proofs (247 s)
    PASS  lp-proofs (83 s)
    PASS  flow (47 s)
    PASS  early (52 s)
    PASS  spares-report-fails (110 s)
    ...
    21 passed, 0 failed

in 346 s, against 788 s in order. Each step takes 10 to 30% longer beside the
others (function 106 s against 76 s, grade-proofs 247 s against 195 s); the
unit proofs' lane binds.

Bad input of the result count: a copy of the script with every step replaced
by ``true``, the ``early`` step by ``false`` and the ``xcheck`` step deleted
printed ``FAIL  early``, ``FAIL  xcheck: no result`` and ``19 passed, 2
failed``, and exited 1.
