r39: release run of 1.4
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
ce6682c, beside the lock folder, with an empty build folder. It rebuilt all
seven builds from synthesis on 8 layout threads and took 3 h 30 min; make
exited 0. ``SPARES_FLAGS``, ``ECO_METAL_FLAGS``, ``LP_FLAGS`` and
``SRAM2K_FLAGS`` default to ``SIGNOFF_FLAGS``, so every build ran with
``--release``:

======================  ==========================  ===========  ==========================  ==========
build                   configuration               flags        verdict                     DEF sha256
======================  ==========================  ===========  ==========================  ==========
base                    ``wren_dce``                --release    SIGNOFF PASS, 30 passed     8cf55710
ECO                     ``wren_dce_eco``            --release    SIGNOFF PASS, 31 passed     2d8d6352
speed grade             ``wren_dce_83mhz``          --release    SIGNOFF PASS, 31 passed     5503054d
spare base              ``wren_dce_spares``         --release    SIGNOFF PASS, 31 passed     ecc20eac
metal-only ECO          ``wren_dce_eco_metal``      --release    SIGNOFF PASS, 31 passed     4e2c5fa2
low-power revision      ``wren_dce_lp``             --release    SIGNOFF PASS, 31 passed     6a10a8fc
2 KB derivative         ``wren_dce_sram2k``         --release    SIGNOFF PASS, 31 passed     d3fec565
======================  ==========================  ===========  ==========================  ==========

Every ``report.json`` reads ``"release": true`` with an empty ``not_run``. The
six released builds' DEFs are those of release run r34, and the derivative's
that of run r38, so the change that takes the macro's name and count from one
setting of each build left every released layout as it was.
``runs/signoff.csv`` did not move, and each build's record check passed.

=================  =========  ========  ==========  =========
build              setup ss   hold ff   power (mW)  IR drop
=================  =========  ========  ==========  =========
base               +0.593     +0.102    96.63       0.49%
ECO                +0.565     +0.102    97.03       0.49%
speed grade        +0.377     +0.106    115.05      0.54%
spare base         +0.431     +0.118    96.83       0.47%
metal-only ECO     +0.081     +0.118    97.21       0.47%
low-power          +0.220     +0.079    72.99       0.36%
2 KB derivative    +0.403     +0.036    89.50       0.47%
=================  =========  ========  ==========  =========

The project's checks ran in the same run and passed: the routed checks, the
SRAM capture check at three corners (four macros for the derivative), scan
shift and the routed equivalence proofs of every build, the unit proofs of
the grade and the low-power revision, and the derivative's buffer proofs and
comparison with the base. Every bad input failed, as it must, the
derivative's capture check with a delayed leaf among them.

The run wrote the hand-off views of all seven builds, each from sign-off's
extraction as in run r36: the base and ECO revisions in ``make signoff``'s
first step, the others in their sign-off targets.

``make ci`` then passed in a clean clone of 5082912 (tag ``v1.4``) with an
empty HOME and an empty build folder: 28 passed, 0 failed, in 6 min 51 s.

Log: the whole make output was kept outside the repository. Not run: Magic's
DRC, and any top-level timing with the new views.
