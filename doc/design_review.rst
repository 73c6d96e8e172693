Mirid-DPA design review
=======================

Before design work started, the plan of Mirid-DPA (now the specification) was
reviewed against the requirements by working concrete cases through it: area
and pins against the floorplan, timing budgets across boundaries and corners,
the clock and power plans and the design's own hazards. Every finding came
with a failing case, and the plan was corrected for each one without easing
any requirement. Figures in the failing cases are estimates worked by hand,
since nothing was simulated at that stage.

Bench runs named below are runs of ``tb/mirid_dpa_tb.sv``. Figures from the
flow name their run (``runs/README.rst``). tile-L and top-12 are the clean
build of release 1.0, and tile-N and top-15 that of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A bin's clock gate opened only for a product that selected it, so
       neither a clear nor a reset reached the bins. K = 1 with 1.0 x 1.0
       puts 2^44 in bin 7 and gives 1.0, and the same pass again gives 2.0.
     - serious
     - The bin gate also opens for a clear of that bin and during reset, and
       the lane gate during reset. Zero is written through the adder with
       both its inputs forced to zero (the operand and product registers on
       reset, the flushed forward register and the product on a clear), so
       the critical path is unchanged.
     - ``reset`` (reset in mid-pass, scan shift then reset, two identical
       passes back to back), ``make reset-x`` (four-state simulation after
       a one-edge reset)
   * - DR-2
     - With one result a cycle at a fixed latency, height h offered lanes 0
       to 3 on cycles T + h to T + h + 3. Up to four words a cycle arrived
       at a port that writes one, and nine of a set's 16 words were lost.
     - serious
     - Each tile presents its lanes at fixed offsets at least four cycles
       apart (20 as built), so the height stagger interleaves them and the
       collector writes at most one word a cycle. Egress reads may wait.
     - ``distinct`` (all 32 results differ, at K = 1 and K = 256), the
       collector's assertion of at most one word a cycle
   * - DR-3
     - The 150 overhead cycles left out the SRAM read, the S0 to S3 fill and
       the three-cycle height stagger, and the next pass waited for every
       tile to release its bins. A set took 410 to 414 cycles at K = 256
       against 406.
     - serious
     - The 150 cycles are the whole overhead of a set. The sequencer starts
       the next pass 151 cycles after the last read, the stagger cancels
       because both passes take the same path, and each tile writes its last
       clear before the next first term reads in S2.
     - ``workload`` (``FIGURE result_set_cycles`` at most 406), the tile's
       assertions that no term reaches S2 or S3 while the reconstruction
       still has a bin to read or clear, and that no pass ends while the
       previous reconstruction runs
   * - DR-4
     - With ``m_axis_res_tready`` registered at the pin, the egress learns of
       a transfer a cycle late. Ready high in cycle 0 takes W0 at edge 1
       while the egress still offers W0, so W0 is sent twice. Acting on the
       registered copy instead drops a word after a one-cycle ready pulse.
     - serious
     - ``m_axis_res_tready`` alone is used unregistered, on the load enables
       of the output register and a two-entry skid buffer (about 490 ps
       inside). Input ``tready`` signals stay registered behind two-entry
       skid buffers.
     - ``stalls`` (one-cycle ready pulses and long low periods that fill all
       eight sets, every beat seen once and in order), the top's timing
       report of the ``m_axis_res_tready`` paths (its worst setup path at SS,
       +44.6 ps in top-12)
   * - DR-5
     - One K and G register served the running pass and the filling
       buffers. After configuration (K = 256, G = 2), W0, W1, configuration
       (K = 16, G = 1), W2, the 16-beat set arrives while K is still 256, so
       the filler takes 240 beats of the next set, and the new K cuts short
       the running pass of set 0 with W1.
     - serious
     - K is a tag of each weight and activation buffer and G of each
       activation buffer, written when the fill starts. The decoder passes
       them to the activation filler through a queue, and the filler holds
       ``s_axis_act_tready`` low until its set's K is known. ``tlast`` is
       ignored on both inputs.
     - ``config`` (that sequence, K = 1 and K = 255 between K = 256 sets,
       misplaced ``tlast``)
   * - DR-6
     - At ``LANES`` = 3 a set is 24 results in 12 words, but sets were fixed
       at 16 words with ``tlast`` on the 16th beat.
     - serious at ``LANES`` = 3
     - A set is 4 x ``LANES`` words with ``tlast`` on its last beat. Weight
       words keep the 64-bit layout with the fourth column unused.
     - ``make bench-lanes3``
   * - DR-7
     - Zero and subnormal inputs wrote nothing and only infinities and NaNs
       set flags, so +inf x +0 gave +inf where the model gives NaN.
     - minor
     - Specials are decoded before zeros, and an infinity times a zero or
       subnormal sets the invalid flag, which forces NaN.
     - ``specials`` (0x7F80 x 0x0000 and 0x7F80 x a subnormal, expecting
       0x7FC00000)
   * - DR-8
     - 245 ps from the tap to a tile pin and 350 ps inside a tile used all of
       the 595 ps. Every tile pin is about 400 um of wire from the northeast
       tap and no repeater can sit inside a tile. The best tree estimated was
       233 ps at SS, and a realistic 260 to 290 ps gives 610 to 640 ps in
       all.
     - serious
     - 280 ps at the top and 300 ps inside a tile (580 ps), the spine on
       M6 and M7 at double spacing, and insertion delay
       measured at SS on the routed design without the OCV derate.
     - ``make check-clock`` over both levels on the routed databases
       (top-12: 188.3 ps to the tile pins, 373.8 ps to any flop, 185.7 ps in a
       tile)
   * - DR-9
     - M7 straps ran only over the tile pins and M8 runs horizontal like the
       SRAMs' M4 supply straps, so the 19 mW of SRAM power relied on chance
       via stacks. An SRAM between two M9 stripes more than 16.72 um apart
       was not connected at all.
     - minor
     - The strip and channels get a grid of their own with M1 and M2
       follow-pins, M5 stripes over every SRAM at a pitch under 16.72 um
       landing on its M4 straps, and M6 and M7 up to M8.
     - the top's power-grid stage and the flow's connectivity check (run);
       static IR drop at the top with the SRAM powers (1.44% in top-12)
   * - DR-10
     - The shortest weight path between adjacent tiles is about 80 ps at FF
       against about 25 ps of hold need. It holds only while their clock
       skew stays under about 55 ps, and the 100 ps array limit allows more.
     - minor
     - The top tree keeps any two tile clock pins within 20 ps.
     - ``make flat-timing`` at FF (weight bus tile to tile +71.4 ps of
       hold in top-12) and ``make check-clock`` (tile pins within 0.8 ps)

