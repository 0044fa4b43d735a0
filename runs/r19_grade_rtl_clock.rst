r19: grade RTL and clock tree against run r18's budget
=======================================================

Each change answers a class of run r18's budget (``r18_grade_budget.rst``) and
was judged with ``make grade-report-budget`` at placement and at the clock tree.
The RTL trials ran on a copy of the flow of commit cded28f, so that the flow
changes of the same period did not move them; the clock-tree trials ran on the
base RTL, on a frozen copy of run r18's placement.

RTL (commit 1431268)
--------------------

* Slot-phase selects. The scheduler also gives the next value of ``slot_ph``,
  and the filter array decodes it. Every tap cell registers that decode in 11
  flops of its own: one for each select of each operand mux of its two
  multipliers, one for the update's add/subtract and tap select, and the two
  tap writes. The combiner has its own ``y_i`` and ``y_q`` loads. One copy per
  multiplier drove 22 to 34 pins and reached the mux after 2.2 ns; one per
  operand drives about 12 pins in 1.7 ns. A split update select was tried and
  dropped, since synthesis then no longer shares the update adder (-0.377 ns
  with ideal clocks). The copies carry a keep attribute, so that synthesis
  does not join them. Synthesis now gives 3,953 registers (3,711 before).
* Carrier loop. A register of ``freq + prop``, written with them, shortened the
  NCO's adder by about 0.6 ns, but the worst NCO path did not improve (-0.178
  against -0.065 ns with ideal clocks) and the loop filter lost 0.26 ns. The
  change kept instead has the loop filter form the NCO's next ``theta``
  (``theta + freq + prop``) when it writes ``freq`` and ``prop``, with a sum
  for each outcome of the saturation, so that the NCO's cycle holds only the
  cosine and sine table. ``theta`` cannot change between the two writes, since
  both take the same symbol mode and both clear in OUTAGE. The register
  ``prop`` stays in the RTL, where the register check compares it, but no
  logic reads it now and synthesis removes it.
* Skew into the sequencer. The dwell counter no longer clears on leaving
  OUTAGE, where it is always zero, which takes the buffer fill and the skew
  off its input. The register file keeps the two read delays that follow from
  ``skew`` in registers written with it (20 flops), which took a 3.5 ns
  subtract chain off the sequencer's state path.
* The combiner's adder paths and the derotator were left as they are. Every
  exact change to the combiner moves compressor levels into the first tree
  stage or the first-half sum, which sit within 0.2 ns themselves. Carry-save
  derotator products would take the product adder out (about 3 ns) but add 1.7
  to 2 ns of 4:2 compression to the sum cycle, which has 0.11 ns; its worst
  path spends about 2 ns crossing from the filter to the carrier region.

Checks of the grade RTL, each at 12.0 ns: ``make grade-bench-all`` 10 of 10,
``make grade-regcheck`` 16,956 passed and 0 failed, ``make grade-xcheck`` 704
passed and 0 failed, ``make grade-regcheck-all`` 10 of 10; sign-off's lock,
design, bench, coverage and mutants passed (100% of lines, 99.88% of branches,
30 of 30 and 20 of 20 mutants caught); ``make grade-equivalence`` proved the
placed netlist equal to the grade RTL. Copies of the RTL with a wrong select
copy, a missing ``prop`` step and a wrong load copy each failed the register
check. A wrong reset value of ``write_imag`` passed it, because OUTAGE reloads
the taps in that cycle. The sequencer and register-file changes were also
proved equal to the base units by induction; those proofs are not committed,
and the one of the register file assumes reset only at the start.

Clock tree (commit ec82eff)
---------------------------

The tree builder's buffer tree was nine to ten stages of 0.27 to 0.48 ns each
at ss. Its own warning put the cost of its cell choice at 14% of latency.

=====================================  =========  ======  =======  ====  =====
trial                                  insertion  spread  setup    hold  cells
=====================================  =========  ======  =======  ====  =====
base flow (run r18)                    3.607      0.287   -0.187   0.101  653
gates at the mean of their registers   4.393      0.223   -0.269   0.101  382
buffers buf_1 to buf_16                4.179      0.337   -0.144   0.103  629
inverters inv_2 to inv_16              3.068      0.243   -0.145   0.103  579
clock inverters clkinv_1 to clkinv_16  3.553      0.357   -0.137   0.101  601
inverters, gates at the median, held   2.963      0.212   -0.080   0.100  662
as above, clusters of 30 in 120 um     2.933      0.232   -0.306   0.100  855
=====================================  =========  ======  =======  ====  =====

Insertion and spread of register arrivals at ss and setup at ss are from the
clock-tree database routed globally, hold at ff from the clock-tree stage,
cells are the tree's cells of both clocks. The setting kept is the inverter
tree with every clock gate moved to the median place of its registers and
held there while the tree is built. The median keeps a few far registers from
pulling a gate away: ``u_regs.u_config_gate`` has 134 of its 137 registers at
x 1876 to 2242 um and three ``skew`` bits at x 358 to 475 um, and the builder
had drawn it west to x 1506 um, reached it at 1.47 ns and needed six more
stages. Worst setup after the tree's repair moves by about 0.1 ns from build
to build, so insertion is the steadier figure. The base revision's
clock-tree DEF is unchanged by the new code with its defaults (sha256
3026cdff, as released).

Not run here: detailed routing, the clock checks on a routed database, and the
clock-pin slew at tt (the builder reports 182 ps at ss, against 197 ps for the
base tree).
