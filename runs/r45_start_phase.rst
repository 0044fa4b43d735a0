r45: start phase, slot-counter mends, and the builds laid out and signed off again
==================================================================================

The locked testbench's recovery run now runs at four sample phases: both
pairings of a symbol's two samples, with the pulse peaks on the samples and
halfway between them. On the RTL of release 1.4 the pairing that the old run
had chosen reached DD2 after 2,436 symbols and the other three phases reached
none within 8,000. Three faults in the slot counter and the start values were
reported with it. This run mends all four in the RTL that every build shares,
lays every build out again and signs it off.

Recovery at every sample phase
------------------------------

We first read why the other phases fail, with the start shape forced from a
plusarg in a scratch copy of the RTL and model, on the run's own channel:

* With the peaks on the other sample, a single start tap on the peak sample
  (one position later or earlier) still missed DD2. The reason was not the
  pairing: the run's carrier offset accumulates over the absolute time of the
  simulation, so its four phases start at about 0, 3, 13 and 22 degrees of
  carrier phase. With the offset at zero the same start reached DD2 in 2,281
  symbols, and the first phase in 2,382.
* With the peaks between the samples, a single start tap sits a quarter symbol
  off the peak, and a two-tap linear interpolator leaves about 6% residual
  interference per side; neither reached DD2 within 8,000 symbols at the run's
  step sizes. A four-tap half-sample interpolator (-1, 9, 9, -1 in sixteenths)
  reached DD2 in 2,642 and 3,423 symbols with the offset at zero.
* With the carrier phase left as the run has it, the blind stage at
  ``mu_blind`` 6 turns the constellation too slowly. At ``mu_blind`` 4 every
  phase with its best start shape reached DD2.

The start phase (specification, Tap update) therefore measures where the
peaks fall over the first 256 BLIND symbols after OUTAGE, from two sums of
sample magnitudes, and reloads the taps with one of four shapes. The recovery
run's STEP is set to 0x0504 in every build's bench list, the same for all
four phases. The first form of the unit added about 2,500 cells; on the upper
six bits of each sample, one branch a cycle, it is 725 cells, and the chosen
shapes did not change. On the four phases the deciding sum stood at 953 to
1,048 in magnitude and the other at 242 at most (seed 2, base RTL).

==================  =====================  ================================
phase               shape chosen           symbols from BLIND to DD2 (base)
==================  =====================  ================================
pairing 0, on       start tap              2,198
pairing 1, on       one sample later       2,457
pairing 0, between  half a sample later    2,414
pairing 1, between  half a sample earlier  4,426
==================  =====================  ================================

With STEP 0x0706 (``mu_blind`` 6) the two phases between the peaks still miss.
Over seeds 3, 4, 5 and 7 the worst phase took 3,477, 4,530, 4,656 and 6,696
symbols.

Slot counter and start values
-----------------------------

* A SKEW write while a lock counted down to RUN, and a strobe phase change
  between a lock and the end of OUTAGE, left the symbols 11 or 13 cycles after
  the reference strobe. The scheduler now drops the lock on an outage event
  before RUN and on a strobe error of either branch from the lock to the end
  of OUTAGE, and ``fresh`` reads clear in the error's own cycle.
* An INIT write in the last OUTAGE cycle never reached the taps, and any
  OUTAGE write reached them in W + 2. The filter now takes the start values
  that INIT holds from the next cycle.

``tests/requests_tb.sv`` (``make requests-check``) drives each report's input
at the ports with the core's access cycle placed exactly: 373 of its 533
checks failed on the RTL before the mend, every item's cases among them, and
880 of 880 pass after it on the base, low-power, area, 2 KB and speed-grade
lists. ``make control-check`` now judges the slot counter's patterns by the
new rule, with ten new patterns (2,052 checks on each list). Locked bench 10 of
10 on every list; regcheck, xcheck, registers and datapath checks and every
unit proof pass.

Layout
------

Synthesis gave 41,926 cells for the base against 40,873 before. The first
routes of the new netlist kept single gcell edges one track over, each time
in another place:

=====================  ==========================================  ============================
build                  edges over capacity                         change
=====================  ==========================================  ============================
base                   3 horizontal in the logic band              met3 and met4 full tracks,
                                                                   met1 holds back 0.20
low-power              1 horizontal over tap 6                     met1 holds back 0.20
2 KB derivative        2 met2 in the NCO table's cluster, then 2   met2 0.10, met1 0.20
                       horizontal at (1383, 1038-1052) um
area revision          1 vertical in the carrier region, then 1    met2 0.10, met1 0.15
                       horizontal above the south pin edge
=====================  ==========================================  ============================

A strip at 20% west of the carrier region also cleared two of the base's
edges, but the placement around it added two levels to the clock tree (the
tree builder's latency 3.84 to 3.91 ns against 3.45 to 3.53 without it), and
the routed base missed the project's insertion budget by 6 ps (4.406 against
4.400 ns); it was dropped again.

The routed repair stage (``flow/route_eco.tcl``) now runs in every build. In
the base it mends two scan-enable slews (1.579 and 1.505 ns against 1.5) and
gives ``rst_n`` a buffer of its own where the clock-tree stage left the reset
synchronizer's test-mode select on the port net, which sign-off's
``port_buffers`` check rejected. It repairs setup to 0.05 ns, under the
constraints' case analysis: a first form ran with ``scan_en`` free and took
shift paths for functional ones.

