Release 1.2 build (tile-S, top-19)
==================================

``make signoff`` ran on a clean clone of commit 1755505, with the lock copied
beside it, on 15 cores, in 94 minutes. It built the tile with its 20 spare
clusters, the top's base layers with release 1.1's activation skid and 22
spare clusters, and the DR-17 metal-only ECO on them. It then signed off
both levels at both grades with ``--record`` and ran every own check and the
hand-off. ``make release`` then ran on the same build. Its summary:

.. code-block:: text

   PASS tile-layout        1727 s
   PASS tile-signoff-1120    631 s
   PASS tile-signoff-1060    638 s
   PASS top-layout         1697 s
   PASS top-signoff-1120   1028 s
   PASS top-signoff-1060   1292 s
   PASS top-floorplan         2 s
   PASS bumps                 0 s
   PASS scan-shift          190 s
   PASS reset-x               0 s
   PASS flat-timing-1120    122 s
   PASS flat-timing-1060    120 s
   PASS check-clock          76 s
   PASS handoff             348 s
   signoff: 14 passed, 0 failed; runs/signoff.csv holds the figures of this run

The sign-off command's own lines:

.. code-block:: text

   SIGNOFF PASS dpa_tile_1120: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpa_tile_1060: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mirid_dpa_1120: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mirid_dpa_1060: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff.csv`` in this commit is the file that those ``--record`` runs
wrote. The commit that declares the release differs from 1755505 only in
documents, run records, the top's routed picture and ``signoff.csv``, none
of which the flow reads.

What changed from the candidate
-------------------------------

The candidate (tile-R, top-18, ``release_1_2_candidate.rst``) failed the
top's floorplan check: repair buffer ``wire5016``, which the repair at global
route put on a tile's scan-out net in the north margin, lay 32.43 um from
the nearest cluster. The clock stage places the clusters over the logic
that stands once the tree is built, and the routes of some nets between the
tiles and the pin channels run around the tiles through the die's margins,
where no logic stood then. The global-route stage now runs the cluster
sweep once more after its repair (``flow/mirid_dpa/global_route.tcl``). Logic
within 25 um of a placed cluster counts as covered, and a new cluster goes
into a free row span wherever a cell lies beyond. No later stage adds cells
at the top. In this build that added one cluster, right beside the buffer::

  [INFO FLW-0966] Placed 21 spare clusters over the top's logic.
  [INFO FLW-0968] Added spare cluster spare_c21 at (53.0, 408.9) um in 1 row(s).
  [INFO FLW-0967] 21 spare clusters before the repair's cells were covered, 22 after; farthest cell hold4316 at 24.90 um.

and the top's floorplan check::

  spares: 22 clusters (22 full), 38.2 um2, 2.60% of the standard-cell area
  spares: every logic cell within 24.90 um of a full cluster (hold4316 farthest), limit 30.0 um
  check_top_floorplan: PASS

The tile's flow is unchanged, and its hold-ECO database is byte-identical
to tile-R's (sha256 03fad92230eda244). tile-S therefore has tile-R's
figures, and the drill and both bad ECOs of ``metal_eco_drill.rst``, which
ran on tile-R, hold for it.

Top and DR-17
-------------

The ECO stage reported, on the top's own extraction::

  [INFO FLW-0975] after the ECO, slow corner: setup 48.09 ps, hold 29.51 ps
  [INFO FLW-0975] after the ECO, fast corner: setup 151.96 ps, hold 8.04 ps
  [INFO FLW-0976] 271 pins reconnected, 271 cells touched, 8 of them spares, 271 nets rerouted.
  [INFO FLW-0979] Metal-only ECO stage took 434 s.

