========================
wren_dce release 1.2
========================

Release 1.2 of wren_dce adds a spare base and a metal-only ECO revision built
on it, so that the next tape-out can carry both functions on one set of
base-layer masks. It keeps the base and ECO revisions of release 1.0 and the
speed grade of release 1.1 as they were released.

Release 1.2 is the commit tagged ``v1.2``. From a fresh clone of commit
eed34ed, whose code the tagged commit keeps, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt all five builds from
synthesis and gave ``SIGNOFF PASS`` for each under the release bars, in 2 h
10 min on 8 layout threads (run r27). Every routed DEF is byte for byte that of
its earlier signed run, and every figure equals it.

Builds
======

===============  =======  ==========================================  ====================================  ==========================
build            ``clk``  content                                     configuration                         run r27 (``--release``)
===============  =======  ==========================================  ====================================  ==========================
base             75 MHz   as released in 1.0                          ``signoff/wren_dce.toml``             SIGNOFF PASS, 30 checks
ECO              75 MHz   as released in 1.0                          ``signoff/wren_dce_eco.toml``         SIGNOFF PASS, 31 checks
speed grade      83.33    as released in 1.1                          ``signoff/wren_dce_83mhz.toml``       SIGNOFF PASS, 31 checks
                 MHz
spare base       75 MHz   the base RTL with 380 spare gates and       ``signoff/wren_dce_spares.toml``      SIGNOFF PASS, 31 checks
                          flops, a drop-in for the base
metal-only ECO   75 MHz   the ECO revision's change on the spare      ``signoff/wren_dce_eco_metal.toml``   SIGNOFF PASS, 31 checks
                          base, with spares and metal alone
===============  =======  ==========================================  ====================================  ==========================

No build has a ``signoff/pending`` row, so all five ran with ``--release``.

Figures of run r27 (sign-off's reports):

===============================  ==========  ==========  ==========  ==========  ==========
figure                           base        ECO         grade       spare base  metal ECO
===============================  ==========  ==========  ==========  ==========  ==========
``clk`` setup at ss, func        +0.593 ns   +0.565 ns   +0.377 ns   +0.431 ns   +0.081 ns
hold at ff                       +0.102 ns   +0.102 ns   +0.106 ns   +0.118 ns   +0.118 ns
power, workload run at tt        96.63 mW    97.03 mW    115.05 mW   96.83 mW    97.21 mW
IR drop                          0.49%       0.49%       0.54%       0.47%       0.47%
routed DEF, sha256               8cf55710    2d8d6352    5503054d    ecc20eac    4e2c5fa2
===============================  ==========  ==========  ==========  ==========  ==========

What is closed
==============

* The spare plan is in the specification (Spare base and metal-only
  changes): the mix and drives, 220 spare gates and 16 flops in the carrier
  region and 120 gates and 24 flops over the filter band, 790 cells with
  diodes and ties (1.5% of the routed cells), ties per input, spare flops on
  clock leaves and in the chains, a contact on every spare pin, antenna
  repair, and 1.0 ns of margin kept on the paths into the error registers.
* The spare base gives ``SIGNOFF PASS`` (30 checks recorded in run r26, 31
  with the record check in the release run r27), with its ports,
  pins, pin order and outline those of the routed 1.0 base. The routed checks,
  the SRAM capture check at three corners, scan shift with the spare flops in
  their chains, the spare report and the equivalence proof of the routed
  netlist against the base RTL pass.
* The metal-only ECO revision gives ``SIGNOFF PASS`` (30 checks recorded in
  run r26, 31 in run r27) with
  the ECO bench and model. Its frozen check holds the base layers, clock
  tree, ports, pins, outline and the layers li1, mcon, via4 and met5: 0 cells
  added, moved, removed or resized, 88 nets rerouted, 31 spares used. The
  routed netlist is proved equivalent to the ECO RTL, and scan shift passes.
* The mask list shows that only met1, via, met2, via2, met3, via3 and met4
  differ between the two GDS files. It fails, as it must, on a copy with a
  shape added on diff and on li1.
* The base revision still rebuilds to its released DEF (sha256 8cf55710),
  and the ECO revision and the speed grade to the DEFs of the release 1.1
  run (run r24); run r27 rebuilt all three.
* The release run (run r27): all five builds pass, and so do the project's
  checks of each and the bad inputs of the routed checks, the unit proofs,
  the spare report and the mask list.

What is open
============

* via3 and met4 differ between the pair: a changed net is routed again whole,
  and ten of them had met4 pieces in the spare base, so 67 via3 cuts go. The
  pair shares every mask up to mcon and from via4 up.
* The margin of the metal-only ECO is thin: setup +0.081 ns at sign-off, while
  the stage's own extraction reads -0.257 ns on the changed registers.
* The ECO revision's listed miss (``make eco-carrier-64qam``) holds for the
  metal-only ECO, whose RTL is the same; it fails as it must stay listed
  (run r26).
* No build has a ``signoff/pending`` row, and no locked limit was found to
  misstate the requirements.
* The open items of releases 1.0 and 1.1 stand.

Figures by target
=================

Figures of run r26 (``make spares-signoff`` and ``make eco-metal-signoff``
with ``SIGNOFF_FLAGS=--record``), which run r27 repeated with the same DEFs.

.. list-table:: Figures by target, spare base and metal-only ECO
   :header-rows: 1

   * - target
     - specification
     - spare base
     - metal-only ECO
   * - core clock ``clk``
     - 75 MHz, 5% OCV, 0.4 ns uncertainty
     - setup +0.431 ns, hold +0.118 ns
     - setup +0.081 ns, hold +0.118 ns
   * - spares
     - about twice the 60-gate ECO class in the carrier region, at most about 2% of the cells
     - 220 gates and 16 flops in the carrier region, 120 gates and 24 flops in the band; 790 cells with diodes and ties, 1.5% of 52,086
     - 31 spares used
   * - disturbance
     - metal and vias only
     -  
     - 0 cells added, moved, removed or resized; 88 nets rerouted; li1, mcon, via4, met5 and all base layers unchanged
   * - power
     -  
     - 96.83 mW on the workload run (tt)
     - 97.21 mW
   * - verification
     - as the base and ECO revisions
     - bench, mutants, coverage, gate-level runs; routed netlist proved equivalent to the base RTL; scan shift with the spare flops in their chains
     - ECO bench and model; routed netlist proved equivalent to the ECO RTL; scan shift
