r01: first synthesis at 12 taps per branch
==========================================

The full RTL at the planned 12 taps per branch was synthesized at
ss_100C_1v60 with scan twins counted, floorplanned from the synthesized area and
placed.

=====================  =============  =============
figure                 first netlist  after fixes
=====================  =============  =============
cells                  47,187         47,395
registers              4,127          4,127
standard-cell area     -              414,606 um2
placed WNS / TNS       -              +0.05 / 0.00 ns
placed utilization     -              45.8%
=====================  =============  =============

The worst placed path ran from ``u_sched.slot_ph[2]`` through the slot-select
buffer tree (about 2.2 ns) into the operand mux and 10 x 12 multiplier of tap
22, 31 stages, to ``u_fir.g_tap[22].u_tap.product1[20]``.

Decision. The filter array alone was about 31,400 cells, so the design was 28%
above the planned 37,000 cells. The specification allows 10 to 14 taps per
branch and asks for the value nearest the plan, which is 10 (estimated 42,000
cells). ``NTAPS`` was set to 10 (r02).
