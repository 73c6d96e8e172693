# Mirid-DPA

Mirid-DPA is a BF16 dot-product array for an inference accelerator. Each
cycle it forms 32 exact BF16 products, accumulates them in exponent-indexed
FP32 bins, and after each dot product of up to 256 terms rounds once to
FP32, bit-exact against the reference model. Eight hardened tiles
(`dpa_tile`, four lanes each) sit under the top (`mirid_dpa`) with five
SRAMs, in ASAP7 at SS, 0.63 V, 100 C. It comes in two speed grades of
`clk_core`, 1.12 GHz (893 ps) and 1.06 GHz (943 ps), from one layout.
Release 1.3 draws 15.6% less power in each tile and 14.0% less in the
array's logic than release 1.2, and builds the top from the RTL without the
activation skid's entries (DR-17 folded into the base).

<img src="runs/pictures/mirid_dpa_route.png" width="150" alt="mirid_dpa routed: eight tiles in two columns above the SRAM strip, the buses in the center channel">

The picture is the routed top of run top-22, release 1.3, from the flow's
final report.

## Since release 1.3

The layout and its sign-off are release 1.3's: `make signoff` on a clean
clone of commit 4175d77 rebuilt them (tile-W, top-23), passed 14 of 14
steps, and recorded a `runs/signoff.csv` byte-identical to release 1.3's,
so every figure below stands for the present commit as well
(`runs/release_1_3_rebuild.rst`). What changed since 1.3:

- CI's constraint check (`scripts/check_flow.tcl`) runs the same checks in
  `shift` as in `func`, unconstrained endpoints, outputs without a delay
  and unclocked registers included, and runs at the top too, on the top
  placed on the placed tile's views (`make ci-top-flow`). Both levels'
  present constraints pass it; a `shift.sdc` without the `scan_out[*]`
  output delays fails it at both levels (`make flow-check-bad-sdc`,
  `runs/flow_check_shift.rst`). CI now has 14 steps. On a clean clone of
  663d189 with an empty HOME it passed all 14 in 43.5 minutes, 797 s of
  them in the top's placement and check, on a machine whose flow stages ran
  about twice as long as the one that built release 1.3. That is over the
  20 minutes that CI aims at, and inside its limit.
- The interface specification states the weight input's three held beats
  and rate, when a buffer counts as full and the latency from the later
  fill to the first result beat, the result port after a reset and how the
  streams pair. The integration notes' scan section gives release 1.3's
  chains, from the rebuild's `make scan-shift`: chain 8 has 719 flops and
  returns its input inverted, chain 9 has 720, and 41,452 pins take
  `scan_en`.

## Release 1.3

Release 1.3 is tag `v1.3`, the commit that declares it here. `make signoff`
on a clean clone of commit 61e4213 built both levels from the sources to
GDS, once, to the 1.12 GHz grade (tile-V, top-22). It gave SIGNOFF PASS for
`dpa_tile_1120` and `dpa_tile_1060` (27 passed each) and for
`mirid_dpa_1120` and `mirid_dpa_1060` (29 passed each; `frozen` no longer
applies, as the top carries no ECO), and every one of the project's own
checks and `make handoff` passed: 14 of 14 steps in 99 minutes. `make
release` then passed on the same build: the release bars gave SIGNOFF PASS
for all four, with 28 passed at the tile and 30 at the top. The release
commit differs from 61e4213 in documents, run records, the top's routed
picture and `runs/signoff.csv` as that run recorded it, none of which the
flow reads, and in the metal-only ECO stage's retry after DRT-1231 and its
test targets, which `make signoff` does not run. `runs/release_1_3.rst`
records the runs, and the figures below come from them.

### Power

Power at TT on the testbench's workload (ten result sets at K = 256, 5,118
cycles, 79% of sustained full rate), by the sign-off command, with the
workload, the power run's mode and corner, the SDC's loads and drivers and
the SRAM assumptions as at 1.2. The array's logic is the whole figure less
both shares of the five SRAMs (their Liberty models and the specification's
assumed 19 mW), that is the eight tiles and the top's own cells. The study
and every table behind these figures are in `runs/power_study.rst`.

| figure | target (10% below 1.2) | 1.2, 893 ps | 1.3, 893 ps | 1.2, 943 ps | 1.3, 943 ps | met |
|---|---|---|---|---|---|---|
| tile | 3.618 / 3.429 mW | 4.020 mW | 3.392 mW (-15.6%) | 3.810 mW | 3.216 mW (-15.6%) | yes, both grades |
| the array's logic | 32.29 / 30.61 mW | 35.883 mW | 30.869 mW (-14.0%) | 34.007 mW | 29.259 mW (-14.0%) | yes, both grades |
| eight tiles | none | 32.158 mW | 27.138 mW | 30.479 mW | 25.725 mW | |
| the top's own cells | none | 3.726 mW | 3.731 mW | 3.528 mW | 3.534 mW | |
| SRAMs, Liberty models | outside the target | 15.784 mW | 15.787 mW | 14.983 mW | 14.985 mW | |
| SRAMs, assumed | outside the target | 19.000 mW | 19.000 mW | 19.000 mW | 19.000 mW | |
| whole array | none | 70.667 mW | 65.656 mW (-7.1%) | 67.989 mW | 63.243 mW (-7.0%) | |

The tile's power by cause at 893 ps, 1.2 (tile-S) against 1.3 (tile-V),
from `scripts/power_study.py` on each build's sign-off folder:

