r20: floorplan, placement and routing of the grade
==================================================

The grade keeps the base outline, pins, macro places and power grid. The
trials below asked what the floorplan's unused areas and the placement
settings could give at 12.0 ns. Each ran ``make report-budget`` and the global
route stage in a folder of its own, on 4 threads, with a settings file that
read the grade's settings and changed one thing. The p trials used the base
RTL, the g trials the grade RTL of commit 1431268 and the grade's clock tree.
None of them changed a committed default except the last.

Trials
------

=====  =============================================  ===========  =======  ===================================
trial  change                                         clock tree   global   overflow after the final route
                                                      on a global  route,
                                                      route        repaired
=====  =============================================  ===========  =======  ===================================
r18    base flow, base RTL                            -0.187       +0.405   5 edges, filter band
p1     carrier region 1.6 band heights tall (242 um)  -1.453       -        -
p2     carrier region one band height tall (388 um)   -0.819       -        -
p3     north-east and south-east corners at 30%       -0.090       +0.351   9 edges, east macro corners
p4     as p3, a 60 um channel at 10% by the macros    -            +0.516   3: 2 macro corners, carrier edge
p5     as p4, with the grade's clock tree             -            +0.395   1 edge, north-east macro corner
p6     as p5, a 150 um channel                        -            +0.496   9 edges
g1     grade RTL and clock tree                       -0.254       +0.260   1 edge, filter band (1280, 790)
g2     g1 with p4's corners                           -            +0.304   7 edges, 5 at the macro corners
g3     g1, placement density 0.42 for 0.44            -            +0.264   1 edge, NCO table
g4     g1, routability target 0.70 for 0.75           -            +0.392   2 edges, band's west end
g5     g1, 150 rip-up rounds for 50                   -            +0.260   1 edge, as g1
g6     g1, met3's full tracks in global routing       -0.254       +0.304   0
g7     g6 with the released pins                      -            +0.343   4 vertical, carrier west edge
g8     g7, met4's full tracks as well                 -            +0.446   5, carrier west edge
t1     g8, 50 um at 20% outside the region's west     -            +0.312   0
t2     g8, carrier region at 0.35 for 0.40            -            +0.291   1 edge, (1660, 660)
=====  =============================================  ===========  =======  ===================================

Slacks are worst setup at ss in ns. A taller carrier region (p1, p2) spreads
the carrier loop: the NCO's path from the loop filter to ``cs`` and ``sn``
grew to -1.453 ns, and in p2 the register file moved away from the APB
bridge and the read bound fell to -0.819 ns. The empty corners north-east and
south-east of the carrier region take filter cells once their density is
raised (p3), and the timing gains about 0.1 ns, but the wires from the band
to those cells turn round the corners of the easternmost SRAMs and overflow
the gcells there, with or without a channel along the macros (p4 to p6, g2).
The corners therefore stay at 10% and the carrier region at its base size.

Every build of the grade RTL kept one or two horizontal gcell edges one track
over, each at another place, whatever the density, the placer's routability
target or the router's rip-up rounds (g1, g3 to g5). The global route holds
back 25% of met1's tracks and 5% of met3's; with met3's full tracks (g6) the
final global route fits, and it is the grade's setting (commit 89df338). The
detailed router then had no violation, so the tracks that the global route
counted were there.

That build failed sign-off's frozen check: the pin placer follows the netlist,
and 108 of the grade's pins had left the base revision's places (run r21).
Since commit 6ab4d1f the floorplan takes the die and every signal pin shape of
the routed base DEF (``scripts/def_pins.py``) and stops if the die differs.
With the released pins the carrier region's west edge overflowed instead, four
and then five vertical edges at (1773 to 1890, 704 to 738) um, where run r12
had found the base marginal as well (g7, g8). A 50 um strip outside that edge
at 20% density gives the nets between the filter and the carrier loop room to
cross (t1); a sparser region moved the overflow into the filter (t2). met3 and
met4 keep their full tracks.

The same sign-off run found one scan-enable net at 1.574 ns of slew against
1.5 ns: a 1,270 um wire from a buf_4 across the band. Case analysis holds the
enable in both modes of the flow, so no repair saw it after the clock-tree
stage. ``flow/route_eco.tcl`` is the grade's repair stage on the routed
database: it frees the enable and the tree that the clock-tree stage kept,
extracts the routed wires, repairs slew and capacitance to a tenth below
their limits, legalizes only the new and resized cells and routes their nets
again.

Routed build
------------

``make grade-gds`` on 8 threads in ``build/83mhz``, commit 6ab4d1f::

    floorplan: 171 pins taken from build/flow/final.def
    grt: func_ss_100C_1v60      setup wns   0.312 tns     0.000
    grt: 0 gcell edges over capacity
    route: 0 router violations, 0 antenna violations
    route_eco: 190461 decap and fill cells lifted
    route_eco: cells added 4, resized 24, moved 7
    route_eco: 0 router violations, 0 antenna violations
    route_eco: 0 slew and capacitance violations with the scan enable free
    route_eco: func_ss_100C_1v60      setup wns   0.128 tns     0.000
    route_eco: func_ff_n40C_1v95      hold  wns   0.109 tns     0.000

The flow's routed figures use its own extraction; sign-off's are in run r21.
The project's routed checks on this database (the scripts of ``make
grade-check-routed grade-check-clocks grade-check-power-sources
grade-report-sram-capture``, run one by one):

::

    check utilization: PASS 47.7% against 46.0%
    check pin_sides: PASS all pins on their edges
    check scan_chains: PASS lengths 553 553 553 553 553 552 552 84, 3953 scan flops
    clocks clk ss_100C_1v60: 3869 registers, insertion 3.468 ns, skew 0.294 ns against 3.960 and 1.200: PASS
    clocks clk ff_n40C_1v95: 3869 registers, insertion 1.290 ns, skew 0.146 ns
    clocks pclk ss_100C_1v60: 84 registers, insertion 0.915 ns, skew 0.029 ns against 8.250 and 2.500: PASS
    check power_sources: PASS VDD 56 points
    check power_sources: PASS VSS 56 points
    capture ff_n40C_1v95: 6 macros, 40 registers, worst slack 0.209 ns: PASS

========================================  ============  =============
figure                                    base (r15)    grade (r20)
========================================  ============  =============
``clk`` insertion at ss, routed           3.84 ns       3.468 ns
``clk`` skew at ss, routed                0.319 ns      0.294 ns
utilization, routed                       46.5%         47.7%
scan flops                                3,711         3,953
SRAM capture hold, worst at ff            +0.199 ns     +0.209 ns
========================================  ============  =============

The routed insertion is 0.37 ns below the base's, less than the 0.64 ns that
the trials of run r19 gave on the base RTL's placement at the clock tree: an
earlier routed build of the grade, with the pin placer's pins, read 3.014 ns
and 0.263 ns. The tree's latest branches end at the register file's far
``skew`` bits and the two delay-line gates (run r19).

The SRAM capture report is ``runs/sram_capture_83mhz.txt``.