Later changes
-------------

Three later cases changed the design after the review. They are recorded in
the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - A configuration that arrives before an activation set's G groups are
       complete could apply either to the set's remaining groups or to the
       next set, and the RTL and the testbench could choose differently.
     - serious
     - A set's K and G are those of the last configuration before the first
       data beat of its first group (interface specification,
       Configuration), so a configuration within a set takes effect with the
       next one.
     - ``config``
   * - DR-12
     - The lane's NaN and infinity flags were read while the result was
       rounded, and the next pass can start 150 cycles after the last term.
       A special value in its first term could set a flag before the previous
       result used it.
     - serious
     - The reconstruction copies all lanes' flags and clears them right
       after the last term's S3, and rounds from the copies.
     - ``specials`` (a special first term in every lane of a back-to-back
       pass)
   * - DR-13
     - During a one-cycle reset the operand, product and match registers
       still held the last term, so all 16 bins, their gates opened by
       reset, loaded the old sum instead of zero.
     - serious
     - The tile stretches its reset, so the bins load zero in a cycle in
       which operand, product and match are already zero.
     - ``reset`` (one-cycle pulse)

Review of the signed-off layout
-------------------------------

A later review read the layouts that first passed sign-off (tile-H and
top-11) against the specification. Nothing was run for the review itself.
Its three findings and their fixes follow, with one that a later bench
study found and that a proof closed for release 1.2 (DR-17).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - The bit-slice script fixed only the bin flops. The placer was free
       to put the read mux, the forward mux and the adder anywhere, and no
       check measured where they went. In tile-H the addend register of
       bit 35 of lane 1 sat 33 um below its slice, and 10% to 20% of each
       lane's S3 cells lay outside its column.
     - minor
     - The S3 cells are found from the netlist, each with its bit, and moved
       into their slices after global placement. Setup repair works to
       50 ps, because the slices stretch the forward-select fan-out.
     - ``scripts/check_floorplan.tcl`` at placement and on the routed tile
       (at least 80% of each lane's synthesized S3 cells in its column, no
       bit cell over 8 um from its slice), seen to fail on the placement
       of tile-H; ``runs/tile_bit_slices.rst``
   * - DR-15
     - Both sign-off modes held ``scan_en`` constant, and the flow cut its
       paths for repair, so its tree was timed in no mode: 4,919 SE pins and
       72 clock-gate test enables in each tile, and 1,691 and 23 in the
       strip. A branch too slow for the step from shift to capture, or a
       hold miss at an SE pin next to the tile's input buffer, would have
       shown only on the tester.
     - minor
     - ``shift`` leaves ``scan_en`` free with the budget of the other scan
       inputs (500 ps at the tile, 2 ns at the top), so setup and hold to
       every SE pin and test enable are checked at every corner. The tile's
       timing views are written with ``scan_en`` free, so the top sees its
       setup and hold at each tile pin, and ``func`` still holds it at 0.
       Both flows cut only the setup of ``scan_en``'s paths, since repair
       works at the functional period, where the pin never switches, and
       hold does not depend on the period.
     - the sign-off command's timing in ``shift`` at both levels, and
       ``make flat-timing`` in ``shift``, which fails unless every SE pin and
       test enable is timed from ``scan_en``
   * - DR-16
     - The tile's hold ECO has a delay-buffer step for endpoints that
       ``repair_timing`` leaves (RSZ-0064) and a closing check that deletes
       the database below 5 ps of FF hold or 60 ps of SS setup. Neither had
       run. With the net of the worst FF endpoint marked dont_touch, the
       repair left that pin and ``insert_buffer`` refused it (RSZ-3017),
       which ended the stage before routing and before the closing check.
     - minor
     - A leftover on a dont_touch net is named (FLW-0969) and left to the
       closing check. At release 1.0 the step inserted without a setup
       check, and on a miss deeper than its setup slack it took 37.26 ps of
       setup at the planted D pin. For 1.1 the step times each buffer it
       inserts and removes it again where SS setup would fall under the
       closing check's 60 ps floor (FLW-0956).
     - ``make eco-stage-test``, three planted cases
       (runs/tile_eco_branches.rst). ``dont_touch`` failed with RSZ-3017
       before the fix and stops at FLW-0968 after it. ``deep`` keeps a
       buffer on a scan input and refuses the D pin, whose setup would
       have fallen to 51.41 ps. ``thin_setup`` plants a hold miss behind
       68 ps of setup, and the step refuses it; with the setup check
       switched off the same case fails the test at 32.62 ps of setup.
   * - DR-17
     - The activation skid buffer never stores a beat. The activation input
       raises ``tready`` only for beats of a set whose K is known, which
       needs its first weight group written, and by then the activation
       buffer that the set will fill has been freed. Its two 128-bit entries
       and their clock gates are logic that no input reaches, and the
       inversion of ``u_act_skid.second_data[100]`` survives every mutant
       draw.
     - minor
     - Entries removed, because the claim is now proved. With two entries,
       as in release 1.1, ``count`` of ``u_act_skid`` stays 0 from reset for
       any inputs, and the filler takes every beat from the pin register in
       the next cycle. ``mirid_dpa`` now builds that buffer without entries
       (``ACT_SKID_ENTRIES`` = 0), so the pin register feeds the filler. The
       physical flow built the base layers with two, and release 1.2
       removed them by a metal-only ECO at the top. From release 1.3 the
       top's base is built without them, and the ECO script is kept as
       ``tests/metal_eco/dr17_release_1_2.tcl``.
     - ``make act-skid-proof``, which proves the claim unbounded, ``make
       act-skid-equiv``, which proves the top without entries equal to
       release 1.1's top at every port and the top with two entries equal to
       it register by register, and all eleven bench runs
       (``tests/act_skid_proof/README.rst``)

