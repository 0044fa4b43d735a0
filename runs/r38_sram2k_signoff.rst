r38: layout and sign-off of the 2-kilobyte SRAM derivative
==========================================================

The derivative (RTL of run r37) was laid out by the base flow with the
build's settings (``flow/settings_sram2k.tcl``) and the macro named once in
``SRAM`` and ``SRAM_COUNT``. The layout tool reran the base with the same
change first: its routed DEF stayed 8cf55710, and the ECO, grade, spare base,
metal-only ECO and low-power builds, whose stamps the change also touched,
rebuilt to their released DEFs (2d8d6352, 5503054d, ecc20eac, 4e2c5fa2,
6a10a8fc).

Floorplan
---------

The floorplan script found the four macros by query and placed each branch's
pair along its edge with the I macro mirrored, so that the left-edge pins of
both face the 27.6 um channel between them (specification, Floorplan of four
macros)::

    floorplan: cells 362732 um2, scan 23379 um2, placed 415069 um2, macros 1138154 um2, taps 1.64%
    floorplan: die 2393.84 x 1496.00 um, core 2373.60 x 1457.92 um, 536 rows
    floorplan: 21 rx0 pins on the left edge, 14.88 um apart
    floorplan: 21 rx1 pins on the left edge, 14.88 um apart
    floorplan: 26 sym pins on the right edge, 14.42 um apart
    floorplan: 103 south pins on the bottom edge, 9.15 um apart
    place: cells 418614 um2, 1.084 times the synthesized area with scan

The floorplan check passed on the placement (46.1%, two macros flush with
each edge, port 0 facing the band, channels of 27.6 um, pins on their edges,
eight scan chains of 519 to 84 flops). The placement picture showed the
buffers' port, address and capture logic at the west end of the band and
under the macro pins, and the filter array across the band, as in the base.

At placement the worst setup paths at ss were the tap update (products into
``wr``, -2.79 ns) and the slot-phase selects (-2.67 ns), both classes that the
base has at the same stage; the SRAM read and write paths had +3.03 ns. After
the clock tree the worst was +0.474 ns, and on the clock-tree database routed
globally -0.260 ns in the carrier loop, -0.135 ns in the tap update and
-0.022 ns in the slot-phase selects, before the global-route repair.

The first global route stopped on five gcell edges over the held-back capacity
in the band at (1325-1339, 607-669) um, where register-file nets cross the
west end of the filter array; the router reported free tracks on every one.
As in the speed grade, the spare base and the low-power revision, met3 and met4
now give the global router their full tracks. The second global route had no
overflow, and detailed routing ended with no violation::

    grt: func_ss_100C_1v60      setup wns   0.345 tns     0.000
    grt: 0 gcell edges over capacity
    route: 0 router violations, 0 antenna violations
    route: func_ss_100C_1v60      setup wns   0.089 tns     0.000
    route: func_ff_n40C_1v95      hold  wns   0.059 tns     0.000

The flow's own extraction reads +0.089 ns at ss, sign-off +0.403 ns. The
difference is that of run r36: the views, whose parasitics now come from
sign-off's extractor, give a minimum period of 12.930 ns, so +0.403 ns.

Sign-off
--------

The first whole run failed only its frozen check, which could not read the
base DEF without the 1 KB macro's view. The configuration now names that view
(the macro is not placed in this build). ``make sram2k-signoff
SIGNOFF_FLAGS=--record`` on commit 4159656 then wrote the views and gave::

    PASS  frozen       2 of 2 items passed, 380 s
    PASS  ir           2 of 2 items passed, 632 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wren_dce_sram2k: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept the ports and the pin order of every edge with 0
changes against the routed base. The project's checks on the routed build:

==========================================  ===================================
check                                       result
==========================================  ===================================
floorplan and utilization (routed)          PASS, 47.4% against 46.0%
clocks                                      PASS, ``clk`` insertion 4.001 ns,
                                            skew 0.242 ns at ss
supply points                               PASS, 52 VDD and 54 VSS points
SRAM capture, 4 macros, 40 registers        ss +0.745, tt +0.382, ff +0.231 ns
SRAM capture bad case (leaf delayed)        fails, as it must (-1.427 ns at ff)
four-state and register checks              704 and 16,912 passed, 0 failed
scan shift of the routed netlist            2,495 passed, 0 failed
routed netlist against ``sram2k/`` RTL      EQUIVALENT (4 macros as boxes)
==========================================  ===================================

Macro constraints and clock taps
--------------------------------

