Release 1.2 candidate build (tile-R, top-18)
============================================

``make signoff`` ran on a clean clone of commit 96c1daf, with the lock copied
beside it, on 15 cores. It built the tile with its 20 spare clusters, the
top's base layers with release 1.1's activation skid and 21 spare clusters,
and the DR-17 ECO on them, then signed off both levels at both grades with
``--record``. Release 1.2 is not declared on it: the top's own floorplan
check failed on the spare clusters' reach, and two steps failed for reasons
outside the design, as set out below. Its summary:

.. code-block:: text

   PASS tile-layout        1561 s
   FAIL tile-signoff-1060      1 s
   FAIL tile-signoff-1120      1 s
   PASS top-layout         1846 s
   PASS top-signoff-1120   1025 s
   PASS top-signoff-1060   1290 s
   FAIL top-floorplan         1 s
   PASS bumps                 1 s
   PASS scan-shift          218 s
   PASS reset-x               1 s
   FAIL flat-timing-1120    140 s
   FAIL flat-timing-1060    139 s
   FAIL check-clock          79 s
   PASS handoff             385 s
   signoff: 8 passed, 6 failed; runs/signoff.csv holds the figures of this run

What failed
-----------

The two tile sign-off steps stopped at once with ``SIGNOFF ERROR ... holds
files that signoff did not write``. An earlier ``make signoff`` in the same
folder, which we had stopped to take a fix, left a shell running, and its
tile sign-off steps wrote tracebacks into the new clone's
``build/dpa_tile/signoff_GRADE``. We removed the two folders and ran the
step's own command by hand in the clone (``signoff run signoff/dpa_tile.toml
-D grade=GRADE -j 4 --record --out build/dpa_tile/signoff_GRADE``)::

  SIGNOFF PASS dpa_tile_1120: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dpa_tile_1060: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's floorplan check failed on the spares' reach::

  spares: 21 clusters (21 full), 36.4 um2, 2.49% of the standard-cell area
  spares: every logic cell within 32.43 um of a full cluster (wire5016 farthest), limit 30.0 um
  FAIL wire5016 is 32.43 um from the nearest full spare cluster, over 30.0 um

``wire5016`` is a ``BUFx6f`` at (53.1, 408.2) um on the north edge, which the
repair after global routing put on a long net there. The top places its
clusters in the clock stage, and such buffers come later, so the 5 um margin
of the sweep (25 um against the 30 um limit) did not hold for them. The
development build top-17 had every cell within 25.33 um. A fix must cover
the rows of the north edge, where repair can put such buffers, or place
the clusters with a wider margin there, and then the top must be built
again. This is open.

``make flat-timing`` at this commit fails on the parasitics of the spare tie
cells, whose nets have no load and so no wire (``FAIL parasitics: 184
drivers or loads without parasitics whole:spare_c00_tiehi/H``). Commit
64167ef lets a driver that drives nothing go without parasitics, as the
hand-off checks already did. ``make check-clock`` loads the flat design
with the same script and failed the same way. With that script put into the same clone (nothing else
changed), both flat-timing steps and ``make check-clock`` passed:

.. code-block:: text

   PASS setup func SS: WNS 46.6 ps, TNS 0.0 ps
   PASS hold func FF: WNS 5.6 ps, TNS 0.0 ps
   PASS scan enable from its port: setup 7043.8 ps, hold 59.2 ps      (shift, SS)
   PASS hold shift FF: WNS 5.6 ps, TNS 0.0 ps
   PASS insertion inside a tile: 188.7 ps at u_tile_w0/g_lane[1].u_lane/s1_product[0]$_DFF_P_/CLK (limit 350 ps)
   PASS skew inside a tile: 29.2 ps in u_tile_w0 (limit 80 ps)
   PASS insertion from the top pin: 400.7 ps at u_wgt_skid/pin_data[66]$_DFF_P_/CLK (limit 595 ps)
   PASS skew over the array: 51.3 ps, 349.5 to 400.7 ps (limit 100 ps)

At 1.1 the array's skew was 33.0 ps and the insertion 375.7 ps.

Tile
----

