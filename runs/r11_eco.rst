r11: ECO stage on the routed base database
==========================================

The ECO revision clears the phase detector's error ``pe`` in DD1 unless the
decision is a corner point. ``make eco`` takes the signed-off base database
(``build/flow/final.odb``), patches the input cones of the changed registers
``u_carrier.u_phase_detector.pe[19:0]`` from the ECO netlist
(``make eco-synth``, the base synthesis script on the patched sources), places
and routes the new cells in the carrier region with every other cell locked,
and writes ``build/eco/flow/final.*``. The whole stage takes about 40 s. The
figures below are from commit a21f250; ffb9925 gives the same DEF and netlist.
No flop is added, so the clock tree and the scan chains stay as stitched.

How the patch is found
----------------------

``scripts/eco_cones.py`` simulates the new cones and the database from the
same random values at their common leaves (register and macro outputs, ports),
8,192 patterns in rounds with biased inputs. A net of the new cone whose
values equal those of an existing net is taken as that net.

The first trial copied the gates above those cuts: 406 gates in the new cone,
242 nets matched, 137 gates to copy (83 and 3 inverters once complemented nets
were cut too). It met the 250-cell bound but missed setup by 1.28 ns at
ss_100C_1v60. The ECO synthesis had rebuilt the rounding adder, and the copy
hung a new tail on deep nets of the old multiplier:

::

    u_carrier.u_phase_detector._700_/Y (sky130_fd_sc_hd__o21ai_0)       0.90   16.10
    u_carrier.u_phase_detector.eco_713/Y (sky130_fd_sc_hd__o2111ai_1)   0.78   16.87
    u_carrier.u_phase_detector.pe[14]$_DFFE_PP0P_/D                            16.88
                                                                              -1.28   slack (VIOLATED)

The script now first tries to write every changed register's new input as its
old input ANDed (or ORed) with one condition that all of them share, checked
on the patterns. For ``pe`` the new input is the old one ANDed with "not
(detect phase in DD1 off a corner)". The condition takes 12 gates copied from
the ECO netlist and one or2, and each of 17 registers gets one and2 in front
of its D pin. The new inputs of ``pe[2:0]`` equal the old ones, since these
error bits are zero in every constellation but QPSK, where every decision is a
corner, so those registers keep their inputs. The patched cones are simulated again from fresh values against
the ECO netlist before anything is changed.

Timing and repair
-----------------

The and2 costs about 0.5 ns at ss on paths that had 0.61 ns, and the first
routed result missed by 0.06 to 0.14 ns. The stage now sizes cells on the
late paths: cells of ``u_carrier.u_phase_detector`` on paths to the changed
registers with less than 0.4 ns on global routes are freed, everything else is
held (dont_touch on every other cell and net), and ``repair_timing`` may size
and swap pins only. Global routes read these paths about 0.25 ns better than
the extraction, hence the margin. 18 cells of the detector were sized up, and
legalization moved 8 of them by 0.9 to 6.4 um (sum of x and y) to fit. The
same hold lets ``repair_design`` mend the new cells' own nets: ``eco_401`` (o21ai_0 from the ECO netlist) broke
the slew and capacitance limits at ss (1.516 ns against 1.491, 27.5 fF against
26.6) in the first timing run and was sized up. Without the hold on nets,
``repair_design`` had buffered three nets outside the patch.

Slack to the changed registers, the flow's own extraction (same rules as the
base flow), base database against the ECO database:

=====================  ==============  ==============  ==============  ==============
scene                  setup, base     setup, ECO      hold, base      hold, ECO
=====================  ==============  ==============  ==============  ==============
func ss_100C_1v60      +0.615 ns       +0.247 ns       +1.213 ns       +1.850 ns
func ff_n40C_1v95      +9.334 ns       +9.178 ns       +0.336 ns       +0.510 ns
shift ss_100C_1v60     +27.282 ns      +26.914 ns      +1.213 ns       +1.850 ns
shift ff_n40C_1v95     +36.001 ns      +35.845 ns      +0.336 ns       +0.510 ns
=====================  ==============  ==============  ==============  ==============

