r28: power budget of the base revision
======================================

The low-power revision must draw at most 85 mW on the workload run at
tt_025C_1v80, against the base's 96.63 mW. Before any change we ran
sign-off's power check alone on the routed base revision, unchanged (routed
DEF sha256 8cf55710, commit bc06db8)::

    signoff run signoff/wren_dce.toml --only power -j 4 --out build/so_power_base
    PASS  power        4 of 4 items passed, 154 s
    figures: power_mw=96.63

and summed its per-instance table by unit with ``make power-units
POWER_RUN=build/so_power_base`` (``scripts/power_units.py``, commit c58857f).
The sum equals sign-off's total, internal, switching, leakage and macro
figures within 0.01 mW.

Figures by group
----------------

=================  ========  =================  ========
group              mW        group              mW
=================  ========  =================  ========
internal           31.201    clock              8.748
switching          35.372    sequential         15.272
leakage            0.058     combinational      34.094
macro              38.516    total              96.630
=================  ========  =================  ========

The per-instance table sums to 66.63 mW. Sign-off adds the specification's
5 mW per macro (30 mW) to the total and to the macro group only, so the
script reads that figure from the limits file and shows it as a row of its
own. The macros' own view adds 8.47 mW of internal power, which is the energy
of ``clk0``: the view charges 9.389 pJ an edge whether ``csb0`` is asserted
or not.

Power by unit
-------------

The tap cell has no sub-modules, so the script splits it by netlist cones.
The product registers are the ``product0`` and ``product1`` flops. The
multipliers are the fan-in of their D pins, back to flops, ports and other
units, operand selects included. The update datapath is the logic from the
product registers and ``wr``/``wi`` to the D pins of the tap registers, and the
tap registers are the ``wr``/``wi`` flops with their two gates. 165 gates
(0.040 mW) lie in more than one cone and go to the cone that they feed most.
Each of the 7,687 buffers and inverters that layout added goes to the unit of
the first cell before it that layout did not add. 4,691 gates that layout
rebuilt (``remap*``, 2.42 mW) go to the unit of the logic that they feed.

"Used" is the number of cycles of the six-cycle slot in which the unit's
result is read, from the schedule of the specification (Filter, Tap update).

==============================  =========  ========  =======  =======  =====================================
unit                            instances  total mW  of it:   used     note
                                                     buffers  cycles
==============================  =========  ========  =======  =======  =====================================
macros, specification's 6 x 5   \-         30.000    \-       \-       fixed
macros, ``clk0`` energy         48         8.688     0.172    4 of 6   two accesses a sample, two samples
                                                                       a symbol, per branch
tap cells: multipliers          18,024     14.947    5.282    4 of 6   ph 0, 1 filter; ph 4, 5 update
tap cells: product registers    1,562      9.577     2.619    4 of 6   loads at the end of ph 0, 1, 4, 5
tap cells: update datapath      10,033     7.742     1.156    2 of 6   ph 5 (``wr``), ph 0 (``wi``), with
                                                                       ``upd_en``
tap cells: tap registers        1,542      1.105     0.069    2 of 6   gated already
adder trees                     1,613      4.197     0.774    3 of 6   stage 1 in ph 1, 2; stage 2 in ph
                                                                       2, 3
combiner and rest of u_fir      1,386      2.759     1.016    1 of 6   first half read in ph 3, ``y`` loads
                                                                       in ph 3
delay lines                     794        1.691     0.426    2 of 6   gated already
clock tree buffers              572        8.568     \-       6 of 6
monitors                        1,893      1.517     0.083    1 of 6
error unit                      2,785      1.247     0.178    4 of 6   one stage a cycle, P+6 to P+9
derotator                       3,586      1.149     0.091    2 of 6   P+4, P+5
alignment buffers (logic)       835        1.076     0.351    6 of 6   port register every cycle
top-level logic                 1,457      0.896     0.699    \-       phase decode trees, strobes
scheduler                       138        0.302     0.194    6 of 6
loop filter, NCO, phase         2,077      0.582     0.018    1 of 6   each
detector
register file, APB, sequencer,  2,352      0.570     0.033    \-       on an access
output, synchronizers, gates
fill, tap, decap, diodes        222,620    0.001     \-       \-
total                           273,427    96.630    13.151
==============================  =========  ========  =======  =======  =====================================

The layout's buffers draw 13.15 mW. The largest share (3.04 mW on 115 nets)
is the buffer trees of the slot-phase selects, and seven of the fifteen
costliest buffered nets carry ``slot_ph[0]`` or its inverse. Their sinks are
mostly the update datapath's add/subtract and ``wr``/``wi`` selects and the
multipliers' operand selects, and ``slot_ph[0]`` toggles in every cycle. The
error broadcast draws only 0.13 mW, since the error changes once a slot.

Budget
------

Sign-off's activity comes from a run without cell delays, so a net toggles at
most once a cycle and a unit's switching follows the number of cycles in
which its inputs change. We budget each change by the input transitions per
slot that it removes, less the power of the cells that it adds. The share of
idle cycles would overstate it: a register that loads the same value again
costs its clock pin but no switching, and a unit whose inputs hold still in a
cycle costs nothing there already.

=====================================  ===========  =============  ==========  =========
change (budget class)                  base power   transitions    added       estimate
                                       mW           per slot       cells, mW   mW
=====================================  ===========  =============  ==========  =========
multiplier operands held in ph 2, 3    14.95        6 to 4         +0.3        -4.7
(ph 3 reads the next line position)
product registers gated, ph 2 and 3    9.58         data 6 to 4,   +0.05       -3.1
loads dropped                                       clock 6 to 4
update datapath still outside ph 5, 0  7.74         6 to 3         +0.4        -3.5
and while ``upd_en`` is low
slot-phase select trees of the update  about 0.9    6 to 2         0           -0.6
(top level and rest of u_fir)
adder trees: stage 1 inputs, gated     4.20         4 of 6 and     +0.02       -2.0
stage-1 registers                                   2 of 6
combiner: first half loaded in ph 2    2.76         6 to 2, 1      +0.01       -0.9
only
clock leaves behind the new gates      8.57         6 to 4, 2, 1   0           -0.6
clock tree by layout: fewer, smaller   8.57         \-             \-          -1.0
buffers, gates at their registers
sum without the macro clock gate                                               -16.4
macro ``clk0`` gated to its accesses   8.47         6 to 4         +0.02       -2.8
(estimate on the typical view)
=====================================  ===========  =============  ==========  =========

The filter array's changes, the update's and the clock's sum to 16.4 mW,
which takes the revision to about 80.2 mW without the macro clock gate and to
about 77.4 mW with it. The 85 mW target leaves 4.8 mW of margin for the
estimate's error without the gate. The largest doubt is in the multipliers: a
transition in which both operands change toggles more of the array than one
in which only the factor changes, and the two removed transitions are of the
second kind only where the samples did not also move. The first routed trial
checks the estimate class by class.

Not counted:

* Glitches. The multipliers and trees are where glitch power is largest, and
  sign-off's figure counts none, so the revision's real gain on silicon is
  likely larger than this figure shows.
* The monitors, error unit and derotator (3.9 mW together) and the delay
  lines (already gated) were not budgeted; each loads once or twice a slot
  already, so they give little.
* Leakage (0.06 mW) does not matter at this size.
