r14: the bench on the ECO revision
==================================

We ran every run of the bench on both revisions in the simulator, plain
(``make bench-all``, ``make eco-bench``) and under the register check
(``make regcheck-all``, ``make eco-regcheck``), which compares every tap
register, ``theta``, ``freq``, ``prop``, the cosine and sine registers and the
phase-detector register ``pe`` against the model in every cycle of every run.
The ECO revision is the base RTL and model with ``eco/rtl.patch`` and
``eco/model.patch`` applied to a copy; the model change was written from the
specification's rule and not from the RTL patch.

Simulator timescale
-------------------

The simulator was called without a timescale, so the bench's fractional
delays rounded to whole nanoseconds. The clock ran at 14 ns instead of
13.333 ns, and the resets and reset_min runs stood still in the bench's reset
settle loop, whose 0.2 ns step rounded to zero, until the simulator reported
after 120 s that simulated time had stood still (log excerpt in the tools
notes, Simulator timescale).

The make include now gives the simulator 1ns/1ps for files without a
timescale, as design.json gives the bench. The recovery run then reaches DD2
at symbol 2,437 instead of 2,424, because the APB transfers fall on other core
cycles.

Results
-------

==========================  ====================  ====================
run                         base, cycles checked  ECO, cycles checked
==========================  ====================  ====================
workload, seed 1            32,179                32,179
recovery, seed 2            16,912                19,953
resets, seed 3              3,109                 3,109
reset_min, seed 4           12,304                12,304
apb, seed 5                 5,924                 5,924
phases, seed 6              21,243                21,243
outage, seed 7              2,756                 2,756
faults, seed 8              3,870                 3,870
carrier, seed 9             117,238               117,238 (see below)
apb_burst, seed 10          2,617                 2,617
==========================  ====================  ====================

Every register and port stream matched the model in every cycle of every run
on both revisions. The signoff bench check (``--only design,bench``) passed
14 of 14 items on the base revision in Verilator, with the apb_burst run.

APB bursts
----------

The apb_burst run drives four bursts of 32 mixed reads and writes with
``psel`` held high from each transfer's last access cycle into the next setup
cycle, while symbols flow (190 or 191 wait cycles a burst), and one burst of
32 during a core reset, which the bridge refuses in each first access cycle
with no wait state. A protocol assertion in the bench checks every transfer of
every run: ``penable`` only after a setup phase and only with ``psel``, the
setup phase followed by an access phase, ``psel``, ``paddr``, ``pwrite`` and
``pwdata`` stable until ``pready``, ``pready`` only for an open transfer and
``pslverr`` only with ``pready``. ``make apb-protocol-fails`` runs it with a
burst driver that moves ``paddr`` in the access phase and fails as it must::

    APB protocol, pclk cycle 133: paddr, pwrite or pwdata moved in the access phase
    BENCH FAIL

The apb run already covers single transfers with an idle cycle between them,
unmapped addresses and read-only writes, and the resets and reset_min runs
cover refusals during a core reset.

Outage recovery from blind start (recovery run, symbols counted from the
restart):

=========  ===========  =========  =========  ========================
revision   first BLIND  first DD1  first DD2  symbols from BLIND to DD2
=========  ===========  =========  =========  ========================
base       1            1,104      2,437      2,436
ECO        1            1,104      2,573      2,572
=========  ===========  =========  =========  ========================

Both stay within the specification's 8,000 symbols.

Carrier run on the ECO revision, and a listed miss
---------------------------------------------------

The carrier run's DD1 case ramps the carrier offset of a clean 64-QAM channel
to just beyond the negative limit of the frequency register over 9,000
symbols and expects ``FREQ`` to reach the limit. With the base bench, the ECO
revision loses the ramp, since only the four corner points of 64 steer the
loop in DD1::

    symbol 9911: state 2 PHASE be4eb0 FREQ -92624, channel -8389358, slicer error 2703.5
    FREQ never read -8388608 with the offset beyond the limit
    BENCH FAIL

The design and the model agree in every cycle of that run, so this is the
ECO's rule meeting a base-revision expectation of the bench. The detector's
rounding makes the loop's gain about the same for every constellation in the
ECO revision (a corner share of 1/4, 1/16 or 1/64 against a rounding shift of
4, 2 or 0 bits), so a QPSK case fails the same way (``FREQ`` stayed near
+75,000).

The ECO revision's bench (``eco/bench.patch``) therefore sends corner points
only in that case (a channel setting ``corners_only``), so that every DD1
symbol steers the loop and the case again checks the frequency limit in DD1.
It passes: ``FREQ`` reads -8,388,608 from symbol 9,830 on, and all 117,238
register comparisons match. The base bench's case stays in as a listed miss
on the ECO revision, ``make eco-carrier-64qam``, which fails as shown above.
The ECO revision's first carrier stage follows a frequency ramp about 16
times slower than the base revision's on random symbols; the specification
states no pull-in figure.

Corner points
-------------

``make points`` and ``make eco-points`` drive the slicer and phase detector
with chosen soft values in every constellation and mode, and compare ``pe``
with the specification's formulas: corner points, one level in from a
corner, one axis at the top level alone, soft values beyond the outer level,
``CTRL.qam`` written in P + 7, and 19,200 random values. Each revision
passed 24,049 checks. The ECO RTL checked with the base expectation fails
3,777 of them, so the cases see the gate.

Mutants of the change
---------------------

``make eco-mutants`` puts each patch in ``eco/mutants`` on a copy of the ECO
sources and runs the corner points, the bench and the register check. A run
that already fails without a mutant (the carrier run) does not count.

================================  =============  ===================  ===================
mutant                            corner points  bench                register check
================================  =============  ===================  ===================
m1 64-QAM outer level 416         failed         carrier              carrier
m2 OR between the axes            failed         carrier              carrier
m3 gate in DD2                    failed         apb                  apb
m4 negative Q level dropped       failed         carrier              carrier
m5 gate on the sequencer state    passed         apb                  apb
m6 soft value for the decision    failed         carrier              carrier
m7 256-QAM outer level for all    failed         carrier              carrier
m8 corner of the previous symbol  failed         carrier              carrier
================================  =============  ===================  ===================

All eight were caught (``make eco-mutants`` after the corner-point case, the
table names the first failing run). Before that case m1 and m7 escaped the
bench, whose only DD1 symbols outside 256-QAM were in the failing carrier run.
m5 is seen only by the bench, since the corner points test the detector alone.

Not run
-------

* A burst across the release of the bridge's copy of ``rst_n`` is compared
  with the model only, not judged transfer by transfer.
* Gate-level runs of either revision.
