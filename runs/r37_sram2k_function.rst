r37: function of the 2-kilobyte SRAM derivative
===============================================

The derivative's RTL (commit bb25d07) replaces the base's alignment buffer and
SRAM wrapper with ``sram2k/rtl/dce_align_buffer.sv`` and
``sram2k/rtl/dce_sram_512x32.sv``: the I and the Q samples of a branch in two
512 x 32 macros, two samples a word by byte mask, and a read select in front of
the capture register (specification, Derivative with 2-kilobyte macros). Every
other file is the base's. This run records the checks of its function before
layout, the buffer proofs and the comparison with the base.

Bench and checks
----------------

All on the derivative's file list (``sram2k/design.json``), with the locked
bench and model unchanged:

=====================================================  =================================
check                                                  result
=====================================================  =================================
sign-off ``--only lock,design,bench,coverage,mutants``  PASS (``build/so_s2k_function``):
                                                       10 runs; latency 12, 6 cycles a
                                                       symbol, recovery 2,436 symbols;
                                                       lines 100%, branches 99.88% (818
                                                       of 819, the miss in
                                                       ``rtl/dce_regs.sv``)
``make sram2k-bench-all``, ``sram2k-regcheck-all``     10 passed, 0 failed each
``make sram2k-regcheck``                               16,912 passed, 0 failed
``make sram2k-xcheck``                                 704 passed, 0 failed
``make sram2k-registers-check``                        29,957 passed, 0 failed
``make sram2k-control-check``                          292 passed, 0 failed
``make sram2k-datapath-check``                         405,504 passed, 0 failed
``make sram2k-synth``                                  40,946 cells (base 40,867), 3,713
                                                       registers
=====================================================  =================================

Mutants
-------

Three draws of sign-off's mutants, each with its own output folder:

========  ==============================  ==============  =========================
draw      all modules                     control         mutants in ``sram2k/``
========  ==============================  ==============  =========================
seed 1    30 of 30 caught (1 equivalent)  20 of 20        5, all caught
seed 2    PASS, 2 survivors               PASS            6, all caught
seed 3    23 of 30, FAIL (bar 85%)        PASS            7, all caught
========  ==============================  ==============  =========================

The survivors of seeds 2 and 3 are the ones that the same draws leave on the
base and the low-power RTL (runs r32), all in base files: the APB bridge's
``req_wdata[2]`` and a tap's main-tap decode (seed 2), which
``make registers-check`` fails on, and the eight of seed 3 (design review,
P10), four of which ``make control-check`` and ``make datapath-check`` fail on.
Both checks pass on the derivative's list. No survivor lies in the
derivative's own files, so none needed a new test. The seed-3 draw still fails
its bar, as on the base, because the locked bench is unchanged.

Buffer proofs
-------------

``make sram2k-buffer-proof`` proves the new alignment buffer cycle-exact
against the base's at ``strobe``, ``cap_i``, ``cap_q`` and ``filled``, and at
the addresses, fill count and read pipeline, in every cycle from a reset with
``rst_n`` free afterwards, by induction at depth 8. Each macro's port 0 is a
model with one edge a cycle (``tests/proofs/sram2k_macro.sv``). The access
mapping of the specification is stated line by line as claims. The one
assumption, that a mapped read returns the bits that the mapped write stored,
is proved first and on its own (``sram2k_memory``, induction at depth 4) with
one tracked sample through a byte-masked 2 KB memory and the base's 24-bit
memory. Both run in about a second::

    proof sram2k_memory: PASS (induction at depth 4, 1 s)
    proof sram2k_buffer: PASS (induction at depth 8, 1 s)

``make sram2k-buffer-proof-fails`` gives a counterexample on swapped byte
masks, on a read select loaded one cycle late, and on a memory model that
ignores the masks. Left out: scan shift (``scan_en`` held at 0), the macro's
real timing, the contents before a word's first write, port 1, and the
argument that ``delay`` changes only with a ``SKEW`` write, which the proof
states but does not check.

Comparison with the base
------------------------

``make sram2k-compare`` runs the base and the derivative side by side on one
stimulus with the kit's models of both macros and compares every output port
in every cycle: 309,409 ``clk`` and 165,026 ``pclk`` cycles, 0 mismatches.
The stimulus held 164 ``SKEW`` writes (74 even and 84 odd skews of both signs,
with changes of reference branch), 51 breaks of a flowing strobe stream and 77
broken stretches during refills (442 cadence errors), 23 ``rst_n`` and 17
``presetn`` resets, reads across the wrap of the write count on both branches,
and 20,387 cycles with ``sym_valid``. On a copy whose read select loads one
cycle late it fails (615,817 failed, first at core cycle 43 on ``sym_i``).

Not covered: scan shift, the DD1 and DD2 modes (the random samples keep every
symbol BLIND), register writes other than ``SKEW`` (``CTRL.restart`` among them), and the
macro's timing, which the routed SRAM capture check covers.
