r42: review of release 1.4 (B1 to B4)
=====================================

A reading of release 1.4 left four items on the 2 KB derivative and on the
views of every build. Each is closed below or, for B4, explained and carried
into the area-recovery revision.

B1: view comparisons repeated on the present views
--------------------------------------------------

The integration notes compare the hand-off views of the builds with each
other: the ECO and the base, the metal-only ECO and the spare base, the spare
base, the speed grade, the low-power revision and the 2 KB derivative against
the base. Every one of those comparisons had been made on views that carried
the layout tool's own parasitics, before run r36 moved the views to sign-off's
extraction, and the notes said they were not repeated. We repeated all of them
on the views and routed DEFs of release run r39 and replaced the figures in the
notes.

Inputs
~~~~~~

The views and DEFs are those of r39's build folder (``RELEASE`` below). Each
DEF's sha256 is the one that r39 records, and each build's views were written
after its DEF and read that DEF (``extract_*.log``):

===============  ============================  ==========
build            DEF                           sha256
===============  ============================  ==========
base             ``flow/final.def``            8cf55710
ECO              ``eco/flow/final.def``        2d8d6352
speed grade      ``83mhz/flow/final.def``      5503054d
spare base       ``spares/flow/final.def``     ecc20eac
metal-only ECO   ``eco_metal/flow/final.def``  4e2c5fa2
low-power        ``lp/flow/final.def``         6a10a8fc
2 KB derivative  ``sram2k/flow/final.def``     d3fec565
===============  ============================  ==========

No DEF differed. The LEF and the three Liberty files of every build also equal
those in the working build folder (run r36's views, and r38's for the
derivative), apart from their date lines.

Commands
~~~~~~~~

The pairwise comparisons, with the routed DEFs for the pins::

    python3 scripts/compare_views.py $RELEASE/views/base $RELEASE/views/eco \
        --def $RELEASE/flow/final.def $RELEASE/eco/flow/final.def

and the same for base and 83mhz, base and spares, spares and eco_metal, base
and lp, base and sram2k (a shell loop outside the repository). All six exited 0.
The same script on r34's build folder, whose views predate r36 and whose DEFs
are the same, gave the old figures of the notes exactly, so the old and new
columns below are read in the same way. The metal-only ECO's minimum periods
in the notes were already r36's, and the derivative's figures r38's, both on
the present views; the old column gives r34's views for the first and r38's
figure for the second.

``compare_views.py`` gives each arc type's worst value and the range of the
change per arc. Three figures of the notes need more than that, and three short
scripts, kept beside the outputs and not in the repository, read them with
the script's own Liberty readers:

* ``clock_paths.py``: the range of ``max_clock_tree_path`` over the table's
  slews and both edges, for ``clk`` and ``pclk`` (the grade table).
* ``full_tables.py``: the largest difference between two views over every
  value of every table, two-dimensional tables whole (the ECO against the
  base, and the metal-only ECO against the spare base).
* ``pin_shapes.py``: each pin's layer and rectangle size regardless of place
  (the derivative against the base).

The views were also held against sign-off of r39 for all seven builds, run
from a folder whose ``build`` links to ``RELEASE``, so that the DEF paths in
``report.json`` resolve::

    python3 scripts/compare_views.py \
        --signoff base build/views/base build/signoff/wren_dce build/flow/final.def \
        --signoff eco build/views/eco build/signoff/wren_dce_eco build/eco/flow/final.def \
        ...

Results
~~~~~~~

Every comparison keeps its conclusions. The LEF and pin figures did not move.
The timing figures moved by up to 0.13 ns. In every build the
``max_clock_tree_path`` values are larger than in the views before r36, by 40
to 101 ps for ``clk`` and 7 to 60 ps for ``pclk`` at the ends of each table,
so the base and the builds it is compared with moved alike. Extract of the base against the grade::

    pins 173: 0 only in one view, 0 with other shapes, 126 with other direction, use or antenna figures
    routed DEF pins 173: 173 identical in net, direction, use, layer, shape and place
    ss_100C_1v60 max_clock_tree_path: 2 arcs, worst value 5.201 against 5.152 ns, change per arc -0.251 to -0.050 ns

===============================  ====================================  ==================  ==================
comparison                       figure                                before r36          r42
===============================  ====================================  ==================  ==================
ECO against base                 largest difference, value by value,   33 / 2 ps           28 / 1 ps
                                 ss / ff (``minimum_period`` at ss)
ECO against base                 LEF, routed pins                      identical, 173      identical, 173
metal-only ECO against spare     LEF, antenna figures included         identical           identical
base
metal-only ECO against spare     largest change per arc, other than    3 ps                5 ps (4.6)
base                             the minimum period
metal-only ECO against spare     minimum period, ss and tt (ns)        13.590 / 13.212,    13.253 / 12.902,
base                                                                   6.937 / 6.798       6.811 / 6.686
spare base against base          pins with other antenna figures       133                 133
spare base against base          routed pins identical                 173 of 173          173 of 173
spare base against base          worst input setup arc, ss (ns)        4.266 / 5.359       4.311 / 5.231
spare base against base          change per setup arc, ss (ns)         -2.09 to +1.30      -1.96 to +1.33
spare base against base          worst output arc, ss (ns)             10.145 / 10.489     10.232 / 10.557
spare base against base          clock-tree path, ss (ns)              3.726 to 5.129 /    3.800 to 5.230 /
                                                                       3.682 to 5.109      3.759 to 5.201