=====================  ==========  ==========  ==================================
build                  setup ss    hold ff     routed repair
=====================  ==========  ==========  ==================================
base                   +0.314      +0.097      5 cells added, 13 resized
speed grade            +0.127      +0.114      8 added, 18 resized
low-power              +0.073      +0.121      9 added, 13 resized
2 KB derivative        +0.284      +0.052      3 added, 14 resized
area revision          +0.054      +0.101      4 added, 8 resized
spare base             +0.150      +0.051      8 added, 17 resized
=====================  ==========  ==========  ==================================

(the layout tool's own extraction after the stage)

The metal-only ECO's patch, from the new ECO netlist, holds two nor4, an
a2111oi and an o22ai, which no spare cluster holds. They are now rebuilt from
spare functions, with the parts weighted to share a cluster, and any new
branch over 80 um from its net's old pins is isolated by a spare buffer or,
where none is within reach, a spare and2, since a 131 um branch from an inv_2
broke the met2 antenna rule (411 against 400). That left one violation: a
380 um scan-data net that the change routes again on met1 to met3 (ratio 493
against 400). Metal bridges (``repair_antennas -jumper_only``) in the final
session left 251 router and 649 antenna violations and were not kept. The
metal-only ECO is therefore not laid out on this spare base.

Sign-off
--------

Each build's sign-off ran with ``--record``; setup at ss and hold at ff in
the functional mode, ``clk`` to ``pclk`` the worst ``set_max_delay`` path at
ss, power on the workload run at tt. Every recorded DEF is the one in the
build folder. The spare base's sign-off run had just begun when the session
ended; its layout and project checks passed.

=================  ============  =======  =======  =======  ======  ===========  =========  =====  ========  ========
build              sign-off      setup    hold     clk to   synth   cell area    power      IR     recovery  DEF
                                 ss       ff       pclk     cells   um2          mW                symbols   sha256
=================  ============  =======  =======  =======  ======  ===========  =========  =====  ========  ========
base               PASS, 29      +0.611   +0.089   +0.738   41,926      495,695     101.18  0.48%     4,426  a9cbbaca
ECO                PASS, 30      +0.611   +0.089   +0.738   42,018      495,889     101.64  0.48%     4,427  9710790e
speed grade        PASS, 30      +0.442   +0.118   +0.774   43,267      509,375     116.51  0.55%     3,492  60ef28fd
spare base         not run       -        -        -        -       -            -          -      -         -
metal-only ECO     not run       -        -        -        -       -            -          -      -         -
low-power          PASS, 30      +0.296   +0.102   +0.464   41,638      465,899      75.40  0.37%     4,426  9ce23bea
2 KB derivative    PASS, 30      +0.552   +0.037   +0.962   42,031      482,811      91.00  0.51%     4,426  31a96c7c
area revision      PASS, 30      +0.253   +0.080   +0.552   39,302      432,774      91.49  0.43%     4,426  9e2bf418
=================  ============  =======  =======  =======  ======  ===========  =========  =====  ========  ========

The sign-off runs went one at a time, all but the base's with ``-j 8``, and
the project's checks ran beside them one make at a time (``make signoff`` in
parts): floorplan, routed, clock and supply-point checks, SRAM capture at
three corners, xcheck, regcheck, scan shift and the routed equivalence proof
of every laid-out build, the unit proofs with their bad cases, the 2 KB
buffer proofs and comparison, and the hand-off views. All passed but the bad
cases named below, with the
clock check's latest register at ss between 2.95 ns (2 KB derivative) and
4.13 ns (spare base) against the budget of 4.40 ns, and the speed grade's at
3.58 ns against its 3.96 ns. ``make power-units`` sums to sign-off's power and cell
area on the base, and the start phase holds 866 instances, 7,114 um2 and
0.48 mW of it. ``make ci`` passed 35 of 35 in 12 min in a clean clone of
938e02c with an empty HOME.

Not run and open
----------------

* The metal-only ECO is not laid out on this spare base (Layout above), so
  its sign-off, views, mask list and checks were not run, and ``make
  signoff`` fails at it. ``make spares-report-spares-fails mask-list-fails``
  fails for the same reason.
* ``make routed-checks-fail``: the eco-equivalence bad case (the base netlist
  against the ECO RTL) ended with no answer (exit 2) in place of a
  counterexample. The prover named the 17 differing inputs of the error
  registers, paired by name, but found no trace from reset. Every other bad
  case failed as it must.
* No release run from a fresh clone, and release 1.5 was not made. The view
  comparisons of run r42 were not repeated on the new views.
* The start phase was run at the four sample phases of the locked run and
  seeds 2 to 5 and 7 only. The model's colliding read (it loads the macro's
  last word where the RTL keeps the capture register) was found by reading
  and is not simulated.
* The base's routed cells grew from 461,379 to 495,695 um2 and its power from
  96.63 to 101.18 mW. 7,114 um2 and 0.48 mW of that are the start phase; the
  rest was not broken down.
