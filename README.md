# wren_dce

wren_dce is the two-branch space-diversity adaptive equalizer and combiner of a
14 MHz-channel microwave backhaul modem. It aligns the T/2 sample streams of two
receive branches in six SRAM buffers, filters and sums them in one joint
fractionally spaced equalizer (10 complex taps per branch), removes the carrier
phase, adapts the taps blind and then decision-directed up to 256-QAM, and
hands one soft symbol every six cycles to the demapper. It is a flat sky130hd
block at 75 MHz with an APB register interface at 40 MHz.

![Routed layout](doc/layout.png)

*Routed base revision (run r45, `make picture`): SRAM buffers along the north
and south edges, the filter array between them, the carrier region to the east.*

![Routed 2 KB derivative](doc/layout_sram2k.png)

*Routed 2-kilobyte SRAM derivative (run r45, `make sram2k-picture`): each
branch's I and Q macros face one channel, in a 6% smaller outline.*

![Routed area-recovery revision](doc/layout_area.png)

*Routed area-recovery revision (run r45, `make area-picture`): the base
function in 13% less cell area than the base and a 12% smaller outline, the
first two macros of each row facing one channel.*

## Builds and results

The first six builds have the same ports, pin shapes and order, outline, macro
places and power grid, so the modem's top level can take any of them in place
of another. The 2 KB derivative keeps the ports and the order of the pins on
every edge, but holds its buffers in four 2-kilobyte macros and has an outline
of its own, for a slot of that size. The area-recovery revision keeps the ports,
the pin order on every edge and the six macros, in less cell area and an
outline of its own.

| target | specification | base | ECO | speed grade | spare base | metal-only ECO | low-power | 2 KB derivative | area revision |
|---|---|---|---|---|---|---|---|---|---|
| content | | the block as frozen | one functional ECO in the carrier loop (DD1 steered by corner points only) | the base function at a faster clock | the base with 380 spare gates and flops | the ECO's change made with spares and metal only | the base function in less power | the base function in four 2 KB SRAM macros and a smaller outline | the base function in less cell area and a smaller outline |
| core clock `clk` | 75 MHz, 5% OCV, 0.4 ns uncertainty | 75 MHz | 75 MHz | 83.33 MHz | 75 MHz | 75 MHz | 75 MHz | 75 MHz | 75 MHz |
| sign-off | `SIGNOFF PASS` | PASS, 29 | PASS, 30 | PASS, 30 | PASS, 30 | PASS, 30 | PASS, 30 | PASS, 30 | PASS, 30 |
| setup, worst (ss) | not negative | +0.611 ns | +0.611 ns | +0.442 ns | +0.423 ns | +0.212 ns | +0.296 ns | +0.552 ns | +0.253 ns |
| hold, worst (ff) | not negative | +0.089 ns | +0.089 ns | +0.118 ns | +0.033 ns | +0.034 ns | +0.102 ns | +0.037 ns | +0.080 ns |
| paths between `clk` and `pclk` | at most one core period | +0.738 ns | +0.738 ns | +0.774 ns | +0.763 ns | +0.763 ns | +0.464 ns | +0.962 ns | +0.552 ns |
| clock insertion and skew (ss) | | 3.96, 0.26 ns | 3.96, 0.26 ns | 3.58, 0.22 ns | 4.13, 0.31 ns | 4.21, 0.33 ns | 3.08, 0.28 ns | 2.95, 0.23 ns | 3.16, 0.29 ns |
| latency, throughput | at most 15 cycles, constant; 6 cycles a symbol | 12, 6 | 12, 6 | 12, 6 | 12, 6 | 12, 6 | 12, 6 | 12, 6 | 12, 6 |
| outage recovery, worst of four sample phases | at most 8,000 symbols | 4,426 | 4,427 | 3,492 | 4,426 | 4,427 | 4,426 | 4,426 | 4,426 |
| cells after synthesis | about 37,000 | 41,926 | 42,018 | 43,267 | 41,926 | 42,018 | 41,638 | 42,031 | 39,302 |
| utilization | 46% | 47.5% | 47.5% | 47.8% | 47.1% | 47.1% | 46.7% | 47.9% | 52.0% |
| cell area, routed | area revision: at most 438,000 um2 | 495,695 um2 | 495,889 um2 | 509,375 um2 | 482,862 um2 | 482,862 um2 | 465,899 um2 | 482,811 um2 | 432,774 um2 |
| die | at most 3,850,000 um2 (derivative 3,700,000, area revision 3,430,000), aspect 1.5 to 1.7 | 2449.04 x 1555.84 um (3.81 mm2), 1.574 | same | same | same | same | same | 2393.84 x 1496.00 um (3.58 mm2), 1.600 | 2283.44 x 1466.08 um (3.35 mm2), 1.558 |
| SRAM macros | three 1024 x 8 a branch; derivative: its own plan | 6 x 1 KB, 1.22 mm2 | same | same | same | same | same | 4 x 2 KB, 1.14 mm2 | same as the base |
| static IR drop | at most 3% | 0.48% | 0.48% | 0.55% | 0.48% | 0.48% | 0.37% | 0.51% | 0.43% |
| power, workload run at tt | low-power: at most 85 mW; area revision: 97.0 mW | 101.18 mW | 101.64 mW | 116.51 mW | 98.46 mW | 98.95 mW | 75.40 mW | 91.00 mW | 91.49 mW |
| bench, coverage, mutants | cycle-exact against the model; 90% lines and branches | 10 runs; 100%, 99.88%; mutants 100% | 10 runs; 100%, 99.89%; mutants 100% | 10 runs; 100%, 99.89%; mutants 100% | 10 runs; 100%, 99.88%; mutants 100% | 10 runs; 100%, 99.89%; mutants 97% | 10 runs; 100%, 99.89%; mutants 100% | 10 runs; 100%, 99.89%; mutants 100% | 10 runs; 100%, 99.89%; mutants 100% |