Sign-off's ``frozen`` check, against the base's ``6_final.odb`` with
``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline`` kept and no exception, counted 0 cells added, removed, resized
and moved and 275 nets rerouted, and passed. ``equiv`` proved the ECO's
netlist against the RTL without entries.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - top-15 (1.1) at 893 ps
     - top-18 (candidate) at 893 ps
     - top-19 at 893 ps
     - top-19 at 943 ps
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup at SS
     - +37.2 ps
     - +46.8 ps
     - +43.2 ps
     - +93.2 ps
   * - hold at FF
     - +5.88 ps
     - +7.22 ps
     - +7.17 ps
     - the same
   * - nets rerouted by the ECO (``frozen``)
     - none
     - 272
     - 275
     - the same
   * - flat setup at SS, flat hold at FF (``make flat-timing``)
     - +37.2 ps, +5.8 ps
     - +46.6 ps, +5.6 ps
     - +43.3 ps, +5.6 ps
     - +93.3 ps, +5.6 ps
   * - insertion, array skew (``make check-clock``)
     - 375.7 ps, 33.0 ps
     - 400.7 ps, 51.3 ps
     - 401.0 ps, 51.5 ps
     - the same
   * - IR drop (VSS)
     - 1.48%
     - 1.48%
     - 1.48%
     - 1.44%
   * - power at TT, whole
     - 70.4 mW
     - 70.7 mW
     - 70.7 mW
     - 68.0 mW
   * - placed standard cells, their area
     - not recorded here
     - 9,523, 1,316 um2
     - 9,536, 1,318 um2
     - the same
   * - spare clusters, share, reach (own check, limit 30 um)
     - none
     - 21, 2.49%, 32.43 um (fails)
     - 22, 2.60%, 24.90 um
     - the same

The scan shift passed through all 41,049 flops in 14 chains, and
``scan_en`` was timed flat to all 41,648 SE and test-enable pins (hold
+16.6 ps at FF from its port). The hand-off built and read back the views
of both grades (``handoff-check: PASS``).

The strip's clock is as late as in the candidate. The tree stage put the
strip's sinks at 391.6 ps against a target of 371.4 ps (the tile pins at
206.5 ps plus the tile's 164.9 ps), with no delay buffer to add, and the
routed clock report reads the array from 341.0 to 407.4 ps (66.4 ps). The
strip's own balancing pads every branch to its slowest, the middle band at
393.9 ps, so the strip cannot come earlier than that branch. We have not
found why that branch is slower than at 1.1. Skew and insertion stay inside
the specification's 100 ps and 595 ps.

Release bars
------------

``make release`` ran on the same build, with the ``signoff.csv`` that its
``--record`` runs had just written:

.. code-block:: text

   PASS tile-release-1060   1493 s
   PASS tile-release-1120   1502 s
   PASS top-release-1060   1579 s
   PASS top-release-1120   1597 s
   release: 4 passed, 0 failed

   SIGNOFF PASS dpa_tile_1120: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpa_tile_1060: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mirid_dpa_1120: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mirid_dpa_1060: 31 passed; not applicable: antenna, rebuilt, faults

The four runs went side by side and took 27 minutes.

Release commit
--------------

``make signoff`` then ran again on a clean clone of the release commit
itself (5ee9e16), on the same machine, followed by ``make release``. It
passed 14 of 14 steps in 95 minutes, with CI running beside it for 20 of
them, and gave the same four SIGNOFF PASS lines. The tile's hold-ECO database (sha256 03fad92230eda244) and the top's
final database after the DR-17 ECO (sha256 cde2584d4f087bbb) are
byte-identical to those of the build of 1755505. Its ``--record`` runs left
``signoff.csv`` unchanged. The release bars passed 4 of 4 on that build::

  SIGNOFF PASS dpa_tile_1120: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpa_tile_1060: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mirid_dpa_1120: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mirid_dpa_1060: 31 passed; not applicable: antenna, rebuilt, faults

Not run
-------

The bad ECOs were not run again on tile-S, whose database is tile-R's. The
kit's DRC deck ran on the sign-off command's samples of 10 um windows only,
as at 1.1.