| cause | 1.2 | 1.3 | saving | fix |
|---|---|---|---|---|
| lane registers (operand and the other lane registers) | 0.859 mW | 0.642 mW | 0.217 mW | lane data clock gates |
| bin registers (their D pins follow the sum bus) | 0.433 mW | 0.313 mW | 0.120 mW | lane data clock gates |
| bin adder | 0.397 mW | 0.287 mW | 0.110 mW | lane data clock gates (`forward` loads less often) |
| shifter, bin-read multiplexer, lane control | 0.471 mW | 0.443 mW | 0.028 mW | lane data clock gates |
| clock gates | 0.073 mW | 0.082 mW | -0.009 mW | eight more gates |
| clock tree buffers | 0.775 mW | 0.661 mW | 0.114 mW | tile clock tree (with the new gates' own leaves) |
| hold cells | 0.076 mW | 0.028 mW | 0.048 mW | HB1xp67 as the hold cell |
| multiplier, repair buffers, S0 registers and fan-out, reconstruction, reset, spares | 0.936 mW | 0.936 mW | 0.000 mW | none |
| total | 4.020 mW | 3.392 mW | 0.628 mW | |

By fix that is about 0.47 mW a tile from the lane data clock gates, 0.11 mW
from the tree and 0.05 mW from the hold cell, 5.0 mW over the eight tiles.
At the top the skid's entries (-0.066 mW with their logic) and the
activation feeder (-0.105 mW) came down, while repair buffers (+0.131 mW)
and hold cells (+0.054 mW, 256 of the 2,572 from the new hold repair into
the SRAMs) went up; the top's own cells stay at 3.73 mW. The study's other
candidates were not taken: gating the S0 registers and threshold swaps were
not needed for the targets, the SRAM clock gates lower only the SRAMs'
Liberty share, which the target leaves out, and the top's stream-pin hold
cells need the port contract's input budgets changed.

### What changed from 1.2

- **Lane data clock gates (RTL).** Each lane's `operand`, `addend` and
  `s3_bin` registers are clocked by a gate of their own enabled by
  `s1_write || recon_select || tile_reset`, and its `forward` registers by
  one enabled by `s3_write || recon_select || tile_reset`, instead of the
  lane gate. They pass 0.379 and 0.381 of the clock edges on the workload
  against the lane gate's 0.541. The locked bench passes unchanged at 406
  cycles a set, `make lane-gate-equiv` proves every tile port equal to
  release 1.2's (k-induction, in CI), and the mutant and coverage figures
  are 1.2's (`runs/function.rst`).
- **The tile's clock tree.** Match buffers are BUFx4f, leaves under the
  wide gates BUFx8; gates with one or two leaves keep BUFx12, and the wide
  gates keep their delay buffers from the trunk, because the other choice
  spread the bins' clocks at FF and took the hold ECO from 245 to 892 cells (attempt 2 in
  `runs/power_study.rst`).
- **The tile's hold cell.** The tile's hold repairs insert HB1xp67 (0.058
  um2) in place of BUFx2 (0.073 um2), freed for the hold repair alone
  (`flow/lib/hold_cell.tcl`). With the lane gates the tile had routed at
  61.12% against its 61% utilization check; it is now at 60.8%.
- **DR-17 folded into the base.** The top is built from the RTL without the
  activation skid's entries (`ACT_SKID_ENTRIES` = 0), its hand-off comes
  from the base, and its sign-off configuration has no `[frozen]` table.
  Release 1.2's ECO script is kept as `tests/metal_eco/dr17_release_1_2.tcl`
  (`make dr17-replay`), outside the build and CI; it runs at commit 1755505.
- **The top's clock tree.** A clock gate whose leaves spread wider than one
  leaf's span drives one buffer at their centre. At 1.2 DR-17's netlist
  change had moved 15 of the weight feeder's bus registers 50 um north, and
  `u_word_gate` drove nine leaves over 108 um, which made the strip's middle
  band the slowest branch (`runs/top_clock_hold_study.rst`).
- **Hold into the SRAMs.** Without the skid's entries, `u_act_skid/out_data`
  reaches the activation SRAMs' write data through one inverter, and the
  first 1.3 top left those paths at +0.4 ps at FF. The top's global-route
  stage now repairs hold once more with 15 ps more hold uncertainty on the
  five SRAM clock pins alone, taken off again after it
  (`flow/mirid_dpa/global_route.tcl`).
- **The metal-only ECO stage** routes again by itself after a router stop on
  a pin without an access point (DRT-1231): up to three rounds, each with
  the named pin's net and the nets of its cell's pins within 10 um, then one
  round that routes every signal net but the clock's from its guides, and
  only then a stop. `make metal-eco-no-access` and `metal-eco-no-access-stop`
  provoke that stop on the tile drill. A route that ends with violations
  also gets the full round once before the stage stops. The top drill met
  DRT-1231 for real, on three neighbouring pins of one tile in three rounds,
  before the neighbouring pins and the full round were added, and then
  stopped on violations that no reroute removes (open, below).
- **The tile's hold ECO** notes the nets of a DRT-1231 and make runs the ECO
  again with their wires destroyed too, at most three times; the first real
  one, on an operand scan-in pin, routed clean on the second run.
- `scripts/power_estimate.sh` gives a placed or globally routed database's
  power on the sign-off workload, and `scripts/power_study.py` groups a
  sign-off power table by unit and cell class.

### The metal-only ECO stage on the 1.3 bases

The tile drill and both bad ECOs ran again on tile-V, each judged by the
sign-off command with `--only` in a folder of its own, and a drill ran at
top-22. They are recorded in `runs/metal_eco_drill.rst` and are not
released.

| drill | change | stage | `frozen` | `equiv` | timing | outcome |
|---|---|---|---|---|---|---|
| tile drill, 1120 and 1060 | a third reset edge: a spare flop, two inverters and a NAND2 | 11 pins, 9 nets, 516 s | pass: 0 cells added, removed, resized or moved, 9 nets rerouted | pass | pass: setup +68.9 / +118.9 ps, hold +3.18 ps | SIGNOFF PARTIAL, 13 of 13 selected checks passed (with routing, drc and lvs) |
| bad ECO: resized, 1120 | a flop swapped for its RVT twin | stopped, FLW-0972 | fail on base_layers (1 cell resized) | pass | not run | refused, as intended |
| bad ECO: miswired, 1120 | `tile_reset`'s D on the wrong spare | 12 pins, 9 nets | pass | fail on the next state of `u_reset.tile_reset` | not run | refused, as intended |
| DRT-1231 provoked on the tile drill | a via planted across a pin's worker edge | DRT-1231, then routed in round 1; with no round left it stops (FLW-0946) | not run | not run | not run | both targets pass |
| top drill | `tready` registers held clear one edge longer: a spare flop, an inverter and a NOR2 | does not route: 24 shorts and spacing faults at the two-row cluster `spare_c06` and along the extended clock leaf, also after a full reroute (FLW-0974) | not judged | not judged | not judged | open |

The top drill is open. Its violations stay where they are after every
signal net is routed again; by our reading the spare cells' pin access
points conflict across the two rows of a split cluster once the change moves
them off their common tie net (`runs/metal_eco_drill.rst`).

### Targets

Setup and the figures that follow the period are given for each grade; the
layout figures are the same at both. 1.2's figures (tile-S, top-19, 893 ps)
stand beside them. All come from the sign-off command unless named.

