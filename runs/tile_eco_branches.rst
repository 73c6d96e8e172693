Hold ECO branches on planted misses
===================================

Three parts of the tile's hold ECO (``flow/dpa_tile/eco.tcl``, see
``tile_hold_eco.rst``) never ran on the real tile. One is the delay-buffer
step for endpoints that ``repair_timing`` leaves short of its 6 ps aim
(RSZ-0064), and another is the setup check inside that step. The third is
the closing check, which deletes the database and stops the stage when FF
hold is under 5 ps or SS setup under 60 ps. We ran them on copies of the
routed base with a planted hold miss.

``make eco-stage-test`` (in ``tests/eco/eco.mk``) runs three cases, each in
a flow variant of its own. For each case ``tests/eco/plant_hold_miss.tcl``
writes the planted ``6_final.odb``, ``6_final.sdc`` and ``6_final.spef``,
and the stage then runs on them with the Makefile's own command at 4
threads. ``tests/eco/check_eco_run.sh`` passes a case only if the stage
exits with an error through the closing check (FLW-0968), leaves no
``6_1_fill.odb``, and shows the branch under test. The stage deletes its
database when it fails, so ``make eco-stage-report-<case>`` runs the same
stage once more in a session that survives the error and prints the
slacks at every pin behind a delay buffer and at the planted endpoint.
Every run used 4 threads. The runs before the setup check read the routed
base of 82e76e8. The runs with it read the routed base of release 1.0,
built at 943 ps, with ``GRADE=1060`` on make's command line.

The first two cases
-------------------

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
leftover 1 is ``eco_hold_12356``. The step logged only its count then, and
the checker found the buffer of the planted pin in the stage's extracted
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

A setup check in the delay step
-------------------------------

The layout is now built at the 1120 grade, where setup margins are 50 ps
smaller, so the delay step must not buy hold with setup. Before it inserts
at a leftover pin, the step reads the pin's setup slack at SS and the worst
setup slack through the pin's net. After inserting it times the pin again.
Every path through the new buffer ends at that pin. If its setup at SS
falls under 60 ps, the step takes the buffer out with ``remove_buffers``,
by its exact name, and names the pin and the slacks in a warning
(FLW-0956). A buffer that stays is logged with its figures (FLW-0957). The
floor is one variable, ``setup_floor``, which the closing check reads too.
The step's slacks rest on the repair's estimates for the new nets, because
the stage extracts only after routing.

Two behaviours of the resizer shaped the step. After a timing search filtered
through a pin of the new buffer, ``remove_buffers`` took the buffer for
constrained and kept it (RSZ-0097), even after later unfiltered searches.
The step therefore reads the slack with ``-to`` on the load pin. And when
the pin's own net lies deeper in the hierarchy than the buffer's net, the
merged net took the buffer net's name (``g_lane[1].u_lane/_1131_`` became
``eco_hold_1_net2539`` in a probe session), so the step puts the old name
back.

The ``thin_setup`` case
~~~~~~~~~~~~~~~~~~~~~~~

``thin_setup`` plants a miss that the repair must leave and that a delay
buffer could only mend with setup. It takes the first flop by name whose SI
pin is driven straight from another flop, and whose other data pins and
whose driver's other loads keep 16 ps of FF hold after the plant, so the
repair has nothing else to do there. On the release 1.0 base that is
``g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI``, driven by
``wgt_out_data[17]$_DFF_P_/QN``. A ``set_max_delay`` of 202.13 ps to the pin
leaves 68 ps of setup at SS, 8 ps over the floor. The flop's clock pin gets
105.99 ps of hold uncertainty, which puts FF hold 30 ps further under the
6 ps aim than the setup slack is over zero:

.. code-block:: text

   [INFO FLW-0981] Planted thin_setup at g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI: hold at FF 5.99 -> -92.00 ps, setup at SS 808.87 -> 68.00 ps.

