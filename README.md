# wren_dce

wren_dce is the two-branch space-diversity adaptive equalizer and combiner of a
14 MHz-channel microwave backhaul modem. It aligns the T/2 sample streams of two
receive branches in six SRAM buffers, filters and sums them in one joint
fractionally spaced equalizer (10 complex taps per branch), removes the carrier
phase, adapts the taps blind and then decision-directed up to 256-QAM, and
hands one soft symbol every six cycles to the demapper. It is a flat sky130hd
block at 75 MHz with an APB register interface at 40 MHz.

![Routed layout](doc/layout.png)

*Routed layout of run r09 (commit 3032405): SRAM buffers of branch 0 along the
north edge and of branch 1 along the south edge, the filter array in the band
between them, the carrier region to the east; red and green lines are the met4
and met5 supply straps.*

**Status.** The base revision is signed off: `make signoff` from a clean
checkout of commit 92ea176 rebuilt every stage and gave `SIGNOFF PASS` (30
checks, the record check included), and the project's own checks passed (run
r10). The RTL is frozen at commit e454408. The functional ECO revision is not
started.

## Targets and results

Figures from the whole sign-off run r09 (commit 3032405) unless the row names
another run.

| target | specification | measured |
|---|---|---|
| core clock | 75 MHz (13.333 ns), setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | setup slack +0.593 ns |
| APB clock | 40 MHz, asynchronous, 0.75 ns uncertainty | met (in the 48 slack items) |
| hold | ss and ff, 50 ps uncertainty | worst +0.102 ns (ff) |
| scan shift | 25 MHz on both clocks | setup +2.25 ns at ss; all 8 chains shift at their stitched length |
| sample to soft symbol | at most 15 cycles, constant | 12 cycles in all nine bench runs, spread 0 |
| throughput | one symbol per 6 cycles | 6.000 cycles per symbol |
| outage recovery | at most 8,000 symbols to carrier stage 2 | 2,436 symbols |
| I/O | samples 5.3 ns in, symbols 6.0 ns out, APB 12 ns | met; port skew 0.09 ns |
| size | about 37,000 cells, 10 to 14 taps | 40,867 cells at 10 taps (r01, r02) |
| outline | about 1.6:1 at 46% utilization | core 2428.8 x 1523.2 um (1.59:1), 46.5% |
| pins | samples west, symbols east, APB, scan, test south | floorplan check passes |
| layers | signals met1 to met4, grid met4 and met5 | 0 nets above met4 |
| static IR drop | at most 3% per rail, 5 mW per SRAM | 0.49% (VDD), 0.48% (VSS) |
| power | | 96.6 mW on the workload run (tt) |
| verification | cycle-exact against the model | 9 bench runs, 30/30 and 20/20 mutants, 100% lines, 99.9% branches |

Paths, power and IR drop through the SRAMs rest on the macro's typical view
and are estimates. Flat timing across a hierarchy is not needed: the block is
one level.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (the plan), interface notes, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-exact reference model |
| `tb/`, `tests/` | self-checking testbench, register comparison, four-state and scan checks, bad-input cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and view scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Use

The project needs the tools listed in `tools/README.rst`, the sky130 kit in
`$PDK_ROOT`, the flow platform in `$FLOW_HOME`, and the `signoff` command,
which judges every result.

| command | does |
|---|---|
| `make ci` | the landing checks: sign-off of function (lock, design, bench, coverage, mutants), the flow through placement, the equivalence proof of the placed netlist, the early sign-off, the four-state check, the register comparison, the scan shift and the bad-input checks |
| `make place`, `make route`, `make gds` | the flow up to a stage; each stage reruns only when its inputs' content changes |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout, the whole sign-off and the project's own checks |

The test command is `make ci`.
