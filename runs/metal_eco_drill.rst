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

Two wrong changes are made on copies of the drill, and each must be refused.
Both ran on tile-R from the same start as the drill, with the stage on 4
threads, and the sign-off command judged each at the 1120 grade with
``--only frozen,equiv`` in its own folder (``build/dpa_tile/metal_eco_drill_resized``
and ``build/dpa_tile/metal_eco_drill_miswired``). ``make -n`` showed only the
variants' own synthesis, stage, report, GDS and sign-off, and nothing in
``base/`` or ``eco/`` ran again.

.. list-table:: Bad ECOs on tile-R, grade 1120
   :header-rows: 1

   * - check
     - drill
     - resized
     - miswired
   * - stage
     - 11 pins, 9 nets, 396 s
     - stopped, FLW-0972
     - 12 pins, 9 nets, 433 s
   * - frozen
     - PASS
     - FAIL on base_layers, cells_resized = 1
     - PASS, 5 of 5 items
   * - equiv
     - PASS, 4,920 registers
     - PASS, 4,920 registers
     - FAIL on the next state of ``u_reset.tile_reset``
   * - whole target
     - 528 s without sign-off
     - 139 s
     - 656 s

Both targets ended with make's exit status 2, because the last step of each
is the sign-off run that must fail. A crash would end the same way, so the
logs and ``report.json`` were read to confirm that each failure was the
intended refusal.

The first change (``make metal-eco-drill-resized``) adds to the drill a swap
of the cell that drives ``tile_reset``'s old next state (``u_reset/_6_``)
from NAND2x2_ASAP7_75t_SL to its RVT twin NAND2x2_ASAP7_75t_R. The stage
compared every instance with the start right after the edits and stopped
13 s into the run, before any routing.

.. code-block:: text

   [WARNING FLW-0971] u_reset/_6_ was moved or resized by the change.
   [ERROR FLW-0972] The change is not in metal alone: 0 cells added, 1 moved or resized, 0 removed.

A stopped stage leaves no result for frozen to judge, so the target then
swaps ``u_reset/reset_sampled`` from SDFHx1_ASAP7_75t_L to
SDFHx1_ASAP7_75t_R on a copy of the drill's routed result
(``tests/metal_eco/swap_flavour.tcl``) and runs the flow's report and GDS on
it. Frozen failed on base_layers with cells_resized = 1 (no cells added,
removed or moved, and the drill's 9 nets rerouted). Equiv passed, as it must
for a change of threshold flavour alone.

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 42 s
   FAIL  frozen       4 of 5 items passed, 43 s
           fail base_layers: 2 changes: u_reset.reset_sampled$_DFF_P_ (SDFHx1_ASAP7_75t_L gone from 0.648 36.72 R0), u_reset.reset_sampled$_DFF_P_ (SDFHx1_ASAP7_75t_R new at 0.648 36.72 R0)
   SIGNOFF FAIL dpa_tile_metal_eco_drill_resized_1120 (not signed off): 1 passed; failed: frozen; ...

Of its 139 s, the stage took 13 s to stop, the swap, report and GDS of the
copy 80 s and the sign-off command 46 s.

The second change (``make metal-eco-drill-miswired``) puts ``tile_reset``'s
D on the output of the second inverter (``u_reset/tile_reset_next_n``)
instead of the NAND's. The target first synthesised the drill's RTL again,
in 52 s, and the netlist came out identical to the drill's (sha256
7e2b312fabb253ca). The stage has no way to tell a wrong connection from a
right one, and it finished with a clean route and the same slacks as the
drill's own stage run.

.. code-block:: text

   [INFO FLW-0982] u_reset/tile_reset$_DFF_P_/D: u_reset/tile_reset_next_eco -> u_reset/tile_reset_next_n
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0975] after the ECO, slow corner: setup 67.82 ps, hold 14.43 ps
   [INFO FLW-0975] after the ECO, fast corner: setup 184.10 ps, hold 4.96 ps
   [INFO FLW-0976] 12 pins reconnected, 5 cells touched, 4 of them spares, 9 nets rerouted.
   [INFO FLW-0979] Metal-only ECO stage took 433 s.

Frozen passed and equiv refused the layout on ``tile_reset``'s next state.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 48 s
   FAIL  equiv        4 of 5 items passed, 54 s
           fail registers: 1 of 4919 registers' next states differ from the synthesised netlist: u_reset.tile_reset
           note: 1 registers of the synthesised netlist have no partner: u_reset.reset_held
   SIGNOFF FAIL dpa_tile_metal_eco_drill_miswired_1120 (not signed off): 1 passed; failed: equiv; ...

The 99 outputs still proved equal, so the refusal rests on the register
check alone. With the D pin moved, the NAND's output net
``u_reset/tile_reset_next_eco`` keeps only the NAND's Y and has no wire, and
the spare flop that holds ``reset_held`` feeds nothing but that NAND. Equiv
found no partner for ``reset_held`` and compared 4,919 registers. Frozen
counted 8 nets rerouted against the stage's 9, which fits that net having no
wire. Of the 656 s, synthesis took 52 s, the stage 445 s with its start-up,
the report and GDS 103 s and the sign-off command 56 s.

The development tile had given the same three refusals (``FLW-0972``,
cells_resized = 1 and ``u_reset.tile_reset``).

What was not run
----------------

- The bad ECOs at the 1060 grade, and every check but frozen and equiv on
  them.
- Frozen never saw the swap of ``u_reset/_6_``, because the stage stopped
  before writing a result, and the stage never saw the swap of
  ``reset_sampled`` that frozen judged.
- The other checks of the sign-off command on the drill (lock, bench,
  coverage, mutants, gatesim, size, rtl, structure, crossings, placement,
  macros, grid, antenna, power, ir and the project checks). rtl would fail
  by design, because ``rtl/`` does not hold the drill's change. The bench did
  not run on the changed RTL or on the drill's netlist.
- The DRC deck ran on the sign-off command's sample of 36 of the tile's 64
  windows.
- No top was built on the drill's tile.
