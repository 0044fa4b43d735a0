# wren_dce

wren_dce is the two-branch space-diversity adaptive equalizer and combiner of a
14 MHz-channel microwave backhaul modem. It aligns the T/2 sample streams of two
receive branches in six SRAM buffers, filters and sums them in one joint
fractionally spaced equalizer (10 complex taps per branch), removes the carrier
phase, adapts the taps blind and then decision-directed up to 256-QAM, and
hands one soft symbol every six cycles to the demapper. It is a flat sky130hd
block at 75 MHz with an APB register interface at 40 MHz.

## Releases

| build | what it is | `clk` | sign-off |
|---|---|---|---|
| base | the block as frozen (RTL of commit e454408); the carrier loop's phase detector uses every decision | 75 MHz | `SIGNOFF PASS`, 30 checks, release bars (runs r15, r17, r24, r27) |
| ECO | the base layout with one functional ECO: in the first carrier stage (DD1) only corner decisions steer the loop (specification, ECO revision) | 75 MHz | `SIGNOFF PASS`, 31 checks (the frozen check included), release bars (runs r15, r17, r24, r27) |
| speed grade | the base function with nine units of its own, laid out as a drop-in for the base | 83.33 MHz | `SIGNOFF PASS`, 31 checks (the frozen and record checks included), release bars (runs r24, r27); 30 checks in run r21, which recorded its figures |
| spare base | the base RTL laid out with 380 spare gates and flops, a drop-in for the base, the start of metal-only changes | 75 MHz | `SIGNOFF PASS`, 31 checks (the frozen and record checks included), release bars (run r27); 30 checks in run r26, which recorded its figures |
| metal-only ECO | the ECO revision's change made on the spare base with spares and metal alone: the two share every base layer, li1 and mcon | 75 MHz | `SIGNOFF PASS`, 31 checks (the frozen check with held layers and the record check included), release bars (run r27); 30 checks in run r26, which recorded its figures |

Release 1.2 is the commit tagged `v1.2`. It adds the spare base and the
metal-only ECO revision built on it, so that the next tape-out can carry both
functions on one set of base-layer masks, and keeps the builds of releases 1.0
and 1.1 as they were. From a fresh clone of commit eed34ed (the tagged commit
adds only records and notes), `make signoff SIGNOFF_FLAGS=--release` rebuilt
all five builds in an empty build folder and gave `SIGNOFF PASS` for each in
2 hours 10 minutes (run r27); every routed DEF was byte for byte that of its
earlier signed run. No build has a pending row.

Release 1.1 (tag `v1.1`) added the speed grade and kept the
base and ECO revisions of release 1.0 (tag `v1.0`) as they were: both rebuild
to the same figures, and their rows of `runs/signoff.csv` did not move. From a
clean clone of commit 5b62468, `make signoff SIGNOFF_FLAGS=--release` rebuilt
all three builds in an empty build folder and gave `SIGNOFF PASS` for each
(run r24). Release 1.0's design, flow, bench and sign-off configuration
are those of commit 1662b23, signed off in runs r15 and r17. All builds have
the same ports, pins, outline and power grid; the integration notes say which
to take for which clock and tape-out, and the release notes (wren_dce release
1.0, wren_dce release 1.1, wren_dce release 1.2) what is closed and what is
open.

![Routed layout](doc/layout.png)

*Routed layout of the base revision, drawn by `make picture` from the
database of run r15 (byte for byte the picture of run r09, commit 3032405):
SRAM buffers of branch 0 along the north edge and of branch 1 along the south
edge, the filter array in the band between them, the carrier region to the
east; red and green lines are the met4 and met5 supply straps. The ECO
revision changes 30 cells in the carrier region (doc/eco_carrier_before.png,
doc/eco_carrier_after.png).*

## Targets and results

Figures of run r15 (clean checkout of commit c00a303, `make signoff
SIGNOFF_FLAGS=--release`), from sign-off's reports, unless the row names
another run; runs r17 (commit 1662b23) and r24 (commit 5b62468) gave the same figures. Setup at ss_100C_1v60, hold at ff_n40C_1v95 unless stated.

