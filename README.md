# Mirid-DPA

Mirid-DPA is a BF16 dot-product array for an inference accelerator. Each
cycle it forms 32 exact BF16 products, accumulates them in exponent-indexed
FP32 bins, and after each dot product of up to 256 terms rounds once to
FP32, bit-exact against the reference model. Eight hardened tiles
(`dpa_tile`, four lanes each) sit under the top (`mirid_dpa`) with five
SRAMs, in ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

<img src="runs/pictures/mirid_dpa_route.png" width="150" alt="mirid_dpa routed: eight tiles in two columns above the SRAM strip, the buses in the center channel">

The picture is the routed top of run top-11, from the flow's final report.

## Sign-off

Both levels are signed off: `make signoff`, run on a clean clone of commit
82e76e8, rebuilt the tile and the top from the sources to GDS and gave
SIGNOFF PASS for `dpa_tile` (tile-H) and for `mirid_dpa` (top-11), and every
one of the project's own checks passed. The figures below come from that
run and are recorded in `runs/signoff.csv`; `runs/signoff_rebuild.rst`
tells how the clean rebuild got there. The earlier runs tile-G and top-8,
built in a working tree, passed too (see `runs/first_signoff.rst`).

RTL freeze: the RTL is frozen as it stands since commit 4ec3bd5 (`rtl/`),
declared at the commit that brings this README. Later RTL changes need a
reason from a report, a review finding or a failing test. Line and branch
coverage are 100% at both levels, and CI checks them.

The die is 169.29 x 416.34 um (70,482 um2). It follows from the tile's
76.41 um square outline at 58% planned utilization, an 11.93 um center
channel and about 1.1 um between the tiles of a column, the south strip of
SRAMs and the north margin for the clock entry.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS dpa_tile (26 passed); top SIGNOFF PASS mirid_dpa (29 passed) | tile-H, top-11 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 943 ps | tile +73.3 ps, top +32.0 ps; flat over both levels +32.0 ps | tile-H, top-11 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.58 ps, top +3.8 ps; flat over both levels +3.8 ps | tile-H, top-11 |
| result set at K = 256 | at most 406 cycles | 406 | bench `workload` |
| clock insertion delay | 595 ps to any flop, 350 ps in a tile | 375.1 ps to any flop, 186.4 ps in a tile, 188.8 ps to the tile pins | top-11 (`make check-clock`) |
| clock skew | 100 ps over the array, 80 ps in a tile | 27.2 ps over the array, 25.8 ps in a tile, tile pins within 1.3 ps | top-11 (`make check-clock`) |
| clock-pin slew at TT | 60 ps (ASAP7) | tile 41.6 ps, top 47.2 ps | tile-H, top-11 |
| SLVT share | at most 25% in each tile and the top | tile 16.1%, top 0.0% | tile-H, top-11 |
| tile utilization | 58% | 60.1% routed, after the hold ECO | tile-H |
| channels between tiles | at most 12 um | 11.928 um center, 0.966 to 1.158 um in a column | top-11 (`make mirid_dpa-check`) |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | as specified | tile-H, top-11 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.58%, top 1.44% | tile-H, top-11 |
| DRC and LVS | clean | clean at both levels: the router's checker over the whole die, the kit's deck on the sign-off command's sample of 10 um windows (36 of the tile's 64, 143 of the top's 714) with no marker beyond a stock block's, LVS over the whole die | tile-H, top-11 |
| bin flops on their scripted sites | within 1.5 um after routing | all 3,712 at 0.000 um | tile-H |
| scan chains | four a tile, ten at the top | 4 x 1,229 to 1,230 flops in the tile; 10 at the top, all 41,043 flops | top-11 (`make scan-shift`) |
| cells | tile about 24,000, top about 14,000 (planned) | tile 20,245, top 6,079 (synthesis) | tile-H, top-11 |
| power (TT, workload) | none | tile 3.78 mW, top with its tiles 67.7 mW | tile-H, top-11 |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`),
the reference model, the RTL of both levels (frozen), the testbench (eleven
runs, mutants caught at both levels, coverage 100%), and both levels routed
to GDS with SIGNOFF PASS from the sign-off command. The project's own checks
pass: the scan shift through every chain, the four-state reset check, flat
timing over both levels, insertion delay and skew over both levels, the
top's channels and SLVT share, the bump list, and the tile's floorplan,
bit-slice and clock checks. `signoff/pending` lists nothing.

Open, and thin: the top's setup slack (+32.0 ps) is on the one
unregistered input (`m_axis_res_tready` into the result egress, DR-4), its
hold at FF (+3.8 ps) on a zero-delay stream input into its pin register,
and the tile's hold margin at FF (+5.58 ps) rests on its hold ECO. The drop
analysis uses the SRAMs' Liberty power with the specification's assumed
macro power, and each tile's power from its own run, so the IR figures are
estimates. The kit's DRC deck has run on the sign-off command's sample of
windows only (its default seed); the rest of each die is covered by the
router's own checker and by LVS, not by the deck. Metal fill is off: the
platform has no fill rule file, so every row is filled with filler and
decap cells instead. Two steps of the tile's
ECO stage have not run (the delay buffer for endpoints that the repair
leaves, and the stage's closing check), since no endpoint was left and the
aim was met.

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the model's
self-test, checks that `tests/cases` is what the model writes, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels, the `LANES` = 3 bench, the four-state reset check,
the tile through global placement with the project's floorplan and
constraint checks, and the sign-off command's early run at both levels. It
ends with a line such as `8 passed, 0 failed`.

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command in full on each with `--record`, and then the project's own
checks. From a clean clone it takes about 81 minutes on 15 cores, writes its
summary to `build/signoff_logs/results`, and leaves the figures in
`runs/signoff.csv`, to be committed.

Main targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, sign-off in full, every own check |
| `make bench`, `make bench-lanes3` | the testbench at `LANES` = 4 or 3 in Verilator |
| `make cases` | the model's self-test, then `tests/cases` again |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make scan-shift` | a shift through every scan chain of the tile and top netlists |
| `make flat-timing`, `make check-clock` | flat timing over both levels, and insertion delay and skew from the top pin |
| `make dpa_tile-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish` | the tile by stage, each from the database the stage before it saved |
| `make dpa_tile-eco` | the hold ECO on the routed tile, as the flow variant `eco` |
| `make dpa_tile-views`, `make dpa_tile-signoff` | the tile's LEF and Liberty views at SS, TT and FF; its sign-off |
| `make mirid_dpa-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish`, `-signoff` | the top by stage, and its sign-off |
| `make mirid_dpa-check`, `make mirid_dpa-bumps` | the top's channels and SLVT share; the bump list against the floorplan |
| `make ci-flow`, `make ci-top-early` | the flow's part of CI |

Build products go to `build/`, which may be a link to a larger disk.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, GNU make,
`flock` and Python 3 (standard library only).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (package, clock-gate wrapper), `tile`, `top`, `sram` (wrappers), `macros` (simulation models of the SRAMs) |
| `tb/`, `tests/` | the testbench, generated cases, the four-state reset check |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library and each level's settings and hooks |
| `scripts/` | CI, `make signoff` and the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records and pictures |
