r33: sign-off of the low-power revision
=======================================

``make lp-signoff SIGNOFF_FLAGS=--record`` on commit f559e0f built the
low-power revision from its placement on (the layout hook had just become part
of the stage stamps), wrote its views and ran the whole sign-off with
``signoff/wren_dce_lp.toml``, then the project's routed checks. It took 20
minutes. The routed DEF (sha256 6a10a8fc) is byte for byte that of trial 2
of run r31::

    PASS  frozen       4 of 4 items passed, 165 s
    PASS  power        4 of 4 items passed, 246 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=72.994 period_ns=13.333 setup_slack_ns=0.2197 hold_slack_ns=0.079024 ...
    SIGNOFF PASS wren_dce_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The power goal is 85 mW, and the revision draws 72.99 mW on the workload run
at tt, 23.64 mW (24.5%) below the base's 96.63 mW. Without the macro clock
gate, whose saving rests on the macro's typical view, it would draw about
75.89 mW (the gate removes 2.86 mW of the macros' ``clk0`` energy).

Power by group
--------------

==============  ========  ========  ========
group (mW)      base      lp        change
==============  ========  ========  ========
internal        31.201    20.905    -10.296
switching       35.372    22.031    -13.340
leakage         0.058     0.058     0.000
clock           8.748     7.321     -1.427
sequential      15.272    11.422    -3.850
combinational   34.094    18.590    -15.504
macro           38.516    35.661    -2.855
total           96.630    72.994    -23.636
==============  ========  ========  ========

Power by unit
-------------

``make lp-power-units`` on this run, against the base of run r28 (mW). The
estimate is the budget of run r28, which did not yet count the layout's own
share (5.57 mW on the base netlist, run r31).

==============================  ======  ======  =======  ========
unit                            base    lp      change   estimate
==============================  ======  ======  =======  ========
tap cells: multipliers          14.947  8.138   -6.809   -4.7
tap cells: update datapath      7.742   3.531   -4.211   -3.5
tap cells: product registers    9.577   6.021   -3.556   -3.1
macros, ``clk0`` energy         8.688   5.785   -2.903   -2.8
adder trees                     4.197   2.075   -2.121   -2.0
combiner and rest of u_fir      2.759   0.832   -1.927   -0.9
clock tree buffers and gates    8.585   7.177   -1.408   -1.6
top-level logic (select trees)  0.896   0.293   -0.604   -0.6
tap registers                   1.105   0.951   -0.154
delay lines                     1.691   1.790   +0.100
other units                     6.442   6.402   -0.040
macros, specification's 6 x 5   30.000  30.000  0
total                           96.630  72.994  -23.636  -19.2
==============================  ======  ======  =======  ========

Timing by path group
--------------------

Worst slack (ns) of each path group in sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). "path delay" is the
``set_max_delay`` between ``clk`` and ``pclk``; "asynchronous" is recovery
and removal.

===========  ============  ========  ========  ==========  ============
mode         corner        ``clk``   ``pclk``  path delay  asynchronous
===========  ============  ========  ========  ==========  ============
func setup   ss_100C_1v60  +0.220    +4.519    +0.886      +1.360
func hold    ss_100C_1v60  +0.432    +1.011    \-          +1.349
func setup   tt_025C_1v80  +3.455    +8.295    +7.299      +6.703
func hold    tt_025C_1v80  +0.178    +0.482    \-          +0.694
func setup   ff_n40C_1v95  +4.339    +9.854    +9.668      +8.875
func hold    ff_n40C_1v95  +0.079    +0.270    \-          +0.434
shift setup  ss_100C_1v60  +23.376   +19.519   +0.886      +23.348
shift hold   ss_100C_1v60  +0.432    +1.011    \-          +0.519
shift setup  ff_n40C_1v95  +26.216   +24.854   +9.668      +25.831
shift hold   ff_n40C_1v95  +0.079    +0.270    \-          +0.202
===========  ============  ========  ========  ==========  ============

Against the base (run r15), setup of ``clk`` at ss fell from +0.593 to
+0.220 ns, since the layout gives slack beyond the target back for power, and
the crossing paths from +2.253 to +0.886 ns. Hold at ff is +0.079 ns against
+0.102 ns.

Other figures
-------------

=================================  ==================  ===================
figure                             base (r15)          lp
=================================  ==================  ===================
cells after synthesis              40,867              40,648
placed cells                       50,855              49,598
utilization                        46.5%               46.2%
static IR drop                     0.49%               0.36%
``clk`` mean arrival, skew (ss)    3.598, 0.299 ns     2.564, 0.289 ns
``clk`` insertion, skew (project   3.84, 0.319 ns      2.805, 0.264 ns
check, ss)
clock pin slew at tt               119.3 ps            119.6 ps
port skew                          0.086 ns            0.077 ns
SRAM capture, worst at ff          +0.199 ns           +0.279 ns
=================================  ==================  ===================

The project's checks after sign-off all passed: floorplan and utilization,
routed checks, clocks, supply points, SRAM capture at ss, tt and ff (6 macros,
40 registers), the four-state check (704 passed), the register check (16,912
passed), scan shift of the routed netlist (2,497 passed) and the equivalence
proof of the routed netlist against the lp RTL (EQUIVALENT, with ``scan_en``
and ``test_mode`` held low). ``runs/signoff.csv`` gained the 19 rows of
``wren_dce_lp``, and no row of another build moved.

Released builds
---------------

The revision's flow edits touch scripts that the released builds share
(``flow/settings.tcl``, ``cts.tcl``, ``place.tcl``, ``global_route.tcl``),
each new switch defaulting to the old behaviour. After commit 5a90632 we
rebuilt the stages that those edits reran, and every routed DEF is byte for
byte the released one: base 8cf55710 (rebuilt during run r31), ECO 2d8d6352
(``make eco``), speed grade 5503054d (``make grade-route``), spare base
ecc20eac (``make spares-route``) and metal-only ECO 4e2c5fa2 (``make
eco-metal``). ``make lp-gds`` after the comment-only edit of the revision's
settings in that commit gave its DEF 6a10a8fc again. No sign-off ran on these
rebuilds.

Not checked here
----------------

* Glitch power. Sign-off's activity comes from a run without cell delays.
  The revision acts on the multipliers and adder trees, where glitches are
  largest, so its real saving is likely larger than this figure shows.
* The macro clock gate's saving rests on the macro's typical view, which
  charges the same ``clk0`` energy with or without ``csb0``.
* The hand-off Liberty of the revision gives a ``minimum_period`` of 13.338 ns
  at ss for ``clk``, because the views' parasitics come from the layout tool's
  extraction, which reads more capacitance than sign-off's (run r29).
  Sign-off's setup slack on the same layout is +0.220 ns.
