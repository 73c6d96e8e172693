Hold ECO branches on planted misses
===================================

Two branches of the tile's hold ECO (``flow/dpa_tile/eco.tcl``, see
``tile_hold_eco.rst``) never ran on the real tile. One is the delay-buffer
step for endpoints that ``repair_timing`` leaves short of its 6 ps aim
(RSZ-0064). The other is the closing check, which deletes the database and
stops the stage when FF hold is under 5 ps or SS setup under 60 ps. We ran
both on copies of the routed base with a planted hold miss.

``make eco-stage-test`` (in ``tests/eco/eco.mk``) runs two cases, each in a
flow variant of its own. For each case ``tests/eco/plant_hold_miss.tcl``
writes the planted ``6_final.odb``, ``6_final.sdc`` and ``6_final.spef``,
and the stage then runs on them with the Makefile's own command at 4
threads. ``tests/eco/check_eco_run.sh`` passes a case only if the stage
exits with an error through the closing check (FLW-0968), leaves no
``6_1_fill.odb``, and shows the branch under test. The stage deletes its
database when it fails, so ``make eco-stage-report-<case>`` runs the same
stage once more in a session that survives the error and prints the
slacks at every pin behind a delay buffer and at the planted endpoint.
Every run below read the routed base of 82e76e8 at 4 threads.

The planted cases
-----------------

* ``dont_touch``: the worst FF endpoint of the base, the scan hop into
  ``g_lane[1].u_lane/g_bin[15].value[11]$_DFF_P_/SI`` at -0.01 ps. Its net
  ``g_lane[2].u_lane/_0069_`` is marked dont_touch in the database, so the
  repair cannot buffer it.
* ``deep``: the register data pin with the least setup slack at SS,
  ``g_lane[1].u_lane/g_bin[15].value[55]$_DFF_P_/D`` (+86.80 ps). Its clock
  pin gets a hold uncertainty of 951 ps (the clock's 8 ps plus one period)
  and the clock's 28 ps of setup uncertainty, so FF hold drops from +59.02
  to -883.98 ps and setup does not move. No delay can mend a miss deeper
  than the setup slack, and the repair does not try. The flop's SI pin
  falls to -931.52 ps with it.

The delay step stopped the stage on a dont_touch net
----------------------------------------------------

On ``dont_touch`` the repair buffered the other 248 endpoints and left the
planted one. The delay step then asked for a buffer in front of that pin,
and ``insert_buffer`` refused the dont_touch net with an error, which ended
the session before routing. The closing check never ran:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 248 hold buffers.
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'g_lane\[1\].u_lane/g_bin\[15\].value\[11\]$_DFF_P_/SI'
   Error: eco.tcl, 55 RSZ-3017
   eco-stage-test dont_touch: FAIL

The fix is in the step itself. A leftover pin on a dont_touch net is now
named in a warning (FLW-0969) and left to the closing check. On the rerun
the stage routed, extracted and failed as it should. The planted pin ended
at +0.00 ps at FF (``eco-stage-report-dont_touch``), the worst of the tile:

.. code-block:: text

   [WARNING FLW-0969] g_lane[1].u_lane/g_bin[15].value[11]$_DFF_P_/SI is on a dont_touch net and gets no delay buffer.
   [INFO FLW-0962] 0 endpoints left by repair_timing got a delay buffer.
   [INFO FLW-0961] after the ECO, slow corner: setup 73.35 ps, hold 15.04 ps
   [INFO FLW-0961] after the ECO, fast corner: setup 232.05 ps, hold 0.00 ps
   [ERROR FLW-0968] The ECO missed its aim: 232.0465773255161 0.00247024623966159 ps fast, 73.34838321602989 15.037568472788477 ps slow.
   Error: eco.tcl, 145 FLW-0968

The delay step and the closing check on a deep miss
---------------------------------------------------

On ``deep`` the repair found 251 endpoints, inserted 236 buffers and left
15. Two are the planted flop's D and SI pins. The other 13 are scan hops in
lane 1 and lane 0 whose drivers also feed the adder cone of the planted D
pin. The repair weighs a driver by the worst hold of all its failing loads,
and a deficit of over 800 ps there is larger than the setup slack, so the
repair passed over these drivers on its second pass. A separate session
that repeated the stage's reading and repair on the planted database put
these 13 hops between +3.45 and +5.94 ps at FF after the repair.

The delay step gave all 15 a BUFx2_ASAP7_75t_R. The 13 hops ended at +17.48
to +21.54 ps, so for them the step did its job. The planted pins gained 17
to 18 ps of hold and ended at -867.15 and -913.13 ps. With its buffer the
D pin also lost 37.26 ps of setup and ended at +49.54 ps, under the stage's
60 ps, because the step inserts without a setup check. The closing
check failed on both legs, the stage exited with status 2 and no
``6_1_fill.odb`` was left:

.. code-block:: text

   [INFO FLW-0961] routed, fast corner: setup 231.97 ps, hold -931.52 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0962] 15 endpoints left by repair_timing got a delay buffer.
   [INFO FLW-0963] 251 cells added, 502 nets to route again.
   [INFO FLW-0965] 0 routing violations after the ECO.
   [INFO FLW-0961] after the ECO, slow corner: setup 49.54 ps, hold -868.46 ps
   [INFO FLW-0961] after the ECO, fast corner: setup 232.05 ps, hold -913.13 ps
   [ERROR FLW-0968] The ECO missed its aim: 232.04663283666756 -913.1305748049629 ps fast, 49.54481289489354 -868.459418963043 ps slow.
   Error: eco.tcl, 145 FLW-0968
     PASS a delay buffer drives g_lane[1].u_lane/g_bin[15].value[55]$_DFF_P_/D (eco_hold_12356/Y)
   eco-stage-test deep: PASS

