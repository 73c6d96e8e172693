# Mirid-DPA

Mirid-DPA is a BF16 dot-product array for an inference accelerator. Each
cycle it forms 32 exact BF16 products, accumulates them in exponent-indexed
FP32 bins, and after each dot product of up to 256 terms rounds once to
FP32, bit-exact against the reference model. Eight hardened tiles
(`dpa_tile`, four lanes each) sit under the top (`mirid_dpa`) with five
SRAMs, in ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

<img src="runs/pictures/mirid_dpa_route.png" width="150" alt="mirid_dpa routed: eight tiles in two columns above the SRAM strip, the buses in the center channel">

The picture is the routed top of run top-12, from the flow's final report.

## Release 1.0

Release 1.0 is commit 23c11dd (tag `v1.0`). Both
levels are signed off at their targets. `make signoff` on a clean clone of
the release commit rebuilt the tile and the top from the sources to GDS and
gave SIGNOFF PASS for `dpa_tile` (tile-L) and for `mirid_dpa` (top-12),
every one of the project's own checks passed, and `make handoff` built and
checked the hand-off views. `make release` (the sign-off command with
`--release` at both levels) then passed on the same build. The same runs
on a clean clone of commit 75bc5dc, which differs from the release commit
only in files that the build does not read, had given the same figures and
a byte-identical tile database. `runs/release.rst` records the runs, and
the figures below come from them and are in `runs/signoff.csv`.

RTL freeze: the RTL is frozen as it stands since commit 4ec3bd5 (`rtl/`).
Later RTL changes need a reason from a report, a review finding or a
failing test, and none was made. Coverage is 100% of lines and branches in
the tile and 99.2% of lines (470 of 474) and 99.1% of branches (214 of 216)
at the top, where the misses are the reset counters that arm the
assertions of the activation ingress and the result egress. CI checks
coverage and mutants.

The die is 169.29 x 416.34 um (70,482 um2), inside the locked goal of
70,500 um2. It follows from the tile's 76.41 um square outline (5,838.5 um2
against 5,840 um2) at 58% planned utilization, an 11.93 um center channel
and about 1.1 um between the tiles of a column, the south strip of SRAMs
and the north margin for the clock entry.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS dpa_tile (27 passed); top SIGNOFF PASS mirid_dpa (29 passed) | tile-L, top-12 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 943 ps | tile +78.5 ps, top +44.6 ps; flat over both levels +44.6 ps | tile-L, top-12 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.74 ps, top +7.17 ps; flat over both levels +5.7 ps | tile-L, top-12 |
| `scan_en` at the 10 ns shift period | timed | all 41,642 SE and test-enable pins; setup +6,999 ps at SS, hold +8.3 ps at FF, flat | top-12 (`make flat-timing`) |
| result set at K = 256 | at most 406 cycles | 406 | bench `workload` |
| clock insertion delay | 595 ps to any flop, 350 ps in a tile | 373.8 ps to any flop, 185.7 ps in a tile, 188.3 ps to the tile pins | top-12 (`make check-clock`) |
| clock skew | 100 ps over the array, 80 ps in a tile | 35.5 ps over the array, 26.9 ps in a tile, tile pins within 0.8 ps | top-12 (`make check-clock`) |
| clock-pin slew at TT | 60 ps (ASAP7) | tile 36.2 ps, top 39.2 ps | tile-L, top-12 |
| SLVT share | at most 25% in each tile and the top | tile 16.0%, top 0.0% | tile-L, top-12 |
| tile utilization | 58% | 60.2% routed, after the hold ECO | tile-L |
| outline | goals of 5,840 um2 (tile) and 70,500 um2 (top) | 5,838.5 um2 and 70,482 um2 | tile-L, top-12 |
| channels between tiles | at most 12 um | 11.928 um center, 0.966 to 1.158 um in a column | top-12 (`make mirid_dpa-check`) |
| routing layers | tile M1 to M6, top to M7, M8 and M9 power | as specified | tile-L, top-12 |
| static IR drop | 1% in the tile, 2% at the top | tile 0.47%, top 1.44% (VSS), 1.03% (VDD) | tile-L, top-12 |
| DRC and LVS | clean | clean at both levels: the router's checker over the whole die, the kit's deck on the sign-off command's samples of 10 um windows (36 of the tile's 64 in each of four draws, 143 of the top's 714 in each of two) with no marker beyond a stock block's, LVS over the whole die | tile-L, top-12 |
| bin flops on their scripted sites | within 1.5 um after routing | all 3,712 at 0.000 um | tile-L |
| S3 logic in the bit slices | bin adder in the bit-slice columns | 87.2%, 90.9%, 94.9% and 94.3% of each lane's synthesized S3 cells in its column; 94.1% of the bit cells within 1 um of their slice, the worst 5.26 um | tile-L (`check_floorplan.tcl`) |
| scan chains | four a tile, ten at the top | 4 x 1,229 to 1,230 flops in the tile; 10 at the top, all 41,043 flops | top-12 (`make scan-shift`) |
| cells | tile about 24,000, top about 14,000 (planned) | tile 20,245, top 6,079 (synthesis) | tile-L, top-12 |
| power (TT, workload) | none | tile 3.81 mW, top with its tiles 67.9 mW | tile-L, top-12 |

## What is closed and what is open

