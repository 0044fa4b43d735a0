r32: function of the low-power revision
=======================================

The low-power RTL (commit 6ac0b3f) changes the tap cell, the adder tree, the
filter array, the alignment buffer and the SRAM wrapper, each for a class of
the budget of run r28. The specification (Low-power revision) names every
register that now loads less often and why nothing reads it in the cycles in
which it may differ. This run records the checks of its function, the unit
proofs against the base units, and the mutants.

Bench and checks
----------------

All on the lp file list (``lp/design.json``), with the locked bench unchanged:

=====================================================  =================================
check                                                  result
=====================================================  =================================
``make lp-bench-all``                                  10 passed, 0 failed; recovery
                                                       2,436 symbols; the ``faults`` run,
                                                       which writes ``mu = 0``, passes
``make lp-regcheck-all``                               10 passed, 0 failed
``make lp-regcheck``, registers against the model      16,912 passed, 0 failed
``make lp-xcheck``                                     704 passed, 0 failed
``make lp-registers-check``                            29,957 passed, 0 failed
``make lp-synth``                                      40,654 cells (base 40,873 in the
                                                       same build), 3,711 registers, 74
                                                       clock gates (base 44)
sign-off ``--only design,bench,coverage``              PASS; lines 100%, branches 99.88%
                                                       (815 of 816, the miss in
                                                       ``rtl/dce_regs.sv``)
=====================================================  =================================

Mutants
-------

``signoff run signoff/wren_dce_lp.toml --only mutants -j 4 --out
build/so_lp_mutants`` caught 30 of 30 mutants over all modules (one more was
proved equivalent: ``wr`` never reset) and 20 of 20 in control logic, in 92 s.
A second draw (``--seed 2``, ``build/so_lp_mutants_s2``) passed its bars with
two survivors::

    survivor 14 (all): rtl/dce_apb_bridge.sv:71: u_apb.req_wdata[2] inverted
    survivor 16 (all): lp/rtl/dce_fir_array.sv:126: u_regs.init_main[2] stuck at 0 in 'init_main == 4'(k)'

Both lie in logic that the base shares. The locked bench cannot change, so
each got a test of the project's own, ``tests/registers_tb.sv`` (``make
registers-check``): every writable APB bit set and cleared and read back, and
every main-tap position's start values read back from every tap, in the
outage state and after a restart while symbols flow. It passes on the base and
lp lists (29,957 checks, 0.3 s each) and fails on both mutants,
``tests/cases/registers_wdata_bit2.patch`` (3,289 failures) and
``registers_init_main_bit2.patch`` (661 failures). Sign-off's mutant check
runs the locked bench only, so it would still list both survivors if it drew
them again.

A third draw (``--seed 3``) fails the bar over all modules on the lp RTL
(23 of 30 caught, 76.7% against 85%, ``build/so_lp_mutants_s3``), and on the
base RTL it gives the same result with the same survivors
(``build/so_base_mutants_s3``), so the weakness is the locked bench's, not the
revision's. The control draw passes on both. The survivors all lie in base
files::

    rtl/dce_scheduler.sv:33: u_sched.hunting stuck at 1 in 'hunting && ref_strobe', in the logic of u_sched.lock
    rtl/dce_error.sv:90: u_error.zr_square[0] inverted
    rtl/dce_derotator.sv:56: u_carrier.u_derotator.sum_q[10] stuck at 0
    rtl/dce_loop_filter.sv:62: u_carrier.u_loop_filter.freq_sum[5] stuck at 1 in 'freq_sum < -25'sd8388608'
    rtl/dce_sync.sv:13: u_apb.u_ack_sync.q is never reset
    rtl/dce_error.sv:52: u_error.diff_q[7] stuck at 1 in 'value + 11'sd2'
    rtl/dce_monitor.sv:262: u_monitor.main0[0] stuck at 1 in 'main0 > init_main'
    rtl/dce_reset_sync.sv:23: u_apb_reset.rst_in_n stuck at 1 in 'test_mode ? rst_in_n : held' (control draw)

Sign-off's own draw, which every whole run uses, passes on every build.

We looked at each survivor. Four get a test of the project's own, which
passes on the base and lp RTL and fails on the mutant as a bad case in
``tests/cases``:

==================================  =====================================  ==============================
survivor                            why the locked bench misses it         project test, bad case result
==================================  =====================================  ==============================
scheduler ``hunting`` stuck at 1    needs strobes right after a lock that  ``make control-check``: seven
in ``lock``                         break the cadence; the bench drives a  strobe patterns, RUN start and
                                    clean one-in-three cadence             ``slot_ph`` every cycle; 87
                                                                           failures
APB reset synchronizer open in      the bench never pulls ``presetn`` low  ``make control-check``: both
test mode                           with ``test_mode`` high                modes, asynchronous assertion,
                                                                           release on the second edge; 3
                                                                           failures
error unit square bit 0 inverted    shows only where the product lands on  ``make datapath-check``: every
                                    the rounding point, at 64-QAM in       soft value in every
                                    BLIND for z = -384 and -128            constellation and mode; 8
                                                                           failures