The build's constraints are the base's with the macro's name replaced
(``build/sram2k/constraints``). Sign-off's effective constraints at ss show
them applied to the four 2 KB macros: the 0.90 and 1.10 derates on
``sky130_sram_2kbyte_1rw1r_32x512_8``, 40 data checks (one per capture
register), and the hold multicycle of -1 to the four ``clk0`` pins::

    set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {.../sky130_sram_2kbyte_1rw1r_32x512_8}]
    set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {.../sky130_sram_2kbyte_1rw1r_32x512_8}]
    set_multicycle_path -hold -to [list u_align0.u_ram_i.u_macro/clk0 u_align0.u_ram_q.u_macro/clk0
        u_align1.u_ram_i.u_macro/clk0 u_align1.u_ram_q.u_macro/clk0] -1

No constraint in the layout logs matches nothing. The clock-tree stage gave
each of the four ``clk0`` pins its tap behind the leaf of its latest capture
register::

    cts: u_align0.u_ram_i.u_macro clocked from clknet_leaf_290_clk, the latest of 20 capture registers at 1.471 ns (ff)
    cts: u_align0.u_ram_q.u_macro clocked from clknet_leaf_289_clk, the latest of 20 capture registers at 1.468 ns (ff)
    cts: u_align1.u_ram_i.u_macro clocked from clknet_leaf_256_clk, the latest of 20 capture registers at 1.453 ns (ff)
    cts: u_align1.u_ram_q.u_macro clocked from clknet_leaf_256_clk, the latest of 20 capture registers at 1.458 ns (ff)

The stage counts a capture register once for each ``dout0`` pin that reaches
it, and each of the ten capture registers of a macro reads two pins, so it
prints 20; the capture check counts each register once.

Timing with sign-off's parasitics
---------------------------------

The hand-off views time the final database with the SPEF of sign-off's
extractor (``make views-sram2k``, run r36's flow). ``scripts/compare_views.py
--signoff`` against this sign-off run:

==============  ===========  =================  =========  =========
corner          figure       views              sign-off   flow
==============  ===========  =================  =========  =========
ss_100C_1v60    setup        +0.403 (12.930 ns  +0.403     +0.089
                             minimum period)
ss_100C_1v60    hold         +0.276             +0.299     +0.330
tt_025C_1v80    setup        +3.831             +3.849     -
tt_025C_1v80    hold         +0.102             +0.113     -
ff_n40C_1v95    setup        +4.600             +4.608     +4.621
ff_n40C_1v95    hold         +0.029             +0.036     +0.059
==============  ===========  =================  =========  =========

The views' hold is lower because their constraints carry no driving cell; the
worst hold path starts at ``rx1_i[3]`` in both.

Against the base
----------------

=======================================  ==============  ==============
figure (sign-off)                        base (r34)      derivative
=======================================  ==============  ==============
die                                      3.810 mm2       3.581 mm2
die aspect                               1.574           1.600
macros                                   6, 1.220 mm2    4, 1.138 mm2
utilization (cells, taps, macros)        46.5%           47.4%
setup, ss                                +0.593 ns       +0.403 ns
hold, ff                                 +0.102 ns       +0.036 ns
paths between ``clk`` and ``pclk``, ss   +2.253 ns       +2.190 ns
power, workload run at tt                96.63 mW        89.50 mW
of which macros                          38.52 mW        28.37 mW
static IR drop                           0.49%           0.47%
wire length                              4.36 m          4.59 m
=======================================  ==============  ==============

The macros draw 20 mW by the specification's 5 mW each plus 8.37 mW of
``clk0`` energy from the Liberty view, against 30 plus 8.52 mW in the base.
The rest of the block draws 61.13 mW against 58.11 mW, with 5% more wire
(mostly switching power, 38.43 against 35.37 mW); we did not split that rise by
unit. The routed DEF's sha256 is d3fec565.

Landing checks
--------------

``make ci`` in a clean clone of cc0aa69 with an empty HOME and an empty build
folder passed 28 of 28 in 10 min 55 s, while the sign-off run above used the
same machine. The derivative's seven new steps took 122 s (function
sign-off), 3 s (buffer proofs with their bad cases), 3 s (four-state,
register, register-access, control and datapath checks), 14 s (comparison and
its bad case), 53 s (flow through placement with the floorplan check for four
macros), 32 s (equivalence of the placed netlist) and 74 s (early sign-off on
the placed DEF).

Not checked here: Magic's DRC, the SRAMs' insides (black boxes in DRC and
LVS), and timing or power through the macros beyond their typical view.