| target | specification | base | ECO |
|---|---|---|---|
| core clock `clk` | 75 MHz (13.333 ns), 5% OCV, 0.4 ns uncertainty | setup +0.593 ns (`u_carrier.u_nco.cs[2]` to the derotator) | setup +0.565 ns (`u_regs.qam[0]` to the changed register `u_carrier.u_phase_detector.pe[12]`) |
| hold, both clocks | ss and ff, 50 ps uncertainty | +0.102 ns (ff) | +0.102 ns (ff) |
| APB clock `pclk`, func | 40 MHz, asynchronous to `clk`, 0.75 ns uncertainty | setup +6.237 ns (ss), hold +0.146 ns (ff) | same as base |
| `clk` in shift | 25 MHz | setup +16.607 ns (ss), hold +0.102 ns (ff) | same as base |
| `pclk` in shift | 25 MHz | setup +21.237 ns (ss), hold +0.146 ns (ff) | same as base |
| paths between `clk` and `pclk` | `set_max_delay` 13.3 ns without clock latency, both ways | +2.253 ns (ss), `u_regs.ack_rdata[4]` | same as base |
| port skew | 0.5 ns `clk`, 0.75 ns `pclk` | 0.086 ns, 0.007 ns (ss) | 0.086 ns, 0.007 ns (ss) |
| sample to soft symbol | at most 15 cycles, constant | 12 cycles in every bench run, spread 0 | 12, spread 0 |
| throughput | one symbol per 6 cycles | 6 cycles per symbol | 6 |
| outage recovery | at most 8,000 symbols, blind start to carrier stage 2 | 2,436 symbols | 2,572 symbols |
| I/O | samples 5.3 ns in, symbols 6.0 ns out, APB 12 ns | met in the slack items above | met |
| size | about 37,000 cells, 10 to 14 taps | 40,867 cells after synthesis at 10 taps | 40,599 cells after synthesis of the ECO RTL; the layout is the base layout with 30 cells added |
| outline | die at most 3,850,000 um2, aspect 1.5 to 1.7 | 2449.04 x 1555.84 um: 3,810,314 um2, 1.574 | same outline ([frozen]) |
| pins | samples west, symbols east, APB, scan, test south | floorplan check passes | same pins ([frozen]) |
| layers | signals met1 to met4, grid met4 and met5 | 0 nets above met4, 0 routing violations | same |
| static IR drop | at most 3% per rail, 5 mW per SRAM | 0.49% (VDD), 0.48% (VSS) | 0.49% (VDD), 0.49% (VSS) |
| power | | 96.63 mW on the workload run (tt) | 97.03 mW on the same run |
| ECO disturbance | cells added + moved at most 250 | | 38: 30 added, 8 moved; 18 resized, 0 removed, 155 nets rerouted; ports, pins, outline, clock tree and placement outside the excepted phase-detector cells unchanged |
| verification | cycle-exact against the model | 10 bench runs; 30/30 and 20/20 mutants; 100% lines, 99.88% branches | 10 bench runs against the ECO model; corner-point cases; 8/8 mutants of the change (r14, r17); 30/30 and 20/20 sign-off mutants; 100% lines, 99.88% branches; routed netlist proved equal to the ECO RTL |

The per-clock figures are the worst path of each path group in sign-off's
timing reports (`timing/MODE/CORNER/setup.rpt` and `hold.rpt`) of run r15;
runs/r15_release.rst gives every mode and corner.

Paths, power and IR drop through the SRAMs rest on the macro's typical view
and are estimates. Flat timing across a hierarchy is not needed: the block is
one level.

## Spare base and metal-only ECO

