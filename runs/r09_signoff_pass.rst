r09: whole sign-off passes
==========================

The layout fixes of commit 3032405 (routability-driven placement at density
0.44 with low density round the macros, rst_n held in shift mode, the scan_en
tree repaired once and kept, SRAM clocks taken from the leaf of their latest
capture register, and2_0 swapped for and2_1 after global routing) and the
configuration fixes of r08 gave a clean routed database. The whole run with
``--record``, 19 minutes:

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS wren_dce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items from report.json:

::

    slack | setup/func/ss_100C_1v60 | 0.59348 ns, u_carrier.u_nco.cs[2] to u_carrier.u_derotator.yi_cos[38]
    slack | hold (worst, func ff_n40C_1v95) | 0.10233 ns
    clocks | slew/func/tt_025C_1v80 | 119.26 ps (at most 150); 0 of 3711 pins over
    clocks | port_skew/func/ss_100C_1v60/clk | 0.086 ns (at most 0.5); 0 of 81 port registers over
    ir | drop/VDD | 0.48822 % (at most 3), 8.79 mV at clkbuf_8_14__f_clk (1203.36, 894.88)
    ir | drop/VSS | 0.48489 % (at most 3), 8.73 mV
    power | total | 96.63 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80
    routing | rules | 0 violations; opens 0 of 54278 signal nets; 0 nets above met4

=========================  =====================  =====================
figure                     r08 (first full run)    r09
=========================  =====================  =====================
verdict                    FAIL (4 checks)        PASS
setup slack, ss            +0.612 ns              +0.593 ns
hold slack, ff             +0.104 ns              +0.102 ns
DRC markers                13 (npc.2)             0
unread inputs unlisted     3                      0
utilization                46.5%                  46.5%
IR drop                    0.49%                  0.49%
=========================  =====================  =====================

Notes that stay open, as the run printed them:

* Paths through the SRAMs rest on the macro's typical view under a 10% derate,
  so their slack, power and IR drop are estimates.
* The rtl check proves 10,181 of 11,397 compare points; 1,216 in the
  derotator's products rest on 20,000 random cycles. The project's own
  equivalence proof of the placed netlist (``make equivalence``) is complete.
* The SRAM capture hold check is a multicycle of -1 that adds a requirement;
  its reason is in the specification (Timing exceptions), not in a proof or an
  assertion of the bench.
* Density rules were not checked; the macros are black boxes in DRC and LVS.

``make signoff`` from a clean checkout repeated the result (r10).