16-QAM difference bit 7 stuck at 1  the only 16-QAM run uses the smallest  ``make datapath-check``: 12,321
                                    step, so wrong errors never reach the  failures
                                    coefficient bits
==================================  =====================================  ==============================

The causes in the second column come from reading the bench, not from a
trace of its runs. The other four cannot be shown at any port within the
specification:

* ``sum_q[10]`` of the derotator is read only through ``(sum_q + 2**20) >>>
  21``, which depends on bits 40 to 20 alone. A scratch equivalence proof of
  the module against the mutated copy proved all 382 points, and a control
  that clears bit 20 failed.
* Bit 5 of ``freq_sum`` cannot change ``freq_sum < -2**23`` for a 25-bit
  value, which depends on bits 24 and 23 alone, and both branches read the
  true sum. The scratch proof proved all 192 points, and a control on bit 23
  failed.
* ``main0[0]`` stuck at 1 in ``main0 > init_main`` changes the comparison
  only where ``main0`` equals ``init_main``, and there both branches of
  ``offset0`` give 0 (all 256 pairs checked).
* The acknowledge synchronizer's second flop without its reset still takes
  the reset first flop on the next ``pclk`` edge, and every reset the
  specification allows spans at least two edges. A side-by-side run of 6,271
  ``pclk`` cycles with random legal resets found no difference, and a 5 ns
  ``presetn`` pulse in test mode, shorter than the specification allows,
  found 744. No test of out-of-specification resets was written.

Sign-off's mutant check runs the locked bench alone, so a run with
``--seed 3`` still fails its bar on both RTLs.


A mutant that holds an enable open restores the base's loads and changes no
port, register or tap: we made ``load_product``, ``load_partial`` and
``load_first`` stuck open, ``sel_shifted`` stuck off, ``sel_second`` back to
``slot_ph[0]``, the gradient gate stuck open or without ``upd_en``, and the
macro clock gate stuck open by hand, and each passes ``bench-all`` and
``regcheck-all``. They are equivalent in function and cost only power.
Sign-off's draws did not include one. A real break fails both: products not
loaded in ph 4, or ``partial`` not loaded in ph 1.

Unit proofs
-----------

``make lp-unit-proofs`` proves each changed unit against its base unit by
k-induction in SymbiYosys, from rst_n held low for one clock and free after,
with ``scan_en`` held low. The equivalence checker gave no answer on the tap
cell (no relation between the registers in 1,033 s), since the gated product
registers equal the base's only in some phases. Each proof's bad case
(``make lp-unit-proofs-fail``) must end in a counterexample.

=========  ============================================  ======  ================================  ============
proof      compared                                      result  bad case                          result
=========  ============================================  ======  ================================  ============
lp_tap     base and lp tap cell on the scheduler and     PASS,   the gradient passes on the real   cex, step 3
           their arrays' decodes: ``wr``, ``wi``,        10 s    write only
           ``slot_ph`` every cycle, the products in ph
           0, 1, 2 and 5
lp_decode  two lp arrays whose free products agree only  PASS,   ``write_imag`` also in ph 3       cex, step 15
           in ph 0, 1, 2 and 5: ``y``, every ``wr`` and  28 s
           ``wi``, monitor and register ports every
           cycle, tree sums in ph 2 and 3
lp_tree    base and lp array on equal free products,     PASS,   first tree stage loads only at    cex, step 14
           as lp_decode                                  34 s    the end of ph 1
lp_sram    base and lp alignment buffer, each with a     PASS,   the macro gate opens on writes    cex, step 1
           model of the macro: outputs and registers     <1 s    only
           every cycle, and the macro's pins and an
           edge in every selected cycle
=========  ============================================  ======  ================================  ============

``make lp-unit-proofs`` took 74 s and ``make lp-unit-proofs-fail`` 430 s on
four CPUs. ``make unit-proofs`` of the grade still passes (139 s).

What the proofs leave out, and what covers it:

* lp_tap cuts the multipliers out, since each pair of products is equal
  whenever the operands are. The multiply is the same line in both
  revisions. The bench and the routed equivalence proof cover it.
* lp_decode and lp_tree run at 4 taps per branch. At 10 both passed once
  (285 s and 206 s), but their bad cases found no counterexample in 15
  minutes, so they are not the targets. The decode, the gates and the combiner
  do not depend on the tap count. At 10 taps the array is covered by
  ``lp-bench-all`` and ``lp-regcheck``.
* Shift mode (``scan_en`` high opens every gate) is covered by scan shift of
  the routed netlist.
* lp_sram gives both sides one free read word. Whether the word still stands
  at the capture edge is timing, which the SRAM capture check covers at three
  corners.
* The chain from the tap proof through the decode proof to the tree proof (the
  lp array fed with lp products equals the base array fed with base products)
  is written reasoning, not a machine proof.
* The gating cell's and the macro's models in the proofs are written from the
  cells' behaviour and not checked against the kit's files.