Figures are sign-off's, from the recorded sign-off runs of run r45, which laid
every build out again with the start phase and the slot-counter mends, and of
run r46 for the spare base and the metal-only ECO; the clock row is the
project's clock check. The outage-recovery row is the worst of the locked
testbench's four sample phases. The low-power
revision's macro clock gate saved about 2.9 mW in run r33, a saving that rests
on the macro's typical view. Sign-off counts no glitch power, and that revision
acts where glitches are largest. Timing, power and IR drop through the SRAMs
rest on the macro's typical view. Each release note gives every build's
figures of its release by target and clock.

## Releases

- **1.4** (tag `v1.4`, run r39) adds the 2 KB SRAM derivative, the base
  function in four macros and a 6% smaller outline (run r38), and rewrites
  every build's hand-off views from sign-off's extraction (run r36). All seven
  builds passed under the release bars from a fresh clone.
- **1.3** (tag `v1.3`, run r34) adds the low-power revision, a drop-in for the
  base that draws 24% less on the workload run (run r33). All six builds passed
  under the release bars from a fresh clone.
- **1.2** (tag `v1.2`, run r27) adds the spare base and the metal-only ECO, so
  that one set of base-layer masks can carry both functions. All five builds
  passed under the release bars from a fresh clone.
- **1.1** (tag `v1.1`, run r24) adds the 83.33 MHz speed grade.
- **1.0** (tag `v1.0`, runs r15 and r17) is the base and ECO revisions.

The layouts of runs r45 and r46, with the start phase and the slot-counter
mends, are in no release. Release 1.5, which was to add the area-recovery revision, was
not made. The release notes (wren_dce release 1.0 to 1.4) say what each closed
and left open. The integration notes say which build to take for which clock and
tape-out. No build has a `signoff/pending` row.

## Open items

- The ECO revision follows a 64-QAM carrier ramp beyond the frequency limit
  about 16 times slower than the base. `make eco-carrier-64qam` stays as a
  listed miss (run r14).
- Magic's full DRC did not finish reading the flattened GDS (run r13). KLayout's
  rules with the density deck pass.
- The SRAMs are black boxes in DRC and LVS.
- Sign-off's `rtl` check leaves about 1,200 compare points per build on random
  cycles. The project's own equivalence proofs are complete.
