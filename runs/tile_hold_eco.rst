Hold ECO on the routed tile (tile-G)
=====================================

tile-F passed sign-off with +0.58 ps of hold at FF. At FF 104 endpoints were
under 5 ps, and 27 of them were under 3 ps. Every one was a scan hop onto an
SI pin. The flow had repaired hold to 5 ps on global-route estimates, and
extraction took most of that margin back. Flat timing at the top can read a
block's inner hold a few ps worse than the block alone. For that reason we
repair the routed tile once more, on its extracted parasitics.

``make dpa_tile-eco`` runs ``flow/dpa_tile/eco.tcl`` in one OpenROAD session
at 8 threads on ``base/6_final.odb`` and writes the flow variant ``eco``. The
session reads the flow's SDC, so ``scan_en`` is free and shift paths are
repaired too. It reads the flow's ``6_final.spef`` once for each corner with
``read_spef -corner``. On the base database this gave the sign-off command's
figures exactly (setup +85.03 ps at SS, hold +0.58 ps at FF). The two SPEFs
differ only in the divider, since ASAP7 has one set of extraction rules.
The session then runs ``repair_timing -hold -hold_margin 6``, legalizes with
every unchanged cell locked, and destroys the wires of each net of a new or
resized cell. Incremental global routing and detailed routing follow, and
then filler, decap and ``global_connect``. Finally it extracts again and
stops with an error if FF hold is under 5 ps or SS setup under 60 ps. ORFS
then writes ``6_final`` and the GDS of the variant. The views, the tile's
sign-off configuration and the top's merge all read the ``eco`` variant.

We aimed at 6 ps, because the new nets are timed on estimates until they
are routed. The worst endpoint came out 0.46 ps lower once extracted.
Probes on the base database (repair only, no routing) gave these costs:

* 6 ps: 253 endpoints, +0.5% cell area;
* 7 ps: 583 endpoints, +1.2%, about 60.6% utilization against the 61% that
  ``check_floorplan.tcl`` allows.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command, func and shift alike)
     - tile-F
     - tile-G
   * - setup at SS
     - +85.03 ps
     - +84.44 ps
   * - setup at TT
     - +205.8 ps
     - +206.3 ps
   * - hold at SS
     - +13.43 ps
     - +15.36 ps
   * - hold at TT
     - +7.73 ps
     - +10.23 ps
   * - hold at FF
     - +0.58 ps
     - +5.54 ps
   * - cells (without taps and fill)
     - 20,626
     - 20,878
   * - cell area
     - 3,347.2 um2
     - 3,365.6 um2
   * - utilization
     - 59.85%
     - 60.17%
   * - wire length
     - 89,442 um
     - 89,715 um
   * - DRC beyond stock blocks
     - 0
     - 0
   * - verdict
     - SIGNOFF PASS dpa_tile
     - SIGNOFF PASS dpa_tile

The repair added 252 buffers (109 and 143 in its two passes) and no endpoint
was left for the delay-buffer step. 504 nets were routed again. The router
went from 231 violations to 0 in six iterations:

.. code-block:: text

   [INFO FLW-0961] routed, fast corner: setup 232.88 ps, hold 0.58 ps
   [INFO RSZ-0046] Found 253 endpoints with hold violations.
   [INFO FLW-0963] 252 cells added, 504 nets to route again.
   [INFO FLW-0965] 0 routing violations after the ECO.
   [INFO FLW-0961] after the ECO, fast corner: setup 232.93 ps, hold 5.54 ps
   SIGNOFF PASS dpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The worst FF hold path afterwards is
``g_lane[2].u_lane/operand[54]`` into the SI pin of
``g_lane[2].u_lane/g_bin[11].value[54]`` (+5.5 ps). The tile's own checks
pass on the ECO database. Every bin flop is still on its site (0.000 um),
the chains hold 1,229 to 1,230 flops, and SLVT is 16.2%. Clock insertion
at SS without derate is 164.1 to 191.6 ps, with 27.5 ps of skew. IR drop is
0.52% and power 3.78 mW. The stage took 412 s, 342 s of it in detailed
routing. A second run at 8 threads wrote a byte-identical database.

ORFS's own final report reads FF hold as +2.28 ps. It loads the SPEF once
with both corners. The sign-off command and the stage's per-corner figures
agree to 0.01 ps.

Not exercised: the delay-buffer step for endpoints that ``repair_timing``
leaves, and the stage's closing gate, since no endpoint was left and the
aim was met.
