r29: the metal-only ECO stage's timing against sign-off's
=========================================================

The metal-only ECO stage timed its final database at -0.257 ns of setup slack
at ss on the changed registers ``u_carrier.u_phase_detector.pe*``, while
sign-off read +0.081 ns on the same DEF (sha256 4e2c5fa2, run r26 and release
run r27). The whole difference lies in the parasitics. The layout tool's own
extraction gives every net more capacitance than OpenRCX, the extractor that
sign-off runs, and the difference is largest on short nets. The stage now
times SPEF files that OpenRCX extracts from the final DEF as sign-off does,
and its figures equal sign-off's within 11 ps. The base flow's final timing
carries the same offset, and the figures for each clock, mode and corner are
given below.

Method
------

We timed the release run's sign-off database (``layout/final.odb``) in
OpenROAD the way sign-off's own session does it. The session reads one corner,
reads the SPEF, sources the committed SDC with ``::clock_tree_built`` set,
propagates the clocks, sets on-chip variation analysis and reads the SPEF
again. It gave exactly the figures of sign-off's ``sta.tsv`` (func ss
+0.0806 and +0.5396 ns, pe[14] +0.0918 ns, base func ss +0.5935 ns). We then
changed one input at a time:

==========================================================  ===============  ==============
timing session and parasitics                               pe[14] setup ss  worst setup ss
==========================================================  ===============  ==============
sign-off's session, sign-off's SPEF                         +0.092           +0.081
sign-off's session, the stage's SPEF                        -0.256           -0.256
sign-off's session, layout tool's SPEF with the kit's cuts  -0.256           -0.256
sign-off's session, an older engine of the layout tool      -0.103           -0.103
the stage's session, the stage's SPEF (before)              -0.257           -0.257
the stage's session, OpenRCX SPEF (after)                   +0.091           +0.080
==========================================================  ===============  ==============

Delay calculation, the 5% derates of the SDC, propagated clocks, CRPR, slews
and input drivers therefore agree between the two sessions, and the stage's
SPEF alone costs 0.35 ns. The cut resistances do not matter here. The platform
sets via3 to 0.38 ohm and via4 to 0.0058 ohm against the kit's 3.41 and 0.38,
but extracting with the kit's values moved the slack by less than 1 ps. Of the
older extraction engines that the layout tool offers, all three gave the same
net totals, with 12% more capacitance on the median net than sign-off's, so
none of them can stand in for OpenRCX.

Cause
-----

Over all 55,016 nets the stage's SPEF holds 7.7% more capacitance than
sign-off's at ss (934.1 against 867.6 pF), with 22% more ground and 13% less
coupling capacitance. A fit of the stage's capacitance against sign-off's
gives 1.048 times sign-off's value plus 0.45 fF per net, so short nets gain
most. Resistance is 3% lower in the stage's SPEF on the median net.

=====================  ======  ============  ===============
sign-off net cap (pF)  nets    stage / SO    mean extra (fF)
=====================  ======  ============  ===============
under 0.002            21,572  1.315         0.33
0.002 to 0.004         11,798  1.209         0.60
0.004 to 0.008         6,707   1.157         0.87
0.008 to 0.016         3,674   1.113         1.27
0.016 to 0.032         3,347   1.091         2.11
0.032 to 0.1           5,898   1.054         3.18
0.1 and more           2,020   1.052         7.88
=====================  ======  ============  ===============

Net ``u_carrier.u_phase_detector._366_`` (6.7 um of met1, two contacts) shows
it::

    sign-off:  *D_NET u_carrier\.u_phase_detector\._366_ 0.0013074   (1.12 fF ground, 0.18 fF coupling)
    stage:     *D_NET u_carrier\.u_phase_detector\._366_ 0.0016873   (all ground)