For the next tape-out both revisions can share one set of base-layer masks.
The spare base (`make spares-gds`, `build/spares`) is the base RTL laid out by
the base flow with spare cells added after the first placement: eight
clusters of 25 drive-2 gates and 2 scan flops in the carrier region, an and2_2
beside each of the 20 error registers, and twelve clusters of 10 gates and 2
flops over the filter band. Every gate input is tied low through a tie cell,
every gate output drives a diode so that each spare pin has its contact, and
the spare flops sit on clock leaves and in the scan chains. It is a drop-in
for the base revision: `[frozen]` compares ports, pins, pin order and outline
with the routed base database. `make spares-report-spares` checks every spare
against the plan (specification, Spare base and metal-only changes).

The metal-only ECO revision (`make eco-metal`, `build/eco_metal`) maps the DD1
change onto 30 free spares and one spare buffer, rewires them and routes the
88 changed nets on met1 to met3 with every other net held, each rewired pin
on the contact that it had in the spare base. No cell is added, moved,
removed or resized. Its `[frozen]` section holds the base layers, the clock
tree, ports, pins, outline and the layers li1, mcon, via4 and met5 to the
spare base. `make mask-list` compares the two GDS files layer by layer: only
met1, via, met2, via2, met3, via3 and met4 differ (68/20, 68/44, 69/20, 69/44,
70/20, 70/44, 71/20). The way there took three attempts (run r25).

![Spare base](doc/layout_spares.png)

*Routed spare base (run r26), spare cells in orange, drawn by `make
spares-pictures`; doc/eco_metal_spares.png shows the spares that the
metal-only ECO uses around the error registers.*

| target | specification | spare base | metal-only ECO |
|---|---|---|---|
| core clock `clk` | 75 MHz, 5% OCV, 0.4 ns uncertainty | setup +0.431 ns, hold +0.118 ns | setup +0.081 ns, hold +0.118 ns |
| spares | about twice the 60-gate ECO class in the carrier region, at most about 2% of the cells | 220 gates and 16 flops in the carrier region, 120 gates and 24 flops in the band; 790 cells with diodes and ties, 1.5% of 52,086 | 31 spares used |
| disturbance | metal and vias only | | 0 cells added, moved, removed or resized; 88 nets rerouted; li1, mcon, via4, met5 and all base layers unchanged |
| power | | 96.83 mW on the workload run (tt) | 97.21 mW |
| verification | as the base and ECO revisions | bench, mutants, coverage, gate-level runs; routed netlist proved equivalent to the base RTL; scan shift with the spare flops in their chains | ECO bench and model; routed netlist proved equivalent to the ECO RTL; scan shift |

Figures of run r26: `make spares-signoff` and `make eco-metal-signoff` with
`SIGNOFF_FLAGS=--record`, on the builds of commits 658d15a and d7a050d. Both
gave `SIGNOFF PASS` with 30 checks, and every check of the project passed.
The release run r27 rebuilt both to the same DEFs and figures and gave
`SIGNOFF PASS` with 31 checks under `--release`.

## Speed grade at 83.33 MHz

The grade is the base revision with its core clock `clk` at 12.0 ns, a
drop-in for it: the same ports, pin shapes and order, outline, macro places,
power grid and cycle schedule, so the modem's top level swaps the block
without changing its floorplan, power or clock plan. Its RTL
(`grade/design.json`) takes nine units from `grade/rtl/` in place of the base
ones. Every change is cycle-exact, and each answers a class of the timing
budget of run r18:

- every tap cell registers its own copies of the slot-phase decode, so that
  no operand select crosses the filter array;
- the loop filter forms the NCO's next phase a cycle ahead, so that the NCO's
  cycle holds only the cosine and sine table;
- the sequencer's dwell counter and the register file's read delays leave the
  skew register's arithmetic off two long paths.

The flow adds an inverter clock tree with every clock gate at the median place
of its registers, the base's die and pins taken from the routed base DEF, a
low-density strip along the carrier region's west edge, the full tracks of
met3 and met4 in global routing, and a repair stage on the routed database
(runs r19 and r20). `make grade-signoff` builds it in `build/83mhz` and runs
sign-off with `signoff/wren_dce_83mhz.toml`, whose `[frozen]` section compares
ports, pins, pin order and outline with the routed base database.

