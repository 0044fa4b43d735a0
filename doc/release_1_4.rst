========================
wren_dce release 1.4
========================

Release 1.4 of wren_dce adds a derivative with 2-kilobyte SRAM macros: the
base function, cycle schedule, clocks, modes, ports, pin sides and pin order,
with each branch's alignment buffer in two ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros instead of three 1 KB macros, and an outline of its own, 3.58 mm2
against the base's 3.81 mm2. It is not a drop-in for the base's outline. The
release also rewrites every build's hand-off views from sign-off's extraction,
and keeps the six builds of release 1.3 as they were released.

The release is tagged ``v1.4``. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit ce6682c with an empty
build folder, rebuilt all seven builds from synthesis and gave ``SIGNOFF PASS``
under the release bars for each (run r39, 3 h 30 min on 8 layout threads).
The six released builds' routed DEFs are byte for byte those of release 1.3,
the derivative's that of its recorded run r38, and ``runs/signoff.csv`` did
not move.

======================  ==========================  ===========  ==============================
build                   configuration               flags        verdict (run r39)
======================  ==========================  ===========  ==============================
base                    ``wren_dce``                --release    SIGNOFF PASS, 30 passed
ECO                     ``wren_dce_eco``            --release    SIGNOFF PASS, 31 passed
speed grade             ``wren_dce_83mhz``          --release    SIGNOFF PASS, 31 passed
spare base              ``wren_dce_spares``         --release    SIGNOFF PASS, 31 passed
metal-only ECO          ``wren_dce_eco_metal``      --release    SIGNOFF PASS, 31 passed
low-power revision      ``wren_dce_lp``             --release    SIGNOFF PASS, 31 passed
2 KB derivative         ``wren_dce_sram2k``         --release    SIGNOFF PASS, 31 passed
======================  ==========================  ===========  ==============================

The base counts 30 because it has no ``[frozen]`` section; each build leaves
``rebuilt``, ``levels`` and ``faults`` not applicable.

``make ci`` passed in a clean clone with an empty HOME: 28 passed, 0 failed,
in 10 min 55 s, including the derivative's function sign-off, buffer proofs,
checks, comparison, flow through placement, equivalence and early sign-off
(run r38, on commit cc0aa69, whose code is that of the release).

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
low-power         75 MHz   as released in 1.3                         ``signoff/wren_dce_lp.toml``
2 KB derivative   75 MHz   the base function in four 2 KB macros      ``signoff/wren_dce_sram2k.toml``
                           and a smaller outline
================  =======  =========================================  ====================================

The 2 KB derivative
===================

Each branch's I samples go to one macro and its Q samples to the other, two
samples a word by byte mask, so that each capture bit comes from one macro's
pins 200 um apart, and a read select registered in the read cycle picks the
half (specification, Derivative with 2-kilobyte macros). The macros stand two
along each edge, the I macro mirrored so that the shared address and control
pins of both face one 27.6 um channel. The pins keep the base's edges and
order and are spaced evenly over the new edges.

``make sram2k-signoff SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS``, with the
frozen check of ports and pin order against the routed base (run r38):

===============================  ==========  ===============
figure                           base        2 KB derivative
===============================  ==========  ===============
die                              3.810 mm2   3.581 mm2
SRAM macros                      6, 1.22     4, 1.14 mm2
                                 mm2
utilization                      46.5%       47.4%
``clk`` setup at ss, func        +0.593 ns   +0.403 ns
hold at ff                       +0.102 ns   +0.036 ns
paths between ``clk``, ``pclk``  +2.253 ns   +2.190 ns
power, workload run at tt        96.63 mW    89.50 mW
of it macros                     38.52 mW    28.37 mW
IR drop                          0.49%       0.47%
cells after synthesis            40,867      40,942
===============================  ==========  ===============

The derivative passes the locked bench unchanged, the register, four-state,
register-access, control and datapath checks, coverage (100% lines, 99.88%
branches) and sign-off's mutants (30/30, 20/20), with every mutant in its own
files caught in three draws (run r37). The buffer proof shows its alignment
buffer cycle-exact against the base's, with the access mapping as claims and
the read link proved on its own; the side-by-side comparison with the base
found no difference at any port in 309,409 cycles. On the routed build the
SRAM capture check passes at three corners for four macros and 40 registers,
and so do the scan shift and the routed equivalence proof (run r38).

.. image:: layout_sram2k_1_4.png

*Routed 2 KB derivative (run r38), drawn by ``make sram2k-picture``.*

What is closed
==============

* The review of the derivative's plan (design review rows S1 to S5): the
  organization that keeps each capture bit on one macro, the buffer proof,
  the macro's name and count in one setting of each build, the derivative's
  steps in ``make ci``, and its power grid.
* The review of release 1.3 (row Q1): the hand-off views of every build take
  their parasitics from sign-off's extractor. Each SPEF equals sign-off's, and
  at ss the period less the Liberty's minimum period equals sign-off's setup
  slack within 3 ps in every build; the low-power revision's minimum period is
  13.116 ns (run r36).

What is open
============

* The derivative's hold margin at ff is +0.036 ns, at the sample inputs.
* The derivative's buffer proof states but does not check that the skew delay
  changes only with a ``SKEW`` write, and its comparison with the base keeps
  every symbol in BLIND mode.
* A third draw of sign-off's mutants (``--seed 3``) catches 23 of 30 on the
  derivative as on the base and the low-power RTL, with no survivor in the
  derivative's files.
* The comparisons of views between builds in the integration notes were made
  before the views were rewritten and were not repeated.
* The open items of releases 1.0 to 1.3 stand.
