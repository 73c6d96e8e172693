Metal-only ECO drill on the tile
================================

The drill tries the metal-only ECO stage on a tile with spare cells before
a real fix needs it. It is a test and is never released. The change holds
the tile reset for a third clock edge (``tests/cases/metal_eco_drill/``):
``u_reset`` gains a register ``reset_held`` behind ``reset_sampled``, and
``tile_reset`` becomes ``!rst_n || reset_sampled || reset_held``. A one-cycle
pulse on ``rst_n`` then holds ``tile_reset`` for three cycles instead of two,
which equiv can see at the tile's outputs. In gates this takes one spare
flop, two inverters and a NAND2 (``tile_reset``'s next state as the NAND of
both terms inverted), and ``tile_reset``'s D moves onto the NAND's output.

The start was the hold ECO's database of the clean build of release 1.2
(run tile-R, ``eco/6_final.odb``, sha256 03fad92230eda244), with its
synthesis netlist and views beside it, and 20 spare clusters.
``make metal-eco-drill`` synthesised the changed RTL for ``files.synth`` and
ran the stage in the flow variant ``metal_eco_drill`` on 4 threads. No stage
of the tile itself ran again (``make -n`` shows only the variant's own
synthesis, the stage, the report and the GDS). The stage took 396 s, and the
whole target 528 s with synthesis, reports and GDS.

.. code-block:: text

   [INFO FLW-0985] Spare spare_c08_flop0 (SDFHx1_ASAP7_75t_L) taken, 3.24 um from its cells.
   [INFO FLW-0985] Spare spare_c08_inv0 (INVx2_ASAP7_75t_L) taken, 5.91 um from its cells.
   [INFO FLW-0985] Spare spare_c04_inv0 (INVx2_ASAP7_75t_L) taken, 14.28 um from its cells.
   [INFO FLW-0985] Spare spare_c08_nand20 (NAND2x1_ASAP7_75t_L) taken, 0.68 um from its cells.
   [INFO FLW-0982] spare_c08_flop0/CLK: spare_c08_lo -> clock_band0_leaf1_net
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0976] 11 pins reconnected, 5 cells touched, 4 of them spares, 9 nets rerouted.

The spare flop's clock pin now comes off its cluster's tie-low net onto the
clock leaf, as the spare-cell stage leaves it. The second inverter came from
the next cluster (c04), because c08's own had been taken for
``reset_sampled``. The nine nets are the five new or changed nets of
``u_reset``, the two tie nets that lost inputs (``spare_c08_lo`` and
``spare_c04_lo``), and the clock leaf that gained the spare flop
(``clock_band0_leaf1_net``).

The sign-off command judged the drill with
``--only frozen,equiv,timing,routing,drc,lvs`` at each grade, each run in its
own folder (``make metal-eco-drill-signoff``).

.. list-table:: Drill, sign-off command (the start's figures from its hold ECO log)
   :header-rows: 1

   * - figure
     - start
     - drill, 1120
     - drill, 1060
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 9
     - 9
   * - setup at SS (func)
     - +67.82 ps
     - +67.82 ps
     - +117.82 ps
   * - hold at SS (func)
     - +14.43 ps
     - +14.43 ps
     - +14.43 ps
   * - setup at FF (func)
     - +184.10 ps
     - +185.18 ps
     - +235.18 ps
   * - hold at FF (func)
     - +5.59 ps
     - +4.96 ps
     - +4.96 ps
   * - router and DRC violations
     - 0
     - 0 and 0 (15,407 stock markers in 16 rules, 36 of 64 windows)
     - the same
   * - frozen (base_layers, placement, pins, pin_order, outline)
     -
     - PASS
     - PASS
   * - equiv
     -
     - PASS, 4,920 of 4,920 registers, 99 of 99 outputs
     - PASS
   * - routing, drc, lvs
     -
     - PASS
     - PASS
   * - slack, clocks, corners, parasitics, electrical, sdc, exceptions,
       constrained
     -
     - PASS
     - PASS
   * - sign-off run time (DRC last)
     -
     - 444 s
     - 439 s

Both grades together took 887 s. The start's figures are the flow's own
extraction at the end of the hold ECO. Setup did not move at SS. Hold at FF lost 0.63 ps, and the worst hold
path is now the scan hop into ``reset_sampled``, whose capture clock comes
from the leaf that gained the spare flop:

.. code-block:: text

   Startpoint: u_recon/negative_window[50]$_DFFE_PP_
   Endpoint: u_reset/reset_sampled$_DFF_P_
       21   20.7592    0.0175    0.0173    0.1069 ^ clock_band0_leaf1/Y (BUFx12_ASAP7_75t_L)
                       0.0284    0.0078    0.1147 ^ u_reset/reset_sampled$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.0050   slack (MET)

The sign-off command's verdict was PARTIAL at both grades, because every
check outside ``--only`` was left out, and each check that ran passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 48 s
   PASS  equiv        5 of 5 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 81 s
   PASS  routing      6 of 6 items passed, 100 s
   PASS  constrained  19 of 19 items passed, 195 s
   PASS  drc          3 of 3 items passed, 444 s
   figures: wire_length_um=99732 period_ns=0.893 setup_slack_ns=0.067823 hold_slack_ns=0.00496 ...
   SIGNOFF PARTIAL dpa_tile_metal_eco_drill_1120 (not signed off): 13 passed; not run: lock, ...

Development tile
----------------

The first drill ran on a development tile whose spare flops and clock gates
had their CLK pins left open instead of on the cluster's tie-low net. There
``constrained`` failed at both grades on the 19 spare flops the drill left
unused, and the tile's own sign-off on that database failed the same way, so
the failure came from the base and not from the ECO. The spare-cell stage now
ties those pins, and this run on tile-R replaces the first one. On tile-R
``constrained`` passed 19 of 19 items at both grades.

Bad ECOs
--------

Two wrong changes are made on copies, and each must be refused. A change
that also swaps the cell before ``tile_reset`` for its RVT twin of the same
size (``make metal-eco-drill-resized``) must be stopped by the stage itself
and by frozen. A change that puts ``tile_reset``'s D on the output of the
second inverter instead of the NAND's (``make metal-eco-drill-miswired``)
passes the stage and frozen and must be refused by equiv.

Neither was run on tile-R. On the development tile the stage stopped the
first (``FLW-0972``, 1 cell moved or resized), frozen failed on the flavour
swap made outside the stage (cells_resized = 1), and equiv refused the
second on ``u_reset.tile_reset``.

What was not run
----------------

- Both bad ECOs on tile-R.
- The other checks of the sign-off command (lock, bench, coverage, mutants,
  gatesim, size, rtl, structure, crossings, placement, macros, grid,
  antenna, power, ir and the project checks). rtl would fail by design,
  because ``rtl/`` does not hold the drill's change. The bench did not run
  on the changed RTL or on the drill's netlist.
- The DRC deck ran on the sign-off command's sample of 36 of the tile's 64
  windows.
- No top was built on the drill's tile.