spare base against base          clock-tree path, ff (ns)              1.552 to 1.978 /    1.584 to 2.033 /
                                                                       1.526 to 1.991      1.560 to 2.039
grade against base               pins with other antenna figures       126                 126
grade against base               routed pins identical                 173 of 173          173 of 173
grade against base               ``clk`` tree path, ss, base / grade   4.293 to 5.109 /    4.353 to 5.201 /
                                                                       4.208 to 5.062      4.248 to 5.152
grade against base               ``clk`` tree path, tt, base / grade   2.367 to 2.839 /    2.430 to 2.903 /
                                                                       2.321 to 2.933      2.381 to 3.013
grade against base               ``clk`` tree path, ff, base / grade   1.585 to 1.991 /    1.632 to 2.039 /
                                                                       1.546 to 2.035      1.591 to 2.093
grade against base               ``pclk`` tree path, ss, base / grade  1.123 to 1.723 /    1.145 to 1.746 /
                                                                       0.730 to 1.435      0.759 to 1.495
grade against base               ``pclk`` tree path, tt, base / grade  0.625 to 1.098 /    0.644 to 1.119 /
                                                                       0.418 to 0.977      0.443 to 1.016
grade against base               ``pclk`` tree path, ff, base / grade  0.367 to 0.825 /    0.386 to 0.840 /
                                                                       0.279 to 0.734      0.293 to 0.769
low-power against base           pins with other antenna figures       161                 161
low-power against base           routed pins identical                 173 of 173          173 of 173
low-power against base           largest ``clk`` tree path, lp / base  4.789 / 5.109,      4.863 / 5.201,
                                 ss, tt, ff (ns)                       2.804 / 2.839,      2.886 / 2.903,
                                                                       1.972 / 1.991       2.033 / 2.039
2 KB derivative against base     signal pins in the base's layer and   \-                  171 of 171
                                 size
2 KB derivative against base     Liberty minimum period at ss (ns)     12.930 (r38)        12.930
===============================  ====================================  ==================  ==================

The grade table of the notes takes ``max_clock_tree_path`` over the table's
slews, and the spare base's bullet takes the worst ``min_clock_tree_path``
to the worst ``max_clock_tree_path``. The new figures keep those definitions.

The LEF of the metal-only ECO has the spare base's content, but the file lists
``VDD`` and ``VSS`` in another place, so it is not byte for byte the same.
The derivative's ``VDD`` and ``VSS`` differ from the base's in strap count and
length, and every routed pin of the derivative is in another place, as the
notes say. The supply pins of the grade, the low-power revision and the spare
base have the base's shapes in the LEF.

Against sign-off, the period less the minimum period at ss equals sign-off's
setup slack within 3 ps in all seven builds, the derivative included:

===============  ==========  ===========  ========
build            min period  period less  sign-off
===============  ==========  ===========  ========
base             12.740      +0.593       +0.593
ECO              12.769      +0.564       +0.565
grade (12.0 ns)  11.624      +0.376       +0.377
spare base       12.902      +0.431       +0.431
metal-only ECO   13.253      +0.080       +0.081
low-power        13.116      +0.217       +0.220
2 KB derivative  12.930      +0.403       +0.403
===============  ==========  ===========  ========

The clock reports of r39 (``report_clocks.log`` in each build's flow folder)
give the insertion figures that the notes quote unchanged: ``clk`` 3.844 and
1.376 ns for the base, 3.468 and 1.290 ns for the grade, 3.827 and 1.351 ns
for the spare base, 2.805 ns at ss for the low-power revision.

The outputs stayed in the build cache and are not committed.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

* No top level read the views. The project's supply-point check and sign-off's
  frozen check were not run again; the notes' statements on them rest on r39.
* ``compare_views.py`` reads only the first line of a ``values`` group, which
  for the two-dimensional setup, hold and clock-to-output tables is the row at
  the smallest transition, and it counts the transition tables of an arc with
  its delays. The worst output arc is therefore the one at a sharp clock edge:
  at ss the whole table gives 10.981 ns for the base and 10.656 ns for the
  spare base against 10.557 and 10.232 ns. The worst setup arc is the same
  either way. The value-by-value figures of the ECO were read over the whole
  tables and agree with the first rows.
* The notes call the clock report's figure the mean insertion to the
  registers. ``scripts/report_clocks.tcl`` prints the latest arrival over the
  registers. The wording was left as it is.
* Why the clock-tree paths grew while the wire capacitance fell by 7% at ss was
  not examined.

B2: the skew delay changes only with a SKEW write
-------------------------------------------------

The buffer proof of run r37 took the skew delay as a free input and stated,
without checking, that it changes only after a ``SKEW`` write. A new proof,
``make sram2k-delay-proof`` (``tests/proofs/sram2k_delay.json``), reads both
whole tops from their own file lists and proves, in every cycle after reset
and at both buffers of the derivative:

* the delay differs from the cycle before only if ``fill_clear`` was high in
  the cycle before, or while the buffer's reset is low;
* ``fill_clear`` is high exactly on an accepted register write to word 2
  (``SKEW``);
* delay, ``fill_clear`` and reset equal the base's (trivially, since both tops
  share ``wren_dce.sv`` and ``dce_regs.sv``).

