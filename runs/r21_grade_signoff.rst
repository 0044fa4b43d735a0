r21: sign-off of the 83.33 MHz grade
====================================

First run
---------

On the build of commit 89df338 (pins from the pin placer, no repair stage on
the routed database), ``signoff run signoff/wren_dce_83mhz.toml --record``
failed two checks and passed 28::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer3/A 1.574 ns (at most 1.5)
    FAIL  frozen       2 of 4 items passed
            fail pins: 108 changes: paddr[11] (was met2 1569.68 0.0 1569.82 0.485, ...
            fail pin_order: 82 changes: clk (was bottom edge after test_mode, ...
    SIGNOFF FAIL wren_dce_83mhz (not signed off): 28 passed; failed: frozen, electrical

Setup was +0.425 ns and hold +0.099 ns in that run. Both causes and fixes are
in run r20: the floorplan now takes the base revision's die and pins, and a
repair stage on the routed database fixes the scan enable's slew. Its
recorded rows were replaced by the second run's.

Second run
----------

On the build of commit 6ab4d1f (``make grade-gds``, 8 threads), the same
command, 31 minutes::

    PASS  frozen       4 of 4 items passed, 342 s
    PASS  electrical   19 of 19 items passed, 198 s
    PASS  slack        48 of 48 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 326 s
    PASS  drc          ...  ran 236 KLayout rules, density
    PASS  lvs          10 of 10 items passed, 1070 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wren_dce_83mhz: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the ports, pin shapes, pin order and outline with
the routed base database (``build/flow/final.def``) and found 0 changes in
each. ``runs/signoff.csv`` gained the grade's 19 rows; the rows of the base
and ECO revisions did not move.

Worst slack by path group, from ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` (ns):

======================  ===================  ===================  ==============
group                   func ss setup        func ff hold         shift ss setup
======================  ===================  ===================  ==============
``clk``                 +0.377               +0.124               +15.960
``pclk``                +6.429               +0.106               +21.429
clk/pclk bounds (12.0)  +1.104               -                    +1.104
reset recovery          +2.053 (removal ff   -                    +22.239
                        +0.176)
======================  ===================  ===================  ==============

Hold in shift mode at ff is +0.124 ns for ``clk`` and +0.106 ns for ``pclk``.
The worst ``clk`` path runs from ``u_regs.delay0[0]`` into the register read
mux (``u_regs.ack_rdata[3]``); the worst bound from ``u_apb.req_addr[4]`` to
``u_regs.ack_rdata[4]``.

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
setup, hold (worst of all)             +0.377 ns (ss), +0.106 ns (ff)
clock arrival mean / skew at ss        3.212 ns / 0.321 ns; port skew 0.173 ns
clock pin slew at tt                   119 ps (at most 150)
power, workload run at tt              115.05 mW (macros 39.45, clock 11.73)
static IR drop                         0.538% VDD, 0.540% VSS (at most 3%)
cells after synthesis                  42,281 (ceiling 74,000)
die                                    2449.04 x 1555.84 um, 3,810,314 um2, 1.574
bench                                  6 cycles a symbol, latency 12, spread 0,
                                       recovery 2,472 symbols
coverage                               100% lines, 99.88% branches
mutants                                30 of 30, 20 of 20
DRC, LVS                               0 markers with the density deck, clean
=====================================  ==========================================

Sign-off's rtl check rests 1,265 of 12,123 compare points (the derotator's
products among them) on 20,000 random cycles; the equivalence proof below is
complete.

Project checks on the same database
-----------------------------------

Run one by one with the scripts of the make targets, because a make call with
another thread count had started to rebuild the folder while sign-off was
reading it (the stamps hold the layout command):

* floorplan and routed checks, clocks, supply points, SRAM capture at three
  corners: run r20;
* ``make grade-xcheck`` 704 passed, 0 failed; ``make grade-regcheck`` 16,956
  passed, 0 failed;
* scan shift of the routed netlist: all eight chains at their stitched lengths
  (553 to 84 flops), 2,527 passed, 0 failed;
* equivalence of the routed netlist against the grade RTL (the steps of
  ``make grade-equivalence-routed``)::

      Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
      assuming inputs held at constants: scan_en=0, test_mode=0

Afterwards ``make grade-gds`` rebuilt the folder from the floorplan on 8
threads; its final DEF is byte for byte the signed-off one (sha256 5503054d).

``make views-83mhz`` then wrote the grade's hand-off views from that folder,
one session per corner: GDS, LEF, netlist, and Liberty, SPEF and a timing
report for each of the three corners, in ``build/views/83mhz`` (exit 0).

Release 1.0 after the grade's changes
-------------------------------------

The flow changes of the grade reran every base stage. The base revision's
placement, clock-tree and final DEFs were byte for byte those of release 1.0
after each rebuild (final sha256 8cf55710), and its GDS differs only in the
timestamps of its header. ``signoff run signoff/wren_dce.toml`` on that build
of commit ec940c5::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wren_dce: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.59348 ns, hold +0.10233 ns and 96.63 mW, as in run r15. The ECO
revision was not rebuilt or signed off again in this run; its inputs (the base
database, the ECO RTL and ``flow/eco.tcl``) are unchanged. A clean clone of
commit ec940c5 passed ``make ci`` with an empty HOME: 13 passed, 0 failed,
8 minutes.
