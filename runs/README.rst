Runs
====

Every run that decided something is in the table, failed ones too. Timing
is at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty. Placement
runs (tile-A to tile-C, top-1 to top-4) are timed before the clock tree with
ideal clocks and ``func.sdc`` as the sign-off command reads it; their hold,
at FF, only shows paths that the tree will not fix, and their overflow is
the global router's. tile-D to tile-F give the sign-off command's own
figures with extracted parasitics and propagated clocks; their DRC count is
of rules that stock blocks do not break. top-5 and top-6 give the project's
own flat timing over both levels (``make flat-timing``) with each level's
extraction. tile-G, tile-H and top-7 to top-11 give the sign-off
command's figures from its full runs. tile-H and top-9 to top-11 come from
``make signoff`` on a clean clone. Records of the runs are beside this file.
tile-I3 is timed like tile-A to tile-C. tile-J and tile-K give the flow's
own figures on its extraction (setup at SS, hold at FF) as the hold ECO
stage reports them. tile-L and top-12 come from ``make signoff`` on a clean
clone of the release 1.0 commit, which gave the same figures as the same run
on 75bc5dc. Every run up to there is at 943 ps. From tile-M and top-13 on,
runs are built to 893 ps, the 1.12 GHz grade, and their WNS is at 893 ps;
the same layouts timed at 943 ps have 50 ps more. top-13 is timed on its
clock-tree stage with placement estimates and propagated clocks, like the
grade study (``grade_1120_study.rst``). tile-M and top-14 give the sign-off
command's figures from the development build, and tile-N and top-15 those
of ``make signoff`` on a clean clone of commit 4097f82, whose figures at
both grades ``signoff.csv`` holds as that command's ``--record`` wrote them.
From tile-O and top-16 on, both levels carry spare cells. tile-R and top-18
come from ``make signoff`` on a clean clone of 96c1daf, the release 1.2
candidate, which was not released. tile-S and top-19 come from ``make
signoff`` on a clean clone of 1755505, release 1.2, whose figures at both
grades ``signoff.csv`` held until 1.3; tile-S's database is byte-identical
to tile-R's. From tile-T and top-20 on, the tile has the lane data clock
gates and the top is built without the activation skid's entries. tile-T
gives the flow's own figures of a development build. tile-U comes from ``make
signoff`` on a clean clone of e589658, whose tile failed its utilization
check. top-20 and top-21 are development tops built with tile-U's views and
judged by the sign-off command with ``--only timing``. tile-V and top-22 come
from ``make signoff`` on a clean clone of 61e4213, release 1.3, whose figures
at both grades ``signoff.csv`` now holds. tile-W and top-23 come from ``make
signoff`` on a clean clone of 4175d77, which rebuilt release 1.3 from the
same flow inputs; the sign-off command recorded a ``signoff.csv``
byte-identical to tile-V's and top-22's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - tile-A
     - ``dpa_tile``
     - placement
     - +66.9
     - 0
     - -8.4
     - not run
     - not run
     - 3,274
     - 21,310
   * - tile-B
     - ``dpa_tile``
     - placement
     - +33.1
     - 0
     - -0.06
     - 0
     - not run
     - 3,280
     - 21,191
   * - tile-C
     - ``dpa_tile``
     - placement
     - +133.7
     - 0
     - -0.33
     - 0
     - not run
     - 3,278
     - 21,186
   * - tile-D
     - ``dpa_tile``
     - sign-off (routed)
     - +91.6
     - 0
     - -2.5
     - 0
     - 0
     - 3,332
     - 20,650
   * - tile-E
     - ``dpa_tile``
     - sign-off (routed)
     - +87.4
     - 0
     - -3.3
     - 0
     - 0
     - 3,354
     - 20,732
   * - tile-F
     - ``dpa_tile``
     - sign-off (routed)
     - +85.0
     - 0
     - +0.58
     - 0
     - 0
     - 3,347
     - not recorded
   * - tile-G
     - ``dpa_tile``
     - sign-off (hold ECO)
     - +84.4
     - 0
     - +5.54
     - 0
     - 0
     - 3,366
     - 20,878
   * - tile-H
     - ``dpa_tile``
     - sign-off (hold ECO, clean clone)
     - +73.3
     - 0
     - +5.58
     - 0
     - 0
     - 3,359
     - 20,788
   * - tile-I3
     - ``dpa_tile``
     - placement, S3 cells in their slices
     - +104.5
     - 0
     - not run
     - 0
     - not run
     - 3,227
     - 21,148
   * - tile-J
     - ``dpa_tile``
     - routed base of tile-I3, flow's figures; hold ECO stopped
     - +32.1
     - 0
     - +0.02
     - 0
     - not run
     - 3,349
     - 20,642
   * - tile-K
     - ``dpa_tile``
     - tile-I3 with setup repaired to 50 ps, after the hold ECO, flow's figures
     - +78.5
     - 0
     - +5.74
     - 0
     - not run
     - 3,366
     - 20,885
   * - tile-L
     - ``dpa_tile``
     - sign-off (S3 in slices, hold ECO, clean clone, release 1.0)
     - +78.5
     - 0
     - +5.74
     - 0
     - 0
     - 3,366
     - 20,885
   * - tile-M
     - ``dpa_tile``
     - sign-off at 893 ps (development build; first ECO without slew repair, 42 slew misses)
     - +61.5
     - 0
     - +5.84
     - 0
     - 0
     - 3,365
     - 20,837
   * - tile-N
     - ``dpa_tile``
     - sign-off at 893 ps (clean clone, release 1.1)
     - +61.5
     - 0
     - +5.84
     - 0
     - 0
     - 3,365
     - 20,837
   * - tile-O
     - ``dpa_tile``
     - spares, routed base at 893 ps (flow report; stopped before the hold ECO)
     - +52.3
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - not recorded
   * - tile-P
     - ``dpa_tile``
     - repair aim 65 ps; hold ECO (flow), floorplan check failed on open spare clock pins
     - +60.5
     - 0
     - +5.49
     - 0
     - 0
     - not recorded
     - not recorded
   * - tile-Q
     - ``dpa_tile``
     - sign-off at 893 ps (development build with spares)
     - +67.8
     - 0
     - +5.59
     - 0
     - 0
     - 3,408
     - 21,207
   * - tile-R
     - ``dpa_tile``
     - sign-off at 893 ps (clean clone of 96c1daf, release 1.2 candidate)
     - +67.8
     - 0
     - +5.59
     - 0
     - 0
     - 3,408
     - 21,207
   * - tile-S
     - ``dpa_tile``
     - sign-off at 893 ps (clean clone of 1755505, release 1.2)
     - +67.8
     - 0
     - +5.59
     - 0
     - 0
     - 3,408
     - 21,207
   * - tile-T
     - ``dpa_tile``
     - hold ECO, flow report at 893 ps (development, two lane data gates, BUFx8 leaves)
     - +68.4
     - 0
     - +5.8
     - 0
     - 0
     - not recorded
     - not recorded
   * - tile-U
     - ``dpa_tile``
     - sign-off at 893 ps (clean clone of e589658; utilization 61.12% fails the own check)
     - +64.7
     - 0
     - +3.08
     - 0
     - 0
     - 3,420
     - 21,421
   * - tile-V
     - ``dpa_tile``
     - sign-off at 893 ps (clean clone of 61e4213, release 1.3)
     - +68.9
     - 0
     - +3.61
     - 0
     - 0
     - 3,401
     - 21,422
   * - tile-W
     - ``dpa_tile``
     - sign-off at 893 ps (clean clone of 4175d77, release 1.3 rebuilt; the same record as tile-V)
     - +68.9
     - 0
     - +3.61
     - 0
     - 0
     - 3,401
     - 21,422
   * - top-1
     - ``mirid_dpa``
     - placement
     - +159.0
     - 0
     - -4.8
     - 0
     - not run
     - not recorded
     - not recorded
   * - top-2
     - ``mirid_dpa``
     - placement
     - +153.1
     - 0
     - -6.2
     - not run
     - not run
     - 1,050
     - 6,655
   * - top-3
     - ``mirid_dpa``
     - placement
     - +107.8
     - 0
     - -1.1
     - 0
     - not run
     - 1,047
     - 6,634
   * - top-4
     - ``mirid_dpa``
     - placement
     - +88.8
     - 0
     - -1.0
     - 0
     - not run
     - 1,049
     - 6,647
   * - top-5
     - both, flat
     - routed
     - +12.3
     - 0
     - +0.1
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - top-6
     - both, flat
     - routed
     - +58.0
     - 0
     - -5.9
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - top-7
     - ``mirid_dpa``
     - sign-off (routed)
     - +13.4
     - 0
     - +7.8
     - 0
     - 0
     - 1,279
     - 9,312
   * - top-8
     - ``mirid_dpa``
     - sign-off (routed)
     - +11.2
     - 0
     - +6.3
     - 0
     - 0
     - 1,280
     - 9,301
   * - top-9
     - ``mirid_dpa``
     - sign-off (clean clone)
     - +21.5
     - 0
     - +5.1
     - 0
     - 0
     - 1,251
     - 8,955
   * - top-10
     - ``mirid_dpa``
     - sign-off (clean clone)
     - +32.5
     - 0
     - +4.1
     - 0
     - 2
     - 1,275
     - 9,257
   * - top-11
     - ``mirid_dpa``
     - sign-off (clean clone)
     - +32.0
     - 0
     - +3.8
     - 0
     - 0
     - 1,277
     - 9,277
   * - top-12
     - ``mirid_dpa``
     - sign-off (clean clone, release 1.0)
     - +44.6
     - 0
     - +7.17
     - 0
     - 0
     - 1,279
     - 9,273
   * - top-13
     - ``mirid_dpa``
     - clock tree at 893 ps (egress register slice, 1.0 tile views)
     - +41.5
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - top-14
     - ``mirid_dpa``
     - sign-off at 893 ps (development build; reset check failed on ``tlast``)
     - +48.3
     - 0
     - +7.07
     - 0
     - 0
     - 1,271
     - 9,125
   * - top-15
     - ``mirid_dpa``
     - sign-off at 893 ps (clean clone, release 1.1)
     - +37.2
     - 0
     - +5.88
     - 0
     - 0
     - 1,261
     - 9,026
   * - top-16
     - ``mirid_dpa``
     - spares, stopped in the clock stage (DPL-0033)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - top-17
     - ``mirid_dpa``
     - spares and DR-17 ECO variants (development, tile-P views)
     - +37.5 (flow)
     - 0
     - +3.4 (flow)
     - 0
     - 0
     - not recorded
     - not recorded
   * - top-18
     - ``mirid_dpa``
     - sign-off at 893 ps after the DR-17 ECO (clean clone of 96c1daf)
     - +46.8
     - 0
     - +7.22
     - 0
     - 0
     - 1,316
     - 9,523
   * - top-19
     - ``mirid_dpa``
     - sign-off at 893 ps after the DR-17 ECO (clean clone of 1755505, release 1.2)
     - +43.2
     - 0
     - +7.17
     - 0
     - 0
     - 1,318
     - 9,536
   * - top-20
     - ``mirid_dpa``
     - sign-off timing at 893 ps (development, tile-U views)
     - +33.5
     - 0
     - +0.42
     - 0
     - not run
     - not recorded
     - not recorded
   * - top-21
     - ``mirid_dpa``
     - sign-off timing at 893 ps (top-20 from global route with the hold repair into the SRAMs)
     - +35.6
     - 0
     - +7.49
     - 0
     - not run
     - not recorded
     - not recorded
   * - top-22
     - ``mirid_dpa``
     - sign-off at 893 ps (clean clone of 61e4213, release 1.3)
     - +19.4
     - 0
     - +7.47
     - 0
     - 0
     - 1,216
     - 9,262
   * - top-23
     - ``mirid_dpa``
     - sign-off at 893 ps (clean clone of 4175d77, release 1.3 rebuilt; the same record as top-22)
     - +19.4
     - 0
     - +7.47
     - 0
     - 0
     - 1,216
     - 9,262