| target | specification | 1.12 GHz (893 ps) | 1.06 GHz (943 ps) | 1.2 at 893 ps | run |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | `dpa_tile_1120` 27 passed, `mirid_dpa_1120` 29 passed | `dpa_tile_1060` 27 passed, `mirid_dpa_1060` 29 passed | 27 and 30 passed (`frozen` among them) | tile-V, top-22 |
| release bars (`--release`) | pass, nothing open | `dpa_tile_1120` 28 passed, `mirid_dpa_1120` 30 passed | `dpa_tile_1060` 28 passed, `mirid_dpa_1060` 30 passed | 28 and 31 passed | tile-V, top-22 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at the grade's period | tile +68.9 ps, top +19.4 ps; flat over both levels +19.4 ps | tile +118.9 ps, top +69.4 ps; flat +69.4 ps | tile +67.8, top +43.2, flat +43.3 ps | tile-V, top-22 |
| tile setup against the hold ECO's floor | above 60 ps at 893 ps | +68.9 ps | not applicable | +67.8 ps | tile-V |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +3.61 ps, top +7.47 ps; flat +5.9 ps | the same | tile +5.59, top +7.17, flat +5.6 ps | tile-V, top-22 |
| `scan_en` at the 10 ns shift period | timed | all 41,452 SE and test-enable pins; setup +6,984.9 ps at SS, hold +20.4 ps at FF, flat | the same | 41,648 pins; +7,041.1 / +16.6 ps | top-22 (`make flat-timing`) |
| result set at K = 256 | at most 406 cycles | 406 | 406 | 406 | bench `workload` |
| clock insertion delay | 595 ps to any flop, 350 ps in a tile | 397.1 ps to any flop, 196.7 ps in a tile, 189.1 to 189.3 ps to the tile pins | the same layout | 401.0, 188.7, 190.1 to 190.9 ps | top-22 (`make check-clock`) |
| clock skew | 100 ps over the array, 80 ps in a tile | 41.0 ps over the array, 29.5 ps in a tile, tile pins within 0.4 ps | the same layout | 51.5, 29.2, 0.7 ps | top-22 (`make check-clock`) |
| clock-pin slew at TT | 60 ps (ASAP7) | tile 52.5 ps, top 38.2 ps | the same layout | 38.2, 35.8 ps | tile-V, top-22 |
| SLVT share | at most 25% in each tile and the top | tile 15.9%, top 0.0% | the same layout | 15.9%, 0.0% | tile-V, top-22 (own checks) |
| spare reach | 15 um in a tile, 30 um at the top | tile 12.91 um, top 24.73 um | the same layout | 12.93, 24.90 um | tile-V, top-22 (own checks) |
| spare share | about 1% to 2% of the standard-cell area | tile 1.01% (20 clusters), top 3.18% (25 clusters) | the same layout | 1.00%, 2.60% (22 clusters) | tile-V, top-22 (own checks) |
| tile utilization | 58% (own check 55% to 61%) | 60.8% routed, after the hold ECO, spares counted | the same layout | 60.9% | tile-V |
| outline | goals of 5,840 um2 (tile) and 70,500 um2 (top) | 5,838.5 um2 and 70,482 um2 | the same layout | the same | tile-V, top-22 |
| channels between tiles | at most 12 um | 11.928 um center, 0.966 to 1.158 um in a column | the same layout | the same | top-22 (`make mirid_dpa-check`) |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | as specified | the same layout | the same | tile-V, top-22 |
| static IR drop | 1% in the tile, 2% at the top, at the grade's power | tile 0.64%, top 1.47% (VSS) | tile 0.61%, top 1.44% (VSS) | 0.52%, 1.48% | tile-V, top-22 |
| DRC and LVS | clean | clean: the router's checker over the whole die, the kit's deck on the sign-off command's samples of 10 um windows as at 1.1, LVS over the whole die | the same layout | clean | tile-V, top-22 |
| bin flops on their scripted sites | within 1.5 um after routing | all 3,712 at 0.000 um | the same layout | the same | tile-V |
| S3 logic in the bit slices | bin adder in the bit-slice columns | 86.4%, 91.9%, 93.5% and 93.3% of each lane's synthesized S3 cells in its column; 93.0% of the bit cells within 1 um of their slice, the worst 6.08 um | the same layout | 86.9% to 94.8%; 93.2%, 6.08 um | tile-V (`check_floorplan.tcl`) |
| scan chains | four a tile, ten at the top | 4 x 1,229 to 1,230 flops in the tile; 10 at the top, all 40,791 flops | the same layout | 41,049 flops | top-22 (`make scan-shift`) |
| cells | tile about 24,000, top about 14,000 (planned) | tile 20,358, top 5,061 (synthesis) | the same layout | 20,245 and 5,061 | tile-V, top-22 |
| power (TT, workload) | tile at most 3.618 mW, the array's logic at most 32.29 mW (10% below 1.2) | tile 3.392 mW, the array's logic 30.869 mW, whole 65.656 mW | tile 3.216 mW, the array's logic 29.259 mW, whole 63.243 mW | 4.020, 35.883, 70.667 mW | tile-V, top-22 |

## Release 1.2

Release 1.2 is tag `v1.2`, commit 5ee9e16. `make signoff`
on a clean clone of commit 1755505 built both levels from the sources to
GDS, once, to the 1.12 GHz grade: the tile with its spare cells (tile-S),
the top's base layers with their spare cells, and DR-17 as a metal-only ECO
on them (top-19). It gave SIGNOFF PASS for `dpa_tile_1120`, `dpa_tile_1060`
(27 passed each), `mirid_dpa_1120` and `mirid_dpa_1060` (30 passed each,
`frozen` among them), and every one of the project's own checks and
`make handoff` passed: 14 of 14 steps in 94 minutes. `make release` then
passed on the same build: the release bars gave SIGNOFF PASS for all four, with 28 passed at the tile and 31 at the top. The release commit differs from
1755505 only in documents, run records, the top's routed picture and
`runs/signoff.csv` as that run recorded it, none of which the flow reads.
`make signoff` on a clean clone of the release commit itself (5ee9e16)
gave the same four SIGNOFF PASS lines and 14 of 14 steps, byte-identical
tile and top databases and an unchanged `runs/signoff.csv`, and `make
release` passed on that build too. `runs/release_1_2.rst` records the runs,
and the figures below come from them. The candidate build before it (tile-R, top-18, on 96c1daf) missed
the top's spare reach at one repair buffer; the top now adds clusters after
the repair at global route (`runs/release_1_2_candidate.rst`).

### Spare cells and the metal-only ECO stage

