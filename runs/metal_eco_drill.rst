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

The start was the hold ECO's database of the spare-cell build
(``eco/6_final.odb``, sha256 63c24720b0875efb), with 20 spare clusters.
``make metal-eco-drill`` synthesised the changed RTL for ``files.synth`` and
ran the stage in the flow variant ``metal_eco_drill`` on 4 threads. The
stage took 414 s, and the whole target 9 minutes with synthesis, reports and
GDS.

.. code-block:: text

   [INFO FLW-0985] Spare spare_c08_flop0 (SDFHx1_ASAP7_75t_L) taken, 3.24 um from its cells.
   [INFO FLW-0985] Spare spare_c08_inv0 (INVx2_ASAP7_75t_L) taken, 5.91 um from its cells.
   [INFO FLW-0985] Spare spare_c04_inv0 (INVx2_ASAP7_75t_L) taken, 14.28 um from its cells.
   [INFO FLW-0985] Spare spare_c08_nand20 (NAND2x1_ASAP7_75t_L) taken, 0.68 um from its cells.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0976] 11 pins reconnected, 5 cells touched, 4 of them spares, 9 nets rerouted.

The second inverter came from the next cluster (c04), because c08's own had
been taken for ``reset_sampled``. The nine nets are the five new or changed
nets of ``u_reset``, the two tie nets that lost inputs, and the clock leaf
that gained the spare flop.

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
     - +60.46 ps
     - +60.46 ps
     - +110.46 ps
   * - hold at SS (func)
     - +13.20 ps
     - +13.20 ps
     - +13.20 ps
   * - setup at FF (func)
     - +182.66 ps
     - +183.33 ps
     - +233.33 ps
   * - hold at FF (func)
     - +5.49 ps
     - +5.49 ps
     - +5.49 ps
   * - router and DRC violations
     - 0
     - 0 and 0 (15,414 stock markers in 16 rules, 36 of 64 windows)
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
   * - slack, clocks, corners, parasitics, electrical, sdc, exceptions
     - 
     - PASS
     - PASS
   * - constrained
     - 
     - FAIL
     - FAIL

The start's figures are the flow's own extraction at the end of the hold
ECO, which gave the sign-off command's figures on earlier builds. The drill's
paths are not the worst of the tile, and the worst paths did not move.

``constrained`` failed at both grades on the 19 spare flops that the drill
left unused:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed, 180 s
           fail clock/func: 19 register clock pins have no clock: spare_c00_flop0/CLK, ...
           fail registers: 19 registers are clocked in no mode: spare_c19_flop0/CLK, ...

The CLK pins of every spare flop and clock gate are open in the start
database rather than on the cluster's tie-low net, so the failure is the
base's and not the ECO's, and the tile's own sign-off on this database fails
the same way. It was not fixed here.

Bad ECOs
--------

Two wrong changes were made on copies, and each must be refused.

A change that also swaps the cell before ``tile_reset`` for its RVT twin of
the same size (``tests/metal_eco/resized.tcl``) is stopped by the stage
itself, before any routing:

.. code-block:: text

   [WARNING FLW-0971] u_reset/_6_ was moved or resized by the change.
   [ERROR FLW-0972] The change is not in metal alone: 0 cells added, 1 moved or resized, 0 removed.

To see that sign-off refuses it too, ``reset_sampled`` was swapped from
``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R`` on a copy of the drill's
routed result, outside the stage (``make metal-eco-drill-resized``). frozen
failed with cells_resized = 1, and equiv passed, as it should for a swap of
flavour:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 38 s
           fail base_layers: 2 changes: u_reset.reset_sampled$_DFF_P_ (SDFHx1_ASAP7_75t_L gone from
           0.648 36.72 R0), u_reset.reset_sampled$_DFF_P_ (SDFHx1_ASAP7_75t_R new at 0.648 36.72 R0)

A change wired wrong puts ``tile_reset``'s D on the output of the second
inverter instead of the NAND's (``tests/metal_eco/miswired.tcl``). It
passed the stage like the drill, with 12 pins reconnected, 5 cells touched
and 9 nets rerouted and no routing violation, and frozen passed. equiv
refused it (``make metal-eco-drill-miswired``):

.. code-block:: text

   FAIL  equiv        4 of 5 items passed, 45 s
           fail registers: 1 of 4919 registers' next states differ from the synthesised netlist: u_reset.tile_reset
           note: 1 registers of the synthesised netlist have no partner: u_reset.reset_held

What was not run
----------------

- The other checks of the sign-off command (lock, bench, coverage, mutants,
  gatesim, size, rtl, structure, crossings, placement, macros, grid,
  antenna, power, ir and the project checks). rtl would fail by design,
  because ``rtl/`` does not hold the drill's change. The bench did not run
  on the changed RTL or on the drill's netlist.
- The DRC deck ran on the sign-off command's sample of 36 of the tile's 64
  windows.
- No top was built on the drill's tile.
