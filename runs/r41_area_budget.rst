r41: area budget of the area-recovery revision
==============================================

The revision must route the base function in at most 438,000 um2 of cells
(95% of the base's 461,379 um2) in the outline of run r40, at no more than
97.0 mW. Before any RTL change we took the base's routed cells apart by unit
and by the step of the flow that added them, tried each layout and synthesis
setting that could take area out on the base netlist, and measured each RTL
idea by synthesis of the whole block. Every figure of cell area below is the
movable area at the end of the global-route stage (DPL-0007) unless it says
synthesized; the routed figure adds only the router's diodes, under 200 um2.

Where the base's area is
------------------------

Routed base (run r15 DEF, 8cf55710), by unit and by what layout added. Cells
that layout added are counted apart by their name prefix; the power column is
run r28's, which gives layout's buffers to the unit that drives them.

=================================  =========  ===========  ========
unit or layout step                instances  area (um2)   power mW
=================================  =========  ===========  ========
tap cells (20)                     22,434     205,045      33.37
rest of ``u_fir`` (trees,          2,877      49,588       8.65
combiner, delay lines)
``u_carrier`` (derotator, NCO,     5,325      48,071       1.73
loop filter, detector, slicer)
``u_error``                        2,457      23,892       1.25
``u_monitor``                      1,748      19,442       1.52
``u_regs``                         1,303      14,563       0.57
alignment buffers, APB,            975        12,340       2.27
sequencer, output, scheduler
layout: setup repair buffers       5,868      34,282       \-
(``rebuffer``)
layout: rebuilt logic (``remap``)  5,602      33,138       \-
layout: clock tree                 682        9,774        8.57
layout: slew and load buffers,     779        5,244        \-
port buffers, hold cells, diodes
=================================  =========  ===========  ========

Flip-flops cover 119,700 um2 (3,711 scan flops). The synthesized cells with
their scan twins cover 385,400 um2; the flow then added 24,900 um2 in
timing-driven placement, 8,600 um2 of tree and port buffers, 18,500 um2 in the
repair after the tree and 16,300 um2 in the repair on global routes. Placement
misses the clock by 2.51 ns (``u_sched.slot_ph[0]`` through the operand select
and a multiplier to ``product1[21]`` of tap 7), the repair after the tree
starts from -2.78 ns on 958 endpoints, sizes 20,530 cells and ends at +0.502
ns, and the global-route repair sizes another 6,513 and ends at +0.527 ns,
against margins of 0.2 and 0.1 ns.

Layout and synthesis settings
-----------------------------

Each row changes one thing against the row named in its second column, on the
base netlist, in the outline of run r40 (c0 until c7 was chosen). A single
run moves by up to about 5,000 um2 with any change of placement, so only the
larger steps decide.

====  ==================================  =====  ==========  =========  ========
run   setting                             from   cell area   setup grt  overflow
====  ==================================  =====  ==========  =========  ========
base  released base, base outline         \-     461,296     +0.554     0
c0    base settings, smaller outline      base   478,934     +0.473     38
e1    slack beyond the target goes to     c0     458,371     +0.249     45
      area (``spend_slack``)
e5    price of period 0.5% of area (was   e1     451,593     +0.220     57
      1.2)
e13   higher repair effort                e5     441,121     +0.197     26
c7h   e13 in the chosen outline (c7)      e13    442,212     +0.264     1
e12   e5 in the base outline              base   452,241     +0.259     0
e15   top repair effort                   e13    442,265     +0.255     0
e7    repair margins 0 and 0.05 ns        e1     459,248     +0.209     37
e3    setup repair of few cells only      e1     433,640     -1.872     61
e10   price of period 0.2%                e1     463,314     +0.224     54
s2    synthesis at 12.0 ns                e1     454,181     +0.268     95
e11   synthesis at 12.0 ns                e5     456,698     +0.271     118
s1    synthesis for area (synthesized)    base   +105 um2    \-         \-
s3    clock gates by synthesis            base   \-          \-         \-
e14   slot-phase select flops in each     e12    455,519     +0.290     6
      tap cell (four after merging)
e16   low-power revision's RTL            e13    442,035     +0.261     1
====  ==================================  =====  ==========  =========  ========

* The smaller outline alone costs 17,600 um2: the band between the macro rows
  is 14% lower, and the repairs buy back the longer wires with larger cells.
* Giving slack beyond the target back (e1) takes 20,600 um2 out. The base ends
  every repair 0.3 to 0.4 ns past its margin.
* The lower price of period (e5) lets timed placement spend less on paths that
  the repairs size anyway; its 6,800 um2 lies near the spread of one run.
* The higher effort (e13) runs more rounds of sizing in each repair; the
  repair after the tree then adds 17,400 um2 where e5 added 27,200.
* The top effort, smaller margins, a faster synthesis target and the
  low-power RTL gained nothing beyond the spread. Repair of few cells left the
  clock missed by 1.9 ns. Synthesis for area kept the balanced build (its
  netlist was 105 um2 larger), and synthesis could not put clock gates in
  place of enable multiplexers, because the kept registers keep them (4 gates
  for 43 bits, each still with its multiplexer). Select flops in every tap cell
  cost more flops than they saved in buffers.

The revision takes e13's settings (``tools/layout_area.tcl``, sourced by the
stages where ``area_recovery`` is set). On the base netlist in the chosen
outline they give 442,200 um2, 4.2% under the base but only 4,200 um2 under
the limit, so the RTL must take out the rest with margin.