`make unit-proofs` proves each changed unit cycle-exact against its base unit
from a reset, with the reset free afterwards: the sequencer, the register
file, the loop filter with the NCO in its scheduler and sequencer environment
(with the claim that `theta` holds from the loop filter's write to the NCO's
step), and the scheduler with the filter array's slot-phase copies. Each proof
must also fail on a bad case in `tests/cases` (run r23).

![Routed layout of the grade](doc/layout_83mhz.png)

*Routed layout of the grade (run r21), drawn by `make grade-picture`, with
its decap and fill cells.*

Figures of run r21 (`signoff run signoff/wren_dce_83mhz.toml --record` on the
build of commit 6ab4d1f): `SIGNOFF PASS`, 30 checks. The release run r24
rebuilt the grade to the same DEF and gave `SIGNOFF PASS` with the release
bars and the same figures (31 checks, the record check among them). Setup at ss_100C_1v60,
hold at ff_n40C_1v95.

| target | specification | grade |
|---|---|---|
| core clock `clk`, func | 83.33 MHz (12.0 ns), 5% OCV, 0.4 ns uncertainty | setup +0.377 ns (`u_regs.delay0[0]` to the read mux `u_regs.ack_rdata[3]`), hold +0.124 ns |
| APB clock `pclk`, func | 40 MHz | setup +6.429 ns, hold +0.106 ns |
| `clk` and `pclk` in shift | 25 MHz | setup +15.960 and +21.429 ns (ss), hold +0.124 and +0.106 ns (ff) |
| paths between `clk` and `pclk` | `set_max_delay` 12.0 ns without clock latency | +1.104 ns (ss), `u_apb.req_addr[4]` to `u_regs.ack_rdata[4]` |
| reset recovery and removal | | +2.053 ns (ss), +0.176 ns (ff) |
| clock tree | | mean arrival 3.212 ns and skew 0.321 ns at ss (sign-off); the project's report gives insertion 3.468 ns and skew 0.294 ns against the base's 3.84 and 0.319 ns (r20); clock pin slew 119 ps at tt |
| port skew | 0.5 ns `clk`, 0.75 ns `pclk` | 0.173 ns, 0.012 ns (ss) |
| throughput, latency, recovery | 6 cycles, at most 15, at most 8,000 symbols | 6 cycles, 12 cycles with spread 0, 2,472 symbols |
| size | ceiling 74,000 cells | 42,281 cells after synthesis, 3,953 registers; 47.7% utilization routed (base 46.5%) |
| outline and pins | those of the base revision | `[frozen]` ports, pins, pin order and outline: 0 changes |
| static IR drop | at most 3% | 0.538% (VDD), 0.540% (VSS) |
| power | | 115.05 mW on the workload run at tt (macros 39.45 mW) |
| SRAM read capture | | worst +0.209 ns at ff, all six macros at three corners (`runs/sram_capture_83mhz.txt`) |
| verification | cycle-exact against the model | 10 bench runs at 12.0 ns; register check 16,956 and four-state check 704 passed; 100% lines, 99.88% branches; 30/30 and 20/20 mutants; routed netlist proved equivalent to the grade RTL; scan shift of the routed netlist |