On the worst path to ``pe[14]$_DFFE_PP0P_/D``, launched by
``u_regs.qam[0]$_DFFE_PP1P_``, every data net carries up to 12% more
capacitance in the stage's SPEF, while the upper clock tree nets carry 4 to 7%
less and the leaf nets 6 to 10% more. The data path from the clock pin to D
grows by 0.340 ns, and the launch and capture clocks both arrive 65 ps earlier,
so they cancel::

                                      sign-off SPEF   stage SPEF
    launch clock at qam[0]/CLK           3.7161         3.6516
    _398_/Y nand2_1 (10 loads)  cap      0.0737 pF      0.0780 pF
                                slew     1.1788         1.2462
                                delay    1.1332         1.1863
    _480_/Y o221ai_1            delay    0.9687         1.0093
    clock pin to D                      12.0901        12.4298
    capture clock at pe[14]/CLK         16.7644        16.6981
    clock reconvergence pessimism        0.1980         0.1917
    library setup time                  -0.6644        -0.6647
    slack                               +0.0918        -0.2563

Fix
---

The stage's timing moves out of ``flow/eco_metal_final.tcl``, which now writes
the final database, DEF and netlist and runs its checks. ``flow/extract.tcl``
(OpenROAD) reads the final DEF, sets the kit's resistance on each cut layer
and extracts both corners with the kit's max and min rules, as sign-off does.
``flow/eco_metal_timing.tcl`` then reads those SPEF files into the stage's
scenes and writes the same reports as before (``eco_timing.txt``,
``eco_changed_paths.txt``). The Makefile runs the two after the final
database and holds both scripts in the stage's checksum. No layout step
changed.

``make eco-metal`` reran the whole stage on the built spare base (1 min 2 s,
with the spare base and the ECO netlist held by ``make -o``). The final DEF,
database, netlist, patched, routed and spliced DEFs and the spare list are
byte for byte those of run r26 (final DEF 4e2c5fa2), the GDS was not rebuilt,
and the two SPEF files equal sign-off's apart from the date line::

    eco: func_ss_100C_1v60 setup slack to the changed registers 0.091
    eco: func_ss_100C_1v60 hold slack to the changed registers 1.399
    eco: func_ss_100C_1v60      setup wns   0.080 tns     0.000
    eco: func_ss_100C_1v60      hold  wns   0.539 tns     0.000

========================  =================  =================  =================
metal-only ECO (ns)       stage before       stage after        sign-off (r27)
                          setup / hold       setup / hold       setup / hold
========================  =================  =================  =================
changed registers, ss     -0.257 / +1.445    +0.091 / +1.399    +0.092 / +1.399
changed registers, ff     +9.233 / +0.398    +9.306 / +0.395    +9.306 / +0.395
func, ss                  -0.257 / +0.556    +0.080 / +0.539    +0.081 / +0.540
func, ff                  +4.695 / +0.129    +4.712 / +0.125    +4.712 / +0.118
shift, ss                 +1.872 / +0.295    +2.169 / +0.277    +2.168 / +0.281
shift, ff                 +9.849 / +0.129    +9.882 / +0.125    +9.882 / +0.118
========================  =================  =================  =================

The stage fails when a SPEF is missing (``STA-1640 cannot read
.../final_ss_100C_1v60.spef``, exit 1), and the extraction fails on a missing
DEF (``ORD-0003``, exit 1).

Remaining difference
--------------------

With identical SPEF files, fast-corner hold still reads up to 17 ps better in
the flow than in sign-off on paths from input ports. The stage and the base
flow read the SDC before any parasitics and with both corners in one session,
so the port delays of ``at_mean_arrival`` take one reference register for
both corners, chosen without wire loads. Sign-off chooses one for each corner
with the SPEF read. For ``rx1_q[8]`` at ff, sign-off refers to
``u_fir.g_tap[6].u_tap.wi[7]`` and the flow to
``u_fir.g_tap[19].u_tap.product0[1]``::

    sign-off:  0.0000    1.2247 ^ input external delay   ...   0.1023   slack (MET)
    flow:      0.0000    1.2417 ^ input external delay   ...   0.1194   slack (MET)

The changed registers have no port paths, and this was left as it is.

Base flow against sign-off
--------------------------

