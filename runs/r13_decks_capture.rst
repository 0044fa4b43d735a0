r13: SRAM read capture by register, and the kit's further rule decks
=====================================================================

Both parts ran on the base revision's routed database and GDS, unchanged
(sha256 f7e87c7dbaedfa81 and 2a3dc63c6df036c7, first 16 digits).

SRAM read capture
-----------------

``make report-sram-capture`` times the hold data check from each capture
register's clock pin to its macro's ``clk0`` in one session a corner, with
parasitics extracted afresh by the kit's rules of that corner (max, nom, min),
the cells' Liberty of the corner and the functional constraints. Each check is
taken alone, so that every register gets its own slack, and the worst must
equal the macro's slack with all checks in place. The report is in
``runs/sram_capture.txt``. Some of its lines:

::

    capture ff_n40C_1v95 u_align1.u_ram0.u_macro: clk0 early 1.467 ns
    capture ff_n40C_1v95 u_align1.u_ram0.u_macro: u_align1.capture_i[2]$_DFFE_PP0P_  clock late 1.333 ns, pessimism removed 0.115 ns, slack 0.199 ns
    capture ff_n40C_1v95 u_align1.u_ram0.u_macro: 8 registers, worst slack 0.199 ns (0.199 with all checks): PASS
    capture ff_n40C_1v95: without the hold multicycle the checks read 13.333 to 13.333 ns more, against a period of 13.333 ns: PASS
    capture ff_n40C_1v95: 6 macros, 40 registers, worst slack 0.199 ns: PASS

=============  =========  ================  ==================  ===============
corner         registers  worst slack       next macro          delayed leaf
=============  =========  ================  ==================  ===============
ss_100C_1v60   40         +0.670 ns         +0.759 ns           -3.157 ns
tt_025C_1v80   40         +0.330 ns         +0.385 ns           -1.945 ns
ff_n40C_1v95   40         +0.199 ns         +0.235 ns           -1.331 ns
=============  =========  ================  ==================  ===============

The worst macro is ``u_align1.u_ram0`` at every corner and the next is
``u_align0.u_ram0``. Forty registers are checked, eight on each of four macros
and four on each ``u_ram2``, whose upper half of ``dout0`` is unread. The ff
figure agrees with the +0.20 ns that r09 gave for the same check inside
sign-off's hold totals.

The last column is ``make report-sram-capture-fails``: the case
``tests/cases/sram_capture_leaf_delayed.tcl`` puts four delay cells in front of
the eight registers on ``clknet_leaf_21_clk`` and leaves the macro's tap on
that leaf where it is. The check fails at all three corners and the target
passes only for that reason. Its report is in
``runs/sram_capture_leaf_delayed.txt``.

The kit's Liberty view of the macro gives ``dout0`` one arc, from the falling
edge of ``clk0`` (0.363 to 0.508 ns), and nothing after the rising edge, so no
retention is counted. Removing the hold multicycle adds exactly one period to
every check at every corner. The figures and the reason are in the
specification (Timing exceptions, SRAM read capture).

Rule decks
----------

Each deck ran once as ``--only drc`` with its own configuration, which includes
``signoff/wren_dce.toml`` and adds one key under ``[decks]`` (the two files
are scratch files in the build folder and are not committed):

::

    signoff run build/decks-density.toml --only drc -j 4 --out build/signoff-density
    signoff run build/decks-magic.toml --only drc -j 4 --out build/signoff-magic

The density run passed in 17 minutes, most of it the main deck:

::

    PASS  drc          3 of 3 items passed, 1042 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_8x1024_8 (the kit's)
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The deck reports the clear area of each layer, one minus its density, over the
die. Every free site holds a decap or fill cell, and the decap cells' li1 makes
li1 the closest layer to its bound.

=======  ==========  ===========  =============
layer    density     clear area   bound (clear)
=======  ==========  ===========  =============
li1      55.9%       0.441        0.40
met1     22.8%       0.772        0.40
met2     10.8%       0.892        0.40
met3      9.6%       0.904        0.40
met4      9.9%       0.901        0.40
met5      5.8%       0.942        0.24
=======  ==========  ===========  =============

No marker, so nothing in the fill, the GDS merge or the cells was changed, and
``[decks] density = true`` now stands in ``signoff/wren_dce.toml``. As the note
says, the deck has no window, so no rule had to be left out for a window across
the outline. With the key in place, ``signoff run signoff/wren_dce.toml --only
drc -j 4 --out build/signoff-drc`` passed too (3 of 3 items, 938 s).

The Magic run could not finish. Sign-off flattens the layout for Magic (a GDS
of 1.10 GB) and gives the tool 60 minutes:

::

    ERROR drc          2 of 3 items passed, 3763 s
            error run: magic had not finished after 60 minutes (patience = 3 triples every time-out); see .../signoff-magic/drc/magic_drc.log

Magic never left the GDS reader, so it placed no marker and checked no rule.
Its read position stood at 815 MB after 28 minutes and at 826 MB after 54,
about 0.5 MB a minute over the last half hour. A backtrace showed it in the
reader's matching of pin shapes (met1 and li1, datatype 16) against labels.
The flattened copy keeps the texts on layer 83/44 of the kit's cells and
macros, 1,560,971 of them in the GDS, against 1,212,815 pin shapes (342,744 on
li1 and 870,071 on met1). At that rate the read alone would take some nine
hours more. A second run with ``patience = 4`` was started beside the first,
slowed at the same place in the file and was stopped after 22 minutes. The
texts belong to the kit's cell layouts and not to the block, so nothing in the
flow was changed, and ``[decks] magic`` stays off in ``signoff/wren_dce.toml``.
Magic's full rules are therefore unchecked on this block.

==========================  ==================  ============================
deck                        before (r09)        after (r13)
==========================  ==================  ============================
kit's main KLayout deck     0 markers           0 markers
kit's density deck          not run             0 markers, li1 clear 0.441
Magic's full rules          not run             timed out in the GDS reader
==========================  ==================  ============================

Not run or not checked
----------------------

* The macros stay black boxes in both decks, as in every sign-off run.
* The whole sign-off was not run on this branch. Only ``--only drc`` runs and
  the project's own capture targets ran.
* The SRAM figures rest on the macro's typical view under the 10% derate of the
  constraints, so they are estimates.
