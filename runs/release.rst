Release 1.0 sign-off (tile-L, top-12)
=====================================

``make signoff`` ran first on a clean clone of commit 75bc5dc, with the lock copied
beside it, on 15 cores. It rebuilt both levels from the sources to GDS, ran
the sign-off command in full on each with ``--record``, then the project's own
checks and the hand-off views. It took 62 minutes:

.. code-block:: text

   PASS tile-layout        1384 s
   PASS tile-signoff        360 s
   PASS top-layout         1007 s
   PASS top-signoff         884 s
   PASS top-floorplan         0 s
   PASS bumps                 1 s
   PASS scan-shift          180 s
   PASS reset-x               0 s
   PASS flat-timing         115 s
   PASS check-clock          74 s
   PASS handoff              84 s
   signoff: 11 passed, 0 failed; runs/signoff.csv holds the figures of this run

   SIGNOFF PASS dpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mirid_dpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against tile-H and top-11 (clean run of 82e76e8), three things changed. The
tile's S3 logic now sits in its bit slices and its setup repair works to a
50 ps margin (``tile_bit_slices.rst``). ``scan_en`` is timed in the shift
mode at both levels and in the tile's timing views. The locked outline goals
are in both configurations. The tile's flow, hold ECO and checks gave tile-K's
figures exactly, and the hold ECO routed without the router error of tile-J.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - tile-H / top-11
     - tile-L / top-12
   * - tile setup at SS
     - +73.3 ps
     - +78.5 ps (``u_recon`` scan select to a clock-gate enable)
   * - tile hold at FF
     - +5.58 ps
     - +5.74 ps
   * - top setup at SS
     - +32.0 ps
     - +44.6 ps (``m_axis_res_tready`` to the egress load enable)
   * - top hold at FF
     - +3.8 ps
     - +7.17 ps (activation skid buffer to an SRAM write-data pin)
   * - flat over both levels, setup at SS / hold at FF
     - +32.0 / +3.8 ps
     - +44.6 / +5.7 ps (``make flat-timing``)
   * - ``scan_en`` in shift, flat, setup at SS / hold at FF
     - not timed
     - +6,998.7 / +8.3 ps, all 41,642 SE and test-enable pins
   * - timed endpoints, tile / top
     - 20,026 / 9,352
     - 25,017 / 11,074
   * - timing exceptions, tile / top
     - 2 / 2
     - 1 / 1
   * - insertion to any flop, in a tile
     - 375.1 ps, 186.4 ps
     - 373.8 ps, 185.7 ps (``make check-clock``)
   * - skew over the array, in a tile
     - 27.2 ps, 25.8 ps
     - 35.5 ps, 26.9 ps (``make check-clock``)
   * - tile clock pins
     - within 1.3 ps, 188.8 ps at most
     - within 0.8 ps, 188.3 ps at most
   * - clock-pin slew at TT, tile / top
     - 41.6 / 47.2 ps
     - 36.2 / 39.2 ps
   * - static IR drop, tile / top
     - 0.58% / 1.44%
     - 0.47% / 1.44% (VSS; VDD 1.03%)
   * - tile utilization
     - 60.1%
     - 60.2%
   * - die area, tile / top (goals 5,840 / 70,500 um2)
     - 5,838.5 / 70,482 um2
     - 5,838.5 / 70,482 um2
   * - wire length, tile / top
     - 88,304 / 163,842 um
     - 97,807 / 163,130 um
   * - power at TT on the workload, tile / whole
     - 3.78 / 67.7 mW
     - 3.81 / 67.9 mW
   * - DRC beyond stock blocks, LVS
     - clean
     - clean

The array skew grew from 27.2 to 35.5 ps because the top's earliest flop (an
activation feeder register at 338.4 ps, where top-11's earliest top sink was
an SRAM at 348.5 ps) lies 35.5 ps before the latest tile flop. The top's layout differs from top-11
because its inputs changed (the tile's views now carry ``scan_en`` arcs and
the new tile's port timing). We did not trace the +12.6 ps on the
``m_axis_res_tready`` path to a single cause. The top's worst hold at FF now
ends at an SRAM pin, whose timing views are typical only, so that figure is
an estimate.

``make release`` then ran the sign-off command with ``--release`` at both
levels on the same build, with the ``runs/signoff.csv`` that the run had just
recorded. The release bars allow nothing open, and the record check compares
every main figure with that file. Both passed in 16 minutes:

.. code-block:: text

   PASS tile-release        690 s
   PASS top-release         977 s
   release: 2 passed, 0 failed

   SIGNOFF PASS dpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mirid_dpa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote the 32 views of both levels and their manifest,
and ``make handoff-check`` read each one back (manifest, LEF, physical
netlists, Liberty, GDS and the twelve timing sessions from the hand-off files
alone) and passed.

After the release run, the kit's deck ran again on other draws of windows
(``signoff run --only drc --seed N``): three more for the tile (seeds 1 to
3, 36 windows each) and one more for the top (seed 1, 143 windows). Each
passed with no marker beyond a stock block's. We did not count how many
distinct windows the draws cover together.

The release commit (23c11dd) adds to 75bc5dc only documents, run records,
``runs/signoff.csv`` as recorded above, the hand-off README's text, the
placement picture script, and the ``tests/eco`` targets with the Makefile
line that includes them. None of these changes what the flow builds. ``make signoff`` and ``make release`` ran again on a clean clone
of it:

.. code-block:: text

   PASS tile-layout        1472 s
   PASS tile-signoff        349 s
   PASS top-layout          995 s
   PASS top-signoff         906 s
   PASS top-floorplan         1 s
   PASS bumps                 0 s
   PASS scan-shift          177 s
   PASS reset-x               1 s
   PASS flat-timing         107 s
   PASS check-clock          68 s
   PASS handoff              92 s
   signoff: 11 passed, 0 failed; runs/signoff.csv holds the figures of this run

.. code-block:: text

   PASS tile-release        651 s
   PASS top-release         906 s
   release: 2 passed, 0 failed

   SIGNOFF PASS dpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mirid_dpa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's final database came out byte for byte as before. The top's
differs in its bytes, but its sign-off figures, ``runs/signoff.csv`` and
every line of the flat timing and clock checks are the same, and the
hand-off manifest names commit 23c11dd with no local change.

Not run or not judged: the kit's DRC deck ran on samples of windows only.
Metal fill is off. The top's IR drop and power count the SRAMs' Liberty
power and the specification's assumed 19 mW together, so they overstate the
SRAMs' share.