Sign-off's timing puts the worst setup path of the block on a changed path,
with more margin than the flow's extraction gives:

::

    slack | setup/func/ss_100C_1v60 | 0.56542 ns, u_regs.qam[0]$_DFFE_PP1P_/Q to u_carrier.u_phase_detector.pe[12]$_DFFE_PP0P_/D
    figures: period_ns=13.333 setup_slack_ns=0.56542 hold_slack_ns=0.10233

Disturbance
-----------

Figures of sign-off's frozen check against ``build/flow/final.def``:

==================  =====  ==============================================
figure              value  content
==================  =====  ==============================================
cells added         30     12 copied gates, 1 condition gate, 17 and2
cells removed       0      the old inputs still feed the and2 gates
cells resized       18     cells of the detector, one or two sizes up
cells moved         8      resized cells of the detector, under ``except``
nets rerouted       155
added and moved     38     bound 250
==================  =====  ==============================================

The region's fill is lifted before placement and put back under its own names
where no new or changed cell took its sites; new fill (``ECO_FILLER_*``)
closes the gaps. The flow's own count (``eco.log``) leaves fill out and
finds 30 added, 18 resized, 8 moved and 147 nets with changed wires; it
compares wire length and pin count, which can miss a net rerouted at equal
length, so sign-off's figure stands.

The carrier region around the new cells before and after the ECO, new cells in
orange (``make eco-pictures``, drawn by ``flow/picture.py`` from the two DEFs):

.. image:: ../doc/eco_carrier_before.png
.. image:: ../doc/eco_carrier_after.png

Checks run
----------

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``signoff ... --only logic``           size, structure, crossings, equiv, rtl,
                                       frozen: PASS (rtl rests on random
                                       cycles for 1,212 of 11,397 points)
``signoff ... --only timing``          parasitics, electrical, slack, corners,
                                       clocks, constrained, sdc, exceptions: PASS
``signoff ... --only layout``          placement, macros, grid, routing, antenna:
                                       PASS; power, ir: ERROR (below)
``signoff ... --only frozen,goals``    frozen PASS, eco_disturbance = 38; the
                                       other goals need the bench and layout
                                       figures, which that run did not measure
``signoff ... --only decks``           drc (3 of 3) and lvs (10 of 10): PASS;
                                       SRAMs are black boxes, density unchecked
``make eco-equivalence``               EQUIVALENT (exit 0), 396 compare points,
                                       none open
``make eco-equivalence-fails``         base routed netlist against the ECO RTL:
                                       NOT-EQUIVALENT (exit 1), 17 points differ
``make eco-cones-fails``               matching on 16 patterns takes false cuts,
                                       and the re-simulation stops the script
``make eco-scan-sim``                  2497 passed, 0 failed, all eight chains
``make eco-scan-sim-fails``            fails on a wrong chain length, as it must
``make eco-checks``                    floorplan, scan chain, clock and power
                                       source checks all pass on the ECO database
=====================================  ==========================================

What failed or was not run
--------------------------

* ``power`` and ``ir`` stop because the workload run fails on the final
  netlist against the model: ``MISMATCH cycle 7024: sym_i dut 12a model 12d``.
  The ECO sources patch the RTL only, so ``build/eco/src/model`` is the base
  model, which has no DD1 corner gate. The ECO RTL fails the same run in the
  simulator (cycle 7147, four-state start), so the netlist is not the cause.
  The ECO revision needs the matching change of the model before the bench,
  gate simulation, power and IR drop can pass.
* The function checks (bench, coverage, mutants, gatesim) and a whole run
  were not run for the ECO revision.
* The sweep of gates that lose every load ran only in the first trial (59
  cells); the final patch leaves no such gate.
