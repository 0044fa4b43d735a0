========================
wren_dce release 1.0
========================

Release 1.0 of wren_dce is the commit tagged ``v1.0``. Its RTL, model, bench,
constraints, flow, ECO stage and sign-off configurations are those of commit
1662b23; the commits after it change documents and run records only.

Revisions
=========

===========  ================================================================
revision     content
===========  ================================================================
base         the block as frozen: RTL of commit e454408, laid out by
             ``make gds``; configuration ``signoff/wren_dce.toml``
ECO          the base layout with the DD1 corner-point gate of the phase
             detector (specification, Carrier loop and ECO revision), made by
             ``make eco`` on the routed base database; configuration
             ``signoff/wren_dce_eco.toml``
===========  ================================================================

The integration notes (doc/integration.rst) say which revision to take, what
differs between them and which files make up the hand-off views.

Sign-off
========

Run r15 (runs/r15_release.rst): a clean checkout of commit c00a303,
``make signoff SIGNOFF_FLAGS=--release``, which rebuilt every stage of both
revisions, the hand-off views of both, ran the whole sign-off of each under
the release bars, and the project's own routed checks.

===========  ====================  ===========================================
revision     verdict               main figures
===========  ====================  ===========================================
base         SIGNOFF PASS, 30      setup +0.593 ns (ss), hold +0.102 ns (ff),
             checks passed, 4 not  40,867 cells, die 3.810 mm2 at 1.574:1,
             applicable            96.63 mW, recovery 2,436 symbols
ECO          SIGNOFF PASS, 31      setup +0.565 ns (ss) on a changed path,
             checks passed, 3 not  hold +0.102 ns (ff), 30 cells added and 8
             applicable            moved (bound 250), 97.03 mW, recovery
                                   2,572 symbols
===========  ====================  ===========================================

Both runs also passed the record check: every main figure lies within 2% of
``runs/signoff.csv``. Run r16 (runs/r16_record.rst) recorded both revisions
again with ``--record`` on the same build. Commits 7efdd85 and 1662b23 then
moved the simulator's note pattern into the make include, an input of
synthesis and layout, so run r17 (runs/r17_release_final.rst) repeated
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 1662b23:
SIGNOFF PASS for both revisions, with the same figures, and ``make ci``
passed in a clean clone of that commit.

Closed in this release
======================

* The outline limits (die area at most 3,850,000 um2, aspect 1.5 to 1.7) are
  judged on every whole run and pass on both revisions.
* The loop nets of the specification's floorplan section: both builds
  (shortest-path trees and repair's buffering) measured at placement and after
  the clock tree (run r12); repair's buffering is kept, and the specification
  states what is built and why.
* SRAM read capture: a report of every capture register at three corners,
  and its bad-input case failing (run r13).
* The kit's density deck runs in every whole sign-off and passes.
* Per-clock slack of ``pclk`` in ``func`` and of both clocks in ``shift``
  with corner and run (Figures by target below, run r15).
* APB transfers back to back, with and without wait states, under a protocol
  assertion (bench run ``apb_burst``, run r14).
* The ECO revision: RTL and model switch, directed corner-point cases, eight
  mutants of the change caught, the ECO stage on the routed base database
  (30 cells added, 8 moved), the complete equivalence proof of the routed ECO
  netlist, the scan shift on it, and its whole sign-off (runs r11, r14, r15).
* Hand-off views of both revisions, Liberty written one corner a session
  (``make views``).

Open
====

* **Listed miss, ECO revision.** ``make eco-carrier-64qam`` runs the base
  bench's DD1 frequency-limit case on the ECO revision and fails: the ECO
  revision's first carrier stage follows a carrier ramp about 16 times slower
  than the base revision's. Design and model agree in every cycle. The
  specification states no pull-in figure; the ECO bench checks the frequency
  limit with corner points only (run r14).
* **Magic's full rules are unchecked.** Magic did not leave its GDS reader on
  the flattened 1.1 GB GDS within its hour (run r13), so ``[decks] magic`` is
  off. KLayout's main and density decks pass.
* **The SRAM macros are black boxes** in DRC and LVS, and their timing, power
  and IR figures rest on the kit's typical view with the sign-off derates.
* **Sign-off's rtl check is partly random**: 1,216 (base) and 1,212 (ECO)
  of 11,397 compare points rest on 20,000 random cycles. The project's own equivalence proofs of both
  revisions are complete.
* **Recommended for the next RTL revision**: a copy of the slot-phase selects
  ``slot_ph[0]`` and ``slot_ph[2]`` in each tap cell (run r12). The RTL is
  frozen, so this release keeps one register each, buffered by repair.
* **Global routing is marginal** at the carrier region's west edge (114 to
  117% of the tracks in the tightest area at global route, run r12); the
  final database routes with no overflow and no violation.