Tile cells include 1,674 taps at placement; sign-off runs count placed
cells without taps and fill. Top cells are standard cells without the
5,106 taps and end caps, next to eight tiles and five SRAMs. tile-A and
tile-B give the flow's own slack (``scan_en`` free); tile-C gives both, see
its record.

Records:

- ``trial_tile_placement.rst``: tile-A to tile-C, the first synthesis, the outline and the bit slices
- ``trial_top_placement.rst``: top-1 to top-4, the die, the SLVT share and the scan budgets
- ``function.rst``: testbench, mutants and the four-state reset check
- ``first_tile_signoff.rst``: tile-D to tile-F, the first routed tile under
  the full sign-off run
- ``first_top_pass.rst``: top-5 and top-6, the top's clock tree and routing,
  flat timing and the clock over both levels
- ``tile_hold_eco.rst``: tile-G, the hold ECO on the routed tile
- ``first_signoff.rst``: top-7 and top-8, the top's first full sign-off runs,
  the grid and bump fix for IR drop
- ``signoff_rebuild.rst``: tile-H and top-9 to top-11, ``make signoff`` from
  a clean clone
- ``tile_bit_slices.rst``: tile-I1 to tile-K, the S3 logic placed in the bit
  slices
- ``release.rst``: tile-L and top-12, the clean build and release runs of
  release 1.0
