========================
wren_dce release 1.1
========================

Release 1.1 of wren_dce adds the 83.33 MHz speed grade to the two revisions
of release 1.0, which it keeps unchanged. It is the commit tagged ``v1.1``.

Builds
======

===========  ==============  ============================================  ================================
build        ``clk``         content                                       configuration
===========  ==============  ============================================  ================================
base         75 MHz          the block as frozen, as released in 1.0       ``signoff/wren_dce.toml``
ECO          75 MHz          the base layout with the DD1 corner-point     ``signoff/wren_dce_eco.toml``
                             gate, as released in 1.0
speed grade  83.33 MHz       the base function with nine units of its      ``signoff/wren_dce_83mhz.toml``
                             own, laid out as a drop-in for the base
===========  ==============  ============================================  ================================

The speed grade
===============

The grade runs ``clk`` at 12.0 ns with the base revision's ports, pin shapes
and order, outline, macro places, power grid, supply points and cycle
schedule. Its RTL (``grade/design.json``) replaces nine base units by copies in
``grade/rtl/``, each change cycle-exact (unit proofs, run r23):

* every tap cell registers its own copies of the slot-phase decode, loaded
  from the decode of the scheduler's next phase;
* the loop filter forms the NCO's next phase when it writes ``freq`` and
  ``prop``, and the NCO loads it;
* the sequencer's dwell counter drops its clear on leaving OUTAGE, and the
  register file keeps the read delays derived from ``skew`` in registers.

Its flow adds an inverter clock tree with the clock gates held at the median
of their registers, takes the die and every signal pin from the routed base
DEF, keeps a low-density strip along the carrier region's west edge, gives
met3 and met4 their full tracks in global routing and ends with a repair stage
on the routed database (runs r19 to r21).

To build and sign off the grade alone, build the base first, since the grade's
floorplan reads the routed base DEF:

::

    make gds                 # base revision, build/flow
    make grade-gds           # speed grade, build/83mhz
    make grade-signoff       # sign-off, the project's routed checks and views
    make unit-proofs         # the grade's units against the base units

``make grade-TARGET`` runs any flow or check target of the base on the grade.
``make signoff`` builds and signs off all three builds in one call.

The three builds and what each is for are in the integration notes (Which
build to take), with the differences between the grade's views and the
base's.

Sign-off
========

Run r24: a clean clone of commit 5b62468, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release`` in 75 minutes. It rebuilt all three
builds and their views, ran the three sign-offs under the release bars, the
project's routed checks, the bad inputs of those checks and the grade's unit
proofs, and exited 0. The code of commit ``v1.1`` is that of 5b62468; later
commits change documents and run records only.

===========  =========================  =============================================
build        verdict                    main figures
===========  =========================  =============================================
base         SIGNOFF PASS, 30 checks,   setup +0.593 ns (ss), hold +0.102 ns (ff),
             record 21 of 21            40,867 cells, 96.63 mW, recovery 2,436
                                        symbols; DEF byte for byte release 1.0's
ECO          SIGNOFF PASS, 31 checks,   setup +0.565 ns, hold +0.102 ns, 30 cells
             frozen 7 of 7, record 22   added and 8 moved, 97.03 mW, recovery 2,572
             of 22                      symbols
grade        SIGNOFF PASS, 31 checks,   setup +0.377 ns at 12.0 ns, hold +0.106 ns,
             frozen 4 of 4, record 21   42,281 cells, 115.05 mW, recovery 2,472
             of 21                      symbols, IR drop 0.54%
===========  =========================  =============================================

Every figure equals that of runs r15 and r17 (base, ECO) and r21 (grade), and
the rows of ``runs/signoff.csv`` did not move.

Closed in this release
======================

* **The speed grade signs off** at 12.0 ns with the release bars, with the
  frozen check of ports, pins, pin order and outline against the routed base
  database (0 changes), the project's routed checks, the scan shift of the
  routed netlist and the equivalence proof of the routed netlist against the
  grade RTL.
* **One command for all three builds.** ``make signoff`` builds the base and
  ECO revisions and the grade, signs each off with its own checks, writes the
  hand-off views of all three and runs the grade's unit proofs, and fails if
  any part fails. ``SIGNOFF_FLAGS`` reaches all three sign-off runs.
* **No check rebuilds a built folder.** The layout thread count is pinned in
  one place, the make include is no stage input, and the GDS merge reruns on
  content. After ``make grade-gds`` every grade check target, the routed
  equivalence proof and the views ran without a layout stage (run r22).
* **Unit proofs of the grade.** The sequencer, the register file, the loop
  filter with the NCO and the slot-phase copies are proved cycle-exact against
  the base units from a reset, with the reset free afterwards, and each proof
  fails on its bad case (run r23). The loop filter's proof asserts the claim
  that ``theta`` holds from the loop filter's write to the NCO's step. The
  proofs run in ``make signoff`` and ``make ci``.