RTL ideas
---------

Synthesized area of the whole block with the six macros (1,219,653 um2), each
row on top of the rows kept before it (``make synth`` in scratch folders).
Timing is the synthesis estimate's worst slack on the paths that the change
touches, with longer wires and no repair.

====  =======================================  ===========  =======  =========  ======
idea  change                                   synthesized  change   registers  kept
====  =======================================  ===========  =======  =========  ======
\-    base                                     1,581,697.9  \-       3,711      \-
1     derotator registers the two rounded      1,575,174.1  -6,524   3,591      yes
      sums in ``P + 4`` in place of the four
      products
1b    as 1, saturated in ``P + 4``             1,578,270.9  +3,097   3,571      no
2a    monitor takes the error unit's squares   1,575,174.1  0        3,591      no
2b    error rotation on the derotator's        1,568,353.8  -6,820   3,592      yes
      multipliers (``ph`` 2 against 4)
3     each adder tree registers one sum        1,562,007.8  -6,346   3,446      no
3b    each adder tree registers one sum per    1,565,695.0  -2,658   3,496      yes
      branch (measured on 1 and 2b)
4     ``y`` takes the first half in ph 2       1,560,580.1  -1,428   3,390      yes
5     monitor forms ``mse_inst`` unregistered  1,560,403.7  -176     3,376      yes
====  =======================================  ===========  =======  =========  ======

* 1: the two sums and their rounding form one adder tree each, and 120 flops
  go. The sums are exact in 41 bits and zero products round to zero, the
  reset value.
* 1b: synthesis built a larger tree to fit the saturation into ``P + 4``, and
  its estimate then missed the clock by 2.55 ns.
* 2a: the netlist was byte for byte the same, because synthesis already
  shares the two units' squares of ``z``.
* 2b: the error unit's four 11 x 12 multipliers go, and the derotator's
  multipliers take the chosen error, sign-extended, in ``ph`` 2 and 3 through a
  select flop loaded from the decode of the phase before. Selecting straight
  from ``slot_ph`` measured 1,567,593 to 1,567,902 um2 but missed the clock by
  0.19 to 0.93 ns in the estimate, because the slot-phase nets then reach the
  multiplier inputs.
* 3, 3b, 4, 5: registers between two reads of the same value. 4 rests on
  nothing reading ``y`` in ``ph = 3``. 4 and 5 were measured on top of 3; the
  RTL as kept (1, 2b, 3b, 4, 5) synthesizes to 1,565,876.5 um2 (40,095 cells, 3,426 registers), 15,821 um2 of cells and
  285 flops under the base.