The resizer adds a serial number to the step's names, so the buffer of
leftover 1 is ``eco_hold_12356``. The step logs only its count, and the
checker finds the buffer of the planted pin in the stage's extracted
netlist (``eco.spef``).

.. list-table::
   :header-rows: 1

   * - pin (case)
     - delay buffer
     - FF hold, planted
     - FF hold, after the ECO
     - SS setup, planted
     - SS setup, after the ECO
   * - ``value[11]`` SI (``dont_touch``)
     - none (FLW-0969)
     - -0.01 ps
     - +0.00 ps
     - +782.06 ps
     - +782.03 ps
   * - ``value[55]`` D (``deep``)
     - ``eco_hold_12356``
     - -883.98 ps
     - -867.15 ps
     - +86.80 ps
     - +49.54 ps
   * - ``value[55]`` SI (``deep``)
     - ``eco_hold_02355``
     - -931.52 ps
     - -913.13 ps
     - +767.46 ps
     - +728.68 ps
   * - 13 scan hops (``deep``)
     - ``eco_hold_22357`` to ``eco_hold_142369``
     - +3.45 to +5.94 ps after the repair
     - +17.48 to +21.54 ps
     - not read
     - +753.65 to +770.84 ps

``make eco-stage-test`` with the fixed script passed both cases in 17 min
(502 s and 442 s in the stage). The stage's figures on ``deep`` were the
same before and after the fix, and ``eco-stage-report-deep`` gave the same
corner figures as the test.

What stays open
---------------

* No case was found in which the delay step lets the stage pass. In both
  cases the cause of the leftovers was a miss that the stage cannot mend.
* The step spends setup without a check. On ``deep`` it cost 37.26 ps of
  setup at the D pin for 16.83 ps of hold.
* The closing check's message prints the raw setup and hold pairs without
  labels or rounding.
* The setup leg of the closing check did not fail alone. On ``dont_touch``
  only the hold leg failed, and on ``deep`` both did.
* A leftover at an output port would be counted and not buffered.
  ``get_pins`` finds no pin of that name, and ``insert_buffer`` then only
  warns (RSZ-3015). This was seen in a probe session, not in a test, and
  the closing check would still fail on such a miss.
* The step looks for leftovers through path groups. In a probe session a
  miss planted with ``set_min_delay`` on the same D pin was missing from
  that search, although the repair and the closing check saw it. The tile's
  constraints have no min-delay exception.
* A dont_touch capture flop stops ``repair_timing`` itself (RSZ-3009)
  before the delay step. This was also seen only in a probe session. The
  tile has no dont_touch cell or net.
