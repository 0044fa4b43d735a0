r22: a built folder is not rebuilt by a check
=============================================

In run r21 a check called with another layout thread count restamped the
grade's build folder and began to rebuild it while sign-off read it. Commits
7b8eeba and 60d36e2 pin the count once in the make include with
``override``, take the make include off the stage inputs (the stamps hold
the commands themselves), and let the GDS merge rerun on the content of its
inputs instead of their dates.

Since the stamps changed, ``make grade-gds`` on 8 threads first rebuilt the
base revision and the grade from synthesis, in 4 minutes 48 seconds. Both
routed DEFs are byte for byte those of release 1.0 and run r21::

    8cf5571046f46cb4  build/flow/final.def
    5503054db1f03f72  build/83mhz/flow/final.def

Then, on the same working tree, one call after the other (171 s in all)::

    make grade-gds
    make grade-check-floorplan grade-check-routed grade-check-clocks grade-check-power-sources
    make grade-report-sram-capture grade-xcheck grade-regcheck "grade-scan-sim SCAN_STAGE=final"
    make grade-equivalence-routed grade-report-loop-nets grade-report-budget
    make grade-check-clocks-fails grade-report-sram-capture-fails views-83mhz
    make grade-check-routed LAYOUT_THREADS=4

(each target in a call of its own). Every call exited 0. The log holds no
synthesis, floorplan, placement, clock-tree, global-route, detailed-route,
repair or GDS command, only the checks' own scripts::

    3 scripts/check_floorplan.tcl      1 scripts/report_clocks.tcl
    1 scripts/power_sources.tcl        1 flow/report_loop_nets.tcl
    1 flow/write_netlist.tcl           (report, capture and view scripts as well)

The last call asked for 4 threads, and the layout tool still ran with 8. The
modification times and checksums of all 31 netlists, databases, DEFs, GDS
files and stamps of both folders were the same before and after.

The checks themselves gave the figures of run r21::

    check utilization: PASS 47.7% against 46.0%
    clocks clk ss_100C_1v60: 3869 registers, insertion 3.468 ns, skew 0.294 ns against 3.960 and 1.200: PASS
    capture ff_n40C_1v95: 6 macros, 40 registers, worst slack 0.209 ns: PASS
    704 passed, 0 failed          (four-state check)
    16956 passed, 0 failed        (register check)
    2527 passed, 0 failed         (scan shift of the routed netlist)
    Verdict: EQUIVALENT (exit 0)  (routed netlist against the grade RTL)
    check-clocks failed on the bad case, as it must
    report-sram-capture failed on the bad case, as it must

Views of both builds
--------------------

``make views-base`` and ``make views-83mhz`` wrote the hand-off views of
both builds from these databases, and ``scripts/compare_views.py`` compared
them (integration notes, Speed grade against the base)::

    pins 173: 0 only in one view, 0 with other shapes, 126 with other direction, use or antenna figures
    obstruction met1: 1 and 1 rectangles, same        (the same on every layer)
    routed DEF pins 173: 173 identical in net, direction, use, layer, shape and place
    ss_100C_1v60 max_clock_tree_path: 2 arcs, worst value 5.109 against 5.062 ns

The 126 pins differ only in their antenna figures. The base revision's clock
report on its rebuilt database: ``clk`` 3.844 ns (ss) and 1.376 ns (ff),
``pclk`` 1.329 and 0.487 ns.
