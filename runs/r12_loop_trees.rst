r12: loop nets as shortest-path trees against repair's buffering
================================================================

The flow leaves the loop nets to repair_design. After placement the worst
paths of the design start on ``u_sched.slot_ph[0]``, which reaches 1,523 sink
pins (2,375 registers) in all 20 tap cells, spread over 1,520 x 730 um, from
one ``sdfrtp_1``. We built the loop nets as explicit shortest-path trees and
compared the two builds at placement and after the clock tree.

The tree stage
--------------

``flow/loop_trees.tcl`` runs in ``place.tcl`` after timing-driven placement and
before repair_design, for the slot-phase registers, the 68 error broadcast
copies and the 24 NCO cosine and sine registers. For each register it:

* removes the buffers and inverters that synthesis and the placer hung on the
  net (176 cells on ``slot_ph[0]``, 170 on ``slot_ph[2]``), and keeps each
  sink's polarity and required time;
* splits the sinks of each polarity at the median until a cluster's pins and
  spanning-tree wire fit 0.066 pF and 150 um of half perimeter, and gives each
  cluster a buffer or an inverter at its median point (a cluster of true sinks
  under 0.010 pF hangs on the tree itself);
* joins the clusters to the register by the heuristic of Rao, Sadayappan, Hwang
  and Shor ("The rectilinear Steiner arborescence problem", Known algorithms),
  taken to all four quadrants by merging at the median of the source and the two
  nodes, so that every path from the register is monotone;
* buffers the tree from the clusters up at the cells' load for a 0.3 ns slew,
  latest-needed branches first, sizes the register or adds a buffer beside it,
  and marks the cells and nets dont_touch;
* on a net whose pins alone pass one buffer's load, gives the sinks needed
  within 3.0 ns of the clock a tree of their own.

The load limits are read from the slow Liberty (ss_100C_1v60) as the load at
which a cell's output slew reaches 0.3 ns from a 0.3 ns input, a fifth of the
1.5 ns limit:

=========  ========  =========  ========  =========  ========  =========
cell       buf_4     buf_8      buf_16    inv_2      inv_4     sdfrtp_1
=========  ========  =========  ========  =========  ========  =========
load, pF   0.066     0.116      0.183     0.039      0.066     0.021
=========  ========  =========  ========  =========  ========  =========

Runs
----

Both builds start from the same floorplan database, with 4 threads:
``make -o build/flow/floorplan.odb place cts``, then ``make report-loop-trees``
and the global-route stage. The trees build is commit afbe0bc (``loop_trees``
set), repair's build commit 3018c1b, which gives the base flow's figures again
(setup +0.502 ns after the clock tree). Slack is the worst path through the nets'
registers in the functional mode; delay and spread run from the register's
output to its sinks at ss. Power is that of the nets' buffers and inverters at
ss, with ``slot_ph[0]`` toggling every cycle, the other two bits at 0.333 and
the error and NCO registers at 0.083.

At placement:

=================================  ==================  ==================
figure                             repair (built)      trees
=================================  ==================  ==================
design setup ss, WNS / TNS (ns)    -2.512 / -322       -3.173 / -502
slot-phase paths, setup ss / ff    -2.512 / +8.09      -3.173 / +7.82
error paths, setup ss / ff         -1.553 / +8.33      -1.456 / +8.42
NCO paths, setup ss / ff           +0.108 / +9.08      -0.355 / +8.96
worst delay to a sink, slot-phase  6.21 ns             2.71 ns
worst delay to a sink, error       3.89 ns             1.76 ns
worst delay to a sink, NCO         2.81 ns             1.67 ns
spread, slot-phase / error / NCO   5.76 / 3.89 / 2.15  2.30 / 1.64 / 1.32
buffers and inverters on the nets  672                 1,149
wire, estimate (um)                195,932             197,614
wire, global route (um)            247,483             252,050
global route overflow              0                   4 gcell edges
power of the nets' buffers (uW)    1,684               2,023
cell area (um2)                    417,928             423,100
=================================  ==================  ==================

After the clock tree:

====================================  ==================  ==================
figure                                repair (built)      trees
====================================  ==================  ==================
before timing repair, WNS / TNS (ns)  -2.781 / -638       -3.324 / -835
violating endpoints then              958                 1,096
design setup ss / hold ff             +0.502 / +0.100     +0.594 / +0.100
slot-phase paths, setup ss / ff       +0.532 / +8.73      +0.594 / +8.77
error paths, setup ss / ff            +0.607 / +9.00      +1.595 / +9.25
NCO paths, setup ss / ff              +0.530 / +9.11      +0.754 / +9.11
worst delay to a sink, slot-phase     4.08 ns             2.64 ns
worst delay to a sink, error          3.79 ns             1.77 ns
worst delay to a sink, NCO            2.63 ns             1.67 ns
spread, slot-phase / error / NCO      3.61 / 2.51 / 2.18  2.27 / 1.64 / 1.32
buffers and inverters on the nets     868                 1,149
wire, estimate (um)                   205,414             197,998
power of the nets' buffers (uW)       1,823               2,026
cells                                 50,607              53,897
cell area (um2)                       444,961             471,754
utilization                           46.10%              46.83%
global-route stage overflow           0                   1 gcell edge
====================================  ==================  ==================