The grade's hand-off views come from `make views-83mhz` (also part of `make
views`) in `build/views/83mhz`. The release 1.0 revisions are unchanged: the
base revision rebuilds to its released DEF (sha256 8cf55710), its GDS differs
only in the timestamps of the GDS header, its whole sign-off on that build
passed again with the record check (run r21), and the rows of both revisions
in `runs/signoff.csv` did not move. The ECO revision was not rebuilt in that
run.

## What is open or weak

These are written down in full in the release notes (wren_dce release 1.0
and 1.1) and the run records. None of them is a failing sign-off item: there is no
`signoff/pending` or `tb/pending` file, since nothing in sign-off is open.

- **Listed miss, ECO revision:** `make eco-carrier-64qam` runs the base
  bench's DD1 frequency-limit case (a 64-QAM carrier ramp to beyond the
  frequency register's limit over 9,000 symbols) on the ECO revision and
  fails: with only corner points steering the loop in DD1, the ECO revision
  follows a ramp about 16 times slower. Design and model agree in every cycle;
  the ECO bench sends corner points only in that case (run r14). The
  specification states no pull-in figure.
- **Magic's full rules were not run to an end.** The flattened GDS (1.1 GB)
  did not leave Magic's GDS reader within its hour (run r13), so `[decks]
  magic` stays off. KLayout's rules with the density deck pass (0 markers).
  The density deck bounds each metal from above over the whole die; it has no
  windows and no minimum.
- **SRAMs are black boxes** in DRC and LVS, and their timing, power and IR
  figures rest on the kit's typical view with the sign-off derates.
- **Equivalence of the RTL check is partly random:** sign-off's `rtl` check
  rests 1,216 (base) and 1,212 (ECO) of 11,397 compare points, the
  derotator's products among them, on 20,000 random cycles. The project's own proof (`make equivalence`,
  `make eco-equivalence`) is complete, with no undecided point.
- **Replication of the slot-phase selects** (`slot_ph[0]` drives 2,375
  registers) is kept out of the released base RTL, which stays frozen; the
  speed grade has it (run r19).
- **Speed grade:** the loop filter's `prop` register stays in the grade RTL,
  where the register check compares it, but no logic reads it and synthesis
  removes it, so the grade's netlist has no such register. The routed clock
  insertion (3.468 ns) gained less than the clock-tree trials (2.963 ns on a
  global route), and an earlier routed build read 3.014 ns: the figure moves
  with placement. The grade's sign-off rtl check rests 1,265 of 12,123
  compare points on random cycles; the project's routed proof is complete.
- **The write_imag copy is not machine-checked:** a grade tap cell whose
  `write_imag` select copy resets to 0 passes the register check. It differs
  only in the first cycle after a reset, where the correct copy writes 0 into
  a `wi` of 0, so it is an equivalent mutant by a written argument; neither
  prover decided it (run r23).
- **Limits of the grade's unit proofs:** the slot-phase proof runs the filter
  array at its default of 12 taps per branch, since the prover gave no answer
  at the 10 that the block builds in 25 minutes; the changed logic does not
  depend on the count. The loop-filter proof cuts out the derotator, slicer
  and phase detector, which neither revision changes, and gives both sides one
  shared free value for their outputs, because the induction did not finish
  with the derotator's multipliers in 15 minutes. The register-file proof
  takes the read data register, which has no reset in either revision, to
  power up alike in both. The equivalence checker judges glitches on clocks
  and resets with a best-effort guard only.
- **Global routing is marginal** at the carrier region's west edge: the
  tightest area stands at 114 to 117% of its tracks in the global routes of
  both builds of run r12; the final build routes with no overflow and no
  violation.
- **Size:** 40,867 cells against the specification's "about 37,000" (run
  r02): register names and scan twins are kept for sign-off's checks.
- **Metal-only ECO:** via3 and met4 change where the change routes a net
  again that had met4 pieces in the spare base (67 via3 cuts go), so the
  two revisions share masks up to mcon and from via4 up, not via3 and met4.
  The flow's own timing reads the changed paths at -0.257 ns while sign-off
  reads +0.081 ns; the margin is thin. The listed miss of the ECO revision
  (`make eco-carrier-64qam`, `make eco-metal-carrier-64qam`) holds for it,
  since its RTL is the same. `scripts/def_splice.py` joins the router's ends
  to the held contacts by rules of its own, and three ends stay where the
  router left them, on pins with met1 ports (run r26).
- **Spare report:** tie cells are found by name, a used spare flop by what its
  Q drives, and the chains are followed through buffers and inverter pairs.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (the plan), interface notes, integration notes, design review, release notes 1.0, 1.1 and 1.2 |
| `rtl/` | SystemVerilog of the base revision, one module per file |
| `model/` | cycle-exact reference model |
| `eco/` | the ECO revision: patches of the RTL, the model and the bench, its file list and its mutants |
| `grade/` | the 83.33 MHz speed grade: its file list and its own copies of the changed units |
| `tb/`, `tests/` | self-checking testbench, register comparison, four-state, scan and corner-point checks, bad-input cases |
| `constraints/` | one SDC per mode (`func`, `shift`), and the speed grade's pair |
| `flow/` | floorplan, power grid, scan, placement, loop trees, clock tree, routing, GDS, ECO and view scripts |
| `scripts/` | own checks and reports, the ECO cone matcher, CI |
| `signoff/` | sign-off configurations of every build and the locked limits |
| `runs/` | table of runs, their records and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Use

The project needs the tools listed in `tools/README.rst`, the sky130 kit in
`$PDK_ROOT`, the flow platform in `$FLOW_HOME`, and the `signoff` command,
which judges every result: only its `SIGNOFF PASS` is signed off.

| command | does |
|---|---|
| `make ci` | the landing checks: sign-off of function (lock, design, bench, coverage, mutants) for both revisions and the speed grade, the speed grade's four-state and register checks and unit proofs, the corner points, the flow through placement, the equivalence proof of the placed netlist, the early sign-off, the spare report's bad input on the placed spare base, the four-state check, the register comparison, the scan shift and the bad-input checks |
| `make place`, `make route`, `make gds` | the flow up to a stage; each stage reruns only when its inputs' content changes |
| `make eco` | the ECO stage on the routed base database (`build/eco/flow`) |
| `make views` | hand-off views of the five builds: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, in `build/views/base`, `build/views/eco`, `build/views/83mhz`, `build/views/spares` and `build/views/eco_metal` |
| `make grade-TARGET` | any flow or check target on the speed grade, in `build/83mhz` (`make grade-gds`, `make grade-report-budget`, `make grade-regcheck`) |
| `make grade-signoff` | the speed grade from the RTL to the GDS, its sign-off and the project's own checks on it, including the equivalence proof of the routed netlist |
| `make signoff` | all three builds from a clean checkout, in this order: synthesis to GDS of the base and ECO revisions and their views; the base revision's sign-off, routed checks, four-state and register checks, scan shift and routed equivalence proof; the ECO revision's sign-off, checks, scan shift and equivalence proof; the bad inputs of the routed checks; the speed grade from synthesis to GDS, its views, sign-off, routed checks and routed equivalence proof; the grade's unit proofs and their bad cases; the spare base and the metal-only ECO with their checks; the bad inputs of the spare report and the mask list. It fails if any part fails. `SIGNOFF_FLAGS=--release` or `--record` pass to every sign-off run; `SPARES_FLAGS` and `ECO_METAL_FLAGS` replace them for the last two builds, so that a build with a pending row can run without `--release`. With all five builds and `--release` it took 2 hours 10 minutes on 8 layout threads (run r27) |
| `make unit-proofs` | the grade's units proved cycle-exact against the base units; `make unit-proofs-fail` runs each proof on its bad case, which must give a counterexample |
| `make spares-TARGET` | any flow or check target on the spare base, in `build/spares` (`make spares-gds`, `make spares-report-spares`) |
| `make spares-signoff` | the spare base from the RTL to the GDS, its views, sign-off, routed checks, spare report, scan shift and routed equivalence proof |
| `make eco-metal`, `make eco-metal-signoff` | the metal-only ECO stage on the routed spare base; its sign-off, routed checks, scan shift, equivalence proof against the ECO RTL, spare report and mask list |
| `make mask-list` | the two GDS files compared layer by layer; `make mask-list-fails` and `make spares-report-spares-fails` run the bad inputs |

The test command is `make ci`.
