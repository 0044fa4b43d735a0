r23: unit proofs of the speed grade
===================================

Each unit that the grade changes is proved cycle-exact against its base unit
from a reset on, with the reset free in every later cycle (``make
unit-proofs``, commit 4010cd3). Each proof also runs on a copy of the grade
RTL with a deliberate bug from ``tests/cases`` and must end in a
counterexample (``make unit-proofs-fail``). A time-out or an undecided result
fails both targets.

=============  ============================  ==========  =============================================
proof          prover, environment           result      bad case, result
=============  ============================  ==========  =============================================
sequencer      equivalence, mode reset;      PASS, 1 s   dwell count not cleared by an outage event:
               every input free                          counterexample in frame 12
regs           equivalence, mode reset;      PASS, 2 s   ``delay1`` negated from the written word:
               request, data and                         counterexample in frame 362 (a skew write
               ``scan_en`` free                          of -1,024)
loop_filter    k-induction at depth 8;       PASS, 5 s   next theta without the proportional step
               each side's own scheduler                 unless ``freq`` saturates: counterexample
               and sequencer                             from reset at step 38
slot_phase     equivalence, mode reset;      PASS,       ``write_real`` copy resets to 1:
               scheduler and filter array    148 s       counterexample at ``wr`` of the main tap,
               at 12 taps per branch, one                frame 4
               further tap on free inputs
=============  ============================  ==========  =============================================

``make unit-proofs unit-proofs-fail`` took 3 minutes 24 seconds on four CPUs.
The description of each proof, ``tests/proofs/NAME.json``, states what it
assumes, and the runner prints it before the verdict.

Provers
-------

The equivalence checker proves two legs for the sequencer, the register file
and the slot-phase copies: the grade RTL against a netlist of the grade unit
with every register kept, and the base RTL against that netlist. It refused
the grade's word-level reference as a candidate. Its mode reset leaves the
reset free after the first tick; a test pair that differed only after a
second reset gave a difference in the frame after that reset.

On the loop filter and NCO it found no relation between the registers in
1,117 s, because ``theta_next`` has no partner in the base, so that proof is a
miter in SymbiYosys. It compares ``slot_run``, ``slot_ph``, ``state``,
``mode_c``, ``z``, ``d``, ``cs``, ``sn``, ``theta``, ``freq``, ``prop`` and
``pe`` in every cycle, and asserts the claim on which the change rests: when
the NCO steps, ``theta`` still holds the value that the loop filter read at
its last write. The claim holds because ``mode_c`` changes only at ph 3 or when
the slot counter stops, and ``state`` leaves OUTAGE only at ph 5. The
derotator, slicer and phase detector, unchanged in both revisions, are cut
out, and both sides share one free value for their outputs; with the
derotator's multipliers the induction did not finish in 15 minutes.

The slot-phase proof gave no answer at the block's 10 taps per branch
(1,488 s, and three trials of 600 s), and passes at the array's default of
12 in 148 to 212 s. The decode, the copies and the combiner's load copies do
not depend on the count.

The write_imag copy
-------------------

A copy of the grade tap cell whose ``write_imag`` select copy resets to 0
passed the register check in run r19. It is not caught here either:

* The slot-phase proof on that copy gave no answer (1,294 s at 12 taps per
  branch, inconclusive at one tap in 276 s).
* A bounded check in SymbiYosys of the correct tap cell against that copy,
  with the decode inputs, ``tap_load`` and the reset free, compared ``wr``,
  ``wi``, ``product0`` and ``product1`` over 10 cycles and passed in 1 s; the
  same check caught the ``write_real`` copy at the first edge.
* The same check comparing the whole state of both cells from the second edge
  after each reset gave no answer in 30 minutes (and 4 minutes with another
  engine), at the fifth step.

The copy is an equivalent mutant. It differs only in the first cycle after a
reset, in which ``update_second`` is 0 and ``product0``, ``product1`` and ``wi``
hold 0, so the correct copy's write stores 0 into a ``wi`` of 0 whatever the
step size. OUTAGE's reload is not needed. From the first edge on, both cells
load every register by the same logic from the same inputs; the clock gates'
latches, which have no reset, agree again in the next low phase. This argument
is written here and not machine-checked, so the item stays open. None of the
checks of this section is committed.