The base flow times its final database with the layout tool's extraction in
``flow/route.tcl``, so ``build/flow/route_timing.txt`` carries the same
offset. We compared it with sign-off's timing of the base in the release run
(same DEF, 8cf55710), by path group. The flow's figures come from a session
that reads ``final.odb`` and the flow's SPEF files as ``flow/route.tcl`` does
(its worst slack per scene equals ``route_timing.txt``). The path delay group
is the bounded crossings and resets, and asynchronous is recovery and
removal. Figures in ns, the difference is the flow's minus sign-off's:

================  ============  ==============================  ==============================
mode, corner      group         setup: flow, SO, difference     hold: flow, SO, difference
================  ============  ==============================  ==============================
func, ss          clk           +0.280  +0.593  -0.313          +0.503  +0.463  +0.039
func, ss          pclk          +6.115  +6.237  -0.122          +0.587  +0.576  +0.011
func, ss          path delay    +1.934  +2.253  -0.319          -
func, ss          asynchronous  +1.416  +1.720  -0.304          +0.945  +0.913  +0.033
func, ff          clk           +4.937  +4.925  +0.012          +0.138  +0.102  +0.036
func, ff          pclk          +10.243 +10.218 +0.025          +0.146  +0.146  -0.000
func, ff          path delay    +9.939  +9.938  +0.001          -
func, ff          asynchronous  +9.062  +9.090  -0.029          +0.293  +0.285  +0.008
shift, ss         clk           +16.535 +16.607 -0.072          +0.503  +0.463  +0.039
shift, ss         pclk          +21.115 +21.237 -0.122          +0.587  +0.576  +0.011
shift, ss         path delay    +1.934  +2.253  -0.319          -
shift, ss         asynchronous  +22.322 +22.471 -0.149          +0.434  +0.400  +0.034
shift, ff         clk           +18.271 +18.258 +0.012          +0.138  +0.102  +0.036
shift, ff         pclk          +25.243 +25.218 +0.025          +0.146  +0.146  -0.000
shift, ff         path delay    +9.939  +9.938  +0.001          -
shift, ff         asynchronous  +25.508 +25.524 -0.017          +0.156  +0.148  +0.008
================  ============  ==============================  ==============================

The offset is systematic:

* At ss the flow reads setup 0.30 to 0.32 ns worse than sign-off on the core
  clock's paths, the bounded paths and recovery, and 0.07 to 0.15 ns worse on
  the APB clock and in shift mode.
* The flow reads hold better than sign-off, by up to 39 ps at ss and 36 ps at
  ff on the core clock. At ff, 19 ps of that is the extraction and 17 ps the
  port reference register above.
* Setup at ff agrees within 30 ps.

With OpenRCX SPEF files of the base read into the same flow session, every
group above lies within 6 ps of sign-off, except core-clock hold at ff
(+17 ps, the port reference). A flow that steers by these figures must
therefore allow the flow about 0.3 ns of setup pessimism at ss, and must not
count on the last 40 ps of hold slack that it reads. Sign-off's typical corner
is not timed by the flow (base at tt: setup +4.445 ns, hold +0.212 ns).

Not changed or not checked
--------------------------

* The base flow's ``flow/route.tcl``, and ``flow/views.tcl``, which writes the
  hand-off SPEF and timing models, still use the layout tool's extraction. A
  change there reruns the base's route stage, which was out of this run's
  scope. The base's hand-off SPEF at ss (``build/views/base``) holds 7.7%
  more capacitance than sign-off's, and 21% more on the median net, which the
  integration notes do not say yet. Its timing models were not compared.
* The metal-only ECO stage's earlier steps (the timing on global routes in
  ``flow/eco_metal.tcl``, 0.306 ns) and the other builds' stages were not
  compared with sign-off.
* Sign-off was not run again. The DEF is unchanged and the stage's SPEF files
  equal those of the release run's sign-off.
* The stage does not check that every net is annotated from the SPEF. A net
  without full parasitics, such as the ring on ``_1913_`` in run r26, would
  be timed without wire there and pass unnoticed, as before.
* The rebuild ran with a working tree that also holds uncommitted defaults
  for the clock tree in ``flow/settings.tcl`` (two settings at 0, not read by
  this stage), which are part of the stage's checksum.
