========================
wren_dce release 1.3
========================

Release 1.3 of wren_dce adds a low-power revision of the base, with the base
function, cycle schedule, clocks, ports, pins, outline, macro places and
power grid, so that the modem's top level can take it in place of the base.
It keeps the five builds of release 1.2 as they were released.

The release is tagged ``v1.3``. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 6e252b9 with an empty
build folder, rebuilt all six builds from synthesis and gave ``SIGNOFF PASS``
under the release bars for each (run r34, 2 h 43 min on 8 layout threads).
Every build's routed DEF is byte for byte that of its recorded run, and every
figure is the same; ``runs/signoff.csv`` did not move.

======================  ==========================  ===========  ==============================
build                   configuration               flags        verdict (run r34)
======================  ==========================  ===========  ==============================
base                    ``wren_dce``                --release    SIGNOFF PASS, 30 passed
ECO                     ``wren_dce_eco``            --release    SIGNOFF PASS, 31 passed
speed grade             ``wren_dce_83mhz``          --release    SIGNOFF PASS, 31 passed
spare base              ``wren_dce_spares``         --release    SIGNOFF PASS, 31 passed
metal-only ECO          ``wren_dce_eco_metal``      --release    SIGNOFF PASS, 31 passed
low-power revision      ``wren_dce_lp``             --release    SIGNOFF PASS, 31 passed
======================  ==========================  ===========  ==============================

The base counts 30 because it has no ``[frozen]`` section; each build leaves
``rebuilt``, ``levels`` and ``faults`` not applicable.

``make ci`` then passed in a clean clone of the same commit with an empty
HOME: 21 passed, 0 failed, in 13 min 8 s, including the low-power revision's
function sign-off, register checks and unit proofs (run r34).

Builds
======

================  =======  =========================================  ====================================
build             ``clk``  content                                    configuration
================  =======  =========================================  ====================================
base              75 MHz   as released in 1.0                         ``signoff/wren_dce.toml``
ECO               75 MHz   as released in 1.0                         ``signoff/wren_dce_eco.toml``
speed grade       83.33    as released in 1.1                         ``signoff/wren_dce_83mhz.toml``
                  MHz
spare base        75 MHz   as released in 1.2                         ``signoff/wren_dce_spares.toml``
metal-only ECO    75 MHz   as released in 1.2                         ``signoff/wren_dce_eco_metal.toml``
low-power         75 MHz   the base function with the filter array    ``signoff/wren_dce_lp.toml``
                           and the macro clocks still in the cycles
                           whose results nobody reads
================  =======  =========================================  ====================================

The low-power revision
======================

``make lp-signoff SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS`` with 30
checks, including the frozen check of ports, pins, pin order and outline
against the routed base database (run r33). Its power on the workload run at
tt is 72.99 mW against the specification's 85 mW and the base's 96.63 mW.

===============================  ==========  ==========
figure                           base        low-power
===============================  ==========  ==========
``clk`` setup at ss, func        +0.593 ns   +0.220 ns
hold at ff                       +0.102 ns   +0.079 ns
paths between ``clk``, ``pclk``  +2.253 ns   +0.886 ns
power, workload run at tt        96.63 mW    72.99 mW
of it clock, sequential,         8.75,       7.32,
combinational, macro             15.27,      11.42,
                                 34.09,      18.59,
                                 38.52 mW    35.66 mW
IR drop                          0.49%       0.36%
cells after synthesis            40,867      40,648
``clk`` insertion and skew (ss)  3.60,       2.56,
                                 0.30 ns     0.29 ns
===============================  ==========  ==========

Run r28 budgeted each change before any was made, and run r33 gives the
result by unit against that budget. The RTL's changes give about 18 mW and
the layout's power-aware placement and repair about 5.6 mW.

The macro clock gate removes 2.86 mW of the macros' clock energy. That figure
rests on the macro's typical view, which charges the same ``clk0`` energy
whether the macro is selected or not, so it is an estimate. Without it the
revision would draw about 75.9 mW. Sign-off's power counts no glitches, and
the revision's changes act on the multipliers and adder trees, where glitches
are largest.

The revision passes the locked bench, the register and four-state checks,
coverage (100% lines, 99.88% branches), sign-off's mutants (30/30 and 20/20),
four unit proofs against the base units with their bad cases, the SRAM
capture check at three corners, scan shift and the routed equivalence proof
(runs r32 and r33).

.. image:: layout_lp.png

*Routed low-power revision (run r33), drawn by ``make lp-picture``.*

What is closed
==============

* The review of release 1.2 (design review rows F1 to F4): the ECO and
  metal-only ECO configurations run the density deck, and both pass DRC with
  it (run r30); the metal-only ECO stage times its database with sign-off's
  extraction and agrees with sign-off within 11 ps (run r29); a run record no
  longer names a tool outside ``tools/``; the README is short.
* The low-power revision's plan review (rows P1 to P5) and the faults found
  while building it (rows P6 to P9).

What is open
============

* In the low-power revision an enable held open restores the base's loads and
  changes nothing that a bench or proof compares. Only the power figure shows
  it.
* A third draw of sign-off's mutants (``--seed 3``) catches 23 of 30 on the
  base and the low-power RTL alike, below the 85% bar, with eight survivors
  in base files (run r32). Four now fail project checks (``make control-check``
  and ``datapath-check``), and four cannot be shown at a port within the
  specification. Sign-off's own draw passes on every build.
* The low-power array proofs run at 4 taps per branch, and the chain from the
  tap proof to the array proofs is written reasoning.
* The low-power revision's setup margin is +0.220 ns, and its hand-off
  Liberty gives a ``minimum_period`` of 13.338 ns at ss, because the views'
  parasitics read more capacitance than sign-off's.
* The open items of releases 1.0, 1.1 and 1.2 stand.
