Hand-off views at both speed grades
===================================

The hand-off of release 1.1 was run on the layout of release 1.0 (tile-L
and top-12, built to 943 ps), in a copy of that build made with hard links.
That layout was signed off again at each grade with the parts of the sign-off
command that the views depend on::

   signoff run signoff/dpa_tile.toml -D grade=1120 --only timing,layout -j 2 --out build/dpa_tile/signoff_1120
   signoff run signoff/dpa_tile.toml -D grade=1060 --only timing,layout -j 2 --out build/dpa_tile/signoff_1060
   signoff run signoff/mirid_dpa.toml -D grade=1120 --only timing,layout -j 2 --out build/mirid_dpa/signoff_1120
   signoff run signoff/mirid_dpa.toml -D grade=1060 --only timing,layout -j 2 --out build/mirid_dpa/signoff_1060

.. list-table:: Sign-off runs on the 1.0 layout
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
   * - ``dpa_tile_1120``
     - PARTIAL, 13 passed
     - +28.5 ps
     - +5.74 ps
   * - ``mirid_dpa_1120``
     - FAIL (``slack``)
     - -5.4 ps
     - +7.17 ps
   * - ``dpa_tile_1060``
     - PARTIAL, 13 passed
     - +78.5 ps
     - +5.74 ps
   * - ``mirid_dpa_1060``
     - PARTIAL, 14 passed
     - +44.6 ps
     - +7.17 ps

The top was laid out for 943 ps and misses setup at 893 ps, which does not
change its views. None of these runs checked DRC or LVS, so none of them
read the GDS, and the views are not signed off.

Sources
-------

The 1.0 sign-off runs, renamed to ``signoff_1060``, could not stand for
grade 1060. ``make handoff`` stopped at its sources check:

.. code-block:: text

   FAIL build/dpa_tile/signoff_1060/report.json: the run of dpa_tile, not of dpa_tile_1060
   FAIL constraints/dpa_tile/func.sdc: changed since build/dpa_tile/signoff_1060/report.json was written
   FAIL build/mirid_dpa/signoff_1060/report.json: the run of mirid_dpa, not of mirid_dpa_1060
   FAIL constraints/mirid_dpa/func.sdc: changed since build/mirid_dpa/signoff_1060/report.json was written
   FAIL build/dpa_tile/signoff_1060/report.json: not among the inputs of build/mirid_dpa/signoff_1060/report.json

Both ``func.sdc`` files took the ``GRADE`` variable after release 1.0, so the
1.0 runs timed other constraint files than the views are written from. The
fresh 1060 runs above replaced them. With those, the databases, constraints
and tile views matched the reports of both grades, and the SPEF of the two
grades' runs were the same at every corner but for their date lines. The
verdicts and the unread GDS stopped the check until ``HANDOFF_UNSIGNED=1``
was given, and the hand-off's ``README.txt`` lists them under NOT SIGNED
OFF.

The views
---------

``make handoff HANDOFF_UNSIGNED=1`` at commit 91c3d31 wrote 51 files (the
manifest and README included) and passed all 36 of ``make handoff-check``'s
checks. It took 178 s on 4 threads: 2 s for the sources, 100 s for the views
and 74 s for the checks, while other runs kept the machine's load near 18.
Release 1.0 had taken 84 to 92 s for one grade.

Between the grades, each SDC in ``func`` mode differs in its title line and
its period (893 and 943 ps), and each in ``shift`` mode in its title line
alone. The Liberty models differ in their library names and in three
figures, each a falling-edge clock tree path, by at most 0.00006 ps. The 1060 tile
models are the views that the top's sign-off read but for their library
names.

Planted defects
---------------

Each defect was planted in a copy of ``build/handoff`` with its manifest row
made to match the planted file, so that only the check of its content could
find it, and ``make handoff-check HANDOFF=... HANDOFF_WORK=...`` ran on the
copy.

