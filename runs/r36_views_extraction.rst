r36: hand-off views from sign-off's extraction
==============================================

The hand-off views of every build took their SPEF from the layout tool's own
extraction, and ``write_timing_model`` and the timing report read that SPEF.
Run r29 found that this extraction gives 7.7% more capacitance than OpenRCX,
the extractor that sign-off runs, so the views were pessimistic. The
low-power revision's Liberty gave a ``minimum_period`` of 13.338 ns for
``clk`` at ss, 5 ps over the 13.333 ns period, while sign-off reads +0.220 ns
of setup slack on the same layout. A top level that timed the block with that
view would have seen a failure that is not there.

Fix
---

``make views`` now extracts each corner in an OpenROAD session of its own
(``flow/extract_views.tcl``, run by the Makefile's ``EXTRACT`` command). The
session reads the final DEF with the technology, cell and macro LEFs, sets the
kit's resistance on each cut layer and extracts with the kit's OpenRCX rules
for the corner (max at ss_100C_1v60, nom at tt_025C_1v80, min at
ff_n40C_1v95), as sign-off and ``flow/extract.tcl`` do. The layout session of
``flow/views.tcl`` no longer extracts. It reads that SPEF before the views'
constraints and again after them, as sign-off's timing session does, so the
port budgets take their reference register with the wires, and then writes
the Liberty model, the timing report (now to 1 ps) and, at ss, the abstract
and the netlist. Each corner keeps a session of its own, and the views'
constraints still carry no ``set_driving_cell``. The routed databases are only
read.

Run
---

Every layout stamp of the grade, the spare base, the low-power revision and
both ECO stages disagreed with the working tree, so a plain ``make views-*``
would have rebuilt those layouts. Each disagreement was one of two files,
``flow/settings.tcl`` and ``flow/floorplan.tcl``, which then held the changes
that commit ee22808 made (the SRAM macro and its count taken from one build
setting), and the stamps match the versions before that commit. The base's
stamps matched, since the base had been rebuilt with those changes to its
released DEF. The views were therefore built with each build's GDS held, so
that make read the routed databases and rebuilt nothing::

    make -o build/flow/final.gds views-base
    make -o build/eco/flow/final.gds views-eco
    make views-83mhz MAKE="make -o build/83mhz/flow/final.gds"
    make views-lp MAKE="make -o build/lp/flow/final.gds"
    make views-spares MAKE="make -o build/spares/flow/final.gds"
    make -o build/eco_metal/flow/final.gds views-eco-metal

The six ran in two lanes of three, on 8 layout threads each, and took 72 to
89 s a build (20 to 36 s of extraction and 2 to 4 s of layout session per
corner). Afterwards every ``final.odb``, ``final.def`` and ``final.gds`` of the
six builds had the checksum and date it had before, and no stamp had been
rewritten. The routed netlists of the five builds that had views before equal
the previous ones (sha256 in the logs). The DEFs are those of release run r34: base 8cf55710, ECO 2d8d6352, grade
5503054d, spare base ecc20eac, metal-only ECO 4e2c5fa2, low-power 6a10a8fc.

All 18 SPEF files equal sign-off's SPEF of run r34 for the same build and
corner, byte for byte apart from the ``*DATE`` line. The wire capacitance at
ss fell by 7.0 to 7.1%, and at ff by 3.2 to 3.4%:

===============  ================  ================
build            ss (pF)           ff (pF)
                 before / after    before / after
===============  ================  ================
base             898.7 / 834.7     701.8 / 677.7
ECO              \- / 835.4        \- / 678.2
grade            1077.7 / 1002.3   841.8 / 815.2
spare base       933.1 / 866.7     728.6 / 704.0
metal-only ECO   934.1 / 867.6     729.3 / 704.7
low-power        892.7 / 830.1     697.2 / 674.8
===============  ================  ================

``build/views/eco`` did not exist before this run, so the ECO revision has no
figures before.

Models against sign-off
-----------------------

``scripts/compare_views.py --signoff`` reads each build's Liberty files,
timing reports and views' constraints, and sign-off's ``report.json`` and
functional timing sessions (``timing/func/CORNER/sta.tsv``). It stops when
``report.json`` was not run on the build's DEF, and on a missing or unparsed
file, corner, clock or port figure. We ran it against the sign-off folders of
release run r34 for all six builds, with ``RELEASE`` that run's build
folder::

    python3 scripts/compare_views.py \
        --signoff base build/views/base $RELEASE/signoff/wren_dce build/flow/final.def \
        --signoff eco build/views/eco $RELEASE/signoff/wren_dce_eco build/eco/flow/final.def \
        ...

and against ``build/signoff`` for the base, spare base, metal-only ECO and
low-power revision, which gave the same rows. ``build/signoff/wren_dce_eco``
holds a failed run without a DEF and ``build/signoff/wren_dce_83mhz`` has no
``report.json``, and the script refused both.

The table gives the ``minimum_period`` of ``clk`` before and after, the
period less the new minimum period, the worst setup and hold slack of the
``clk`` group in the views' own timing report before and after, and sign-off's
worst setup and hold slack over all clocks (ns):

===============  ======  ==============  ===========  ======================  ======================
build            corner  min period      period less  setup: report before,   hold: report before,
                         before, after   min period   after, sign-off         after, sign-off
===============  ======  ==============  ===========  ======================  ======================
base             ss      13.053, 12.740  +0.593       +0.280, +0.593, +0.593  +0.500, +0.463, +0.463
base             tt      6.679, 6.585    +6.748       +4.420, +4.421, +4.445  +0.230, +0.201, +0.212
base             ff      4.436, 4.461    +8.872       +4.930, +4.920, +4.925  +0.140, +0.095, +0.102
ECO              ss      \-, 12.769      +0.564       \-, +0.564, +0.565      \-, +0.463, +0.463
ECO              tt      \-, 6.585       +6.748       \-, +4.421, +4.445      \-, +0.201, +0.212
ECO              ff      \-, 4.461       +8.872       \-, +4.920, +4.925      \-, +0.095, +0.102
grade (12.0 ns)  ss      11.872, 11.624  +0.376       +0.130, +0.376, +0.377  +0.510, +0.501, +0.501
grade (12.0 ns)  tt      6.202, 6.040    +5.960       +3.520, +3.479, +3.502  +0.230, +0.226, +0.216
grade (12.0 ns)  ff      4.544, 4.588    +7.412       +4.170, +4.149, +4.162  +0.120, +0.124, +0.106
spare base       ss      13.212, 12.902  +0.431       +0.120, +0.431, +0.431  +0.480, +0.530, +0.540
spare base       tt      6.798, 6.686    +6.647       +3.970, +4.024, +4.034  +0.250, +0.219, +0.231
spare base       ff      4.917, 4.884    +8.449       +4.690, +4.708, +4.712  +0.140, +0.110, +0.118
metal-only ECO   ss      13.590, 13.253  +0.080       -0.260, +0.080, +0.081  +0.480, +0.529, +0.540
metal-only ECO   tt      6.937, 6.811    +6.522       +3.970, +4.024, +4.034  +0.250, +0.219, +0.231
metal-only ECO   ff      4.917, 4.884    +8.449       +4.690, +4.708, +4.712  +0.140, +0.110, +0.118
low-power        ss      13.338, 13.116  +0.217       +0.000, +0.218, +0.220  +0.280, +0.281, +0.432
low-power        tt      7.182, 7.202    +6.131       +3.430, +3.417, +3.455  +0.110, +0.097, +0.178
low-power        ff      5.641, 5.686    +7.647       +4.340, +4.315, +4.339  +0.030, +0.040, +0.079
===============  ======  ==============  ===========  ======================  ======================

The reports before this run printed two decimals. The low-power revision's
model now gives::

    timing_type : minimum_period;
    values("13.11635");        (was 13.33757)

and its report's worst ``clk`` setup path is the one that sign-off names::

    u_align0.read_addr[8]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   14.542   14.324    0.218 (MET)
    sign-off: 0.2197 ns, u_regs.skew[10]$_DFFE_PP0P_/Q to u_align0.read_addr[8]$_DFFE_PP0P_/D

At ss, the period less the minimum period equals sign-off's setup slack within
3 ps in every build, because the worst path there is a whole-cycle path
between registers. The minimum period includes the 0.4 ns setup uncertainty of
the views' constraints. At tt and ff, sign-off's worst setup path starts at a
macro's ``dout0``, which the macro drives after the falling edge of ``clk0``,
so it has half a period. ``minimum_period`` does not describe that path, and
the period less the minimum period exceeds sign-off's slack by 2.3 to 3.9 ns
there. The views' own report does give it, within 38 ps of sign-off. Both
corners keep more than 3.4 ns of slack on it in every build.

The views' own report reads hold up to 0.15 ns worse than sign-off on paths
from the sample inputs (low-power revision: +0.281 against +0.432 ns at ss,
+0.040 against +0.079 ns at ff), because the views' constraints have no
driving cell and sign-off's have a ``buf_4`` on every input. The same
session with the full functional constraints gave +0.432 ns and +0.079 ns of
hold, and +0.218 and +4.339 ns of setup, sign-off's figures to 2 ps. The layout
session and OpenRCX's SPEF therefore reproduce sign-off, and the constraints
make the rest. The grade's report reads hold 10 and 18 ps better than sign-off
at tt and ff only because sign-off's worst hold path there starts at
``paddr[6]`` on ``pclk``, outside the ``clk`` group.

Port arcs
---------

For the ports, the script takes each port's worst ``setup_rising``,
``hold_rising`` or ``rising_edge`` value at the tables' smallest transitions
(output arcs at the constraints' load) and applies sign-off's own port
budget: the period, the port's input or output delay, the clock uncertainty
and the mean ``clk`` arrival at the reference register that sign-off's
session gives (``reference`` in ``sta.tsv``). That is the slack that a top
level would read at the integration notes' budgets. Each cell gives the model's
slack and sign-off's slack for the port that the model finds worst, and in
parentheses the largest difference over the 49 input or 33 output ports (ns):

==============  ======  ========================  ========================  ========================  ========================
build           corner  input setup               input hold                output setup              output hold
==============  ======  ========================  ========================  ========================  ========================
base            ss      +4.589 / +3.918 (+0.671)  +0.781 / +0.538 (+0.249)  +2.673 / +2.324 (+0.377)  +0.975 / +1.074 (-0.153)
base            tt      +5.985 / +5.911 (+0.339)  +0.349 / +0.213 (+0.136)  +4.739 / +4.559 (+0.209)  +0.465 / +0.517 (-0.079)
base            ff      +6.580 / +6.530 (+0.207)  +0.190 / +0.102 (+0.089)  +5.554 / +5.441 (+0.138)  +0.292 / +0.323 (-0.048)
ECO             ss      +4.589 / +3.917 (+0.672)  +0.781 / +0.538 (+0.249)  +2.673 / +2.324 (+0.377)  +0.975 / +1.075 (-0.153)
ECO             tt      +5.985 / +5.911 (+0.339)  +0.349 / +0.213 (+0.136)  +4.739 / +4.559 (+0.209)  +0.466 / +0.517 (-0.079)
ECO             ff      +6.580 / +6.530 (+0.207)  +0.190 / +0.102 (+0.089)  +5.554 / +5.441 (+0.138)  +0.292 / +0.324 (-0.048)
grade           ss      +2.057 / +1.984 (+0.080)  +0.876 / +0.614 (+0.277)  +2.314 / +1.941 (+0.419)  +0.886 / +1.082 (-0.200)
grade           tt      +4.032 / +3.991 (+0.044)  +0.457 / +0.311 (+0.154)  +3.908 / +3.711 (+0.232)  +0.410 / +0.510 (-0.105)
grade           ff      +4.893 / +4.864 (+0.032)  +0.277 / +0.179 (+0.104)  +4.545 / +4.418 (+0.155)  +0.261 / +0.325 (-0.067)
spare base      ss      +3.689 / +3.554 (+0.647)  +0.800 / +0.571 (+0.248)  +3.667 / +3.373 (+0.379)  +1.035 / +1.117 (-0.139)
spare base      tt      +5.516 / +5.441 (+0.335)  +0.367 / +0.231 (+0.136)  +5.186 / +5.032 (+0.212)  +0.505 / +0.546 (-0.071)
spare base      ff      +6.315 / +6.264 (+0.187)  +0.205 / +0.118 (+0.088)  +5.822 / +5.725 (+0.139)  +0.312 / +0.336 (-0.044)
metal-only ECO  ss      +3.689 / +3.554 (+0.647)  +0.799 / +0.570 (+0.248)  +3.667 / +3.374 (+0.379)  +1.036 / +1.118 (-0.139)
metal-only ECO  tt      +5.516 / +5.441 (+0.335)  +0.367 / +0.231 (+0.136)  +5.186 / +5.032 (+0.212)  +0.505 / +0.546 (-0.071)
metal-only ECO  ff      +6.315 / +6.264 (+0.187)  +0.205 / +0.118 (+0.088)  +5.822 / +5.725 (+0.139)  +0.312 / +0.336 (-0.044)
low-power       ss      +3.916 / +3.409 (+0.507)  +0.583 / +0.432 (+0.289)  +3.196 / +2.752 (+0.481)  +0.958 / +1.126 (-0.247)
low-power       tt      +5.630 / +5.392 (+0.238)  +0.265 / +0.178 (+0.162)  +4.998 / +4.758 (+0.265)  +0.456 / +0.549 (-0.133)
low-power       ff      +6.387 / +6.249 (+0.138)  +0.152 / +0.090 (+0.109)  +5.748 / +5.593 (+0.177)  +0.278 / +0.340 (-0.086)
==============  ======  ========================  ========================  ========================  ========================

The models read the ports up to 0.67 ns better than sign-off on input setup,
0.29 ns on input hold and 0.48 ns on output setup, and up to 0.25 ns worse on
output hold. The parasitics are the same, so the difference lies in what each
side assumes outside the pin:

* Sign-off drives every input, ``clk`` and ``pclk`` included, with a
  ``buf_4``, while the model's arcs start at the pin with a sharp edge and
  leave the driver to the top level. The largest differences are on scan
  inputs with long nets: ``scan_in[2]`` of the base carries 0.131 pF, against
  0.004 pF on a sample input, and the model gives that load as the pin's
  capacitance. At ss the ``buf_4`` on ``clk`` alone adds 0.109 to 0.120 ns to
  every clock arrival in sign-off, which delays every output too and makes
  output hold better there.
* Sign-off places the port budget at the early or late arrival at the
  reference register, with the 5% derates, while the script takes the mean:
  on ``rx1_q[3]`` of the low-power revision at ss the early arrival is 2.436
  ns against the mean of 2.564 ns. With the early arrival, that port's hold
  slack from the model is +0.455 ns against sign-off's +0.432 ns.

So the port arcs stand for sign-off's port timing only within these
assumptions, and a top level must time the block's ports with its own drivers
and its own derates on the clock to the block.

Bad input
---------

A copy of the low-power views folder with its ss Liberty replaced by
``tests/cases/views_liberty_truncated.lib``, a Liberty that ends inside a
table, stopped the script with exit status 1::

    /tmp/r36/bad_views/wren_dce_ss_100C_1v60.lib: file ends inside a table

It also stopped on a corner without a Liberty file (``missing Liberty file
build/views/lp/wren_dce_ss_n40C_1v60.lib``), on the base's sign-off folder
given for the low-power DEF (``.../wren_dce/report.json was not run on
build/lp/flow/final.def (sha256 6a10a8fc)``) and on the two sign-off folders
above.

Not done or not checked
-----------------------

* Sign-off was not run again. The comparison uses the sign-off folders of
  release run r34, whose DEFs are byte for byte the present ones, and of
  the earlier whole runs in ``build/signoff`` for four builds.
* No top level read the new views. The port comparison above replaces the
  top level's drivers and clock by sign-off's port budgets.
* The port figures use each table's first entry (zero transitions), so they
  hold for sharp edges only.
* ``write_timing_model`` warns that it leaves out path exceptions with
  ``-through`` or ``-to`` (LPN-0006), which can make the model tighter than
  the block. This is as before and was not examined.
* The abstract LEF was rewritten in the same session and not compared with the
  previous one. The netlists are unchanged.
* The comparisons of views between builds in the integration notes (arcs,
  clock-tree paths and the differences between the base and its ECO) were made
  on the views before this run, and were not repeated except for the minimum
  periods of the spare base and the metal-only ECO.
* The views targets were run with the GDS held (``make -o``) because of the
  stamps named above. They still disagree with the scripts of ee22808, so a
  plain ``make views`` (and ``make signoff``) will rebuild the layouts of the
  grade, the spare base, the low-power revision and both ECO stages. Whether
  those rebuilds give the released DEFs was not checked here.
