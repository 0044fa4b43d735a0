r30: findings of the review of release 1.2
==========================================

The review of release 1.2 found four faults in the project's configuration
and documents. The metal-only ECO's timing is in run r29; this record holds
the other three.

ECO density deck
----------------

The ECO and metal-only ECO sign-off configurations had no ``[decks] density
= true``, although the base, grade and spare base configurations have it, and
both revisions change metal over the filled base. Commit c330193 adds it to
both. We ran the DRC group alone on each routed build, whose DEFs are the
released ones (ECO 2d8d6352, metal-only ECO 4e2c5fa2)::

    signoff run signoff/wren_dce_eco.toml --only drc -j 4 --out build/so_drc_eco
    PASS  drc          3 of 3 items passed, 1022 s
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

    signoff run signoff/wren_dce_eco_metal.toml --only drc -j 4 --out build/so_drc_eco_metal
    PASS  drc          3 of 3 items passed, 1025 s

=================  ===================  ===================  =================================
build              DRC before (r27)     DRC now              deck
=================  ===================  ===================  =================================
ECO                0 markers            0 markers            236 rules and the density deck
metal-only ECO     0 markers            0 markers            236 rules and the density deck
=================  ===================  ===================  =================================

In run r27 both reports carried the note "density was not checked"; now the
deck item reads "ran 236 KLayout rules, density". The layouts were not
rebuilt, so no figure of either build moved. The record check compares the
figures at the next whole run.

Tool name in a run record
-------------------------

Run record r22 named the layout tool where it described a thread count.
The requirements keep the tools' names in ``tools/``. Commit bc06db8 speaks
of the layout tool instead. A search of every file outside ``tools/`` and
``build/`` for the four tools' names now finds none.

README length
-------------

The README had grown to 23,556 characters, with a section and table for each
build. It now opens with the design, one picture and one table of targets
against the results of all five builds, then lists the releases and open
items in a line or two each, then the repository and the commands (about
7,300 characters, commit 414d521). The per-build tables by target moved to
the release notes of 1.0, 1.1 and 1.2, and the integration notes and the
design review now point there.

Not checked
-----------

The density deck bounds each metal from above over the whole die. It has no
windows and no minimum, so local density is not checked on any build.
