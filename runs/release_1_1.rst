Release 1.1 sign-off (tile-N, top-15)
=====================================

``make signoff`` ran on a clean clone of commit 4097f82, with the lock copied
beside it, on 15 cores. It built each level once, to the 1.12 GHz grade
(``GRADE=1120``), ran the sign-off command in full on each level at both
grades with ``--record``, then the project's own checks, flat timing at each
grade, and the hand-off views of both grades. It took 69 minutes:

.. code-block:: text

   PASS tile-layout        1352 s
   PASS tile-signoff-1120    612 s
   PASS tile-signoff-1060    623 s
   PASS top-layout          958 s
   PASS top-signoff-1120    839 s
   PASS top-signoff-1060   1084 s
   PASS top-floorplan         0 s
   PASS bumps                 1 s
   PASS scan-shift          167 s
   PASS reset-x               1 s
   PASS flat-timing-1120    106 s
   PASS flat-timing-1060    104 s
   PASS check-clock          64 s
   PASS handoff             286 s
   signoff: 14 passed, 0 failed; runs/signoff.csv holds the figures of this run

   SIGNOFF PASS dpa_tile_1120: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpa_tile_1060: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mirid_dpa_1120: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mirid_dpa_1060: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against release 1.0 (tile-L and top-12, built to 943 ps), the egress ends in a
