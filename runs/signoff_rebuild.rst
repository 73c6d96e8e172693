Sign-off from a clean checkout (tile-H, top-9 to top-11)
=========================================================

``make signoff`` (``scripts/signoff.sh``) builds both levels from a fresh
clone to GDS, runs the sign-off command in full on each with ``--record``,
and then runs the project's own checks. The tile's flow (8 threads) goes
first. The tile's sign-off (8 threads) then runs beside the top's flow
(4 threads), and the top's sign-off (8 threads) follows.

The first attempt, on a clone of commit 17b71ad, stopped at the top's
floorplan::

   Error: No floorplan initialization method specified

``mirid_dpa-finish`` did not depend on ``outline.mk``, which holds the
die and core outlines, and a working tree had always had one. Every top
stage from the floorplan on now makes it first (commit 0c75182). That
attempt also showed that two runs in one build share a summary, so
``scripts/signoff.sh`` now takes a lock.

The tile from the clean clone (tile-H) differs from tile-G. tile-G's base had
been synthesized before commit 4ec3bd5, whose RTL change only feeds
assertions, and the committed RTL gives 20,245 cells instead of 20,272.
Routed, the clean tile's base missed hold at FF by 0.01 ps, and its hold ECO
brought it to +5.58 ps:

.. code-block:: text

   [INFO FLW-0961] routed, fast corner: setup 231.97 ps, hold -0.01 ps
   [INFO FLW-0963] 249 cells added, 498 nets to route again.
   [INFO FLW-0961] after the ECO, fast corner: setup 232.05 ps, hold 5.58 ps
   SIGNOFF PASS dpa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

top-9, the top on tile-H (commit 0c75182), failed one check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 63.192 ps (at most 60), u_wgt_feeder/bus_data[19]$_DFF_P_/CLK; 9 of 1691 pins over
   SIGNOFF FAIL mirid_dpa (not signed off): 28 passed; failed: clocks

The top's clock tree grouped sinks under leaf buffers by count alone (32
a leaf). Behind the weight feeder's gate, one BUFx12 leaf drove 32 flops
spread over 42 by 15 um. On tile-G's views the placement had kept them
closer (top-8: 41.7 ps). Leaves now also split while their sinks spread
over more than 40 um of half-perimeter (commit 0f87d2f).

top-10, ``make signoff`` on a clone of that commit, reused the clone's tile
stages, whose inputs were unchanged, and rebuilt the top from its clock
tree on. Clock slew fell to 47.1 ps, and every check passed but one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
           at (84.50, 242.35) in mirid_dpa, (84.50, 242.16) in mirid_dpa; stock blocks have none

The spine's non-default rule gave M7 twice the minimum width. Beside the
hub the router jogged the strip branch by one track, and the 192 nm piece
between the two vias has end edges 64 nm long. The deck forbids even
multiples of the minimum width on pieces shorter than 641 nm. A scan of
top-8's DEF found no such piece, and top-10's found this one only. The
spine now keeps double spacing on M6 and M7 at the layers' own width, as M6
already had (commit 82e76e8). Its flat timing and clock checks had passed:
setup +32.5 ps at SS, hold +4.1 ps at FF, 376.3 ps of insertion and 27.4 ps
of skew over the array. top-11 is ``make signoff`` on a clone of that
commit, again from the top's clock tree on.

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - limit
     - tile-H
     - top-9
     - top-10
     - top-11
   * - setup, func, SS
     - >= 0
     - +73.3 ps
     - +21.5 ps
     - +32.5 ps
     - +32.0 ps
   * - hold, func, FF
     - >= 0
     - +5.58 ps
     - +5.1 ps
     - +4.1 ps
     - +3.8 ps
   * - clock-pin slew at TT
     - 60 ps
     - 41.6 ps
     - 63.2 ps
     - 47.1 ps
     - 47.2 ps
   * - clock latency at SS, own registers
     - tile 350 ps
     - 175.2 ps
     - 351.8 ps
     - 360.8 ps
     - 358.3 ps
   * - clock skew, own registers
     - tile 80 ps
     - 26.4 ps
     - 36.0 ps
     - 23.5 ps
     - 24.2 ps
   * - static IR drop
     - 1% tile, 2% top
     - 0.58%
     - 1.44%
     - 1.44%
     - 1.44%
   * - power (TT, workload)
     - none
     - 3.78 mW
     - 67.5 mW
     - 67.7 mW
     - 67.7 mW
   * - DRC beyond stock blocks
     - 0
     - 0
     - 0
     - 2 (M7.W.3)
     - 0
   * - placed cells, cell area
     - none
     - 20,788, 3,359.1 um2
     - 8,955, 1,250.8 um2
     - 9,257, 1,275.1 um2
     - 6,079
   * - utilization
     - tile 58% (check allows 55 to 61%)
     - 60.1%
     - -
     - -
     - -
   * - SLVT share (``check_floorplan.tcl``, ``check_top_floorplan.tcl``)
     - 25%
     - 16.1%
     - -
     - 0%
     - 0.0%
   * - verdict
     - SIGNOFF PASS
     - PASS
     - FAIL (clocks)
     - FAIL (drc)
     - PASS

top-11 passed every step of ``make signoff``:

* PASS tile-layout: tile to GDS, hold ECO, views and the tile checks (``make dpa_tile-views``), 37 s
* PASS tile-signoff: the tile's sign-off, in full with ``--record``, 528 s
* PASS top-layout: the top to GDS (``make mirid_dpa-finish``), 1174 s
* PASS top-signoff: the top's sign-off, in full with ``--record``, 1265 s
* PASS top-floorplan: channels, tile orientation and SLVT share (``make mirid_dpa-check``), 1 s
* PASS bumps: the bump list against the floorplan (``make mirid_dpa-bumps``), 1 s
* PASS scan-shift: shift through all 4 tile chains and all 10 top chains (``make scan-shift``), 251 s
* PASS reset-x: four-state reset simulation (``make reset-x``), 2 s
* PASS flat-timing: flat timing, func and shift at SS and FF (``make flat-timing``), 120 s
* PASS check-clock: insertion delay and skew over both levels (``make check-clock``), 84 s

Over both levels, ``make flat-timing`` read +32.0 ps of setup at SS and
+3.8 ps of hold at FF, the same paths as the top alone. The worst setup
path is the one unregistered input (DR-4), ``m_axis_res_tready`` into the
clock gate of the result egress, and the worst hold path a zero-delay
input, ``s_axis_act_tdata[29]`` into ``u_act_skid/pin_data[29]``.
``make check-clock`` read 375.1 ps of insertion to any flop and 27.2 ps
of skew over the array. The tile pins were reached at 188.8 ps at most,
within 1.3 ps of each other. The spine at its own M7 width moved these by
less than 2 ps from top-10.

The sign-off command's drc ran the kit's deck on a sample of 10 um windows
with its default seed: 36 of the tile's 64 and 143 of the top's 714. The
router's own checker (``routing``) and LVS cover the whole die.

top-11's run took 48 minutes. The clone's tile stages had been built by the
first attempt in 33 minutes, so a run from nothing takes about 81 minutes
on 15 cores.
