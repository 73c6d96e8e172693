First sign-off of both levels (top-7, top-8)
=============================================

top-7 is the top run that ``first_top_pass.rst`` calls run 10. It was
routed with 0 DRC on the base tile, and the sign-off command's full run
failed ``structure``, ``ir``, ``levels`` and ``record``. top-8 is the same
flow on commit 17b71ad, with the fixes below and the tile's hold ECO
(tile-G, see ``tile_hold_eco.rst``). It gave SIGNOFF PASS at both levels.

.. code-block:: text

   top-7  SIGNOFF FAIL mirid_dpa (not signed off): 25 passed; failed: structure, ir, levels, record
   top-8  SIGNOFF PASS mirid_dpa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   tile-G SIGNOFF PASS dpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Causes and fixes
----------------

``structure``: ``s_axis_act_tlast`` and ``s_axis_wgt_tlast`` are unread.
The interface specification (Stream framing) lets K alone frame both input
streams and ignores ``tlast``, so the RTL keeps them unread. They are listed
under ``[[allow]]`` with that reason.

``levels``: the top's configuration named no report for the tile. The
tile's ``[[macro]]`` now points at ``build/dpa_tile/signoff/report.json``,
which ``make dpa_tile-signoff`` writes. Once it was found, each tile also
counted with its own run's power (3.78 mW). In top-7 the tiles had drawn no
current in the drop analysis.

``ir``: VDD dropped 2.07% at the east weight SRAM, against the top's 2%.
The drop was local to the strip. Standard cells there read 9 to 10 mV and the
SRAM pins 14 to 14.5 mV, while the tiles read 3 to 4 mV. We rebuilt the grid
of top-7's routed database with each candidate, fed it from the bumps that
``bumps.tcl`` finds on it, and ran the sign-off command's own drop script
on it. The baseline reproduced the sign-off figure exactly.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - top-7 (M5 and M6 at 5.4 um, VDD bumps on one M9 strap)
     - 14.50 mV (2.07%)
     - 13.83 mV (1.98%)
   * - M9 offset so every bump covers two straps of its net
     - 11.75 mV
     - 14.14 mV
   * - and M5 at 2.7 um
     - 9.57 mV
     - 12.62 mV
   * - and M6 at 2.7 um, M5 at 5.4 um
     - 8.51 mV
     - 11.14 mV
   * - and M5 and M6 at 2.7 um (taken)
     - 7.24 mV (1.03%)
     - 10.09 mV (1.44%)
   * - denser M5 and M6 as a macro grid over the SRAMs only
     - 9.25 mV
     - 15.01 mV

The single V5 cut at each M5 to M6 crossing over an SRAM carried most of the
local drop, so doubling the crossings helped most. With a macro grid over
the SRAMs, pdngen cut the core grid's straps at the SRAM edges and VSS got
worse. The taken grid costs the strip some M5 and M6 tracks, and global
routing still found no overflow (M5 8.9%, M6 9.7% used). ``pdn.tcl`` now
derives the M9 offset from the die width, so every bump column has a VSS
strap 6.7 um and a VDD strap 4.1 um to its left, and the next ones 4.1 and
6.7 um to its right. top-8's sign-off read 1.443% (10.1 mV), at the
place the experiment predicted.

``record``: top-8 was run with ``--record``, so ``runs/signoff.csv`` has the
top's rows.

Two smaller changes came with top-8. The strip branch of the clock tree got
a repeater halfway down its 200 um run, which removed a 5.9 ps hold miss
from the result collector into the result SRAM at FF. Flat timing now takes
the port budgets from the top's own registers, as the top's sign-off does.
The flat mean over all 41,048 flops had put the strip's pin registers 28 ps
late and failed hold on the zero-delay stream inputs (top-6).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - limit
     - top-7
     - top-8
   * - setup, func, SS
     - >= 0
     - +13.4 ps
     - +11.2 ps
   * - hold, func, FF
     - >= 0
     - +7.8 ps
     - +6.3 ps
   * - static IR drop
     - 2%
     - 2.054%
     - 1.443%
   * - power (tiles counted from their own run)
     - none
     - 37.3 mW (tiles at 0)
     - 67.6 mW
   * - clock latency at SS, top's registers
     - none
     - 349.5 ps
     - 355.0 ps
   * - clock skew, top's registers
     - none
     - 44.0 ps
     - 35.4 ps
   * - clock-pin slew at TT
     - 60 ps
     - not recorded
     - 41.7 ps
   * - DRC beyond stock blocks
     - 0
     - 0
     - 0
   * - placed cells, cell area
     - none
     - 9,312, 1,278.7 um2
     - 9,301, 1,279.8 um2
   * - flat setup, func, SS (``make flat-timing``)
     - >= 0
     - not run
     - +11.2 ps
   * - flat hold, func, FF (``make flat-timing``)
     - >= 0
     - not run
     - +5.5 ps
   * - insertion to any flop (``make check-clock``)
     - 595 ps
     - not run
     - 378.8 ps
   * - skew over the array (``make check-clock``)
     - 100 ps
     - not run
     - 38.7 ps
   * - tile pins: latest, spread (``make check-clock``)
     - 280 ps, 20 ps
     - not run
     - 189.1 ps, 0.4 ps

The worst setup path of top-8 is the one unregistered input (DR-4),
``m_axis_res_tready`` with 425 ps outside, into the enable of the result
egress's skid register (``u_result_egress/skid_first[34]``), at +11.2 ps.
The worst hold path at FF runs from ``u_act_skid/first_data[41]`` into
the activation SRAM ``u_act_sram_b`` (+6.3 ps). Flat timing reads hold
inside the tiles as the tile alone does (+5.5 ps on the same SI hop), so
the tile's ECO margin held.

The project's own checks on top-8 passed: ``make scan-shift`` (10 chains,
41,043 flops), ``make reset-x``, ``make flat-timing`` (func and shift, SS
and FF), ``make check-clock``, ``make mirid_dpa-check`` (channels 11.928 um
in the center and 0.966 to 1.158 um within a column, west tiles mirrored,
SLVT 0% of 9,300 cells) and ``make mirid_dpa-bumps``. The two new checks
were seen to fail on bad inputs. ``mirid_dpa-bumps`` failed on the first
floorplan with the new grid, whose bumps no longer matched the configuration's
list. ``check_top_floorplan.tcl`` failed on a copy of top-7 with
``u_tile_e2`` moved 1 um east (a 12.928 um channel) and on a copy with
``u_tile_w1`` turned to R0.

The databases of top-8 are not those of ``make signoff`` from a clean
checkout. The tile's base here was synthesized from the RTL before commit
4ec3bd5, which added only registers that feed assertions and are removed in
synthesis. The sign-off command's equivalence check passed between that
netlist and the committed RTL in tile-F and tile-G. Synthesis of the
committed RTL gives 20,245 cells instead of 20,272, so the clean rebuild's
figures differ a little; it is recorded in ``signoff_rebuild.rst``.