Hold through the nets stays above +0.23 ns at ff in both builds.

Cause
-----

The trees do what they are built for: every sink is reached over its shortest
distance, the worst delay to a sink falls by 1.0 to 3.5 ns and the spread by a
third to a half. The slack is another matter. Repair's buffering is uneven, with
some ``slot_ph[0]`` sinks 6.2 ns after the clock, but it reaches the sinks in
the multiplier operand selects, whose paths end at the product registers 13 ns
later, through three inverters in about 0.45 ns after the register's output. A
tree over 1,523 sinks needs four buffer stages of about 0.4 ns each, and even
the separate tree for the 80 earliest sinks of ``slot_ph[0]`` spans the array
(1,455 x 576 um). From the trees build's path
report at placement:

::

     2    0.02    0.28    0.77    0.77 ^ u_sched.slot_ph[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
     6    0.12    0.23    0.41    1.18 ^ loop_tree_buffer_756/X (sky130_fd_sc_hd__buf_12)
     3    0.12    0.23    0.39    1.57 ^ loop_tree_buffer_757/X (sky130_fd_sc_hd__buf_12)
     7    0.18    0.29    0.43    2.00 ^ loop_tree_buffer_759/X (sky130_fd_sc_hd__buf_16)
     3    0.03    0.16    0.28    2.28 v loop_tree_buffer_762/Y (sky130_fd_sc_hd__inv_2)
     2    0.02    0.14    0.20    2.48 ^ u_fir.g_tap[7].u_tap._1264_/Y (sky130_fd_sc_hd__nand2_4)

The small NCO nets (5 to 12 sinks) lost slack to the stage that a root buffer
or a leaf cell adds. ``cs[2]``, where the signed-off worst path starts, went
from 0.12 to 0.36 ns at placement.

After the clock tree, timing repair found the trees build 0.54 ns worse and
added 2,810 more cells than in repair's build to close it, which left the
trees build 6% larger in cell area. The slack it then reached is 0.06 to 0.99
ns better on the loop paths, but that is repair's work, bought with area. The
design's worst slack after the tree ranged from +0.497 to +0.678 ns over the
trial forms below, so differences of that size say little.

Decision
--------

Repair's build stays. The stage is in the flow with ``loop_trees`` off
(``flow/settings.tcl``), and ``make report-loop-trees`` measures either build.

The slot-phase selects should be replicated in the next RTL revision: a copy of
``slot_ph[0]`` and ``slot_ph[2]`` in each tap cell (40 registers with the same
next-state logic, kept through synthesis as the error broadcast copies are)
would leave each copy about 76 sinks within its tap, behind one level of
cluster buffers, in place of a 1.5 mm tree of four stages. A copy for each group of five taps is
not enough, because a group lies along the delay line and spans about 1.2 mm.

Trials and checks
-----------------

Earlier forms of the stage, run the same way but not committed. The first,
with one tree for all sinks, reached the farthest sink of ``slot_ph[0]`` 3.35 ns
after the register's output (4.0 ns after the clock edge), which set the 3.0 ns
bound for the early sinks of the later forms.

==========================================  ============  =======  ===
form                                        place WNS     cts WNS  grt
==========================================  ============  =======  ===
one tree for all sinks, root buffer always  -3.49 +0.497  -
early sinks on their own tree               -3.21 +0.529  3 edges
as above, 0.5 ns slew target                -3.88 +0.678  1 edge
registers sized, no latest-first buffers    -3.17 +0.553  0
final form without the NCO nets             -3.17 +0.556  2 edges
==========================================  ============  =======  ===

A run with the trees off and the broadcast copies taken out of the carrier
region made the error nets longer (158,801 um against 127,158 um estimated) and
their paths worse at placement (-2.687 ns), because the five taps of a group
span the array. Its global route also overflowed 2 edges, so the congestion at
the carrier region's west edge and around (2000, 750) um is marginal in any
build. The tightest area stands at 114 to 117% of the tracks in both builds.

``make equivalence`` proved the trees build's placed netlist equal to the RTL
(exit 0), so the rebuilt polarities are right. Not run: detailed routing and
sign-off of the trees build, and power from a simulation's activity.
