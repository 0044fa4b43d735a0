r04: global route overflow on the committed placement
=====================================================

Clock tree and global routing ran on the committed placement (density 0.5).

======  ===============  ==============  ================  ========================
stage   setup ss, func   hold ff, func   setup ss, shift   overflow
======  ===============  ==============  ================  ========================
cts     +0.918           +0.103          -2.847
grt     -0.137           +0.055          -3.625            113 gcell edges
======  ===============  ==============  ================  ========================

The global-route stage stops on any overflow. The congestion map peaks at 131%
near (1780, 704) um: the placer packed the filter, the register file and the
monitor at 50% east of the memories, while the band between the memory rows
stayed nearly empty. Lower track reserves (0.3, 0.2, 0.05, 0.05) still
overflowed; lower densities (0.4, 0.35, 0.3) left 4,395, 2,430 and 2,376 tracks
of overflow.

Trial (r05). The same flow with routability-driven global placement, in a
scratch folder:

======  ===============  ==============  ==============================
stage   setup ss, func   hold ff, func   overflow / router DRC / antennas
======  ===============  ==============  ==============================
cts     +0.274           +0.044
grt     +0.650           +0.068          20 edges before repair
route   +0.412           +0.050          0 / 0 / 0
======  ===============  ==============  ==============================

Routed utilization 46.1% (fill and decap left out). ``clk`` insertion 4.18 ns
and skew 0.77 ns at ss. The SRAM read-capture check held +0.05 ns at ff.

A partial sign-off (``--only slack,electrical,clocks``) on that trial found:
shift-mode setup at ``rst_n`` into ``u_apb.u_core_reset_sync.meta`` (-3.41 ns,
a constraint fault: the 12 ns input delay is counted from a register behind 3.4
ns of tree latency), 77 pins over the slew limit on a net under case analysis,
60 ports without a buffer, and 32 register clock pins over 150 ps at the leaves
that also drive the SRAM clock buffers. Routability-driven placement and these
fixes went into the next run of the committed flow.