Each change is cycle-exact at every port and at every tap, phase and
loop-filter register (specification, Area-recovery revision). The estimate
puts the derotator's ``P + 4`` path at -1.31 ns and the rotated error at -1.06
ns with longer wires and no repair, against -0.79 and -0.50 ns in the base;
the tap cells, unchanged, keep the worst path. The derotator's register
path from the error operands is false in ``ph = 4`` but is timed as a
path; no exception was added for it.

Routed
------

The whole revision RTL in the chosen outline with e13's settings:

====  ======================================  ==========  =========  ========  ========
run   RTL                                     cell area   setup grt  overflow  above
                                                                               100%
====  ======================================  ==========  =========  ========  ========
r1    ideas 1, 2b, 3, 4, 5                    417,342     +0.263     13        6.1%
r4    ideas 1, 2b, 4, 5 (base trees)          433,170     +0.184     0         2.5%
r5    ideas 1, 2b, 3b, 4, 5                   425,242     +0.230     6         3.3%
r2    r1, routability target 0.70             420,817     +0.263     10        \-
r3    r1, placement density 0.42               423,613     +0.202     4         \-
r6    r1, both                                 423,300     +0.254     2         5.2%
r7    r5, carrier region density 0.35          425,019     +0.277     6         2.7%
r8    r7, placement density 0.42               422,872     +0.272     1         3.5%
r9    r5, third macro of each row unmirrored   422,849     +0.229     3         3.7%
r10   r9 with both densities of r8             422,191     +0.230     0         2.8%
====  ======================================  ==========  =========  ========  ========

"Above 100%" is the share of the die that the router's own report
(GRT-9011) puts above what detailed routing can fill; the base has 0.6%.

* One register per tree (idea 3) takes 15,800 um2 more out than the base
  trees (r1 against r4) but overflowed 13 met1 edges in the band below the
  north row's second and third macros. With the tree's register in one place,
  each tap cell's product nets run to it: tap 3 spread over 603 to 1,294 um in
  x, against 959 to 1,156 um on the base netlist (c7h), and the trees sat in a
  265 um wide cluster. Lower densities (r2, r3, r6) moved the overflow about
  but did not clear it.
* One register per branch (3b) keeps each part sum beside its own ten taps.
  Its overflow moved to the south-east corner of the band, above the third
  south macro, which r40 had mirrored so that its left-edge pins stand at the
  row's end (r5, r7, r8: 469 to 586 um in y, 1,359 to 1,476 um in x). With
  that macro in the row's orientation the corner cleared (r9).
* The edges left in r9 lay at the carrier region's west edge and in the band,
  each one met1 track over. A placement density of 0.42 and a carrier region
  density of 0.35 (r10) cleared them, with 2.8% of the die above 100%.

The revision takes ideas 1, 2b, 3b, 4 and 5, the third macro of each row in
the row's orientation, and the two densities of r10. r10's 422,191 um2 lies
15,800 um2 (3.6%) under the limit. The per-branch tree was rewritten for its
proof so that each part sum adds the base's two group sums; synthesis builds
the same adders.

Power
-----

Sign-off's power needs the routed build and its own run; the figure is in the
revision's sign-off record. Before it, the budget stands on these classes
(run r28's figures of the base):

* Clock pins of the 285 flops that go: the base's sequential power is 15.27
  mW over 3,711 flops, about 1.2 mW for 285.
* Layout's buffers and sizes: the base's buffers drew 13.15 mW for about
  77,000 um2 of added cells. The revision's flow adds about 20,000 um2 less,
  a few mW less.
* The derotator's multipliers now switch twice a slot (the error in ``ph``
  2, the filter output in ``ph`` 4), and the error unit's four 11 x 12
  multipliers go. Synthesis's own estimate (workload ports, ss, no clock
  tree) gave 36.95 mW for the base and 36.22 mW for the revision's RTL.

The revision should therefore draw a few mW less than the base's 96.63 mW,
against the 97.0 mW limit.