The 1.12 GHz grade
------------------

For the faster grade, the release 1.0 layouts of both levels were timed at
893 ps before anything changed (``runs/grade_1120_study.rst``). One path
class fell short and was fixed in the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - ``m_axis_res_tready`` drove the load enables of the egress output
       register and its two-entry skid buffer, which synthesis turned into
       clock gates. A gate is clocked about 110 ps before the flops that set
       the port budget and takes 50 ps of setup, so the pin missed 893 ps
       by 5.4 ps on the routed 1.0 layout and by 31.3 ps at its clock-tree
       stage.
     - serious
     - The egress ends in a three-entry register slice whose entries load on
       the write side only. A one-hot read pointer selects the word at the
       pins, and ``tready`` reaches only flops without clock gates. Capacity
       and latency are unchanged. The entries' last flags are reset, since
       the four-state reset check found ``m_axis_res_tlast`` unknown after
       reset on the first version, which had none.
     - the grade study and the trial top-13 (+41.5 ps at the clock-tree
       stage); all eleven bench runs; ``make egress-equiv``, which compares
       the new egress with release 1.0's at the ports; ``make reset-x``

Power, release 1.3
------------------

The power study of release 1.2 (``runs/power_study.rst``) ranked the tile's
lane registers first, and the fix was made in the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - Each lane's ``operand``, ``addend``, ``s3_bin`` and ``forward``
       registers took every edge of the lane gate, which passes 0.541 of the
       cycles on the workload, also in cycles whose product is zero and
       loads nothing. The lane registers drew 0.859 mW of the tile's
       4.020 mW, and the bin adder and bins behind ``forward`` followed them.
     - minor
     - Two lane data clock gates: ``u_operand_gate`` for ``operand``,
       ``addend`` and ``s3_bin``, enabled by ``s1_write || recon_select ||
       tile_reset``, and ``u_forward_gate`` for ``forward``, enabled by
       ``s3_write || recon_select || tile_reset``. They pass 0.379 and
       0.381 of the edges. The tile draws 3.392 mW at 893 ps (tile-V).
     - all eleven bench runs unchanged at 406 cycles a set; ``make
       lane-gate-equiv``, which proves every tile port equal to release
       1.2's tile for all inputs after reset, and fails on the planted
       enable without ``recon_select``; the mutant proofs retargeted to the
       new gates (``tests/mutant_proofs/README.rst``)