The repair buffers a driver only while the setup slack of its failing loads
exceeds their hold deficit, so it left the pin. The step put a buffer in
front of it, read 27.67 ps of setup and took the buffer out again. The pin
kept its setup through routing and extraction, and the closing check
stopped the stage on hold alone:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [WARNING FLW-0956] g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI gets no delay buffer: setup at SS would fall to 27.67 ps, under the 60 ps floor (endpoint 68.00 ps, net 68.00 ps).
   [INFO FLW-0962] 0 endpoints left by repair_timing got a delay buffer, 1 refused for setup.
   [INFO FLW-0965] 0 routing violations after the ECO.
   [INFO FLW-0961] after the ECO, slow corner: setup 67.13 ps, hold -77.83 ps
   [INFO FLW-0961] after the ECO, fast corner: setup 116.04 ps, hold -91.62 ps
   [ERROR FLW-0968] The ECO missed its aim: 116.04046936413278 -91.62030892823145 ps fast, 67.13304938801124 -77.83461406522474 ps slow.
     PASS the delay step refuses g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI for setup (FLW-0956)
     PASS no delay buffer drives g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI (driver wgt_out_data[17]$_DFF_P_/QN)
     PASS SS setup after the ECO stays at 60 ps or more (67.13)
   eco-stage-test thin_setup: PASS

The checker must fail when the step keeps such a buffer. We ran the case
once on a copy of the stage whose refusal branch never runs, given to the
test through ``ECO_TEST_STAGE``:

.. code-block:: shell

   sed 's/if {$buffered_setup >= $setup_floor} {/if {1} {/' flow/dpa_tile/eco.tcl > build/probe/eco_unchecked.tcl
   make eco-stage-test-thin_setup GRADE=1060 THREADS=4 ECO_TEST_STAGE=$PWD/build/probe/eco_unchecked.tcl

The buffer stayed. After extraction it had cost 35.38 ps of setup for
16.57 ps of hold, and the checker failed:

.. code-block:: text

   [INFO FLW-0957] g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI gets delay buffer eco_hold_02464: setup at SS 68.00 -> 27.67 ps.
   [INFO FLW-0961] after the ECO, slow corner: setup 32.62 ps, hold -43.84 ps
   [INFO FLW-0961] after the ECO, fast corner: setup 98.79 ps, hold -75.43 ps
     FAIL the delay step refuses g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI for setup (FLW-0956)
     FAIL no delay buffer drives g_lane[1].u_lane/s1_product[8]$_DFF_P_/SI (driver eco_hold_02464/Y)
     FAIL SS setup after the ECO stays at 60 ps or more (32.62)
   eco-stage-test thin_setup: FAIL

The older cases with the check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 1.0 base ``dont_touch`` planted
``g_lane[1].u_lane/operand[10]$_SDFF_PP0_/SI`` (-0.04 ps) and passed as
before. ``deep`` planted ``g_lane[1].u_lane/operand[55]$_SDFF_PP0_/D``
(+83.69 ps of setup, FF hold from +59.26 to -883.74 ps). This time the
repair left only that pin and the flop's SI pin. The step kept its buffer on
SI and refused the D pin, which ended at +82.78 ps of setup. On the old base
the buffer had left the planted D pin at +49.54 ps. The checker now expects
the refusal and no delay buffer on the D pin:

.. code-block:: text

   [INFO FLW-0957] g_lane[1].u_lane/operand[55]$_SDFF_PP0_/SI gets delay buffer eco_hold_02539: setup at SS 808.86 -> 773.24 ps.
   [WARNING FLW-0956] g_lane[1].u_lane/operand[55]$_SDFF_PP0_/D gets no delay buffer: setup at SS would fall to 51.41 ps, under the 60 ps floor (endpoint 83.69 ps, net 83.69 ps).
   [INFO FLW-0962] 1 endpoints left by repair_timing got a delay buffer, 1 refused for setup.
   [INFO FLW-0961] after the ECO, slow corner: setup 78.61 ps, hold -890.56 ps
   [INFO FLW-0961] after the ECO, fast corner: setup 228.79 ps, hold -919.58 ps

In every case with the check the closing check failed on hold alone. The
figures after the ECO come from ``make eco-stage-report-<case>``, except on
``dont_touch`` and on the run without the check, where they are the tile's
worst at each corner and belong to the planted pin.

