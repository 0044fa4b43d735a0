r02: 10 taps per branch
=======================

With ``NTAPS = 10`` the flow re-derived the outline from the synthesized area
and placed again.

=====================  ==============  ==============
figure                 12 taps (r01)   10 taps
=====================  ==============  ==============
cells                  47,395          40,873
area with macros       1.635 mm2       1.582 mm2
placed WNS / TNS       +0.05 / 0.00    +0.58 / 0.00 ns
placed utilization     45.8%           45%
=====================  ==============  ==============

The placed slack is well inside the stage target (no worse than -0.67 ns), so
no RTL path needed restructuring. The scan chains hold 7 x 518 ``clk`` flops and
84 ``pclk`` flops.
