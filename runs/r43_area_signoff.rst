r43: layout and sign-off of the area-recovery revision
======================================================

The revision's RTL (commit ee2274f) synthesizes with the base's script
unchanged to 40,095 cells (sign-off counts 40,089), 3,426 registers and
1,565,876.5 um2 with the macros. Its floorplan at 51% gives the outline of run
r40, 2283.44 x 1466.08 um. The layout runs with the area hook of run r41
(``tools/layout_area.tcl``) and r41's floorplan settings (the third macro of
each row in the row's orientation, placement at 0.42, the carrier region at
0.35).

Global routing
--------------

r41's best run (r10) routed with no overflow, but the revision's own build,
with the tree rewritten for its proof, kept three met1 edges one track over.
Each later change moved single met1 edges about rather than clearing them, so
we read where they stood before each next change:

======  =======================================  ========  ===========  ==========
run     change (on the row before unless named)  overflow  cell area    setup grt
======  =======================================  ========  ===========  ==========
a1      r10's settings, final RTL                3         425,091      +0.254
a2      a1, routability target 0.70              13        424,362      +0.257
rB      a1, met1 holds back 0.20 of its tracks   1         426,829      +0.225
rC      a1, two-gcell strip of half density      1         423,531      +0.289
        around each macro
a3      rC, strip of 20% west of the carrier     8         \-           +0.365
        region
rD      rC and rB                                0         423,078      +0.285
======  =======================================  ========  ===========  ==========

Nine of a2's thirteen edges lay in the two gcell rows above the pin edge of
the third south macro, at x 1,221 to 1,366 um, so the strip of half density
around each macro became two gcells wide (rC). Every remaining edge, in every
run, was a met1 edge one track over the share that global routing may use,
with free tracks, in a new place each time, so met1 holds back a fifth of its
tracks here in place of a quarter (rD). The routability target of 0.70 and the
strip west of the carrier region each made things worse and were dropped.

First sign-off
--------------

rD routed with no router or antenna violation. ``make area-signoff
SIGNOFF_FLAGS=--record`` then failed one sign-off check and one project check::

    FAIL  electrical   17 of 19 items passed, 86 s
        fail slew/func/ss_100C_1v60: 2 pins over; worst u_fir.g_line[1].u_gate.u_cell/SCE 1.541 ns (at most 1.5), u_fir.u_tree1.partial[1][9]$_DFF_PP0_/SCE 1.514 ns (at most 1.5)
    clocks clk ss_100C_1v60: 3342 registers, insertion 4.590 ns, skew 0.449 ns against 4.400 and 1.333: FAIL

Every other check passed: setup +0.315 ns, hold +0.083 ns, 423,230 um2 of
cells, 91.91 mW. The routed netlist was proved equivalent to the area RTL.

* Scan enable. Case analysis holds ``scan_en`` in both of the flow's modes, so
  no repair after the clock-tree stage sees the slews of its tree, which
  sign-off checks all the same. The speed grade, the spare base and the
  low-power revision mend them with a repair on the routed database
  (``flow/route_eco.tcl``), and the revision now takes that stage too. On the
  final layout it added 3 cells, resized 8 and moved 1.