.. list-table::
   :header-rows: 1

   * - pin (case)
     - delay buffer
     - FF hold, planted
     - FF hold, after the ECO
     - SS setup, planted
     - SS setup, after the ECO
   * - ``s1_product[8]`` SI (``thin_setup``)
     - refused (FLW-0956)
     - -92.00 ps
     - -91.62 ps
     - +68.00 ps
     - +67.13 ps
   * - ``s1_product[8]`` SI (``thin_setup``, no check)
     - ``eco_hold_02464``
     - -92.00 ps
     - -75.43 ps
     - +68.00 ps
     - +32.62 ps
   * - ``operand[55]`` D (``deep``)
     - refused (FLW-0956)
     - -883.74 ps
     - -883.47 ps
     - +83.69 ps
     - +82.78 ps
   * - ``operand[55]`` SI (``deep``)
     - ``eco_hold_02539``
     - -937.99 ps
     - -919.58 ps
     - +808.86 ps
     - +768.20 ps
   * - ``operand[10]`` SI (``dont_touch``)
     - none (FLW-0969)
     - -0.04 ps
     - -0.05 ps
     - +816.55 ps
     - not read

Each case took about 7 minutes, planting included:

.. list-table::
   :header-rows: 1

   * - case
     - stage (FLW-0967)
     - case in all
   * - ``dont_touch``
     - 377 s
     - 412 s
   * - ``deep``
     - 411 s
     - 446 s
   * - ``thin_setup``
     - 385 s
     - 420 s
   * - ``thin_setup``, no check
     - 395 s
     - 430 s

No case lets the stage pass through the delay step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We found no plant in which the step buffers a pin, keeps setup and the
stage passes, and we think none exists while the repair and the step time
the tile alike. The repair (``RepairHold.cc`` in the OpenROAD source, as we
read it) puts a hold buffer at a driver only while the setup slack of its
failing loads is larger than both their hold deficit and the buffer's own
delay at SS, so it leaves a pin only where setup is short of one of them.
One BUFx2 gave 16.57 and 18.41 ps of FF hold for 35.38 and 40.66 ps of SS
setup (the table above). To end at 5 ps of hold and 60 ps of setup, a
leftover would need a deficit of at most about 18 ps and some 95 ps of
setup, and the repair buffers such a pin itself. A leftover with setup to spare appears
only beside a deeper miss on the same driver, as on the old base's
``deep`` run, and that miss stops the stage. The repair's other ways of
giving up (a reverted buffer that resets its count, the area and buffer
limits) could not be planted on purpose.

What stays open
---------------

* No case lets the stage pass through the delay step (see above).
* The setup check reads estimates. Without the check on ``thin_setup`` the
  step read 27.67 ps and extraction gave 32.62 ps. Where an estimate is
  too kind, only the closing check stands behind the step.
* ``repair_timing -hold`` runs with no setup margin, so the repair itself
  may spend setup down to the hold deficit it mends, below the 60 ps floor.
  No case showed it.
* ``thin_setup`` rests on a max-delay exception on the planted pin, and on
  the release 1.0 base only one flop met its rules. On another base the
  plant may find none and stops with FLW-0978.
* The closing check's message prints the raw setup and hold pairs without
  labels or rounding.
* The setup leg of the closing check did not fail alone. With the setup
  check every case failed on hold alone, and without it ``thin_setup``
  failed on both legs.
* A leftover at an output port was counted and not buffered, because
  ``get_pins`` found no pin of that name and ``insert_buffer`` then only
  warned (RSZ-3015). This was seen in a probe session. The step now names
  such a port (FLW-0955) and leaves it to the closing check, but no run has
  reached that line.
* The step looks for leftovers through path groups. In a probe session a
  miss planted with ``set_min_delay`` on the same D pin was missing from
  that search, although the repair and the closing check saw it. The tile's
  constraints have no min-delay exception.
* A dont_touch capture flop stops ``repair_timing`` itself (RSZ-3009)
  before the delay step. This was also seen only in a probe session. The
  tile has no dont_touch cell or net.
