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
a wide phase sweep reaches.

Fix. A ninth run (``test=carrier``) turns the phase through all four quadrants
in QPSK and 16-QAM with a clean channel, ramps the carrier offset until the
frequency register saturates at both limits, and restarts with the loop
running. The recovery and fault runs read the tap energy, main taps and
saturated taps, and the outage run drops the delayed branch for about 100
symbols. The design was not changed.

===================  ================  ===================
figure               before (f0b6b9b)  after (f1aefa8)
===================  ================  ===================
mutants, all draws   25 of 30          30 of 30
mutants, control     19 of 20          20 of 20
lines                59.3%             100% (1185 of 1185)
branches             40.9%             99.9% (810 of 811)
RTL simulation time  1.2 s             2.3 s
runs                 8                 9
===================  ================  ===================

The one uncovered branch is the register file's clock-gated load under
``scan_en``, which no functional run raises. The gate-level runs of the bench
(``--only gatesim``) passed 18 of 18 on the synthesized and a routed netlist of
that time.

Weak points that stay: the QPSK and 16-QAM decision-directed checks use a clean
channel rather than a blind recovery with echoes, and the reset release with
``test_mode`` high is not compared with the model, which has no ``test_mode``.