- ``tile_eco_branches.rst``: the hold ECO's delay-buffer step and closing
  check on planted hold misses (``make eco-stage-test``)
- ``grade_1120_study.rst``: the release 1.0 layouts timed at 893 ps, the
  paths sorted by class, top-13 and the fixes
- ``release_1_1.rst``: tile-M to tile-N and top-14 to top-15, the clean
  build of release 1.1 at both grades
- ``handoff_grades.rst``: the hand-off views at both speed grades on the
  1.0 layout, their planted defects, and the top's clock insertion, now
  timed flat
- ``spare_cells.rst``: tile-O to tile-Q and top-16 to top-17, the spare
  clusters in both levels
- ``release_1_2.rst``: tile-S and top-19, the clean build of release 1.2
- ``release_1_2_candidate.rst``: tile-R and top-18, the clean build of the
  release 1.2 candidate, whose top missed the spare clusters' reach
- ``metal_eco_drill.rst``: the metal-only ECO stage on the spare-cell
  tile (a drill, not a run of the table), with a wrong-size and a
  wrongly wired ECO that sign-off refuses
- ``dr17_top_eco.rst``: the DR-17 metal-only ECO on the spare-cell top's
  development build, beside its base at both grades
- ``power_study.rst``: the power study of release 1.2 (tile-S, top-19), the
  fixes, the attempts tile-T to tile-V, and release 1.3's figures
- ``top_clock_hold_study.rst``: the top's hold cells and clock tree of
  release 1.2 by cause, and why the strip's clock came late
- ``release_1_3.rst``: tile-V and top-22, the clean build of release 1.3,
  with tile-U and top-20 to top-21 before it
- ``release_1_3_rebuild.rst``: tile-W and top-23, release 1.3 rebuilt, with
  its scan chains and ``scan_en`` timing
- ``flow_check_shift.rst``: CI's flow check with the same checks in both
  modes and at both levels, on a bad ``shift.sdc`` and on a bad top
  placement (checks, not runs of the table)
