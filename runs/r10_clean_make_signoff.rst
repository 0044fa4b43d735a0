r10: make signoff from a clean checkout
=======================================

A fresh clone of commit 92ea176, with an empty build folder, ran ``make
signoff``: every stage from synthesis to GDS and the hand-off views, the whole
sign-off, and the project's own checks. It ended with exit status 0.

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wren_dce: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the rebuilt figures with ``runs/signoff.csv`` from
r09 and found all 20 within 2%, so the flow rebuilds the signed-off database
from committed files.

Project checks on the rebuilt database:

::

    check utilization: PASS 46.5% against 46.0%
    check aspect_ratio: PASS 1.595 against 1.60
    check macro_channels: PASS narrowest 60.3 um against 60.0 um
    check macro_orientation: PASS port 0 faces the band
    check pin_sides: PASS all pins on their edges
    check routing_layers: PASS signals met1-met4, straps met4 and met5
    check scan_chains: PASS lengths 519 518 518 518 518 518 518 84, 3711 scan flops
    clocks clk ss_100C_1v60: 3627 registers, insertion 3.844 ns, skew 0.319 ns against 4.400 and 1.333: PASS
    clocks pclk ss_100C_1v60: 84 registers, insertion 1.329 ns, skew 0.010 ns against 8.250 and 2.500: PASS
    check power_sources: PASS VDD 56 points
    704 passed, 0 failed            (four-state check)
    16905 passed, 0 failed          (register comparison, recovery run)
    2497 passed, 0 failed           (scan shift through the routed netlist)

The clock budgets of the clock report (insertion at most a third of the period,
skew at most a tenth) are the flow's own; the specification gives no figure,
and sign-off's clock check (slew, port skew) passed as well.
