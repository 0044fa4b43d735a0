r08: first whole sign-off run
=============================

``signoff run signoff/wren_dce.toml`` on the routed database of a draft of the
flow that became commit 3032405 (routability-driven placement, tree with the SRAM clocks on the register
tree, repair at ss and ff in both modes), 23 minutes.

::

    SIGNOFF FAIL wren_dce (not signed off): 26 passed; failed: structure, crossings, drc, record

=====================  ===================================================
check                  result
=====================  ===================================================
slack                  48 of 48; setup +0.612 ns (func, ss), hold +0.104 ns
                       (func, ff)
clocks                 16 of 16; skew 0.30 ns, insertion 3.59 ns at ss,
                       port skew 0.09 ns, clock slew 119 ps at tt
electrical             19 of 19
ir                     0.49% (8.8 mV) against 3%, 56 feed points per rail
power                  96.6 mW on the workload run, 38.5 mW of it the six
                       macros at 5 mW plus their Liberty
routing, antenna       0 router violations, 0 antenna violations
lvs                    10 of 10
drc                    13 markers of npc.2 (spacing of the N+ implant)
structure              ``paddr[1:0]`` and ``penable`` unread, not listed
crossings              the shift-mode entry named ``rst_n``, which shift
                       mode holds by case analysis
record                 no ``runs/signoff.csv`` yet
=====================  ===================================================

Figures: 40,867 synthesized cells, 50,853 placed instances, utilization 46.5%
(cells, taps and macros over the core), die 2449.04 x 1555.84 um (core 2428.8
x 1523.2 um, aspect 1.59), wire length 4.36 m on met1 to met4.

Fixes. The unread inputs are listed under ``[[allow]]`` with their reason (word
registers ignore the byte address; the bridge tells the phases apart by
``psel`` and its own state). The shift-mode crossing entry now names
``presetn`` alone. Both checks pass after the change (``--only
structure,crossings``). The npc.2 markers sit where a tie cell abuts certain
cells, the known case for ``sky130_fd_sc_hd__conb_1``; the placement gives tie
cells one site of padding on each side before every legalization.