.. list-table::
   :header-rows: 1

   * - defect
     - failed check
     - line
   * - ``mirid_dpa_1060_func_ss.sdc`` copied to ``mirid_dpa_1120_func_ss.sdc``
     - ``timing_mirid_dpa_1120_func_ss``
     - ``FAIL clk_core period 943.0 ps, where grade 1120 needs 893 ps``
   * - ``dpa_tile_1060_tt.lib`` copied to ``dpa_tile_1120_tt.lib``
     - ``liberty``
     - ``FAIL .../dpa_tile_1120_tt.lib has no cell dpa_tile in a library dpa_tile_1120_tt``
   * - falling-edge arcs of ``mirid_dpa_1060_tt.lib`` set back to
       ``write_timing_model``'s 150.46 and 157.18 ps
     - ``insertion_1060_tt``
     - ``FAIL fall: the model's latest insertion 157.18 ps is before the tile sink u_tile_w3/clk_core (157.18 + 143.51 own) at 300.69 ps``
   * - ``mirid_dpa_tt.spef`` listed for grade 1120 alone
     - ``manifest``
     - ``FAIL mirid_dpa/mirid_dpa_tt.spef: grades '1120', where its name gives '1120 1060' of the grades 1120 1060``

Every other check passed in each of these runs. The same arcs with 182.53
and 196.54 ps as the latest insertion, which ``write_timing_model`` had
written into the 1.0 SS model, failed ``insertion`` on both edges.

The top's insertion at TT
-------------------------

Release 1.0 listed the top's TT model as leaving the tiles' own tree out of
its rising-edge insertion (248.7 to 284.8 ps), because the views session's
latency report printed no tile pin for that edge. The new insertion check ran
on the 1.0 files, renamed to the grade 1060 scheme, and passed at every
corner and edge. At TT the report did count the tiles. Both ends of the
rising edge are flops of the top, and each tile pin plus the tile's own TT
insertion lies inside them:

.. list-table:: Rising edge at TT, 1.0 files (ps)
   :header-rows: 1

   * - end
     - the top's own flops
     - the tiles, pin + own insertion
     - model
   * - earliest
     - 248.74 (``u_act_feeder/word[123]``)
     - 248.98 (``u_tile_w1``, 140.63 + 108.36)
     - 248.74
   * - latest
     - 284.80 (``u_wgt_skid/second_data[79]``)
     - 284.42 (``u_tile_w3``, 146.63 + 137.79)
     - 284.80

The report prints its internal latency line only when an end is a tile pin,
so the block had none. The 290 ps that 1.0 expected is the rising pin
arrival plus the tile's falling-edge insertion (146.63 + 143.51). The 1.1
views session now writes the sink at each end into its insertion table, and
the hand-off's ``README.txt`` lists them.

The model still falls short of flat timing. Timed flat with both levels'
netlists and the sign-off extraction, without a driver on ``clk_core`` or the
OCV derate as the model is measured, the latest flop at every corner and edge
is in a tile:

.. list-table:: Latest sink (ps)
   :header-rows: 1

   * - corner, edge
     - model
     - flat, the top's flops
     - flat, the tiles' flops
   * - SS rise
     - 364.80
     - 364.23
     - 368.29
   * - SS fall
     - 393.76
     - 390.74
     - 397.27
   * - TT rise
     - 284.80
     - 284.80
     - 286.74
   * - TT fall
     - 300.69
     - 299.23
     - 303.20
   * - FF rise
     - 240.48
     - 239.60
     - 242.33
   * - FF fall
     - 253.53
     - 252.58
     - 255.60

The tile's model states its own tree for an ideal edge at its pin. Timed
alone at TT from the hand-off netlist and SPEF, its latest flop is 137.79 ps
behind an ideal edge, as its model says, and 140.38 ps behind a 10 ps one.
In the top the tile pins see 12.4 to 12.7 ps at SS, 9.1 to 9.5 ps at TT and
7.8 to 8.1 ps at FF, so the latest flop comes 1.9 to 3.5 ps after the model's
latest insertion. Where a tile sets the earliest sink (TT fall, FF), the model is 1.3 to
1.6 ps early for the same reason. The scalar clock tree path arcs of
``write_timing_model`` cannot follow the slew. These flat figures came from a
session outside the project's scripts, and commit 91c3d31 left the models as
they were. The next section measures the insertion flat in ``make handoff``.