The tile's database is byte-identical to the development build tile-Q
(``spare_cells.rst``), and so are its figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - tile-N (1.1) at 893 ps
     - tile-R at 893 ps
     - tile-R at 943 ps
   * - setup at SS
     - +61.5 ps
     - +67.8 ps (``u_recon`` lane select into a lane's operand register)
     - +117.8 ps
   * - hold at FF
     - +5.84 ps
     - +5.59 ps
     - the same
   * - utilization (own check)
     - 60.2%
     - 60.9% (spares 1.00% of the cell area)
     - the same
   * - spare reach (own check, limit 15 um)
     - no spares
     - 12.93 um
     - the same
   * - cell area, placed cells
     - 3,365 um2, 20,837
     - 3,408 um2, 21,207
     - the same
   * - IR drop (VSS)
     - 0.52%
     - 0.52%
     - 0.49%
   * - power at TT, workload
     - 4.01 mW
     - 4.02 mW
     - 3.81 mW
   * - SLVT share
     - 16.2%
     - 15.9%
     - the same

Top and DR-17
-------------

The ECO stage reported, on the top's own extraction::

  [INFO FLW-0975] after the ECO, slow corner: setup 50.10 ps, hold 27.45 ps
  [INFO FLW-0975] after the ECO, fast corner: setup 151.84 ps, hold 7.22 ps
  [INFO FLW-0976] 271 pins reconnected, 271 cells touched, 8 of them spares, 271 nets rerouted.

The base's final report gave the same worst setup (+50.10 ps), so the ECO
cost no setup. Sign-off's ``frozen`` check, against the base's
``6_final.odb`` with ``base_layers``, ``placement``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` kept and no exception, counted 0
cells added, removed, resized and moved and 272 nets rerouted, and passed.
``equiv`` proved the ECO's netlist against the RTL without entries, and
``rtl`` against the design's Verilog.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - top-15 (1.1) at 893 ps
     - top-18 at 893 ps
     - top-18 at 943 ps
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (``frozen`` added)
     - SIGNOFF PASS, 30 passed
   * - setup at SS
     - +37.2 ps
     - +46.8 ps
     - +96.8 ps
   * - hold at FF
     - +5.88 ps
     - +7.22 ps
     - the same
   * - array skew (``clock_report.tcl``)
     - 39.8 ps at the clock stage of 1.1's build
     - 66.2 ps (strip 377.4 to 407.1 ps)
     - the same
   * - IR drop (VSS)
     - 1.48%
     - 1.48%
     - 1.44%
   * - power at TT, whole
     - 70.4 mW
     - 70.7 mW
     - 68.0 mW
   * - cells at synthesis
     - 5,904
     - 5,061 (the RTL without entries, ``files.synth``)
     - the same
   * - spare clusters, share, reach (own check, limit 30 um)
     - none
     - 21, 2.49%, 32.43 um (fails)
     - the same

The strip's clock is later than at 1.1 again: the tree stage put its sinks
at 391.6 ps against a target of 371.4 ps (``FLW-0975``), with no delay
buffer to add, and we have not found the cause (``spare_cells.rst``). Skew
and insertion stay inside the specification's 100 ps and 595 ps.

Release bars
------------

The release bars ran on the same build, with the ``runs/signoff.csv`` that
its ``--record`` runs had just written, by the sign-off command's own lines
as ``make release`` gives them (``scripts/signoff.sh release`` refused to
start while the build's lock was held, so the four commands ran by hand, two
threads for each tile run and four for each top run, in 35 minutes)::

  SIGNOFF PASS dpa_tile_1120: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpa_tile_1060: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mirid_dpa_1120: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mirid_dpa_1060: 31 passed; not applicable: antenna, rebuilt, faults

They do not make the candidate a release, because the top's floorplan check
fails (above) and the run was not one clean pass.

Not run
-------

The bad ECOs (``make metal-eco-drill-resized``, ``make
metal-eco-drill-miswired``) ran on the development tile tile-P, not on
tile-R (``metal_eco_drill.rst``). CI passed 12 of 12 on 64167ef; the commits
after it change documents and records only.
