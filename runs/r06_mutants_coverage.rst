r06: first mutant and coverage run
==================================

``signoff run signoff/wren_dce.toml --only bench,coverage,mutants`` on the RTL
of commit f0b6b9b.

::

    PASS  bench        12 of 12 items passed, 24 s
    FAIL  coverage     lines: 59.325 % (at least 90), 703 of 1185 covered
                       branches: 40.937 % (at least 90), 332 of 811 covered
    FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control-logic bar passed. The survivors show what the bench does not reach:

=====  ==============================================  =================================
no.    mutant                                          what the bench lacks
=====  ==============================================  =================================
4      ``state == OUTAGE`` stuck at 0 in the NCO        OUTAGE entered with the carrier
                                                       loop running
16     constant bit in the frequency saturation         frequency driven to its limit
19     third quadrant arm of the cosine table           a phase sweep over every quadrant
21     QPSK decision of the slicer                      a QPSK run
29     bit 4 of the monitor's imaginary coefficient     large imaginary taps
92     cadence gap test of branch 1                     a branch-1 gap of seven cycles
=====  ==============================================  =================================

Half of the uncovered branches are the generated quarter-wave table, which only
a wide phase sweep reaches. The bench was extended next (record to follow with
its figures).