Both levels carry clusters of spare cells in their base layers, so that a
fix found after the base masks are cut costs metal masks only. A cluster is
an inverter, a buffer, a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an
XNOR2, an AO22 (the library has no MUX2), a scan flop, a clock gate and its
own tie-high and tie-low cells, all LVT, in one row of 6.4 um or two of
3.3 um. Each tile has 20 clusters on a grid over its logic, 1.0% of its
standard-cell area, and every tile cell lies within 12.9 um of one
(limit 15 um). The top has 22 clusters along its strip, center
channel and north edge, 2.6% of its standard-cell area, and every top cell
lies within 24.9 um of one (limit 30 um): 21 placed after the clock tree
and one more that the global-route stage adds beside a repair buffer in the
north margin. The flow places them,
fixes them, ties their inputs, leaves their outputs open and keeps them out
of scan, the clock tree, repair and the hold ECO (`flow/lib/spares.tcl`,
`doc/specification.rst`, Spare cells). The hand-off lists every spare of a
level with its master, place and orientation (`LEVEL_spares.tsv`).

The metal-only ECO stage (`flow/lib/metal_eco_stage.tcl`, a flow variant of
its own) starts from a signed-off database, runs a change script that
rewires pins, wires in spares and ties loads off by query, refuses any
added, removed, moved or resized cell, reroutes the touched nets
incrementally, and hands on to the flow's extraction, reports and GDS. Its
sign-off configurations keep the base layers, pins, pin order and outline
with `[frozen]` against the start database, and prove the ECO's netlist
against the resynthesised RTL with `equiv` (`doc/integration.rst`, Spare
cells and metal-only ECOs). A drill at the tile (a third reset edge built
from a spare flop, two inverters and a NAND2) and two bad ECOs, one refused
by `frozen` and one by `equiv`, ran on the release tile and are in
`runs/metal_eco_drill.rst`.

### DR-17, the first metal-only ECO

