S3 logic in the bit slices (tile-I to tile-K)
=============================================

Up to tile-H the bit-slice script placed and fixed the 3,712 bin flops and
left the middle row of each slice free for the read mux and the adder, but
nothing put those cells there. The global placer saw the fixed flops and
kept most of the S3 logic close to them, yet on the placement of tile-H
only 80% to 90% of a lane's S3 cells lay inside its column, and the addend
registers sat with the S2 aligner up to 33 um below their slice.

``flow/dpa_tile/slices.tcl`` now finds the S3 cells from the netlist. They
are the fan-in of the bin flops' D pins back to the registers (forward
mux, adder, the sum's drivers, and the operand, forward and addend
registers at the leaves) and the fan-out of the bin flops' Q pins up to the
operand register (the read mux). A cell's bit is the highest bin bit in its
fan-in, so an adder cell takes the column of the carry it makes, and a
register at the leaves takes its D side's bit or else the one slice it
feeds. This gives 2,297 to 2,324 cells a lane, all but 17 of them with a
bit. The others (the forward-select inverters and buffers) belong to the
lane as a whole. The hook after global placement
(``flow/dpa_tile/global_place.tcl``) moves each cell by the least distance
into its slice, or into its column for the lane-wide cells, and detailed
placement legalizes them.

``scripts/check_floorplan.tcl`` reports, for each lane, the share of the
synthesized S3 cells inside the column and the worst distance of a bit cell
from its slice, and fails under 80% or over 8 um. Buffers that repair adds
later on these paths are reported without a bar, since the legalizer puts
them where it finds room. Run on the placement of tile-H the check fails:

.. code-block:: text

   lane 0: 2324 synthesized S3 cells, 79.9% inside its column; 4 added by repair, 25.0% inside
   S3 bit cells: 81.2% within 1 um of their slice, at most 33.34 um (g_lane\[1\].u_lane/addend\[35\]$_SDFF_PP0_ (lane 1, bit 35))
   FAIL lane 0 has 79.9% of its S3 cells inside its column, under 80%
   FAIL g_lane\[1\].u_lane/addend\[35\]$_SDFF_PP0_ (lane 1, bit 35) is 33.34 um from its slice, over 8.00 um

Placement trials
----------------

We judged the move at placement, from the same synthesis and floorplan,
with OpenSTA on placement parasitics, ideal clocks and ``func.sdc``, and a
global route with the platform's layer adjustments. "S3 slack" is the worst
setup slack to a bin flop. tile-I1 clamped each cell to the near edge of its
slice. The cells that the placer had left beside the column piled up on its
edge, and the legalizer pushed many of them out again. tile-I2 spread those
cells evenly across the column's width, which cost 72 ps of S3 slack,
because a cell that came from just west of the column could land 16 um
east. tile-I3, the one kept, packs them in from the near edge, nearest
first. tile-I4 also held the moved cells and placed everything else again
around them. It was no better than tile-I3 and was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - S3 slack (ps)
     - S2 read slack (ps)
     - legalized HPWL (um)
     - global route wire (um)
     - route usage
     - in column, lanes 0 to 3
     - worst bit cell (um)
   * - tile-H placement
     - +132.9
     - +162.5
     - 72,284
     - 112,495
     - 18.9%
     - 80 / 82 / 88 / 90%
     - 33.3
   * - tile-I1 (clamp)
     - not run
     - not run
     - 77,390
     - not run
     - not run
     - 83 / 90 / 95 / 94%
     - 4.5
   * - tile-I2 (spread)
     - +60.5
     - +161.4
     - 82,394
     - 123,541
     - 21.1%
     - 96 / 96 / 97 / 97%
     - 4.5
   * - tile-I3 (packed, kept)
     - +104.5
     - +157.7
     - 79,039
     - 120,158
     - 20.3%
     - 89 / 92 / 95 / 94%
     - 3.9
   * - tile-I4 (packed, rest placed again)
     - +103.4
     - +168.2
     - 78,992
     - 120,981
     - 20.3%
     - 87 / 91 / 95 / 94%
     - 5.5

No trial had global-route overflow. The column holds the bin flops and the
S3 logic at about 80% density against 66% for the tile, so a few percent of
the cells always end up just across the column's west edge. In tile-I3,
97.3% of the bit cells lie within 1 um of their slice.

Routing
-------

tile-J routed tile-I3 with the flow as it stood. Setup at SS fell from
+73.3 ps (tile-H) to +32.1 ps. The worst path starts at a lane's
``forward_select`` register, whose QN pin drove 16 mux inputs spread over
17 um of slices with a 236 ps slew, followed by an inverter and a buffer
with fan-outs of 20 and 43. The flow repairs setup only below zero, so it
left that path alone. The hold ECO then stopped in detailed routing, with
``[ERROR DRT-1231] Pin g_lane\[2\].u_lane/addend\[2\]$_SDFF_PP0_/SI does not
have access point``. That pin and its net were unchanged by the ECO, and
the same pin has an access point when ``pin_access`` runs on the routed
base alone. Running ``pin_access`` before the ECO's routing did not help.
We did not find the cause. The ECO's setup floor of 60 ps would have
stopped the stage in any case.

tile-K repairs setup to a 50 ps margin after the clock tree and after global
routing (``SETUP_SLACK_MARGIN``). The global-route repair took the path from
+37.5 ps to +62.9 ps with three buffers, and the routed base came out at
+78.7 ps, at the same utilization (59.9%) and SLVT share (16.2%). The ECO
routed cleanly (setup +78.5 ps, hold +5.74 ps at FF). The routed
check gave:

.. code-block:: text

   lane 0: 2324 synthesized S3 cells, 87.2% inside its column; 129 added by repair, 48.1% inside
   lane 1: 2297 synthesized S3 cells, 90.9% inside its column; 107 added by repair, 57.0% inside
   lane 2: 2297 synthesized S3 cells, 94.9% inside its column; 62 added by repair, 61.3% inside
   lane 3: 2297 synthesized S3 cells, 94.3% inside its column; 43 added by repair, 14.0% inside
   S3 bit cells: 94.1% within 1 um of their slice, at most 5.26 um (g_lane\[0\].u_lane/_5274_ (lane 0, bit 31))
   buffers added on S3 paths: at most 7.86 um from their slice (hold1899 (lane 1, bit 10))

tile-J and tile-K ran from the clock tree on, at 8 and 6 threads, in a
working build. tile-L is the same tile from ``make signoff`` on a clean
clone (``release.rst``). Its flow and ECO gave tile-K's figures to the
hundredth of a ps, and the sign-off command measured:

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - tile-H
     - tile-L
   * - setup at SS
     - +73.3 ps
     - +78.5 ps
   * - hold at FF
     - +5.58 ps
     - +5.74 ps
   * - cell area
     - 3,359 um2
     - 3,366 um2
   * - utilization
     - 60.1%
     - 60.2%
   * - wire length
     - 88,304 um
     - 97,807 um
   * - clock-pin slew at TT
     - 41.6 ps
     - 36.2 ps
   * - static IR drop
     - 0.58%
     - 0.47%
   * - power at TT
     - 3.78 mW
     - 3.81 mW

Open
----

- The ECO's router error in tile-J is not understood. It did not recur in
  tile-K or tile-L, but nothing in the stage prevents it.
- A few percent of each lane's S3 cells lie just outside the column, and
  half of the buffers that repair adds on S3 paths do.