The buffer proof now assumes the first claim in place of stating it, and its
tracked-read claim lost the condition "while the delay is that of the cycle
before". With the assumption removed, that claim fails on a scratch copy, so it
is not vacuous.

==============================================  ======================================  ======
run                                             result                                  time
==============================================  ======================================  ======
``sram2k_memory``                               PASS, depth 4                           0 s
``sram2k_delay``                                PASS, depth 4                           4 s
``sram2k_buffer``                               PASS, depth 8                           1 s
``sram2k_delay``, SKEW decoded from address     FAIL, counterexample on the delay       10 s
bits 3:0 (``proof_sram2k_delay_decode_bad``)    change
``sram2k_delay``, fill clear one cycle late     FAIL, counterexample on the SKEW write  10 s
(``proof_sram2k_delay_clear_bad``)
==============================================  ======================================  ======

The three bad cases of the buffer proof still give counterexamples. The
proof replaces the APB bridge by wires from the free APB inputs, so the
register file sees any request and the bridge's ``pclk`` crossing is not
proved. It models the clock gates as always open, which is faithful here only
because the ``SKEW`` register loads on its own write condition alone. Scan
shift is not covered (``scan_en`` held low).

B3: the comparison with the base in DD1 and DD2
-----------------------------------------------

``make sram2k-compare`` now ends its random rounds with a decision-directed
stretch on the bench's recovery channel and settings (256-QAM, two echoes,
carrier offset 1e-5): blind starts at skews 0, -300, 301 and -7, ``SKEW``
writes in DD2 at -300 (even) and 301 (odd, the reference branch changes), a
noise burst, ``CTRL.restart`` in DD2, consecutive strobes in DD1, and
``presetn`` and ``rst_n`` in DD2. A blind start reached DD2 after 2,522 to
2,590 symbols. The run fails below 3,000 symbols in each of DD1 and DD2.
It passed with 3,695,265 port comparisons and 0 failures over 429,678
``clk`` and 229,173 ``pclk`` cycles, in 6 s; ``make sram2k-compare-fails``
still fails (958,496 failures, the first at core cycle 43 on ``sym_i``).

=======  ===========  =============
mode     clk cycles   soft symbols
=======  ===========  =============
OUTAGE   187,684      0
BLIND    174,282      28,912
DD1      44,929       7,487
DD2      22,295       3,713
=======  ===========  =============

The run changed mode from BLIND to DD1 six times, DD1 to DD2 five times, DD2
to BLIND once (the noise burst), DD1 to OUTAGE once and DD2 to OUTAGE four
times; it never fell from DD1 to BLIND. The mode counts come from the base's
sequencer state; the derivative's state is compared only through the
``sym_mode`` port. The random part's stream moved with the bench edit, so run
r37's counts of that part no longer reproduce. Scan shift and macro timing
remain outside the comparison.

B4: the derivative's hold margin at the sample inputs
-----------------------------------------------------

The derivative holds +0.036 ns at ff on ``rx1_i`` against the base's +0.102
ns. The sample inputs are timed from the clock's mean arrival at the
registers (the constraints' reference pin), and the branch-1 port registers
``u_align1.port_*`` sit late in the tree, so their hold rests on the repair
margin alone. Sign-off's worst path (``rx1_i[3]``)::

    u_fir.g_tap[13].u_tap.product0[20]$_DFF_PN0_/CLK   1.2875   (reference pin)
    rx1_i[3] -> hold23873 -> input7959 -> u_align1.port_i[3]/D   1.4537
    u_align1.port_i[3]$_DFF_PP0_/CLK                      1.4317   + 0.05 uncertainty

The global-route stage repairs hold with a margin of 0.05 ns, and the stage
left +0.079 ns on these paths. Its own estimate put the reference at the mean
arrival, 1.44 ns against 1.65 ns at the port register. The routed wires and
sign-off's extraction and its choice of reference pin took another 0.043 ns
(route stage +0.059, sign-off +0.036). In the base the same steps lost 0.030
ns (+0.132 at global route, +0.102 at sign-off). The released derivative is
not rebuilt. The area-recovery revision repairs hold at global route with a
margin of 0.10 ns, which covers twice the loss seen in the derivative, at the
cost of a few dozen delay cells.

What a reading found on the way
-------------------------------

* ``scripts/compare_views.py`` reads only the first row of two-dimensional
  tables (see B1). The notes' worst output arcs are therefore those at a
  sharp clock edge.
* The integration notes call the clock report's insertion the mean, while
  ``scripts/report_clocks.tcl`` gives the latest arrival. The wording was left
  as it is.
* The views' clock-tree paths grew by up to 0.1 ns after run r36 while the
  extracted capacitance fell. The cause was not examined.