The activation skid buffer never stores a beat, and `make act-skid-proof`
proves it by k-induction over the top, with the tiles and SRAMs cut, in
about 8 s (`tests/act_skid_proof/README.rst`). The RTL now builds that
buffer without entries (`ACT_SKID_ENTRIES` = 0), and `make act-skid-equiv`
proves the new top equal to release 1.1's at every port and macro input.
The top's base layers are still built with release 1.1's two entries, and
the ECO takes them out of use in metal: the skid's count reads 0 at its
loads, every load of the 256 entry registers moves onto constant nets
driven by spare inverters and buffers, and the second entry gate takes the
first one's enable, which the proof shows never rises. The entries stay in
place and on their scan chains. The ECO touched 271 cells (8
of them spares) and rerouted 271 nets by its own count (275 by
`frozen`'s), and `frozen` counted 0 cells added, removed, resized or
moved. DR-17 is closed in `doc/design_review.rst`.

### What changed from 1.1

- Spare clusters, the metal-only ECO stage and DR-17, as above. The top's
  clusters are topped up after the repair at global route, the last step
  that adds cells.
- The tile's setup repair aims at 65 ps rather than 50 after the clock tree
  and after global route, and the hold ECO repairs setup again on its
  extraction to the same aim. The first tile with spares routed the
  recon unit's `lane_select` paths at +52.3 ps, under the hold ECO's 60 ps
  floor; they had met the old 50 ps aim at global route with 7 ps to spare
  at 1.1. The floor, the hold margins, the uncertainty and the derates are
  those of 1.1 (`runs/spare_cells.rst`).
- The top's clock stage repairs hold on `scan_en`'s paths, as the tile's
  does. The strip's clock came up to 28 ps later than at 1.1 in this build,
  and `scan_en` missed hold by 27 ps in shift at SE pins of the result egress.
  We have not found why the strip's clock moved.
- The tile mutants that the bench misses now have tests or proofs outside
  the locked bench (`make mutant-proofs`, `runs/function.rst`).
- The project's own checks leave the spare flops and clock gates out of the
  chains, the clock-tree sinks and the clocked registers, and check every
  cluster (members, placement, `dont_touch`, ties, reach).

### Targets

Setup and the figures that follow the period are given for each grade; the
layout figures are the same at both. 1.1's figures (tile-N, top-15, 893 ps)
stand beside them. All come from the sign-off command unless named.

| target | specification | 1.12 GHz (893 ps) | 1.06 GHz (943 ps) | 1.1 at 893 ps | run |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | `dpa_tile_1120` 27 passed, `mirid_dpa_1120` 30 passed | `dpa_tile_1060` 27 passed, `mirid_dpa_1060` 30 passed | 27 and 29 passed | tile-S, top-19 |
| release bars (`--release`) | pass, nothing open | `dpa_tile_1120` 28 passed, `mirid_dpa_1120` 31 passed | `dpa_tile_1060` 28 passed, `mirid_dpa_1060` 31 passed | 28 and 30 passed | tile-S, top-19 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at the grade's period | tile +67.8 ps, top +43.2 ps; flat over both levels +43.3 ps | tile +117.8 ps, top +93.2 ps; flat +93.3 ps | tile +61.5, top +37.2, flat +37.2 ps | tile-S, top-19 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.59 ps, top +7.17 ps; flat +5.6 ps | the same | tile +5.84, top +5.88, flat +5.8 ps | tile-S, top-19 |
| `scan_en` at the 10 ns shift period | timed | all 41,648 SE and test-enable pins; setup +7,041.1 ps at SS, hold +16.6 ps at FF, flat | the same | 41,648 pins; +7,041.7 / +20.4 ps | top-19 (`make flat-timing`) |
| result set at K = 256 | at most 406 cycles | 406 | 406 | 406 | bench `workload` |
| clock insertion delay | 595 ps to any flop, 350 ps in a tile | 401.0 ps to any flop, 188.7 ps in a tile, 190.1 to 190.9 ps to the tile pins | the same layout | 375.7, 185.4, 190.3 ps | top-19 (`make check-clock`) |
| clock skew | 100 ps over the array, 80 ps in a tile | 51.5 ps over the array, 29.2 ps in a tile, tile pins within 0.7 ps | the same layout | 33.0, 26.1, 0.3 ps | top-19 (`make check-clock`) |
| clock-pin slew at TT | 60 ps (ASAP7) | tile 38.2 ps, top 35.8 ps | the same layout | 29.5, 44.5 ps | tile-S, top-19 |
| SLVT share | at most 25% in each tile and the top | tile 15.9%, top 0.0% | the same layout | 16.2%, 0.0% | tile-S, top-19 (own checks) |
| spare reach | 15 um in a tile, 30 um at the top | tile 12.93 um, top 24.90 um | the same layout | no spares | tile-S, top-19 (own checks) |
| spare share | about 1% to 2% of the standard-cell area | tile 1.00% (20 clusters), top 2.60% (22 clusters) | the same layout | none | tile-S, top-19 (own checks) |
| DR-17 ECO | metal only, `frozen` and `equiv` pass | 0 cells added, removed, resized or moved; 275 nets rerouted; 271 cells touched, 8 of them spares | the same | none | top-19 |
| tile utilization | 58% (own check 55% to 61%) | 60.9% routed, after the hold ECO, spares counted | the same layout | 60.2% | tile-S |
| outline | goals of 5,840 um2 (tile) and 70,500 um2 (top) | 5,838.5 um2 and 70,482 um2 | the same layout | the same | tile-S, top-19 |
| channels between tiles | at most 12 um | 11.928 um center, 0.966 to 1.158 um in a column | the same layout | the same | top-19 (`make mirid_dpa-check`) |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | as specified | the same layout | the same | tile-S, top-19 |
| static IR drop | 1% in the tile, 2% at the top, at the grade's power | tile 0.52%, top 1.48% (VSS) | tile 0.49%, top 1.44% (VSS) | 0.52%, 1.48% | tile-S, top-19 |
| DRC and LVS | clean | clean: the router's checker over the whole die, the kit's deck on the sign-off command's samples of 10 um windows as at 1.1, LVS over the whole die | the same layout | clean | tile-S, top-19 |
| bin flops on their scripted sites | within 1.5 um after routing | all 3,712 at 0.000 um | the same layout | the same | tile-S |
| S3 logic in the bit slices | bin adder in the bit-slice columns | 86.9%, 90.0%, 94.6% and 94.8% of each lane's synthesized S3 cells in its column; 93.2% of the bit cells within 1 um of their slice, the worst 6.08 um | the same layout | 86.8% to 95.0%; 93.8%, 5.26 um | tile-S (`check_floorplan.tcl`) |
| scan chains | four a tile, ten at the top | 4 x 1,229 to 1,230 flops in the tile; 10 at the top, all 41,049 flops | the same layout | the same | top-19 (`make scan-shift`) |
| cells | tile about 24,000, top about 14,000 (planned) | tile 20,245, top 5,061 (synthesis of the RTL without entries) | the same layout | 20,245 and 5,904 | tile-S, top-19 |
| power (TT, workload) | none | tile 4.02 mW, top with its tiles 70.7 mW | tile 3.81 mW, top 68.0 mW | 4.01, 70.4 mW | tile-S, top-19 |

## Release 1.1

Release 1.1 is commit a95be2a (tag `v1.1`). It adds the 1.12 GHz grade and keeps
the 1.06 GHz grade of release 1.0. Both levels are signed off at both
grades. `make signoff` on a clean clone of commit 4097f82 rebuilt the
tile and the top from the sources to GDS, once, to the 1.12 GHz grade. It
then gave SIGNOFF PASS for `dpa_tile_1120`, `dpa_tile_1060`,
`mirid_dpa_1120` and `mirid_dpa_1060` (tile-N and top-15), every
one of the project's own checks passed at each grade where its figures
differ, and `make handoff` built and checked the views of both grades.
`make release` (the sign-off command with `--release` at both levels and
both grades) then passed on the same build. The release commit differs
from 4097f82 only in documents, run records, pictures, `runs/signoff.csv` as
that run recorded it and the recipe of `make grade-study`, none of which the
build reads. `make signoff` on a clean clone of a95be2a itself gave the same
four SIGNOFF PASS lines, a byte-identical tile database and an unchanged
`runs/signoff.csv`, and `make release` passed on that build too.
`runs/release_1_1.rst` records the runs, and the figures below come from
them and are in `runs/signoff.csv`.

### Speed grades

The make variable `GRADE` selects a grade in MHz: 1120 (893 ps) or 1060
(943 ps). The flow reads it through the environment into both `func.sdc`
files and synthesis and builds at 1120, the default. The sign-off
configurations take it as `-D grade=1120` or `-D grade=1060`, each grade
with its own design description (`designs/LEVEL_GRADE.json`), its own name
(`dpa_tile_1120` and so on) and its own rows in `runs/signoff.csv`. The
1.06 GHz grade is the same layout timed at 943 ps: one GDS with two bins,
sorted at test as a chip team stocks them. Hold, the clock tree, scan, the
floorplan and the layout checks do not depend on the period, so they run
once. Setup, the port budgets, flat timing, the power behind the drop and
the hand-off's timing views run for each grade. The port budgets keep their
picoseconds at both grades, so the array's share of each port path is
50 ps smaller at 893 ps (`doc/specification.rst`, Speed grades).

### What changed from 1.0

Before anything changed, the 1.0 layouts were timed at 893 ps
(`runs/grade_1120_study.rst`). Only `m_axis_res_tready` fell short (-5.4 ps
routed, -31.3 ps at the clock-tree stage), because it drove the clock gates
of the egress output and skid registers. The egress now ends in a
three-entry register slice whose entries load on the write side only, so
the pin reaches only a few flops without clock gates (design review DR-18,
an RTL change after the freeze). The ports behave as before cycle by cycle:
`make egress-equiv` proves the new egress equal to 1.0's at its ports
(unbounded, SymbiYosys), all eleven bench runs pass unchanged at 406 cycles a
set, and the bench is now built with `--assert`, so the RTL's own assertions
run. The tile needed no RTL or floorplan change. Its flow maps and repairs to
the same 50 ps margin at 893 ps, and its hold ECO now also repairs slew and
capacitance on the extracted parasitics, because the first build at 893 ps
(tile-M) routed one 97-load select net to 363 ps of slew against 320. The
ECO's delay-buffer step now times each buffer it adds and takes it out again
where SS setup would fall under the 60 ps floor (DR-16), and its closing
check also stops on any slew or capacitance violation; both were seen to
fail on planted cases. The constraints, uncertainty, derates, repair margin
and the ECO's floors are those of 1.0.

### Targets

Setup and the figures that follow the period are given for each grade.
The layout figures are the same at both. 1.0's figures (tile-L, top-12,
943 ps) stand beside them.