* Clock insertion. The project's clock check holds the latest register
  arrival at ss to a third of the period, so that port paths keep two thirds.
  The tree builder's buffer tree had 14 levels and reached 3.94 to 3.99 ns at
  the tree stage (the base's: 12 levels, 3.28 to 3.35 ns). Sourcing the area
  hook only after the tree left the tree byte for byte the same, so the hook
  was not the cause. From rD's placement:

======  =================================  ================  ===========  ========
run     tree                               latency at the    cell area    overflow
                                           tree stage (ns)
======  =================================  ================  ===========  ========
rD      buffers (the builder's own)        3.94 to 3.99      423,078      0
b1      inverters, gates at the median     3.09 to 3.15      439,279      0
C1      inverters                          2.64 to 2.70      423,869      1
C2      buffers, gates at the median       4.03 to 4.11      423,828      0
======  =================================  ================  ===========  ========

  b1's repair after the tree began 4.60 ns short and rebuilt 14,914 cones of
  logic, and its cells came out 16,000 um2 larger; the gates at the median
  drew the tree deeper with inverters and with buffers alike. The revision
  takes the inverter tree without moved gates (C1). C1's one edge (capacity
  19, use 20 at (1242, 683) um, beside two adders of tree 0) stayed with met1
  holding back 0.15 (V1) and with 100 router rounds in place of the early end
  (V3). A placement density of 0.40 in place of 0.42 (V2) cleared it with
  424,347 um2 of cells, and the revision takes it.

Final layout
------------

The final layout (V2's settings, in ``flow/settings_area.tcl``) routed with 0
router and 0 antenna violations, and the repair on the routed database mended
the scan enable's slews::

    grt: 0 gcell edges over capacity
    route: func_ss_100C_1v60      setup wns  -0.018 tns    -0.018
    route_eco: cells added 3, resized 8, moved 1
    route_eco: 0 slew and capacitance violations with the scan enable free
    route_eco: func_ff_n40C_1v95      hold  wns   0.097 tns     0.000

The route stage times with the layout tool's own extraction, which gives more
capacitance than sign-off's (run r29); sign-off reads +0.294 ns on the same
database. ``make area-signoff SIGNOFF_FLAGS=--record`` (22 min) on DEF
c971fe87::

    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        48 of 48 items passed, 132 s
    PASS  frozen       2 of 2 items passed, 242 s
    PASS  power        4 of 4 items passed, 315 s
    PASS  ir           2 of 2 items passed, 359 s
    PASS  rtl          7 of 7 items passed, 509 s
    PASS  lvs          10 of 10 items passed, 710 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS wren_dce_area: 30 passed; not applicable: rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``. The project's checks on the routed
build, in the same target, all passed:

=====================================  ============================================
check                                  result
=====================================  ============================================
floorplan (``check-floorplan``)        utilization 51.0% placed, 51.7% routed,
                                       against 51%; aspect 1.579 against 1.6;
                                       channels 27.6 um; 8 chains, 3,426 flops
clocks (``check-clocks``)              ``clk`` at ss: insertion 3.264 ns, skew
                                       0.259 ns against 4.400 and 1.333
supply points                          52 VDD and 52 VSS points, as configured
SRAM capture                           6 macros, 40 registers: +0.637 (ss),
                                       +0.317 (tt), +0.188 ns (ff); the bad case
                                       fails
four-state, register check             704 and 16,912 passed, 0 failed
scan shift of the routed netlist       2,454 passed, 0 failed, eight chains
routed netlist against ``area/`` RTL   EQUIVALENT
=====================================  ============================================

The hand-off views (``make views-area``) give a minimum period of 13.040 ns at
ss, +0.293 ns against sign-off's +0.294 ns (``scripts/compare_views.py
--signoff``). The worst hold at ff is +0.082 ns from ``scan_in[6]``, an input
that the functional mode times as a sample; the branch-1 sample inputs hold
+0.103 ns, against +0.036 ns in the 2 KB derivative, with the global-route
hold margin of 0.10 ns (B4, run r42).

Under the release bars
----------------------

``make area-signoff SIGNOFF_FLAGS=--release`` on the same DEF (c971fe87), 26
min, while ``make ci`` ran beside it::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce_area: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` gives ``release: true`` and an empty ``not_run``; the record
check found every figure of the ``--record`` run, and the project's checks
passed again. This is the revision alone; the release run of all eight builds
from a fresh clone (release 1.5) is still to be made.

Landing checks
--------------

``make ci`` in a clean clone of c009640 with an empty HOME and an empty build
folder passed 34 of 34 in 11 min 23 s, while the release-bar sign-off above
used the same machine. The revision's six steps took 90 s (function
sign-off), 228 s (unit proofs with their bad cases), 3 s (four-state, register,
register-access, control and datapath checks with their bad cases), 28 s (flow
through placement with the floorplan check at 51%), 18 s (equivalence of the
placed netlist) and 45 s (early sign-off on the placed DEF).

Released builds
---------------

The revision's flow changes (the area hook's lines in the stages, the rule that
leaves a last unpaired macro in the row's orientation) are inert where
``area_recovery`` and ``macro_facing_pairs`` are unset or the rows are paired.
After them all seven released builds were laid out again in the working build
folder (the ECO and the metal-only ECO as their scripted changes on the rebuilt
base and spare base), and their routed DEFs are byte for byte those released:
base 8cf55710, ECO 2d8d6352, speed grade 5503054d, spare base ecc20eac,
metal-only ECO 4e2c5fa2, low-power 6a10a8fc, 2 KB derivative d3fec565. This is
not the release run, which starts from a fresh clone.

Against the base
----------------

``make area-power-units`` sums sign-off's power and cell area by unit. Its
sums equal sign-off's total power and ``cell_area_um2``.

=======================================  ==============  ==============
figure (sign-off)                        base (r39)      area revision
=======================================  ==============  ==============
cell area                                461,379 um2     424,567 um2 (92.0%)
synthesized cells                        40,867          40,089
die                                      2449.04 x       2283.44 x
                                         1555.84 um,     1466.08 um,
                                         3.810 mm2       3.348 mm2 (87.9%)
die aspect                               1.574           1.558
utilization (cells, taps, macros)        46.5%           51.7%
setup, ss                                +0.593 ns       +0.294 ns
hold, ff                                 +0.102 ns       +0.082 ns
paths between ``clk`` and ``pclk``, ss   +2.253 ns       +0.697 ns
``clk`` insertion and skew, ss           3.60, 0.30 ns   3.26, 0.26 ns
power, workload run at tt                96.63 mW        92.32 mW
static IR drop                           0.49%           0.44%
wire length                              4.36 m          4.24 m
=======================================  ==============  ==============

===============================  ==========  ==========  =======  =======
unit (area um2, power mW)        base area   area rev.   base mW  area mW
===============================  ==========  ==========  =======  =======
tap cells: multipliers           130,867     115,082     14.95    12.07
tap cells: update datapath       60,677      56,335      7.74     8.04
tap cells: products, taps        63,705      65,178      10.68    11.18
delay lines                      18,569      18,390      1.69     1.73
adder trees                      23,787      21,514      4.20     3.24
combiner and rest of ``u_fir``   13,088      8,312       2.76     1.46
derotator                        33,659      13,045      1.15     0.63
error unit                       26,088      16,139      1.25     1.12
monitors                         20,111      19,495      1.52     1.46
top-level logic                  10,091      28,591      0.90     1.39
clock tree                       8,102       9,533       8.59     8.75
rest                             52,635      52,953      41.22    41.26
total                            461,379     424,567     96.63    92.32
===============================  ==========  ==========  =======  =======

Synthesis takes 15,800 um2 out and layout the rest. The derotator and the
error unit lose 30,600 um2 between them, the trees and combiner 7,000 um2. The
tap cells' multipliers lose 15,800 um2 of repair sizing; the revision's
repairs rebuilt more logic, and the rebuilt cells that join units go to the
top level in this table (``top-level logic`` grows by 18,500 um2), so the
per-unit split of the tap cells understates their saving. Power falls 4.31
mW, mostly in the multipliers (2.88 mW) and the combiner and trees (2.26 mW);
the macros draw the same 38.52 mW.

Not checked
-----------

* Release 1.5, the release run of all eight builds from a fresh clone, has
  not been run.
* The first sign-off run's figures (on rD) are from a layout that was not kept.
* The area outcome of a layout varies with small changes: b1's repair added
  16,000 um2 over C1 from the same placement. The kept layout is reproducible
  (the stages are deterministic at 8 threads), but a change to the RTL or the
  settings can land elsewhere.

