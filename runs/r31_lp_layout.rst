r31: layout of the low-power revision
=====================================

The low-power RTL (commit 6ac0b3f) removes most of the filter array's idle
switching. This run lays it out as a drop-in for the base, with the base's
die, pins, macro places and grid from the routed base DEF, and looks for the
clock tree's and the buffers' share. Each idea was judged at the clock tree
with the flow's own power report on the workload's activity (``make
lp-report-power POWER_STAGE=cts``: the bench's workload run on the synthesized
netlist, read into the stage's database, at tt). Routed trials were judged with
sign-off's power, slack and electrical checks alone.

Ideas at the clock tree
-----------------------

==================================================  ======  =====  ==========  =============
build (flow's estimate at tt, mW)                   total   clock  sequential  combinational
==================================================  ======  =====  ==========  =============
base netlist, base flow                             95.48   8.84   15.03       33.09
base netlist, workload power priced                 92.39   8.46   15.02       30.39
lp netlist, base flow                               76.04   8.10   11.31       20.96
lp netlist, workload power priced                   73.59   7.52   11.30       19.11
lp netlist, final settings                          73.29   7.34   11.31       18.97
==================================================  ======  =====  ==========  =============

* **Workload power in placement and repair.** The layout tool can replay the
  ports of a test through the netlist and price its power in placement and
  repair, and give slack beyond the target back for power. With a VCD of the
  ports from the RTL's workload run it took 2.45 mW off the lp netlist, most
  of it combinational (smaller repair buffers, shorter switching nets). The
  lp netlist without it kept one gcell edge over capacity in its final global
  route.
* **Leaf clusters.** With the tree builder's own clusters the leaves next to
  the SRAM rows reached 150 ps of slew at tt, sign-off's limit. Leaves of at
  most 30 registers within 200 um gave 128 ps and 0.2 mW less. Clusters of 80
  and 120 um made 1,054 and 698 leaves and drew more.
* **Rejected.** A tree of clkbuf cells or of inverters drew 0.6 to 0.7 mW less
  but left leaves at 155 to 223 ps. A tighter slew aim cost 3.1 mW of clock.
  Keeping the larger scan flops out saved register power but cost more in
  buffers (net +0.7 to +1.4 mW). Clock gates moved to their registers gave
  -0.5 to +1.1 mW from build to build. Wider spacing on the clock nets
  overflowed the global route. Hold repair adds 110 buffers (0.04 mW) and was
  left alone.

Two faults were found on the way:

* The clock-tree stage unhooked each macro's ``clk0`` and tied it to a leaf
  of the register tree, which bypassed the RTL's new macro clock gate (macro
  Liberty power 8.52 instead of 5.66 mW). The stage now moves the gate's clock
  pin instead and places the gate beside its macro. The base path is
  unchanged.
* The leaf drivers that also take the three SRAM clock taps were not sized
  for them (124.7 ps at the align registers at sign-off). They go one size up,
  and sign-off read 119.6 ps at the same power.

Routed trials
-------------

Each trial ran ``signoff run signoff/wren_dce_lp.toml --only
power,slack,electrical`` with its own ``--out``.

==========================  ======  ==========================  =============  ==========  ================
trial                       power   clock / seq / comb / macro  setup / hold   electrical  flow's estimate
                            mW      mW                          ns             items       routed, mW
==========================  ======  ==========================  =============  ==========  ================
1, lp                       73.05   7.30 / 11.39 / 18.70 /      +0.129 /       19 / 19     74.14 (+1.5%)
                                    35.66                       +0.095
2, lp, leaf upsizing        72.99   7.32 / 11.42 / 18.59 /      +0.220 /       19 / 19     74.12 (+1.5%)
(DEF 6a10a8fc)                      35.66                       +0.079
3, base netlist with the    91.06   8.19 / 15.22 / 29.14 /      +0.266 /       pass        92.74 (+1.8%)
lp settings                         38.52                       +0.079
base as released (r28)      96.63   8.75 / 15.27 / 34.09 /      +0.593 /       pass        \-
                                    38.52                       +0.102
==========================  ======  ==========================  =============  ==========  ================

Trial 3 separates the layout's share from the RTL's: the base netlist with
these settings draws 5.57 mW less than the released base. The RTL's changes
give the rest, 18.07 mW between trials 3 and 2.

The flow's routed estimate reads 1.5 to 1.9% high against sign-off, and its
routed setup 0.22 to 0.35 ns low, because the layout tool's extraction gives
every net more capacitance than sign-off's extractor (run r29). At the clock
tree the estimate lay within 0.4% of sign-off's routed figure for the lp
netlist and 1.2% low for the base netlist.

On trial 2 the project's routed checks passed: floorplan and utilization
(46.2%), clocks (insertion 2.805 ns, skew 0.264 ns), supply points, SRAM
capture at three corners (worst +0.279 ns at ff, base +0.199 ns), scan shift
of the routed netlist (2,497 passed) and the routed equivalence proof against
the lp RTL (EQUIVALENT). Sign-off's clock check passed 16 of 16 items on
trials 1 and 2.

Open
----

* Setup slack is thinner than the base's (+0.220 against +0.593 ns), since
  slack beyond the target is given back for power.
* The clock tree's power moves by about 0.6 mW between builds that differ
  only slightly, so the leaf-cluster gain (0.2 mW) lies within that noise. It
  was kept for the slew margin.
* On the base netlist with these settings one estimate reached 156 ps of
  clock slew at the tree stage, although the routed build read 115 ps.
* Glitch power is counted by neither the flow nor sign-off.