- The slot-phase select copies are only in the speed grade, since the base RTL
  is frozen (run r19).
- The grade's `write_imag` copy is an equivalent mutant by argument only, and
  its slot-phase proof runs at 12 taps per branch (run r23).
- Global routing is marginal at the carrier region's west edge (run r12), and
  with the start phase every build kept single gcell edges one track over,
  cleared by the share of tracks held back (run r45). A low-density strip west
  of the carrier region cleared two of them but added two levels to the clock
  tree (run r45).
- The metal-only ECO changes via3 and met4 on the 12 changed nets that ran
  on met4 in the spare base: on met1 to met3 alone one of them, a 380 um
  scan-data net, broke the met2 antenna rule (493 against 400). Its masks
  li1, mcon, via4 and met5 and every base layer are the spare base's (run
  r46).
- The metal-only ECO's wire splice joins ends by rules of its own, and the
  spare report finds tie cells by name (run r26).
- In the low-power revision an enable held open restores the base's loads and
  changes nothing that a bench or proof compares. Only the power figure shows
  it (run r32).
- A third draw of sign-off's mutants (`--seed 3`) catches 23 of 30 on the
  base and the low-power RTL alike, below the 85% bar. Four of the eight
  survivors now fail project checks, and four cannot be shown at a port
  within the specification (run r32).
- The low-power array proofs run at 4 taps per branch, and the chain from the
  tap proof to the array proofs is written reasoning (run r32).
- The low-power revision's setup margin is +0.296 ns against the base's +0.611
  ns (run r45). In release 1.4 its hand-off Liberty gave a minimum period of
  13.338 ns at ss while the views took the layout tool's own parasitics; with
  sign-off's extraction it gave 13.116 ns (run r36).
- The 2 KB derivative's hold margin at ff is +0.037 ns, on the path from the
  ports into branch 0's sample register (run r45). In release 1.4 it was
  +0.036 ns because the branch-1 sample registers sat late in the clock tree
  and the global-route repair kept only 0.05 ns of hold in hand (run r42).
- The derivative's delay proof replaces the APB bridge by wires and models the
  clock gates as open, and its comparison with the base does not cover scan
  shift, macro timing or a fall from DD1 to BLIND (run r42). Its seed-3 mutant
  draw fails as the base's does, with no survivor in its own files.
- ``scripts/compare_views.py`` reads the first row of two-dimensional tables
  only, so the worst output arcs in the integration notes are those at a sharp
  clock edge. The views' clock-tree paths grew by up to 0.1 ns after run r36
  for a reason not examined (run r42).

- The area-recovery revision's cell area rests on one layout: from the same
  placement, a different clock tree gave 16,000 um2 more after the repairs (run
  r43). With the start phase it holds 432,774 um2 against the limit of 438,000
  (run r45).
- The revision's global routes were marginal: single met1 edges one track over
  moved about from run to run, and its settings hold back fewer met1 tracks
  and place at a lower density than the base's (runs r41, r43).
- The revision's setup margin is +0.253 ns and its paths between `clk` and
  `pclk` +0.552 ns, against the base's +0.611 and +0.738 ns (run r45).
- The revision's array proof runs at 4 taps per branch, its top level is not
  proved against the base's, and its seed-3 mutant draw fails as the base's
  does (run r44).

- Only the spare base repairs antennas within a margin (2%) of the limits,
  since sign-off's antenna check found one of its nets at 400.00 against 400
  where the layout's own check passed it. The other builds passed sign-off's
  check without the margin (runs r45 and r46).
- The start phase was run at the locked testbench's four sample phases (the
  peaks on either sample and halfway between them) and seeds 2 to 5 and 7,
  not at other sample offsets or channels. Its recovery figure holds with the
  recovery run's STEP of 0x0504; with ``mu_blind`` 6 the two phases between
  the peaks miss 8,000 symbols. Over the seeds the worst phase took up to
  6,696 symbols (run r45).
- The start phase costs about 725 cells, and where the peaks are not on the
  start tap its reload throws away the adaptation of the first 256 BLIND
  symbols after an outage. The base's routed cells grew from 461,379 to
  495,695 um2 and its power from 96.63 to 101.18 mW; no limit binds the
  base's area or power (run r45).
