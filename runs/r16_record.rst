r16: recorded whole runs of both revisions
==========================================

On the build of run r15 (clean checkout of commit c00a303), one after the
other::

    signoff run signoff/wren_dce.toml --record -j 8
    signoff run signoff/wren_dce_eco.toml --record -j 8

::

    PASS  drc          3 of 3 items passed, 1162 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wren_dce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    PASS  frozen       7 of 7 items passed, 205 s
            note: placement: frozen.except allows 8 changes
    PASS  drc          3 of 3 items passed, 1199 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.56542 hold_slack_ns=0.10233 ... eco_disturbance=38
    SIGNOFF PASS wren_dce_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs wrote ``runs/signoff.csv`` with the same values that it already
held, so the file is unchanged (``git status`` clean after both). The base
rows were written at commit 92ea176 from run r09, and the ECO rows at commit
28b2eca by an earlier recorded whole run, before the bench change
of c00a303; that run's log was kept only in the build cache and was lost with
the machine, so this run stands for it. Each run took 20 to 25 minutes alone on
the machine.
