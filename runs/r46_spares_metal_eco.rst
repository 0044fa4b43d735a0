r46: spare base signed off, metal-only ECO laid out again and signed off
========================================================================

Run r45 laid every build out with the start phase and the slot-counter mends,
and signed off all but two: the spare base, whose sign-off run had only
begun, and the metal-only ECO, which left an antenna violation on the new
spare base. This run closes both, and moves two of the layout tool's own
commands out of the flow.

Layout tool commands
--------------------

The flow's timing script held the spare base's low-layer nets, and the
metal-only change's final stage counted wiring faults, with two commands that
the layout tool has and OpenROAD has not. Both now stand in a hook in
``tools/``, which the make include names and every layout stage's stamp
holds. Every build was laid out again with the hook. The base, ECO, speed
grade, low-power, 2 KB and area-recovery DEFs match run r45 byte for byte
(a9cbbaca, 9710790e, 60ef28fd, 9ce23bea, 31a96c7c, 9e2bf418), so their
recorded sign-off runs of run r45 stand.

Spare base
----------

The first recorded sign-off run of the spare base (DEF 18a9b58c, the layout
of run r45) failed one check, antenna: net10680, which drives remap10839/A,
had a met3 side-area ratio of 400.00 against 400 in sign-off's report. The
layout's own check had passed it, with the same limit. The routed repair
stage now takes ``antenna_route_margin``; where a build sets it, the stage
repairs the nets within that share of the limits before its last detailed
route. The spare base sets 2%: 27 nets took a layer jump and one a diode
(DEF 42d083d5). ``signoff run --only antenna`` passed on it, then the whole
recorded run.

The run's mutant draw on the spare base left two survivors, both in the slot
counter, and both fail a project check:

* survivor 3, ``fresh_flag`` never reset: ``make control-check`` on a scratch
  copy of the RTL with that reset removed reports 90 of 2,292 checks failed
  (``fresh x, expected 0`` from the first clean-cadence pattern on);
* survivor 107, the lock candidate reduced to ``history[5]``: the same
  check on a copy with that change reports 52 of 2,292 failed, from the
  lone-reference-strobe pattern that run r45 added for it on.

Metal-only ECO
--------------

On run r45's spare base the change routed every changed net on met1 to met3.
One of them, net4293, a 380 um scan-data net from an inv_2 to a scan flop's
SCD, gains an and2 that isolates a long new branch; it had run on met4 in
the spare base and on met1 to met3 broke the met2 side-area rule (493 against
400). Two trials in a scratch folder, on that spare base:

=====================================  ==========================================
routing of the changed nets            result of the change's own checks
=====================================  ==========================================
all on met1 to met4                    net4293 clean; tie net spare_c8_tie1_lo
                                       breaks the met3 rule (655 against 400)
met1 to met4 for the 12 nets that had  0 router, 0 antenna, 0 wiring faults
met4 in the spare base, met1 to met3
for the other 92
=====================================  ==========================================

The second is now the stage: the patch stage lists the changed nets whose
spare-base wires reached above met3 (``eco_upper_nets.txt``), and the
held-net routing session holds the others to met1 to met3 through the
tools' per-net layer hook. via4 and met5 stay as they are; via3 and met4
change only on nets that had them, which the configuration's frozen layers
(li1, mcon, via4, met5) and the mask list allow.

On the new spare base the change uses 49 of the 380 spares: 36 for the patch
cells (two nor4, an a2111oi and an o22ai rebuilt from spare functions) and
13 that isolate new branches. It changes 104 nets and routes them with 0
router, 0 antenna and 0 wiring faults. The stage's timing to the changed
registers is +0.212 ns setup at ss and +0.038 ns hold at ff (OpenROAD's
extraction of the final DEF).

The mask list (``make mask-list``) against the spare base:

=====================================  =======================================
masks                                  in the pair
=====================================  =======================================
every layer below li1, li1, mcon,      same
via4, met5, and every pin, label and
marker layer
met1, via, met2, via2, met3            differ (allowed), over 435, 20, 849, 20
                                       and 1,119 um2 of XOR area
via3, met4                             differ (allowed), over 3.8 and 360 um2:
                                       47 via3 cuts go and 47 are added
=====================================  =======================================

``scripts/compare_views.py`` on the two builds' new hand-off views: the same
LEF, antenna figures included, the same 173 routed pins, and every timing arc
within 4 ps at the three corners, except the minimum period at ss (13.121
against 12.912 ns), which follows the changed paths.

