r15: release run of both revisions from a clean checkout
========================================================

A clean clone of commit c00a303 in a new folder, with an empty build folder,
ran::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt synthesis, floorplan, placement, clock tree, routing and GDS of the
base revision, the ECO sources, ECO synthesis and the ECO stage, the hand-off
views of both revisions (one session per corner), then the whole sign-off of
the base revision under the release bars, the project's routed checks, the
whole sign-off of the ECO revision under the release bars, the ECO checks,
the ECO equivalence proof, and the bad-input cases of the routed checks. It
took 59 minutes on 8 threads, 27 of them in the base sign-off and 25 in the
ECO sign-off (drc with the density deck is most of each). ``make`` reported
no error. A clean clone of the same commit also passed ``make ci``
(11 passed, 0 failed, 8 minutes).

Verdicts
--------

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 265 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS wren_dce_eco: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` of each run gives ``"release": true`` and an empty
``not_run`` list. Every figure of both runs lies within 2% of
``runs/signoff.csv`` (the record check), and the figures below equal the
recorded ones to the last digit given there.

==========================  ===============  ===============
figure                      base             ECO
==========================  ===============  ===============
setup slack (ss)            +0.593 ns        +0.565 ns
hold slack (ff)             +0.102 ns        +0.102 ns
cells after synthesis       40,867           40,599
die                         3,810,314 um2    same outline
die aspect                  1.574            1.574
cell area                   461,379 um2      461,619 um2
wire length                 4,361,152 um     4,363,778 um
power, workload run (tt)    96.63 mW         97.03 mW
IR drop VDD, VSS            0.49%, 0.48%     0.49%, 0.49%
recovery, BLIND to DD2      2,436 symbols    2,572 symbols
lines, branches             100%, 99.88%     100%, 99.88%
mutants, all and control    30/30, 20/20     30/30, 20/20
ECO disturbance             -                38 of 250
==========================  ===============  ===============

The ECO revision's frozen check against the base routed database: ports,
pins, pin order, outline, clock tree and placement 0 changes each, with
``except`` for ``u_carrier.u_phase_detector.*`` only; cells added 30,
removed 0, resized 18, moved 8, nets rerouted 155.

Mutant 104 of the ECO revision (``slot_ph == DETECT_PHASE`` inverted as the
condition of the ``pe`` write), which had survived the bench before commit
c00a303, is caught by the carrier run:

::

    104,control,caught,"test=carrier,seed=9","build/eco/src/rtl/dce_phase_detector.sv:91: 'slot_ph == DETECT_PHASE' inverted ..."

Slack by clock
--------------

Worst path of each path group in sign-off's ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``; ``max delay`` is the group of the paths between ``clk`` and
``pclk`` under ``set_max_delay``, ``async`` that of recovery and removal.
Base revision; the ECO revision's figures are the same in every cell but one,
func setup of ``clk`` at ss, which is +0.565 ns on
``u_carrier.u_phase_detector.pe[12]``.

=====  ============  =========  =========  =========  =========  =========  =========
mode   corner        clk setup  clk hold   pclk       pclk hold  max delay  async
                                           setup                 setup      setup/hold
=====  ============  =========  =========  =========  =========  =========  =========
func   ss_100C_1v60  +0.593     +0.463     +6.237     +0.576     +2.253     +1.720
                                                                            +0.913
func   tt_025C_1v80  +4.445     +0.212     +8.990     +0.276     +7.740     +6.960
                                                                            +0.457
func   ff_n40C_1v95  +4.925     +0.102     +10.218    +0.146     +9.938     +9.090
                                                                            +0.285
shift  ss_100C_1v60  +16.607    +0.463     +21.237    +0.576     +2.253     +22.471
                                                                            +0.400
shift  tt_025C_1v80  +17.779    +0.212     +23.990    +0.276     +7.740     +24.610
                                                                            +0.230
shift  ff_n40C_1v95  +18.258    +0.102     +25.218    +0.146     +9.938     +25.524
                                                                            +0.148
=====  ============  =========  =========  =========  =========  =========  =========

All figures in ns. The worst ``pclk`` setup path ends at
``u_apb.req_wdata[8]`` (ss), its worst hold at ``u_apb.req_wdata[22]``; the
worst ``clk`` hold at ff ends at ``u_align1.port_q[8]``, and the worst
``max delay`` path at ``u_regs.ack_rdata[4]``.

Own routed checks
-----------------

==================================  ==================================================
check                               result (both revisions unless named)
==================================  ==================================================
floorplan check on the routed DEF   all passed; utilization 46.5% (base), 46.6% (ECO)
clock report                        ``clk`` 3,627 registers, insertion 3.844 ns,
                                    skew 0.319 ns at ss; ``pclk`` 84, 1.329 ns,
                                    0.010 ns: pass
power sources                       56 points on each rail: pass
SRAM capture (base)                 40 registers, worst slack +0.670, +0.330,
                                    +0.199 ns at ss, tt, ff: pass
four-state check, register check    704 and 16,912 checks passed (base RTL)
scan shift on the routed netlists   2,497 passed, 0 failed, eight chains each
ECO equivalence proof               EQUIVALENT (exit 0), no undecided point
bad-input cases                     delayed clock leaf: clock report and capture
                                    report fail; wrong chain length: scan shift
                                    fails; base netlist against ECO RTL:
                                    NOT-EQUIVALENT; 16-pattern cone matching:
                                    stops on false cuts
==================================  ==================================================

Picture
-------

``make picture`` on this run's database drew a picture equal byte for byte to
``doc/layout.png`` of run r09.

Not run here
------------

* Magic's full rules (``[decks] magic``), which timed out in run r13.
* ``make eco-mutants`` and ``make eco-carrier-64qam`` (run r14); the listed
  miss stands as recorded there.