* **Design review.** Rows G1 to G8 of the design review give each finding of
  the grade job with its failing case, fix and run.

Open
====

* **Insertion gain moves with placement.** The grade's inverter clock tree
  gave 2.963 ns of insertion on a global route in the trials, 3.468 ns routed,
  and 3.014 ns in an earlier routed build, against the base's 3.84 ns. The
  grade closes with the routed figure (runs r19 to r21).
* **Unread ``prop`` register.** The loop filter's ``prop`` stays in the grade
  RTL, where the register check compares it, but nothing reads it and
  synthesis removes it.
* **Random compare points of sign-off's rtl check.** The check rests 1,265 of
  12,123 compare points of the grade (1,216 and 1,212 of 11,397 for the base
  and ECO revisions) on random cycles. The project's equivalence proofs of the
  routed netlists are complete.
* **Magic's full rules are unchecked.** Magic did not leave its GDS reader on
  the flattened GDS within its hour (run r13), so sign-off runs KLayout's main
  and density decks only.
* **The SRAM macros are black boxes** in DRC and LVS, and their timing, power
  and IR figures rest on the kit's typical view with the sign-off derates.
* **Listed miss of the ECO revision.** ``make eco-carrier-64qam`` runs the
  base bench's DD1 frequency-limit case on the ECO revision and fails, since
  its first carrier stage follows a carrier ramp about 16 times slower (run
  r14).
* **The write_imag copy is not machine-checked.** A tap cell whose
  ``write_imag`` select copy resets to 0 is an equivalent mutant by a written
  argument, but neither prover decided it (run r23).
* **Limits of the unit proofs.** The slot-phase proof runs the filter array at
  12 taps per branch, since the prover gave no answer at the block's 10. The
  loop-filter proof cuts out the unchanged derotator, slicer and phase
  detector. The register-file proof takes its read data register, which has
  no reset, to power up alike in both revisions.
* No silicon exists; every figure is from the runs named.

Figures by target
=================

Figures of run r21 (``signoff run signoff/wren_dce_83mhz.toml --record`` on
the build of commit 6ab4d1f), which runs r24 and r27 repeated with the same
DEF. Setup at ss_100C_1v60, hold at ff_n40C_1v95.

.. list-table:: Figures by target, speed grade
   :header-rows: 1

   * - target
     - specification
     - grade
   * - core clock ``clk``, func
     - 83.33 MHz (12.0 ns), 5% OCV, 0.4 ns uncertainty
     - setup +0.377 ns (``u_regs.delay0[0]`` to the read mux ``u_regs.ack_rdata[3]``), hold +0.124 ns
   * - APB clock ``pclk``, func
     - 40 MHz
     - setup +6.429 ns, hold +0.106 ns
   * - ``clk`` and ``pclk`` in shift
     - 25 MHz
     - setup +15.960 and +21.429 ns (ss), hold +0.124 and +0.106 ns (ff)
   * - paths between ``clk`` and ``pclk``
     - ``set_max_delay`` 12.0 ns without clock latency
     - +1.104 ns (ss), ``u_apb.req_addr[4]`` to ``u_regs.ack_rdata[4]``
   * - reset recovery and removal
     -  
     - +2.053 ns (ss), +0.176 ns (ff)
   * - clock tree
     -  
     - mean arrival 3.212 ns and skew 0.321 ns at ss (sign-off); the project's report gives insertion 3.468 ns and skew 0.294 ns against the base's 3.84 and 0.319 ns (r20); clock pin slew 119 ps at tt
   * - port skew
     - 0.5 ns ``clk``, 0.75 ns ``pclk``
     - 0.173 ns, 0.012 ns (ss)
   * - throughput, latency, recovery
     - 6 cycles, at most 15, at most 8,000 symbols
     - 6 cycles, 12 cycles with spread 0, 2,472 symbols
   * - size
     - ceiling 74,000 cells
     - 42,281 cells after synthesis, 3,953 registers; 47.7% utilization routed (base 46.5%)
   * - outline and pins
     - those of the base revision
     - ``[frozen]`` ports, pins, pin order and outline: 0 changes
   * - static IR drop
     - at most 3%
     - 0.538% (VDD), 0.540% (VSS)
   * - power
     -  
     - 115.05 mW on the workload run at tt (macros 39.45 mW)
   * - SRAM read capture
     -  
     - worst +0.209 ns at ff, all six macros at three corners (``runs/sram_capture_83mhz.txt``)
   * - verification
     - cycle-exact against the model
     - 10 bench runs at 12.0 ns; register check 16,956 and four-state check 704 passed; 100% lines, 99.88% branches; 30/30 and 20/20 mutants; routed netlist proved equivalent to the grade RTL; scan shift of the routed netlist
