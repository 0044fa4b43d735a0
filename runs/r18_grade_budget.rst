r18: budget of the 83.33 MHz grade before any change
=====================================================

The released base revision went through the unchanged flow with ``clk`` at
12.0 ns: the base RTL, the grade's constraints (the base ones at 12.0 ns, with
every bound at one core period) and an empty grade settings file, on 8
threads::

    make grade-report-budget

``scripts/report_budget.tcl`` lists every setup endpoint of the functional mode
at ss_100C_1v60 below a margin and sorts it by the startpoint and endpoint of
its worst path into the classes below. A class's worst slack is found by a
search of its own, so that a class without failing endpoints still shows its
margin. The reports are committed as ``r18_budget_place.txt``,
``r18_budget_cts.txt``, ``r18_budget_cts_grt.txt`` (the clock-tree database
routed globally) and ``r18_budget_cts_grt_near.txt`` (the same, endpoints within
0.3 ns of failing).

Synthesis gave 41,079 cells and 3,711 registers (FLOW-040: the 12.0 ns clock
missed by 0.19 ns by its layout estimate). The clock tree stage met timing with
the placement estimate (+0.505 ns), after repair_timing had added about 1,000
cells more than at 13.333 ns. On the global route of that database the worst
slack was -0.187 ns, and the flow's global-route stage stopped on 5 gcell
edges one track over capacity beside tap 14's delay lines and taps 10 and 18.

Worst slack (ns) and endpoints by class
---------------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - clock tree
     - clock tree, global route
     - within 0.3 ns there
   * - slot-phase selects into the multipliers
     - -2.274 (162)
     - +0.505
     - -0.163 (12)
     - 127
   * - tap update, products to ``wr``/``wi``
     - -0.972 (376)
     - > +0.505
     - +0.005
     - 106
   * - error broadcast into the tap update
     - -1.648 (24)
     - +0.749
     - +0.055
     - 7
   * - carrier loop (``prop`` to ``cs``, ``sn`` to the derotator)
     - -0.246 (17)
     - +0.515
     - -0.187 (3)
     - 19
   * - adder trees to the combiner ``y_i``/``y_q``
     - -0.837 (20)
     - > +0.505
     - -0.168 (8)
     - 18
   * - ``u_regs.skew`` and ``dwell_count`` into ``u_seq.dwell_count``
     - -1.012 (16)
     - > +0.505
     - -0.105 (7)
     - 15
   * - symbol outputs against 6.0 ns
     - met
     - +2.689
     - +2.596
     - 0
   * - SRAM read and write paths
     - met
     - +2.559
     - +2.429
     - 0
   * - clk/pclk and reset bounds at 12.0 ns
     - met
     - +1.705
     - +0.071
     - 1

Endpoint counts in brackets are failing endpoints; an endpoint counts in the
class of its worst path. The clock tree had 3.236 ns of insertion at ss with the
placement estimate and 3.607 ns, with 0.287 ns spread of register arrivals, on
the global route.

Worst paths
-----------

Slot-phase select at placement (``r18_budget_place.txt``)::

    0.72  0.72 ^ u_sched.slot_ph[0]$_DFFE_PP0P_/Q (sdfrtp_2)
    ...        five inverters and rebuffers through taps 14, 11 and 19
    0.73  2.12 v u_fir.g_tap[9].u_tap._1256_/X (or2_4)
    0.49  2.61 ^ rebuffer2598/Y (inv_6, 20 loads)
    1.10  3.71 ^ u_fir.g_tap[9].u_tap._2007_/X (a221o_4, operand mux)
    ...        10 x 12 multiplier
    0.71 13.37 ^ u_fir.g_tap[9].u_tap.product1[15]$_DFF_PN0_/D
                -2.27 slack (VIOLATED)

Carrier loop on the global route (``r18_budget_cts_grt.txt``)::

    3.43  3.43   clock network delay (propagated)
          ^ u_carrier.u_loop_filter.prop[0]$_DFFE_PP0P_/CLK
          ...    theta + prop + freq, cosine and sine table
         14.59 ^ u_carrier.u_nco.cs[4]$_DFFE_PP1P_/D
    3.07 15.07   clock network delay (propagated)
               -0.19 slack (VIOLATED)

Bound from the APB address into the register read mux (``r18_budget_cts_grt_near.txt``)::

    1.18  1.18 ^ u_apb.req_addr[1]$_DFFE_PP_/Q (sdfxtp_2)
    ...        ten rebuffers and the read decode of u_regs
    0.51 11.49 v u_regs.ack_rdata[7]$_DFFE_PP_/D
                0.07 slack (MET)

What each class needs
---------------------

* Slot-phase selects. The select leaves ``u_sched`` at 0.72 ns and reaches the
  operand muxes at 2.6 to 3.7 ns through repair's buffer chains, and 2,375
  registers hang on ``slot_ph[0]``. Per-tap registers that hold the decoded
  selects, loaded from the next value of ``slot_ph``, put the select next to
  each multiplier and should remove the 1.5 to 2.5 ns of distribution. The
  same copies drive the update's add/subtract and register select, which
  starts most of the product-to-tap paths.
* Combiner. ``y_i``/``y_q`` load when ``slot_ph`` is 3, so a local copy of that
  decode in the filter array serves it as well.
* Carrier loop. The NCO adds three 24-bit operands and then reads the table in
  the cycle after the loop filter writes ``prop`` and ``freq``. A register that
  holds ``freq + prop``, written with them, leaves two operands for that cycle.
  The derotator paths from ``sn`` sit within 0.3 ns and are judged again after
  that change.
* ``u_regs.skew`` into the sequencer's dwell counter, and the bound from
  ``u_apb.req_addr`` into the read mux: both are placement, with long wires
  between the register file and the units it feeds. They need no RTL change.
* Error broadcast and tap update datapath: repair meets them at the clock tree;
  they follow from the select copies and the clock.
* Clock. Launch clocks arrive at 3.43 to 3.56 ns and capture clocks at 3.07 to
  3.20 ns on the worst paths, so the derate on the unshared tree costs about
  0.35 ns on every path. Less insertion delay gives that back.
* Routing. The overflow lies in the filter's band. Fewer repair buffers after
  the select copies, and the empty areas north-east and south-east of the
  carrier region, are the first remedies.
* Symbol outputs and SRAM paths keep more than 2.4 ns and need nothing. Port
  budgets count from the mean clock arrival at the registers, so the insertion
  delay does not reduce them.