Closed at 1.0: the specification (`doc/specification.rst`,
`doc/interface.rst`), the reference model, the RTL of both levels (frozen),
the testbench (eleven runs, mutants caught at both levels), both levels
routed to GDS with SIGNOFF PASS from the sign-off command inside the locked
outlines, and the hand-off views with the integration notes
(`doc/integration.rst`). The project's own checks pass: the scan shift
through every chain, the four-state reset check, flat timing over both
levels (with `scan_en` in shift), insertion delay and skew over both levels,
the top's channels and SLVT share, the bump list, and the tile's floorplan,
bit-slice, S3-placement and clock checks. The review of the signed-off
layout (DR-14 to DR-16 in `doc/design_review.rst`) is closed: the S3 logic
sits in the bit slices, `scan_en` is timed, and both untried branches of the
hold ECO have run on planted misses (`make eco-stage-test`).
`signoff/pending` lists nothing.

Open, and thin:

- The tile's hold margin at FF (+5.74 ps) rests on its hold ECO, and the
  ECO's router once stopped with an error on an unchanged pin (tile-J in
  `runs/tile_bit_slices.rst`) whose cause we did not find.
- The top's setup slack (+44.6 ps) is on the one unregistered input
  (`m_axis_res_tready` into the result egress, DR-4). Its hold at FF
  (+7.17 ps) ends at an SRAM pin, whose timing views are typical only, and
  flat hold (+5.7 ps) is the tile's own.
- A few percent of each lane's S3 cells lie just outside its column, and
  about half of the buffers that repair adds on S3 paths do.
- The IR figures are estimates. The drop analysis uses each tile's power
  from its own run and adds the specification's assumed SRAM power to the
  SRAMs' Liberty power, so the SRAMs count twice and the top's drop is
  overstated.
- The kit's DRC deck has run on the sign-off command's samples of windows
  only: its default draw and three more for the tile, and its default draw
  and one more for the top (`runs/release.rst`). The rest of each die is
  covered by the router's own checker and by LVS, not by the deck.
- Metal fill is off. The platform has no fill rule file, so every row is
  filled with filler and decap cells instead.
- The hold ECO's delay-buffer step inserts without a setup check, and no
  planted case let the stage pass through it (`runs/tile_eco_branches.rst`).
- The top's Liberty models of release 1.0 took each tile's tree from the
  tile's model, which counts from an ideal edge at the tile pin, so their
  latest insertion is 1.9 to 3.5 ps short of the latest flop at every corner
  and edge. The hand-off views of 1.1 time it flat (see Hand-off views).
- The activation skid buffer never stores a beat in any run or in a long
  random bench, so its 256 entry flops and their clock gates do not serve
  the function (DR-17). It is left in place at 1.0, unproved.
- Surviving mutants are listed with the bench's reasons in
  `runs/function.rst`. The top's two uncovered lines are the assertion
  arming counters' arm that no simulation from reset can reach.

## Hand-off views

`make handoff` builds every view from the signed-off databases (the tile's
hold-ECO database and the top's final one) into `build/handoff/`, and
`make signoff` ends with it. The views are those of release 1.1, and one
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
289 s on 4 threads (`runs/handoff_grades.rst`). The chip team's
notes are in `doc/integration.rst`.

## Building and testing

The test command is `make ci` (called by `.ci/run`). It runs the model's
self-test, checks that `tests/cases` is what the model writes, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels, the `LANES` = 3 bench, the four-state reset check,
the tile through global placement with the project's floorplan and
constraint checks, and the sign-off command's early run at both levels. It
ends with a line such as `8 passed, 0 failed`.

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command in full on each with `--record`, then the project's own
checks and `make handoff`. From a clean clone it took 62 minutes on 15
cores (tile-L, top-12). It writes its summary to
`build/signoff_logs/results` and leaves the figures in `runs/signoff.csv`,
to be committed. `make release` then runs the sign-off command with
`--release` at both levels on the same build (summary in
`build/signoff_logs/release`).

Main targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, sign-off in full, every own check, the hand-off views |
| `make release` | the sign-off command's release bars at both levels, after `make signoff` |
| `make handoff`, `make handoff-check` | the hand-off views of both levels with their manifest; reading them back |
| `make bench`, `make bench-lanes3` | the testbench at `LANES` = 4 or 3 in Verilator |
| `make cases` | the model's self-test, then `tests/cases` again |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make scan-shift` | a shift through every scan chain of the tile and top netlists |
| `make flat-timing`, `make check-clock` | flat timing over both levels, and insertion delay and skew from the top pin |
| `make dpa_tile-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish` | the tile by stage, each from the database the stage before it saved |
| `make dpa_tile-eco` | the hold ECO on the routed tile, as the flow variant `eco` |
| `make eco-stage-test` | the hold ECO on three planted hold misses (about 21 minutes) |
| `make dpa_tile-views`, `make dpa_tile-signoff` | the tile's LEF and Liberty views at SS, TT and FF; its sign-off |
| `make mirid_dpa-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-finish`, `-signoff` | the top by stage, and its sign-off |
| `make mirid_dpa-check`, `make mirid_dpa-bumps` | the top's channels and SLVT share; the bump list against the floorplan |
| `make ci-flow`, `make ci-top-early` | the flow's part of CI |

Build products go to `build/`, which may be a link to a larger disk.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, GNU make,
`flock`, Python 3 (standard library only) and, for `make handoff`, a Python
with the `klayout` module in `$PYTHON_EXE`.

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and pictures |