* **Size**: 40,867 cells after synthesis against "about 37,000" in the
  requirements; register names and scan twins are kept for sign-off.
* No silicon exists; every figure is from the runs named.

Figures by target
=================

Figures of run r15 from sign-off's reports, unless a row names another
run. Runs r17, r24 and r27 rebuilt both revisions to the same DEFs and gave the
same figures. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 unless a row
says otherwise. The per-clock figures are the worst path of each path group in
sign-off's timing reports, and runs/r15_release.rst gives every mode and
corner.

.. list-table:: Figures by target, base and ECO revisions
   :header-rows: 1

   * - target
     - specification
     - base
     - ECO
   * - core clock ``clk``
     - 75 MHz (13.333 ns), 5% OCV, 0.4 ns uncertainty
     - setup +0.593 ns (``u_carrier.u_nco.cs[2]`` to the derotator)
     - setup +0.565 ns (``u_regs.qam[0]`` to the changed register ``u_carrier.u_phase_detector.pe[12]``)
   * - hold, both clocks
     - ss and ff, 50 ps uncertainty
     - +0.102 ns (ff)
     - +0.102 ns (ff)
   * - APB clock ``pclk``, func
     - 40 MHz, asynchronous to ``clk``, 0.75 ns uncertainty
     - setup +6.237 ns (ss), hold +0.146 ns (ff)
     - same as base
   * - ``clk`` in shift
     - 25 MHz
     - setup +16.607 ns (ss), hold +0.102 ns (ff)
     - same as base
   * - ``pclk`` in shift
     - 25 MHz
     - setup +21.237 ns (ss), hold +0.146 ns (ff)
     - same as base
   * - paths between ``clk`` and ``pclk``
     - ``set_max_delay`` 13.3 ns without clock latency, both ways
     - +2.253 ns (ss), ``u_regs.ack_rdata[4]``
     - same as base
   * - port skew
     - 0.5 ns ``clk``, 0.75 ns ``pclk``
     - 0.086 ns, 0.007 ns (ss)
     - 0.086 ns, 0.007 ns (ss)
   * - sample to soft symbol
     - at most 15 cycles, constant
     - 12 cycles in every bench run, spread 0
     - 12, spread 0
   * - throughput
     - one symbol per 6 cycles
     - 6 cycles per symbol
     - 6
   * - outage recovery
     - at most 8,000 symbols, blind start to carrier stage 2
     - 2,436 symbols
     - 2,572 symbols
   * - I/O
     - samples 5.3 ns in, symbols 6.0 ns out, APB 12 ns
     - met in the slack items above
     - met
   * - size
     - about 37,000 cells, 10 to 14 taps
     - 40,867 cells after synthesis at 10 taps
     - 40,599 cells after synthesis of the ECO RTL; the layout is the base layout with 30 cells added
   * - outline
     - die at most 3,850,000 um2, aspect 1.5 to 1.7
     - 2449.04 x 1555.84 um: 3,810,314 um2, 1.574
     - same outline ([frozen])
   * - pins
     - samples west, symbols east, APB, scan, test south
     - floorplan check passes
     - same pins ([frozen])
   * - layers
     - signals met1 to met4, grid met4 and met5
     - 0 nets above met4, 0 routing violations
     - same
   * - static IR drop
     - at most 3% per rail, 5 mW per SRAM
     - 0.49% (VDD), 0.48% (VSS)
     - 0.49% (VDD), 0.49% (VSS)
   * - power
     -  
     - 96.63 mW on the workload run (tt)
     - 97.03 mW on the same run
   * - ECO disturbance
     - cells added + moved at most 250
     -  
     - 38: 30 added, 8 moved; 18 resized, 0 removed, 155 nets rerouted; ports, pins, outline, clock tree and placement outside the excepted phase-detector cells unchanged
   * - verification
     - cycle-exact against the model
     - 10 bench runs; 30/30 and 20/20 mutants; 100% lines, 99.88% branches
     - 10 bench runs against the ECO model; corner-point cases; 8/8 mutants of the change (r14, r17); 30/30 and 20/20 sign-off mutants; 100% lines, 99.88% branches; routed netlist proved equal to the ECO RTL