- The control check's former bad case, a lock taken while the lock counts
  down, cannot be caught under the new lock rule, since a re-lock one cycle
  later needs reference strobes in two cycles in a row, itself a strobe
  error. If
  sign-off's mutant draw picks it, it survives (run r45).
- The eco-equivalence bad case (the base netlist against the ECO RTL) ends
  with no answer: the prover names the 17 differing error-register inputs but
  finds no trace, since the difference lies in DD1 alone, so `make
  routed-checks-fail` fails there (run r45). `make
  eco-equivalence-port-fails`, the same proof on the routed ECO netlist with
  two read-data bits traded, finds its difference (run r46).
- The model loads the macro's last word on a colliding read that finds the
  branch filled where the RTL keeps the capture register; this was found by
  reading both files and is not simulated.
- The routed repair stage repairs setup with scan_en under case analysis, and
  slew and capacitance with it free; its setup repair found nothing to do in
  the base (run r45).

## Repository

| folder | content |
|---|---|---|
| `doc/` | specification, interface notes, integration notes, design review, release notes |
| `rtl/`, `model/` | SystemVerilog of the base revision, one module per file, and the cycle-exact model |
| `eco/`, `grade/`, `lp/`, `sram2k/`, `area/` | the ECO revision's patches, and the speed grade's, the low-power revision's, the 2 KB derivative's and the area-recovery revision's copies of their changed units |
| `tb/`, `tests/` | self-checking testbench, register, four-state, scan and corner-point checks, unit proofs, bad-input cases |
| `constraints/`, `flow/` | SDC per mode and build, and the layout scripts and settings |
| `scripts/` | own checks and reports, the ECO cone matcher, CI |
| `signoff/` | sign-off configurations of every build and the locked limits |
| `runs/` | table of runs, their records and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Use

The project needs the tools listed in `tools/README.rst`, the sky130 kit in
`$PDK_ROOT`, the flow platform in `$FLOW_HOME`, and the `signoff` command,
which judges every result. Only its `SIGNOFF PASS` is signed off.

| command | does |
|---|---|---|
| `make ci` | the landing checks: function sign-off of every RTL, unit proofs, the flow through placement with its equivalence proof and early sign-off, and the bad-input cases, in three lanes side by side (35 steps, 16 min in a clean clone while a sign-off ran, run r46) |
| `make place`, `make route`, `make gds` | the base flow up to a stage; a stage reruns when its inputs' content changes |
| `make grade-TARGET`, `make spares-TARGET`, `make lp-TARGET`, `make sram2k-TARGET`, `make area-TARGET` | any flow or check target on the speed grade (`build/83mhz`), the spare base (`build/spares`), the low-power revision (`build/lp`), the 2 KB derivative (`build/sram2k`) or the area-recovery revision (`build/area`) |
| `make eco`, `make eco-metal` | the ECO on the routed base, and the metal-only ECO on the routed spare base |
| `make views` | hand-off views of every build in `build/views` |
| `make eco-signoff`, `make grade-signoff`, `make spares-signoff`, `make eco-metal-signoff`, `make lp-signoff`, `make sram2k-signoff`, `make area-signoff` | one build from the RTL with its sign-off and the project's own checks on it |
| `make mask-list` | the spare base and the metal-only ECO compared layer by layer |
| `make unit-proofs`, `make lp-unit-proofs`, `make area-unit-proofs` | the grade's, the low-power revision's and the area-recovery revision's changed units proved against the base units |
| `make sram2k-delay-proof`, `make sram2k-buffer-proof`, `make sram2k-compare` | the derivative's alignment buffer proved cycle-exact against the base's, and both blocks compared at every port in every cycle |
| `make power-units` | sign-off's power and cell area of a build summed by unit |
| `make signoff` | every build from the RTL, with its sign-off and the project's own checks; `SIGNOFF_FLAGS=--release` or `--record` pass to each sign-off run (3 h 30 min for the seven builds of release 1.4, run r39) |

The test command is `make ci`.
