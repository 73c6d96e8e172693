The flow check in shift mode
============================

``scripts/check_flow.tcl`` is CI's check of a placed database against one
mode's constraints. Up to release 1.3 it ran, in ``shift`` mode, only
``check_setup -verbose -no_input_delay -multiple_clock -loops
-generated_clocks``: no ``-unconstrained_endpoints``, no ``-no_output_delay``
and no search for register clock pins without a clock. Its reason, that
OpenSTA stops the clock at every clock gate whose SE is held at 1, held
while ``shift.sdc`` held ``scan_en`` at 1. Both ``shift.sdc`` files have left
``scan_en`` free since the fix of DR-15, so no clock gate's clock is stopped
in ``shift`` and the exemption had no reason left. CI also ran the check at
the tile alone.

Since commit 4175d77 both modes get the same checks, and CI runs the check at
both levels: ``make ci-flow`` on the tile's placement, and ``make
ci-top-flow`` on the top placed by the flow on the views of that placed tile
(the views that ``make ci-top-early`` already makes). The top's placement
took 8 min 21 s on 4 threads (floorplan with its grid 3 min 20 s, global
placement 2 min 41 s), and both of its checks 2 min 15 s together.

The present constraints
-----------------------

The full check finds nothing in either level's present ``shift.sdc``
(working tree of 4175d77, tile and top placed in ``build/``):

.. code-block:: text

   check_flow: 0 macros, 43086 supply pins, .../constraints/dpa_tile/shift.sdc in shift mode
   check_flow: PASS
   check_flow: 13 macros, 22476 supply pins, .../constraints/mirid_dpa/shift.sdc in shift mode
   check_flow: PASS

``func`` passes at both levels as well. No constraint changed, and the flow
does not read the check, so the released layout and its sign-off stand as
they are.

A bad input
-----------

``make flow-check-bad-sdc`` removes the ``scan_out[*]`` output delays from
each level's ``shift.sdc`` and runs the check on the databases that CI
placed. It passes only if both checks fail on the scan outputs.

With the check of release 1.3 (commit 715b932's ``check_flow.tcl``) the
tile's bad file passed:

.. code-block:: text

   check_flow: 0 macros, 43086 supply pins, .../shift_no_scan_out.sdc in shift mode
   check_flow: PASS

With the check of 4175d77 both fail:

.. code-block:: text

   dpa_tile: Warning: There are 4 output ports missing set_output_delay.
   dpa_tile: Warning: There are 4 unconstrained endpoints.
   dpa_tile: FAIL check_setup reports unconstrained or unclocked paths in shift mode
   mirid_dpa: Warning: There are 10 output ports missing set_output_delay.
   mirid_dpa: Warning: There are 10 unconstrained endpoints.
   mirid_dpa: FAIL check_setup reports unconstrained or unclocked paths in shift mode
   flow-check-bad-sdc: PASS, both checks failed on the scan outputs

The top's macro checks
----------------------

The check had never run on a database with macros, and its first run at the
top stopped on its own overlap test (``dbBox`` has no ``overlaps`` method):

.. code-block:: text

   Error: check_flow.tcl, 89 Invalid method. Must be one of: configure cget ...

The test is now written on the boxes' coordinates. A top database with
``u_act_sram_b`` moved onto ``u_act_sram_a`` and ``u_res_sram`` moved 1 um
outside the core, both left unfixed, then stopped in ``check_power_grid``
(``[ERROR PSM-0069] Check connectivity failed on VDD.``), which stops rather
than returning 0. The check now catches that, and the same database lists
every fault:

.. code-block:: text

   check_flow: 13 macros, 22476 supply pins, .../constraints/mirid_dpa/func.sdc in func mode
   FAIL macro u_act_sram_a/u_macro overlaps u_act_sram_b/u_macro
   FAIL macro u_act_sram_b/u_macro is not fixed
   FAIL macro u_res_sram/u_macro is not fixed
   FAIL macro u_res_sram/u_macro lies outside the core
   FAIL macro u_res_sram/u_macro overlaps u_wgt_sram_a/u_macro
   FAIL power grid of VDD is not connected
   FAIL power grid of VSS is not connected

That database came from a few lines of odb in an OpenROAD session (the two
``setLocation`` calls and ``setPlacementStatus PLACED``), which are not kept;
the run above is the only one on it.
