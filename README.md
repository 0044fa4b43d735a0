# wren_dce

wren_dce is the two-branch space-diversity adaptive equalizer and combiner of a
14 MHz-channel microwave backhaul modem. It aligns the T/2 sample streams of two
receive branches in six SRAM buffers, filters and sums them in one joint
fractionally spaced equalizer (10 complex taps per branch), removes the carrier
phase, adapts the taps blind and then decision-directed up to 256-QAM, and
hands one soft symbol every six cycles to the demapper. It is a flat sky130hd
block at 75 MHz with an APB register interface at 40 MHz.

![Routed layout](doc/layout.png)

*Routed trial of run r05 (commit a0f78cf): north and south rows of SRAM buffers at the west end, the filter array and carrier region to the east; the red mesh is the met4/met5 power grid.*

**Status: not signed off.** No whole sign-off run has passed yet; the open items
are listed in `signoff/pending` and in the runs (`runs/index.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 75 MHz (13.333 ns), setup at ss_100C_1v60 with 5% OCV, 0.4 ns uncertainty | placed WNS +0.58 ns | r02, commit e454408 |
| APB clock | 40 MHz, asynchronous | - | - |
| hold | ss and ff, 50 ps uncertainty | - | - |
| sample to soft symbol | at most 15 cycles, constant | 12 cycles in every bench run | r03, commit f0b6b9b |
| throughput | one symbol per 6 cycles | 6.000 cycles per symbol | r03 |
| outage recovery | at most 8,000 symbols to DD2 | 2,443 symbols | r03 |
| size | about 37,000 cells, 10 to 14 taps | 40,873 cells at 10 taps | r02 |
| outline | 1.6:1 at 46% utilization | 45% placed | r02 |
| static IR drop | at most 3% per rail | not measured yet | - |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-exact reference model |
| `tb/`, `tests/` | self-checking testbench, register comparison, four-state check, bad-input cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

The project needs the EDA tools named in `tools/README.rst`, the sky130 kit in
`$PDK_ROOT`, the flow platform in `$FLOW_HOME`, and the `signoff` command, which
judges every result.

| command | does |
|---|---|
| `make ci` | the landing checks: sign-off of function (lock, design, bench, mutants), the flow through placement, equivalence of the placed netlist, early sign-off, the four-state check, the register comparison and the bad-input checks |
| `make place`, `make route`, `make gds` | the flow up to a stage |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout and the whole sign-off |

The test command is `make ci`.
