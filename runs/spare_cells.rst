Spare cells in the base layers
==============================

Release 1.2 puts spare-cell clusters into both levels (``doc/specification.rst``,
Spare cells). These are the development runs that placed them, on 8 threads
for the tile and 4 for the top, at the 1.12 GHz grade. Each run is in
``README.rst``'s table.

Tile
----

tile-O was the first tile with its 20 clusters, placed after global
placement on a grid of four columns by five rows over the core. Routed, its
worst setup path at SS fell from +61.4 ps (release 1.1's build of the same
flow) to +52.3 ps, below the hold ECO's 60 ps floor, so the ECO stage would
have stopped the flow. We stopped the run there. The path was the one that
has bounded the tile since 1.0, from the recon unit's ``lane_select[1]``
through a two-buffer chain across lane 1's column to
``operand[44]``::

  u_recon/lane_select[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     73.87
  u_recon/_1648_/Y (INVx1_ASAP7_75t_R)                          74.78
  g_lane[1].u_lane/place1043/Y (BUFx3_ASAP7_75t_SL)            107.35
  g_lane[1].u_lane/place1042/Y (BUFx5_ASAP7_75t_L)             131.25
  ...
  52.27   slack (MET)

Nothing on it was missing or detoured. Repair had stopped at its 50 ps aim
at global route (+50.7 ps), and detailed routing adds a few ps to these
long select nets. At release 1.1 the same path had met its aim with 7 ps
to spare (+57.1 ps at global route), so the floor held by luck. The cause
was therefore the gap between the repair's aim and the ECO's floor, which
the clusters' small shifts in placement used up. Setup repair now aims at
65 ps after the clock tree and after global route, 5 ps above the floor, and
the hold ECO repairs setup again on its extraction to the same aim before it
repairs hold. The floor, the hold margins, the uncertainty and the derates
are unchanged.

tile-P, with the 65 ps aim, routed the path at +60.9 ps and the hold ECO
left +60.5 ps. Its floorplan check then failed on the spare clusters
themselves: the clock pins of the spare flop and clock gate were left
unconnected, because the placement script tied only pins of type SIGNAL and
those two are of type CLOCK. The check's own fault list::

  FAIL spare_c05_flop0/CLK is not on a tie net of spare_c05
  FAIL spare_c05_icg0/CLK is not on a tie net of spare_c05

The script now ties every pin but the supplies. tile-Q is the build with
that fix, and with the row gaps of the site search clipped to their row
segment (a fault met at the top, which does not change the tile, whose rows
span the core). It routed at +68.0 ps, and the hold ECO left +67.8 ps at SS
and +5.59 ps at FF, with 244 hold buffers. Its floorplan check passed:

.. code-block:: text

   utilization 60.9% of a 75.330 x 75.330 um core
   spares: 20 clusters (20 full), 34.7 um2, 1.00% of the standard-cell area
   spares: every logic cell within 12.93 um of a full cluster (g_lane\[0\].u_lane/_3884_ farthest), limit 15.0 um
   spares: 0 in use
   check_floorplan: PASS

The sign-off command then gave ``SIGNOFF PASS dpa_tile_1120: 28 passed`` and
``SIGNOFF PASS dpa_tile_1060: 28 passed``. Its ``structure`` check raised
nothing on the spares (6 of 6 items passed), so the configuration needs no
``[[allow]]`` entry for them.

.. list-table:: Tile, 1.1 against the spare build
   :header-rows: 1

   * - figure
     - tile-N (1.1)
     - tile-Q
   * - setup at SS, 893 ps
     - +61.5 ps
     - +67.8 ps
   * - hold at FF
     - +5.84 ps
     - +5.59 ps
   * - utilization (own check)
     - 60.2%
     - 60.9%
   * - cell area
     - 3,365 um2
     - 3,408 um2
   * - power at TT, workload, 893 ps
     - 4.01 mW
     - 4.02 mW
   * - IR drop at 893 ps
     - 0.52%
     - 0.52%

The utilization stays inside the check's 58% +/- 3 points, but with 0.1
point to spare: the clusters take 0.6 point and the higher repair aim the
rest.

Top
---

The first top build (top-16) placed its clusters after global placement,
like the tile, by a sweep over the logic. The sweep could not cover the
cells of the SRAM pin channels (4.6 um wide, narrower than the cluster's
6.4 um row), and a trial on release 1.1's top showed that the clock tree's
buffers along the north edge, which come after placement, would lie up to
73 um from any cluster. The clusters are therefore placed in the clock
stage's hook, once the tree is built and the design is legal, into free row
spans, and a cluster may split over two abutting rows of 3.3 um. That run
then stopped in its own legality check, since a cluster had been placed in
the gap between two row segments beside a macro: the site search took an
obstacle's edge beyond the segment's end as the gap's end. The gaps are now
clipped to their segment. top-17 placed 21 clusters with this script.