| target | specification | 1.12 GHz (893 ps) | 1.06 GHz (943 ps) | 1.0 at 943 ps | run |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | `dpa_tile_1120` 27 passed, `mirid_dpa_1120` 29 passed | `dpa_tile_1060` 27 passed, `mirid_dpa_1060` 29 passed | 27 and 29 passed | tile-N, top-15 |
| release bars (`--release`) | pass, nothing open | `dpa_tile_1120` 28 passed, `mirid_dpa_1120` 30 passed | `dpa_tile_1060` 28 passed, `mirid_dpa_1060` 30 passed | 28 and 30 passed | tile-N, top-15 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at the grade's period | tile +61.5 ps, top +37.2 ps; flat over both levels +37.2 ps | tile +111.5 ps, top +87.2 ps; flat +87.2 ps | tile +78.5, top +44.6, flat +44.6 ps | tile-N, top-15 |
| `m_axis_res_tready` (1.0's worst path) | within its 425 ps budget | +46.8 ps, into the egress credit count | the same path, 50 ps more | +44.6 ps, into an egress clock gate | top-15 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.84 ps, top +5.88 ps; flat +5.8 ps | the same | tile +5.74, top +7.17, flat +5.7 ps | tile-N, top-15 |
| `scan_en` at the 10 ns shift period | timed | all 41,648 SE and test-enable pins; setup +7,041.7 ps at SS, hold +20.4 ps at FF, flat | the same | 41,642 pins; +6,999 / +8.3 ps | top-15 (`make flat-timing`) |
| result set at K = 256 | at most 406 cycles | 406 | 406 | 406 | bench `workload` |
| clock insertion delay | 595 ps to any flop, 350 ps in a tile | 375.7 ps to any flop, 185.4 ps in a tile, 190.3 ps to the tile pins | the same layout | 373.8, 185.7, 188.3 ps | top-15 (`make check-clock`) |
| clock skew | 100 ps over the array, 80 ps in a tile | 33.0 ps over the array, 26.1 ps in a tile, tile pins within 0.3 ps | the same layout | 35.5, 26.9, 0.8 ps | top-15 (`make check-clock`) |
| clock-pin slew at TT | 60 ps (ASAP7) | tile 29.5 ps, top 44.5 ps | the same layout | 36.2, 39.2 ps | tile-N, top-15 |
| SLVT share | at most 25% in each tile and the top | tile 16.2%, top 0.0% | the same layout | 16.0%, 0.0% | tile-N, top-15 |
| tile utilization | 58% | 60.2% routed, after the hold ECO | the same layout | 60.2% | tile-N |
| outline | goals of 5,840 um2 (tile) and 70,500 um2 (top) | 5,838.5 um2 and 70,482 um2 | the same layout | the same | tile-N, top-15 |
| channels between tiles | at most 12 um | 11.928 um center, 0.966 to 1.158 um in a column | the same layout | the same | top-15 (`make mirid_dpa-check`) |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | as specified | the same layout | the same | tile-N, top-15 |
| static IR drop | 1% in the tile, 2% at the top, at the grade's power | tile 0.52%, top 1.48% (VSS), 1.06% (VDD) | tile 0.49%, top 1.44% (VSS), 1.03% (VDD) | 0.47%, 1.44%, 1.03% | tile-N, top-15 |
| DRC and LVS | clean | clean: the router's checker over the whole die, the kit's deck on the sign-off command's samples of 10 um windows (36 of the tile's 64 in its default draw and seed 4, 143 of the top's 714 in its default draw and seed 2) with no marker beyond a stock block's, LVS over the whole die | the same layout | clean | tile-N, top-15 |
| bin flops on their scripted sites | within 1.5 um after routing | all 3,712 at 0.000 um | the same layout | the same | tile-N |
| S3 logic in the bit slices | bin adder in the bit-slice columns | 86.8%, 90.9%, 95.0% and 95.0% of each lane's synthesized S3 cells in its column; 93.8% of the bit cells within 1 um of their slice, the worst 5.26 um | the same layout | 87.2% to 94.9%; 94.1%, 5.26 um | tile-N (`check_floorplan.tcl`) |
| scan chains | four a tile, ten at the top | 4 x 1,229 to 1,230 flops in the tile; 10 at the top, all 41,049 flops | the same layout | 41,043 flops | top-15 (`make scan-shift`) |
| cells | tile about 24,000, top about 14,000 (planned) | tile 20,245, top 5,904 (synthesis) | the same layout | 20,245 and 6,079 | tile-N, top-15 |
| power (TT, workload) | none | tile 4.01 mW, top with its tiles 70.4 mW | tile 3.80 mW, top 67.8 mW | 3.81, 67.9 mW | tile-N, top-15 |

## What is closed and what is open

Closed at 1.1: both grades at both levels with SIGNOFF PASS and the release
bars on one layout inside the locked outlines, the grade study and the
egress register slice (DR-18), the hand-off views of both grades with the
grade in their names and manifest, the top model's clock insertion timed
flat over both levels (the defect left open at 1.0), and the hold ECO's
delay-buffer step with a setup check. The project's own checks pass: the
scan shift through every chain, the four-state reset check, flat timing
over both levels at each grade (with `scan_en` in shift), insertion delay
and skew over both levels, the top's channels and SLVT share, the bump list,
the tile's floorplan, bit-slice, S3-placement and clock checks, and the
egress equivalence proof. `signoff/pending` lists nothing.

Closed at 1.2: spare clusters in both levels with their own checks and
hand-off lists, every tile cell within 12.93 um and every top cell within
24.90 um of a cluster; the metal-only ECO stage, with a drill at the tile
and two bad ECOs, one refused by `frozen` and one by `equiv`, all on the
release tile; DR-17 proved (`make act-skid-proof`), removed in the RTL with
a port-equivalence proof (`make act-skid-equiv`) and made as a metal-only
ECO that signs off at both grades with `frozen` and `equiv`; and the tile
mutants that the bench misses covered by tests or proofs. Both levels sign
off at both grades with the release bars, and every own check passes.
`signoff/pending` lists nothing.

Closed at 1.3: the power study of release 1.2 (`runs/power_study.rst`,
with its grouping script), the lane data clock gates with a port-equivalence
proof against 1.2 in CI, the tile clock-tree and hold-cell changes, both
power targets at both grades (tile -15.6%, the array's logic -14.0%), DR-17
folded into the top's base, the cause of the strip's late clock at 1.2 and
its fix, the hold repair into the SRAMs, the metal-only ECO stage's retry
after DRT-1231 with two provoked tests, and the tile drill and both bad ECOs
on the 1.3 tile. Both levels sign off at both grades with
the release bars, and every own check passes. `signoff/pending` lists
nothing.

Closed since 1.3: CI's constraint check runs in full in `shift` and at both
levels, and was seen to fail on a `shift.sdc` without the scan outputs'
delays. Nothing below changed with it.

Open after 1.3:

- The drill at the 1.3 top does not route. Its change takes a flop, an
  inverter and a NOR2 from `spare_c06`, a cluster split over two rows, and
  the router leaves 24 shorts and spacing faults at M3 stubs across the
  boundary of those rows and along the clock leaf extended to the spare
  flop, the same after a full reroute of every signal net. By our reading
  the spares' pin access points conflict across the two rows once they
  leave their common tie net. Until this is resolved, a fix at the top
  should not count on the two-row clusters, and the metal-only ECO stage is
  shown only at the tile for 1.3 (`runs/metal_eco_drill.rst`). The stage
  now stops on such a route with FLW-0974, as it must.
- The array skew is 41.0 ps flat (51.5 ps at 1.2, 33.0 ps at 1.1), inside
  the 100 ps limit, but the strip still comes 15.1 ps after its target at the
  clock stage (393.8 against 378.7 ps; 20.2 ps at 1.2). The gate fix
  brought a development top to 3.1 ps (with tile-U's views); in the release
  build the middle band's slowest input before padding reached 399.2 ps and
  every other branch was padded to it (`runs/release_1_3.rst`). We have not
  found why the middle band is slower in this build than in the
  development one.
- The top's spare share is 3.18% (25 clusters) against about 1% to 2%, and
  2.60% at 1.2: the sweep placed 24 clusters after the tree over 8% less
  standard-cell area (21 at 1.2), with the reach at 24.73 um against the
  30 um limit. The reach decides the clusters; the share follows.
- The top's own cells draw what they drew at 1.2 (3.73 mW). Its 2,572 hold
  cells (0.369 mW), most behind the stream pins' minimum input delay of 0,
  and its SRAM clocks, which run free, are the next candidates
  (`runs/power_study.rst`, fixes e and f); both need the port contract or
  the SRAM wrappers changed.

Open, and thin (with 1.3's figures):

- The tile's hold at FF is +3.61 ps at sign-off (+5.59 ps at 1.2) on its
  weight-bus input ports (`wgt_in_data[58]` into `wgt_out_data[58]`), where
  the hold ECO's own extraction reads 5.86 ps; flat over both levels the
  worst hold is +5.9 ps. The tile's clock-pin slew at TT is 52.5 ps
  (38.2 ps at 1.2) against the kit's 60 ps, under the BUFx8 leaves of the
  operand gates.
- The top's setup at 893 ps is +19.4 ps (+43.2 ps at 1.2). It ends at
  `m_axis_res_tready` into the egress credit count, through a hold cell that
  the stream pin's minimum input delay of 0 asks for, against the port's
  425 ps budget. Its hold at FF (+7.47 ps) ends at a scan hop of the weight
  skid.
- The tile's setup at 893 ps (+68.9 ps) sits 8.9 ps above the hold ECO's
  60 ps floor; the bounding path is still the recon unit's `lane_select`
  into a lane's operand register, which routed at +54.5 ps against the
  65 ps aim of global route before the hold ECO repaired it again. The
  tile's utilization (60.8%) is 0.2 point inside its check.
- The hold ECO's router stops on a pin without an access point now and
  then (tile-J at 1.0, an operand scan-in pin in a 1.3 development build).
  Make runs the ECO again with those nets' wires destroyed, which routed
  clean on the second run; the cause in the router is not known.
- The IR figures are estimates. The drop analysis uses each tile's power
  from its own run and adds the specification's assumed SRAM power to the
  SRAMs' Liberty power, so the SRAMs count twice and the top's drop is
  overstated.
- The kit's DRC deck has run on the sign-off command's samples of windows
  only: its default draw and seed 4 for the tile, its default draw and
  seed 2 for the top (`runs/release_1_1.rst`). The rest of each die is
  covered by the router's own checker and by LVS, not by the deck.
- Metal fill is off. The platform has no fill rule file, so every row is
  filled with filler and decap cells instead.
- The hold ECO's delay-buffer step has never let a planted case pass
  through it; by our reading of the repair, a leftover that one buffer could
  fix within the setup floor is one that the repair buffers itself
  (`runs/tile_eco_branches.rst`). Its setup check reads estimated
  parasitics, and `repair_timing -hold` itself works without a setup margin,
  so only the closing check guards the extracted setup. It inserts BUFx2,
  not the tile's hold cell.
- `make egress-equiv` is a zero-delay, two-state proof against release
  1.0's egress, and `make lane-gate-equiv` a zero-delay, two-state proof
  against release 1.2's tile, each kept as a fixture; both leave the
  modules' own assertions to the bench, which runs them with `--assert`.
- A few percent of each lane's S3 cells lie just outside its column, and
  39% to 44% of the buffers that repair adds on S3 paths in three lanes do,
  3% in the fourth (tile-V).
- The tile mutants that the bench misses are listed in
  `runs/function.rst`. Three are caught by tests outside the bench and four
  are proved to change no tile port (`make mutant-proofs`,
  `tests/mutant_proofs/README.rst`). The sign-off command's draw still
  counts them as survivors. The top's four uncovered lines are the assertion
  arming counters that no simulation from reset can reach.
- The power study's script finds no register for the activation skid's pin
  register in 1.3's register-activity table, where the skid without entries
  names it `out_data`; its unit table counts those registers.

## Hand-off views

`make handoff` builds every view from the signed-off databases (the tile's
hold-ECO database and the top's final one) into `build/handoff/`, and
`make signoff` ends with it. The views of release 1.3 were built from
61e4213 (tile-V, top-22). From 1.3 the top's views come from its base
again, as the top carries no ECO, and each level's list of spare cells is
among them. One
layout serves both speed grades in `GRADES` (1120 and 1060). For each of
`dpa_tile` and `mirid_dpa` the physical views keep plain names: the GDS, the
LEF (the top's with its M9 supply pins and obstructions up to M9), the
gate-level netlist with and without physical cells, and SPEF at SS, TT and
FF. The timing views carry the grade after the level. Each grade gets
Liberty at SS, TT and FF (`LEVEL_GRADE_CORNER.lib`, for example
`mirid_dpa_1120_ss.lib`) and the SDC of each mode at each corner as the
sign-off applies it (`LEVEL_GRADE_MODE_CORNER.sdc`, for example
`mirid_dpa_1120_func_ss.sdc`). Each of these files is written in a session
of its own, at its grade and with its corner alone, and each Liberty model
states the clock pin's insertion delay. The top's is timed flat, with the
tile's netlist and SPEF under every tile instance, one corner a session.

| view | files for each level (`LEVEL` is `dpa_tile` or `mirid_dpa`) | grades |
|---|---|---|
| layout | `LEVEL.gds` | both |
| abstract | `LEVEL.lef` | both |
| netlists | `LEVEL.v`, `LEVEL_physical.v` (with physical cells) | both |
| spare cells | `LEVEL_spares.tsv` (instance, master, place, orientation, net on the output if in use), from 1.2 | both |
| parasitics | `LEVEL_ss.spef`, `LEVEL_tt.spef`, `LEVEL_ff.spef` | both |
| timing models | `LEVEL_1120_ss.lib`, `_tt`, `_ff` and `LEVEL_1060_ss.lib`, `_tt`, `_ff` | one each |
| constraints | `LEVEL_GRADE_func_CORNER.sdc`, `LEVEL_GRADE_shift_CORNER.sdc` for SS, TT and FF | one each |
| manifest | `MANIFEST.tsv`, `README.txt` | both |

Before it writes a view, `make handoff` holds the databases, constraints and
tile views to the sign-off report of every grade
(`build/LEVEL/signoff_GRADE/report.json`, the run of `LEVEL_GRADE`), and
the SPEF of every grade's run to one another. A verdict other than PASS
stops it unless `HANDOFF_UNSIGNED=1` is given, and `README.txt` then states
each verdict. `MANIFEST.tsv` lists each file with the release, the grades it
serves, its run, commit, source database and checksum, and `README.txt`
names the placement script (`flow/dpa_tile/bitslice.tcl` with the S3 hook
`flow/dpa_tile/global_place.tcl`) and the reference model with how to run
them. `make handoff-check` reads every view back at every grade. Among other
things it holds each functional SDC to its grade's clock period and each end
of the top model's clock insertion at each grade, corner and edge to the
sinks timed flat again, within 0.5 ps. For both grades `make handoff` took
395 s on 4 threads in the clean build (tile-V, top-22; `runs/handoff_grades.rst`
records its development). The chip team's
notes are in `doc/integration.rst`.

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the model's
self-test, checks that `tests/cases` is what the model writes, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels, the `LANES` = 3 bench, the four-state reset check,
the egress equivalence proof, the activation skid proof and the top's
equivalence with release 1.1, the tile mutant tests and proofs, the lane
clock gates' port equivalence with release 1.2's tile, the tile through
global placement with the project's floorplan and constraint checks, the
sign-off command's early run at both levels, and the top placed on the
placed tile's views with the same constraint check, all at the 1.12 GHz
grade. The constraint check (`scripts/check_flow.tcl`) runs in `func` and
`shift` alike. It ends with a line such as `14 passed, 0 failed`.

`make signoff` builds both levels once from the sources to GDS at
`GRADE=1120`, runs the sign-off command in full on each at both grades with
`--record`, then the project's own checks (flat timing at each grade) and
`make handoff`. From a clean clone it took 99 minutes on 15 cores (tile-V,
top-22). It writes its summary to `build/signoff_logs/results` and leaves
the figures in `runs/signoff.csv`, to be committed. `make release` then runs
the sign-off command with `--release` at both levels and both grades on the
same build (summary in `build/signoff_logs/release`). A stage or check that
reads the constraints takes the grade from `GRADE` on make's command line,
for example `make flat-timing GRADE=1060` or `make dpa_tile-signoff
GRADE=1060`.

Main targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, sign-off in full at both grades, every own check, the hand-off views |
| `make release` | the sign-off command's release bars at both levels and grades, after `make signoff` |
| `make grade-study` | a build's databases timed at `GRADE`, setup paths sorted by class (`STUDY_FROM` names the build) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels with their manifest; reading them back |
| `make bench`, `make bench-lanes3` | the testbench at `LANES` = 4 or 3 in Verilator |
| `make cases` | the model's self-test, then `tests/cases` again |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make egress-equiv` | the result egress proved equal to release 1.0's at its ports (SymbiYosys) |
| `make act-skid-proof`, `make act-skid-equiv` | the activation skid entries proved never to load (SymbiYosys), and the top without them proved equal to release 1.1's at its ports (Yosys) |
| `make scan-shift` | a shift through every scan chain of the tile and top netlists |
| `make flat-timing`, `make check-clock` | flat timing over both levels, and insertion delay and skew from the top pin |
| `make dpa_tile-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish` | the tile by stage, each from the database the stage before it saved |
| `make dpa_tile-eco` | the hold ECO on the routed tile, as the flow variant `eco` |
| `make eco-stage-test` | the hold ECO on three planted hold misses (about 21 minutes) |
| `make dr17-replay DR17_BASE=DIR` | release 1.2's DR-17 metal-only ECO, replayed on a release 1.2 top's base results; the script runs at commit 1755505 (release 1.2), where `make signoff` applied it as `flow/mirid_dpa/eco_dr17.tcl`, and neither the build nor CI runs it now |
| `make dpa_tile-metal-eco TILE_METAL_ECO=NAME TILE_METAL_ECO_CHANGE=SCRIPT` | a metal-only ECO on the signed-off tile |
| `make metal-eco-drill`, `-signoff`, `-resized`, `-miswired` | the tile drill and the two bad ECOs (`runs/metal_eco_drill.rst`) |
| `make metal-eco-drill-top`, `-top-signoff` | the top drill, judged at both grades with `frozen`, `equiv` and `timing` |
| `make metal-eco-no-access`, `-no-access-stop` | a router stop on a pin without access (DRT-1231), provoked on the tile drill: the stage routes again, or with no round left stops |
| `make lane-gate-equiv` | the tile with the lane data clock gates proved equal to release 1.2's at every port (SymbiYosys) |
| `scripts/power_estimate.sh LEVEL ODB OUT` | OpenROAD's power on a placed or globally routed database, with the sign-off workload's activity |
| `scripts/power_study.py FOLDER NETLIST` | a sign-off power table grouped by unit and cell class (`runs/power_study.rst`) |
| `make mutant-proofs` | the tile mutants' tests and proofs (`tests/mutant_proofs/README.rst`) |
| `make dpa_tile-views`, `make dpa_tile-signoff` | the tile's LEF and Liberty views at SS, TT and FF; its sign-off |
| `make mirid_dpa-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish`, `-signoff` | the top by stage, and its sign-off |
| `make mirid_dpa-check`, `make mirid_dpa-bumps` | the top's channels and SLVT share; the bump list against the floorplan |
| `make ci-flow`, `make ci-top-early`, `make ci-top-flow` | the flow's part of CI |
| `make flow-check-bad-sdc` | the constraint check on each level's `shift.sdc` without the `scan_out[*]` output delays, on CI's placements: both must fail (`runs/flow_check_shift.rst`) |

Build products go to `build/`, which may be a link to a larger disk.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
SymbiYosys with Yosys's ABC, OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, GNU make,
`flock`, Python 3 (standard library only) and, for `make handoff`, a Python
with the `klayout` module in `$PYTHON_EXE`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, clock-gate wrapper), `tile`, `top`, `sram` (wrappers), `macros` (simulation models of the SRAMs) |
| `tb/`, `tests/` | the testbench, generated cases, the four-state reset check, the egress proof, the ECO stage test |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC for each level and mode, with the grade's period |
| `flow/` | the Tcl flow library and each level's settings and hooks |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and pictures |
