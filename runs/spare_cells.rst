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

A trial session on release 1.1's top placed the clusters after global
placement, as in the tile, by the sweep over the logic. It could not cover
the cells of the SRAM pin channels (4.6 um wide, narrower than the cluster's
6.4 um row), and the clock tree's buffers along the north edge, which come
after placement, lay up to 73 um from any cluster. The top therefore places
its clusters in the clock stage's hook, once the tree is built and the design
is legal, into free row spans, and a cluster may split over two abutting
rows of 3.3 um.

top-16, the first top with spares, stopped in that hook's legality check
(DPL-0033): one cluster lay in the gap between two row segments beside a
macro, because the site search took an obstacle's edge beyond the segment's
end as the gap's end. The gaps are now clipped to their segment. top-17
placed 21 clusters and routed; its floorplan check::

  spares: 21 clusters (21 full), 36.4 um2, 2.47% of the standard-cell area
  spares: every logic cell within 25.33 um of a full cluster (hold5031 farthest), limit 30.0 um
  check_top_floorplan: PASS

The share is above the 1% to 2% aimed at, because the top's 1,470 um2 of
standard cells are spread thin along the strip, the channel and the north
edge, and it is the 30 um reach that sets the count. top-17 was built from
views of tile-P, whose layout differs from tile-Q only in the ties of the
spare clock pins, so its sign-off runs failed LVS on the tile's GDS and are
not counted. Its DR-17 ECO runs are in ``dr17_top_eco.rst`` and
``release_1_2_candidate.rst``.

top-17's strip clock arrives later than release 1.1's: the tree stage put
the strip's sinks 9 ps after their target (380.0 against 371.2 ps), and
routed, the array's skew is 68.8 ps against 39.8 ps, inside the 100 ps limit.
The clusters are placed after the tree, so they are not its cause, and we
have not found one. It made ``scan_en`` miss hold by 27 ps at SE pins of the
result egress in shift mode, which the top's clock stage had left to that
mode. The stage now repairs hold on ``scan_en``'s paths, as the tile's does.

The clean build of the candidate (top-18) then failed the same check: a
buffer that the repair at global route put on a tile's scan-out net in the
north margin lay 32.43 um from the nearest cluster. The sweep now runs once
more after that repair, in the global-route stage, and adds clusters only
where a cell lies beyond 25 um of every placed one. A development run from
top-18's clock-tree database and the release build top-19 both added one
cluster beside the buffer, 22 in all (2.60%), with every cell within 24.90 um
(``release_1_2.rst``).