``doc/eco_metal_spares.png`` shows the used spares at the error registers,
``doc/layout_spares.png`` the whole spare base with every spare (both from
``make spares-pictures`` on this run's layouts).

ECO equivalence bad cases
-------------------------

The bad case of ``make eco-equivalence-fails``, the base netlist against the
ECO RTL, ended with no answer (exit 2) in run r45: the prover named the 17
differing inputs of the error registers but found no trace, since the
difference lies in DD1 alone. Neither the base netlist nor the ECO RTL has
changed since, and it was not run again. It stays in ``make routed-checks-fail`` as a
listed miss. ``make eco-equivalence-port-fails`` runs the same proof on the
routed ECO netlist with the drivers of ``prdata[0]`` and ``prdata[1]``
traded: the prover finds the difference at ``prdata[0]`` and exits 1, in
70 s.

Sign-off
--------

=================  ============  =======  =======  =======  ======  ===========  =========  =====  ========  ========
build              sign-off      setup    hold     clk to   synth   cell area    power      IR     recovery  DEF
                                 ss       ff       pclk     cells   um2          mW                symbols   sha256
=================  ============  =======  =======  =======  ======  ===========  =========  =====  ========  ========
base               PASS, 29      +0.611   +0.089   +0.738   41,926      495,695     101.18  0.48%     4,426  a9cbbaca
ECO                PASS, 30      +0.611   +0.089   +0.738   42,018      495,889     101.64  0.48%     4,427  9710790e
speed grade        PASS, 30      +0.442   +0.118   +0.774   43,267      509,375     116.51  0.55%     3,492  60ef28fd
spare base         PASS, 30      +0.423   +0.033   +0.763   41,926      482,862      98.46  0.48%     4,426  42d083d5
metal-only ECO     PASS, 30      +0.212   +0.034   +0.763   42,018      482,862      98.95  0.48%     4,427  60bc7338
low-power          PASS, 30      +0.296   +0.102   +0.464   41,638      465,899      75.40  0.37%     4,426  9ce23bea
2 KB derivative    PASS, 30      +0.552   +0.037   +0.962   42,031      482,811      91.00  0.51%     4,426  31a96c7c
area revision      PASS, 30      +0.253   +0.080   +0.552   39,302      432,774      91.49  0.43%     4,426  9e2bf418
=================  ============  =======  =======  =======  ======  ===========  =========  =====  ========  ========

Excerpts of the three sign-off runs of this run, in order (the first on the
spare base of run r45)::

    FAIL  antenna      0 of 1 items passed, 144 s
            fail nets: 1 nets break an antenna rule: net10680 on met3 at
            remap10839/A (ratio 400.00, at most 400.00)
    SIGNOFF FAIL wren_dce_spares (not signed off): 29 passed; failed: antenna

    SIGNOFF PASS wren_dce_spares: 30 passed; not applicable: rebuilt, levels, faults, record

    SIGNOFF PASS wren_dce_eco_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The spare base and metal-only ECO rows are this run's recorded sign-off runs;
the other six are run r45's, whose DEFs this run's layouts reproduced.

The two runs went with ``signoff run --record -j 8``, one at a time. Setup at ss and
hold at ff in the functional mode, ``clk`` to ``pclk`` the worst
``set_max_delay`` path at ss, power on the workload run at tt. Every recorded
DEF is the one in the build folder.

Project checks on the two builds, one make at a time, all passed: floorplan,
routed, clock and supply-point checks, SRAM capture at three corners, the
spare report, scan shift (2,504 checks each) and the routed equivalence proof
of the spare base; the routed, clock and supply-point checks, scan shift,
equivalence against the ECO RTL, spare report and mask list of the metal-only
ECO; the hand-off views of both. The clock check's latest register at ss is
4.13 ns on the spare base and 4.22 ns on the metal-only ECO, against 4.40 ns.
``make spares-report-spares-fails mask-list-fails`` failed on their bad
inputs, as they must. The metal-only ECO's mutant draw left the same two
survivors in the ECO revision's copy of the slot counter (3 and 108), which
the base's file shares line for line. ``make ci`` passed 35 of 35 in 16 min
in a clean clone of a8c1be1 with an empty HOME, beside the metal-only ECO's
sign-off run.

Not run and open
----------------

* ``make eco-equivalence-fails`` ends with no answer (above), so ``make
  routed-checks-fail`` and ``make signoff`` fail there. It was not run again
  in this run. Every other bad case of ``make routed-checks-fail`` ran on this
  run's tree and failed as it must: clocks, SRAM capture, ECO scan shift, the
  traded read-data bits, the cone matcher's false cuts and power by unit.
* Only the spare base repairs antennas within a margin of the limits. The
  other builds passed sign-off's antenna check in run r45 without one; a new
  layout of any of them could meet the same rounding.
* No whole ``make signoff`` and no release run from a fresh clone; release
  1.5 was not made.