register slice (DR-18), the tile is mapped and repaired at 893 ps, and its
hold ECO repairs slew and capacitance on its extraction and checks setup in
its delay step. The tile's ECO reported the same figures as the development
build tile-M. The 1060 rows are the same layout timed at 943 ps, so every
figure that does not follow the period is equal at both grades.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - tile-L / top-12 (943 ps)
     - 1.1 at 893 ps
     - 1.1 at 943 ps
   * - tile setup at SS
     - +78.5 ps
     - +61.5 ps (``u_recon`` lane select into a lane's operand register)
     - +111.5 ps
   * - top setup at SS
     - +44.6 ps (``m_axis_res_tready`` to an egress clock gate)
     - +37.2 ps (``rst_n`` into its reset register); ``m_axis_res_tready``
       +46.8 ps
     - +87.2 ps
   * - flat over both levels, setup at SS
     - +44.6 ps
     - +37.2 ps (``make flat-timing``)
     - +87.2 ps
   * - tile / top hold at FF
     - +5.74 / +7.17 ps
     - +5.84 / +5.88 ps (top: activation skid buffer into an SRAM write-data
       pin, and ``s_axis_wgt_tdata[99]`` into its capture register)
     - the same
   * - flat hold at FF
     - +5.7 ps
     - +5.8 ps
     - the same
   * - ``scan_en`` in shift, flat, setup at SS / hold at FF
     - +6,998.7 / +8.3 ps, 41,642 pins
     - +7,041.7 / +20.4 ps, all 41,648 SE and test-enable pins
     - the same
   * - timed endpoints, tile / top
     - 25,017 / 11,074
     - 25,017 / 11,104
     - the same
   * - insertion to any flop, in a tile
     - 373.8 ps, 185.7 ps
     - 375.7 ps, 185.4 ps (``make check-clock``)
     - the same
   * - skew over the array, in a tile
     - 35.5 ps, 26.9 ps
     - 33.0 ps, 26.1 ps (``make check-clock``)
     - the same
   * - tile clock pins
     - within 0.8 ps, 188.3 ps at most
     - within 0.3 ps, 190.3 ps at most
     - the same
   * - clock-pin slew at TT, tile / top
     - 36.2 / 39.2 ps
     - 29.5 / 44.5 ps
     - the same
   * - static IR drop, tile / top (VSS; VDD)
     - 0.47% / 1.44%; 1.03%
     - 0.52% / 1.48%; 1.06%
     - 0.49% / 1.44%; 1.03%
   * - power at TT on the workload, tile / whole
     - 3.81 / 67.9 mW
     - 4.01 / 70.4 mW
     - 3.80 / 67.8 mW
   * - SLVT share, tile / top
     - 16.0% / 0.0%
     - 16.2% / 0.0%
     - the same
   * - tile utilization
     - 60.2%
     - 60.2%
     - the same
   * - cells at synthesis, tile / top
     - 20,245 / 6,079
     - 20,245 / 5,904
     - the same
   * - die area, tile / top (goals 5,840 / 70,500 um2)
     - 5,838.5 / 70,482 um2
     - 5,838.5 / 70,482 um2
     - the same
   * - wire length, tile / top
     - 97,807 / 163,130 um
     - 98,506 / 162,605 um
     - the same
   * - mutants caught, tile / top (all; control)
     - 26 of 30 / 29 of 30; 17 of 20 / 20 of 20
     - 26 of 30 / 29 of 30; 17 of 20 / 20 of 20
     - the same
   * - coverage, top (lines; branches)
     - 470 of 474; 214 of 216
     - 477 of 481; 209 of 211
     - the same
   * - DRC beyond stock blocks, LVS
     - clean
     - clean
     - clean

``make release`` then ran the sign-off command with ``--release`` at both
levels and both grades on the same build, with the ``runs/signoff.csv`` that
the run had just recorded. The release bars allow nothing open, and the
record check compares every main figure with that file. All four passed in
27 minutes, two threads for each tile run and five for each top run:

.. code-block:: text

   PASS tile-release-1120   1508 s
   PASS tile-release-1060   1575 s
   PASS top-release-1060   1609 s
   PASS top-release-1120   1626 s
   release: 4 passed, 0 failed

   SIGNOFF PASS dpa_tile_1120: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpa_tile_1060: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mirid_dpa_1120: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mirid_dpa_1060: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote the 50 views of both levels and both grades with
their manifest, and ``make handoff-check`` read each one back (36 checks)
and passed. The manifest of this run names commit 4097f82 with a local
change, which is ``runs/signoff.csv`` as the run had just recorded it.

The kit's deck also ran on one more draw of windows at each level
(``signoff run --only drc --seed N``): seed 4 for the tile (36 windows)
and seed 2 for the top (143 windows). Both passed with no marker beyond a
stock block's. ``make flat-timing`` takes the newest sign-off extraction
of the layout it times. Both grades' runs extract the same layout, and the
1120 flat run read the 1060 run's files.

The top's worst setup path at 893 ps is ``rst_n``, which lands in a reset
register beside its pin with 600 ps outside. ``m_axis_res_tready`` now ends
in the egress credit count at +46.8 ps, against -5.4 ps for the 1.0 layout at
the same period. The top's worst hold is 1.3 ps lower than top-12's. Both
ends named above lie in the strip, and the SRAM's timing view is typical
only, so that figure is an estimate. The egress's four uncovered lines and
two branches at the top are the assertion arming counters of the activation
ingress and the result egress, as at 1.0.

The first tile build at 893 ps (tile-M) failed the sign-off command's
``electrical`` check: one buffered net of 97 loads in lane 2 reached 363 ps
of slew against 320 at 42 pins after detailed routing, where every earlier
stage had read none. The hold ECO now runs ``repair_design`` on the
extracted parasitics first, which added one buffer, and its closing check
stops on any slew or capacitance violation. A copy of the ECO without the
repair, run on the same routed base, stopped at that check:

.. code-block:: text

   [INFO FLW-0970] after the ECO: 43 slew and 0 capacitance violations.
   [ERROR FLW-0968] The ECO missed its aim: ... 43 slew and 0 capacitance violations.

The first full development build (tile-M, top-14) also failed the four-state
reset check, since ``m_axis_res_tlast`` came from egress entries without a
reset. The entries' last flags are now reset (commit 4097f82), and the clean
run above is of that commit.

Confirming run on the release commit
------------------------------------

The release commit a95be2a adds to 4097f82 only documents, run records,
pictures, ``runs/signoff.csv`` as recorded above and the recipe of
``make grade-study``. ``make signoff`` ran again on a clean clone of it:

.. code-block:: text

   PASS tile-layout        1475 s
   PASS tile-signoff-1060    603 s
   PASS tile-signoff-1120    618 s
   PASS top-layout          965 s
   PASS top-signoff-1120    859 s
   PASS top-signoff-1060   1091 s
   PASS top-floorplan         0 s
   PASS bumps                 1 s
   PASS scan-shift          165 s
   PASS reset-x               1 s
   PASS flat-timing-1120    110 s
   PASS flat-timing-1060    121 s
   PASS check-clock          69 s
   PASS handoff             299 s
   signoff: 14 passed, 0 failed; runs/signoff.csv holds the figures of this run

The same four SIGNOFF PASS lines came out. The tile's final database is byte
for byte the one above, ``runs/signoff.csv`` came out unchanged, and the
hand-off manifest names commit a95be2a with no local change. ``make release``
then passed on this second build as well, in 22 minutes:

.. code-block:: text

   PASS tile-release-1060   1237 s
   PASS tile-release-1120   1245 s
   PASS top-release-1120   1293 s
   PASS top-release-1060   1294 s
   release: 4 passed, 0 failed

with the same four release lines as above (28 and 30 passed).
