Rebuild of release 1.3 (tile-W, top-23)
========================================

``make signoff`` ran on a clean clone of commit 4175d77, with the lock copied
beside it, on 15 cores. Between 61e4213, the commit that release 1.3's build
(tile-V, top-22) came from, and 4175d77, no file that the flow or the
sign-off configurations read changed in what it does: the commits in between
touched documents, run records, the metal-only ECO stage and its tests, CI's
flow check and two comments in the synthesis hooks. The run was made to
read the release layout's scan chains and ``scan_en`` timing again, for the
integration notes, on a machine that no longer held release 1.3's build.

Its summary:

.. code-block:: text

   PASS tile-layout        3639 s
   PASS tile-signoff-1120   1506 s
   PASS tile-signoff-1060   1554 s
   PASS top-layout         3219 s
   PASS top-signoff-1120   2228 s
   PASS top-signoff-1060   2759 s
   PASS top-floorplan         3 s
   PASS bumps                 1 s
   PASS scan-shift          379 s
   PASS reset-x               2 s
   PASS flat-timing-1120    258 s
   PASS flat-timing-1060    264 s
   PASS check-clock         130 s
   PASS handoff             651 s
   signoff: 14 passed, 0 failed; runs/signoff.csv holds the figures of this run

It took 188 minutes against release 1.3's 99. CI ran beside it at the
lowest priority for 45 minutes, from the last ten minutes of the tile's
layout on. The tile's layout took 3,639 s against 1,741 s at 1.3, most of it
before CI started, so this machine was slower as well.

The same layout
---------------

The sign-off command ran with ``--record`` at both levels and both grades,
and ``runs/signoff.csv``, which it writes, came out byte-identical to
release 1.3's: every figure that it keeps, slack, area, cell counts, power,
wire length and the bench's cycle counts among them, is the same. The
command's own lines:

.. code-block:: text

   SIGNOFF PASS dpa_tile_1120: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpa_tile_1060: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mirid_dpa_1120: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mirid_dpa_1060: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks gave release 1.3's figures as well: flat timing
setup +19.4 ps at SS and hold +5.9 ps at FF at 893 ps (+69.4 ps and +5.9 ps
at 943 ps), tile pins within 0.4 ps and 29.5 ps of skew in each tile.

Scan chains
-----------

``make scan-shift`` on the final netlists:

.. code-block:: text

   SCAN_SHIFT tile: build/dpa_tile/results/asap7/dpa_tile/eco/6_final.v, 4919 flops
   SCAN_SHIFT PASS: tile chain 0, 1229 flops, inverting
   SCAN_SHIFT PASS: tile chain 1, 1230 flops, noninverting
   SCAN_SHIFT PASS: tile chain 2, 1230 flops, noninverting
   SCAN_SHIFT PASS: tile chain 3, 1230 flops, noninverting
   SCAN_SHIFT PASS: tile, 4 chains hold 4919 of 4919 flops (build 91 s, total 91 s)
   SCAN_SHIFT top: build/mirid_dpa/results/asap7/mirid_dpa/base/6_final.v, 1439 flops, 4 east and 4 west tiles of 4919 flops
   SCAN_SHIFT PASS: top chain 0, 4916 flops, noninverting
   SCAN_SHIFT PASS: top chain 1, 4920 flops, noninverting
   SCAN_SHIFT PASS: top chain 2, 4920 flops, noninverting
   SCAN_SHIFT PASS: top chain 3, 4920 flops, noninverting
   SCAN_SHIFT PASS: top chain 4, 4916 flops, noninverting
   SCAN_SHIFT PASS: top chain 5, 4920 flops, noninverting
   SCAN_SHIFT PASS: top chain 6, 4920 flops, noninverting
   SCAN_SHIFT PASS: top chain 7, 4920 flops, noninverting
   SCAN_SHIFT PASS: top chain 8, 719 flops, inverting
   SCAN_SHIFT PASS: top chain 9, 720 flops, noninverting
   SCAN_SHIFT PASS: top, 10 chains hold 40791 of 40791 flops (build 277 s, total 287 s)
   SCAN_SHIFT PASS

At release 1.1 (top-15) the strip had 1,697 flops, 848 on chain 8 and 849
on chain 9, so chain 9 inverted and chain 8 did not. Since DR-17 was folded
into the base at 1.3 the strip has 1,439, and the polarities of both strip
chains are the other way round. The integration notes' table had kept
top-15's figures.

``scan_en`` in shift mode
-------------------------

``make flat-timing``, the same at both grades (from the 1120 run, mode
shift):

.. code-block:: text

   PASS scan enable from its port: setup 6984.9 ps, hold 79.7 ps        (SS)
   PASS scan enable into the tiles: setup 7024.0 ps, hold 309.2 ps      (SS)
   PASS scan enable: 41452 of 41452 SE and test enable pins timed from scan_en
   PASS scan enable from its port: setup 7369.0 ps, hold 20.4 ps        (FF)
   PASS scan enable into the tiles: setup 7369.0 ps, hold 167.2 ps      (FF)
   PASS scan enable: 41452 of 41452 SE and test enable pins timed from scan_en

The sign-off command's worst paths in ``shift`` (the same at both grades):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, SS
     - +6,984.9 ps
     - ``scan_en`` to ``u_wgt_ingress/push_g[6]$_SDFFE_PN0P_/SE``
   * - setup, FF
     - +7,401.1 ps
     - ``scan_en`` to the ``scan_en`` pin of ``u_tile_e3``
   * - hold, SS
     - +17.8 ps
     - ``u_act_feeder/first_delay[44]`` to ``u_act_feeder/east_data[44]``'s D
   * - hold, FF
     - +7.5 ps
     - ``u_wgt_feeder/bus_data[22]`` to ``u_act_feeder/east_data[24]``'s SI