The top's insertion timed flat
------------------------------

Since commit 4ab13d6 the arcs come from flat timing. ``make handoff`` runs
``flow/handoff/flat_insertion.tcl`` once per corner, the three corners side
by side on one thread each. Each session reads the hand-off netlists of both
levels, links the tile's under all eight tile instances, reads the top's SPEF
and the tile's SPEF under each instance, and times every flop and SRAM clock
pin of both levels from an ideal edge at ``clk_core``, with no driver, source
latency or OCV derate, as the model is measured. The clock network does not
depend on the period, so the build grade's session serves both grades.
``flow/handoff/views.tcl`` still writes each model in the top session, and
then sets its clock tree path arcs to the flat figures of its corner. The
insertion table keeps, beside them, the session's own figures with the tiles
as their models and the arcs that ``write_timing_model`` wrote.

``check_insertion.tcl`` keeps its checks (every sink inside the model's
range, and each end of the range a sink), but now times the hand-off files
flat, with the tile netlist and SPEF under every tile instance and the
grade's functional SDC without the clock driver. The tolerance went from
0.01 ps to 0.5 ps, because this session reads the SDC where the flat
session of the views sets the clock alone. In the run below both agreed to
the last printed digit. Run on the views of 91c3d31, before the fix,
it failed at every grade and corner. At grade 1060 and SS
(``insertion_1060_ss``) both latest figures fell short:

.. code-block:: text

   FAIL rise: the model's latest insertion 364.80 ps is before the tile sink u_tile_w3/g_lane[1].u_lane/s1_product[2]$_DFF_P_/CLK at 368.29 ps
   FAIL fall: the model's latest insertion 393.76 ps is before the tile sink u_tile_w3/wgt_out_data[15]$_DFF_P_/CLK at 397.27 ps
   verdict FAIL

At TT (``insertion_1060_tt``) the falling edge also started too early:

.. code-block:: text

   fall, model: 260.18 to 300.69 ps; sinks 261.58 to 303.20 ps
   FAIL fall: the model's range 260.18 to 300.69 ps reaches beyond every sink
   verdict FAIL

``make handoff HANDOFF_UNSIGNED=1`` at commit 40b5f8d then wrote the 51 files
and passed all 36 checks. Both grades' top models now carry the same arcs.
The earliest sink is the top's ``u_act_feeder/word[123]`` flop at every corner
and edge but FF fall, where it is a tile flop in ``u_tile_w1``. The latest is
a tile flop in ``u_tile_w3`` everywhere.

.. list-table:: The top's clock tree path arcs, both grades (ps)
   :header-rows: 1

   * - corner, edge
     - min, 91c3d31
     - min, 40b5f8d
     - max, 91c3d31
     - max, 40b5f8d
   * - SS rise
     - 317.29
     - 317.29
     - 364.80
     - 368.29
   * - SS fall
     - 332.56
     - 332.56
     - 393.76
     - 397.27
   * - TT rise
     - 248.74
     - 248.74
     - 284.80
     - 286.74
   * - TT fall
     - 260.18
     - 261.58
     - 300.69
     - 303.20
   * - FF rise
     - 207.91
     - 209.17
     - 240.48
     - 242.33
   * - FF fall
     - 217.06
     - 218.63
     - 253.53
     - 255.60

The flat sessions log the rising transition at each tile's root buffer,
beside its pin: 12.5 to 12.9 ps at SS, 9.3 to 9.7 ps at TT and 8.0 to 8.5 ps
at FF.

The run took 289 s on 4 threads, while other runs kept the machine's load
near 17. The sources check and the flat sessions' inputs took 4 s, the views
142 s with the flat sessions' 57 s among them, and the checks 143 s, of which
the six flat insertion checks took about two minutes. Release 1.1's first
run at 91c3d31 had taken 178 s. The first run at 4ab13d6 passed the same
checks but took 350 s, because make started the flat sessions only after
every other view. Commit 40b5f8d makes their inputs first and starts the
insertion checks first. ``make check-clock``, which holds the insertion to the specification's
limits at SS, was not run again and does not read the models.
