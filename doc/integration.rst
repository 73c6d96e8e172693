Mirid-DPA integration notes
===========================

Mirid-DPA (``mirid_dpa``) is delivered as one hard block, and the
accelerator places 64 copies of it. A copy is a rectangle of 169.29 by
416.34 um. Its stream, reset and scan pins are on the south edge, its clock
pin is at the northeast corner, and its supply comes in on M9 straps that
cover the whole die. Inside, eight ``dpa_tile`` macros stand in two columns
above a strip that holds the five SRAMs and the top's own logic. A copy has
one clock, ``clk_core`` (893 ps in the 1.12 GHz grade or 943 ps in the 1.06 GHz
grade, at SS, 0.63 V, 100 C), one synchronous reset
and one supply domain, and no signal passes from one copy to another. The
ports and their protocol are specified in ``doc/interface.rst``, and the
floorplan and clock plan in ``doc/specification.rst``.

Unless a table says otherwise, the figures here come from the clean sign-off
build of commit 75bc5dc: run tile-L for the tile and run top-12 for the top
(``runs/README.rst``). Every table names its run, so its figures can be
replaced when a later build is signed off.

Outline and layers
------------------

The die is 169.29 um wide and 416.34 um high (70,482 um2), with its origin at
the southwest corner. Both sides are whole multiples of the ASAP7 placement
site (0.054 by 0.27 um), and the core is inset 2.16 um (eight rows) on every
side. The SRAM strip takes the south 86 um, the tiles stand between
y = 97.15 um and 406.07 um with an 11.93 um channel between the two columns,
and the clock trunk runs in the 10 um north margin above them. Every check and
figure here is for the block as drawn (R0). A copy that the chip places in
another orientation takes its pins, clock tap and supply straps with it. In a
mirrored copy (MY), for example, the VDD and VSS straps on M9 trade places, so
its drop at the top would have to be analysed again with the feed points that
the chip's bumps give it (see Power).

.. list-table:: Layers (signal wire from the sign-off command's routing check)
   :header-rows: 1

   * - layer
     - direction
     - signals
     - power
     - signal wire, top-12 (um)
     - signal wire, one tile, tile-L (um)
   * - M1
     - vertical
     - cell pins only
     - follow-pin rails
     - 0
     - 0
   * - M2
     - horizontal
     - top and tiles
     - follow-pin rails
     - 22,011
     - 21,859
   * - M3
     - vertical
     - top and tiles
     -
     - 64,249
     - 40,107
   * - M4
     - horizontal
     - top and tiles, SRAM pins
     - the SRAMs' own straps
     - 28,358
     - 26,541
   * - M5
     - vertical
     - top and tiles, the block's pins
     - stripes every 2.7 um in the strip and channels, the tiles' grid
     - 23,822
     - 7,808
   * - M6
     - horizontal
     - top and tiles
     - stripes every 2.7 um in the strip and channels, the tiles' grid
       and supply pins
     - 17,639
     - 1,493
   * - M7
     - vertical
     - top only (the buses over the tiles, the clock trunk)
     - a VDD and a VSS strap, 0.288 um wide, every 10.8 um over the whole die
     - 7,051
     - 0
   * - M8
     - horizontal
     - none
     - a VDD and a VSS strap, 1.6 um wide, every 10.8 um over the whole die
     - 0
     - 0
   * - M9
     - vertical
     - none
     - as M8, and these straps are the supply pins
     - 0
     - 0

Nothing above the block is free for the chip's own wires. M8 and M9 carry the
block's grid over the whole die, M9 is the kit's top routing layer, and the
bumps land directly on the M9 straps. The block's LEF abstract is written by
``write_abstract_lef -bloat_occupied_layers``. It has the VDD and VSS pins on
the M9 straps and obstructs every layer from M1 to M9 over the full height and
across the width that the block's shapes span, from the west edge of the first
M9 strap to the east edge of the last. The M9 obstruction therefore covers the
supply pins as well, which the bumps reach from above. Chip wires go around
the block. Only the strips of about 1.5 um outside the outermost straps, along
the east and west edges, are left open.

Pins
----

Every signal pin is on M5, a rectangle 0.024 um wide that reaches 0.096 um
into the die from its edge. The 352 stream, reset and scan pins sit on the
south edge between the two activation SRAMs, grouped by interface. Each bus
runs in bit order with bit 0 at its west end, and adjacent pins are at least
one M5 track (0.048 um) apart. The east and west edges carry no pins.

.. list-table:: Signal pins (``6_final.odb`` of top-12, x of the pin centres)
   :header-rows: 1

   * - edge
     - pins
     - dir
     - x from (um)
     - x to (um)
   * - south
     - ``s_axis_wgt_tdata[127:0]``
     - in
     - 45.372
     - 73.788
   * - south
     - ``s_axis_wgt_tvalid``
     - in
     - 74.028
     -
   * - south
     - ``s_axis_wgt_tlast`` (not read by the design)
     - in
     - 74.220
     -
   * - south
     - ``s_axis_wgt_tuser``
     - in
     - 74.460
     -
   * - south
     - ``s_axis_wgt_tready``
     - out
     - 74.700
     -
   * - south
     - ``s_axis_act_tdata[127:0]``
     - in
     - 74.892
     - 103.356
   * - south
     - ``s_axis_act_tvalid``
     - in
     - 103.548
     -
   * - south
     - ``s_axis_act_tlast`` (not read by the design)
     - in
     - 103.788
     -
   * - south
     - ``s_axis_act_tready``
     - out
     - 104.028
     -
   * - south
     - ``rst_n``
     - in
     - 104.220
     -
   * - south
     - ``scan_en``
     - in
     - 104.460
     -
   * - south
     - ``scan_in[9:0]``
     - in
     - 104.700
     - 106.716
   * - south
     - ``scan_out[9:0]``
     - out
     - 106.908
     - 108.924
   * - south
     - ``m_axis_res_tdata[63:0]``
     - out
     - 109.164
     - 123.276
   * - south
     - ``m_axis_res_tvalid``
     - out
     - 123.468
     -
   * - south
     - ``m_axis_res_tlast``
     - out
     - 123.708
     -
   * - south
     - ``m_axis_res_tready``
     - in
     - 123.852
     -
   * - north
     - ``clk_core``
     - in
     - 166.140
     -

``clk_core`` is the clock tap from the accelerator's spine. It sits on the
north edge 1.0 um inside the core's east edge, 3.15 um from the die's
northeast corner. The pin drives a single ``BUFx16f_ASAP7_75t_L``
(``clock_tap``) about 6 um south of it, whose input is 2.3 fF at SS and
2.7 fF at FF in the kit's Liberty. The supply pins are listed under Power.

Clock
-----

The block's own tree starts at ``clk_core`` and reaches the 39,352 tile
flops, the 1,691 flops of the top and the five SRAM clock pins. The chip's
tree sees each copy as one clock sink with the insertion delay below. The
figures are from ``make check-clock`` on the routed design with the sign-off
extraction, at SS and without the OCV derate, as the specification measures
them. They count from the input of the tap buffer. The constraints drive the
pin through a ``BUFx4_ASAP7_75t_R`` model, which puts that input 6.4 ps after
the edge at the pin.

.. list-table:: Clock arrival at SS (top-12, ``make check-clock``)
   :header-rows: 1

   * - from the tap buffer's input to
     - arrival
     - limit or budget
   * - the eight tile clock pins
     - 187.5 to 188.3 ps (spread 0.8 ps)
     - 280 ps, spread 20 ps
   * - the flops of a tile, from its own pin
     - 158.6 to 185.7 ps (skew 26.9 ps)
     - 350 ps, skew 80 ps
   * - every register of both levels (insertion)
     - 338.4 to 373.8 ps
     - 595 ps
   * - skew over the array
     - 35.5 ps
     - 100 ps
   * - the five SRAM clock pins
     - 350.8 to 353.8 ps
     -

At TT and FF the insertion over both levels comes from the top's timing
models, which ``make handoff`` times flat at every corner (see Hand-off
views). The models count from the pin itself with no driver on it and leave
out the OCV derate, so their figures are not those of ``make check-clock``.
The SS model, for example, states 317.3 to 368.3 ps for the rising edge
where the table above has 338.4 to 373.8 ps. The sign-off command puts the
mean clock arrival at the top's own registers at 227.9 ps at FF, against
350.5 ps at SS (top-12). The tile's FF timing model puts its flops 87.4 to
114.5 ps behind its clock pin (tile-L).

The stream budgets below count from the mean clock arrival at the top's
registers, so the chip's registers that drive and capture the streams should
be clocked at that mean. The block's 400 port registers lie within 11.5 ps of
it at SS and 9.2 ps at FF (top-12). Clock-pin slew at TT is at most 39.2 ps at
the top's registers (top-12) and 36.2 ps inside a tile (tile-L), against the
kit's 60 ps.

Port timing
-----------

In functional mode every port has an outside delay of at most its budget and
at least 0, counted from the mean clock arrival at the top's registers. Each
input is driven by a ``BUFx4_ASAP7_75t_R`` model and each output loaded with
4 fF. In shift mode every port gets 2,000 ps outside, a fifth of the 10 ns
period. The budgets are in ``constraints/mirid_dpa/func.sdc`` and
``shift.sdc``.

.. list-table:: Functional budgets
   :header-rows: 1

   * - ports
     - dir
     - outside (ps)
     - inside the block
     - registered
   * - ``s_axis_act_tdata``, ``_tvalid``, ``_tlast``
     - in
     - 425
     - pin to the capture register of the activation skid buffer
     - yes
   * - ``s_axis_wgt_tdata``, ``_tvalid``, ``_tlast``, ``_tuser``
     - in
     - 380
     - pin to the capture register of the weight skid buffer
     - yes
   * - ``s_axis_act_tready``, ``s_axis_wgt_tready``
     - out
     - 470
     - flop to pin
     - yes
   * - ``m_axis_res_tdata``, ``_tvalid``, ``_tlast``
     - out
     - 470
     - the egress entries through the read pointer's 3:1 multiplexer to
       pin (``tvalid`` from its own register)
     - yes
   * - ``m_axis_res_tready``
     - in
     - 425
     - pin to the egress read pointer, held count, ``tvalid`` register and
       read credit count (about 440 ps at 893 ps)
     - no
   * - ``rst_n``
     - in
     - 600
     - pin to the reset registers beside it
     - yes
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 100
     - pin to the first flop of a chain, last flop to pin
     - yes
   * - ``scan_en``
     - in
     - 100
     - every scan enable and clock-gate test enable
     - no

``rst_n`` lands in a register beside its pin, so the chip's reset tree gets
most of the cycle. The scan pins carry no function in functional mode, and
the column chains end in the north tiles about 400 um from their south pins,
so they get a nominal 100 ps that keeps them constrained.

``m_axis_res_tready`` is the one input used without a register (design
review DR-4). The egress has to know in the cycle itself whether its output
word was taken. Acting on a registered copy, it would learn of a transfer a
cycle late and send a word twice, or drop one after a one-cycle ready pulse.
The chip's side of this path must therefore fit in 425 ps, including any
logic that forms the ready. Since release 1.1 the pin reaches only a few
flops without clock gates, because the egress ends in a three-entry
register slice whose entries load on the write side alone (design review
DR-18). In release 1.0 it drove the clock gates of the egress output and
skid registers and was the block's worst setup path.

.. list-table:: Worst port paths (sign-off command, top-12)
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, func, SS
     - +44.6 ps
     - ``m_axis_res_tready`` to the clock gate of the first word of the egress
       skid buffer
   * - output setup, func, SS
     - +89.3 ps
     - last flop of ``u_tile_e3``'s chain to ``scan_out[3]``
   * - hold, func and shift, FF
     - +12.9 ps
     - ``s_axis_wgt_tdata[126]`` into its capture register
   * - hold, shift, FF
     - +8.3 ps
     - ``scan_en`` to the scan enable of an egress output register (see Scan)
   * - output hold, func and shift, FF
     - +54.5 ps
     - ``m_axis_res_tdata[17]`` from its output register
   * - output setup, shift, SS
     - +7,246.3 ps
     - ``scan_out[3]``, as in func

The minimum outside delays are 0, so the chip's data must not change before
the block's mean register clock arrival. The stream inputs keep only +12.9 ps
of hold at FF. Any amount by which the chip's launching clock leads the
block's registers has to be covered on the chip's side.

Inside the block, the top's worst hold at FF is +7.17 ps (top-12), from the
activation skid buffer into the write data of ``u_act_sram_b``. The tile
places its S3 logic in the bit slices and repairs setup to a 50 ps margin.
Its worst setup at SS is +78.5 ps and its worst hold at FF +5.74 ps
(tile-L).

Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``. It is sampled at the
rising edge, so ``clk_core`` must run while it is low. The block has no
synchronizer on it, so the chip drives it from its own ``clk_core`` domain. A
single low edge is enough. The block registers ``rst_n`` twice before use,
and each tile stretches its own reset to two cycles, so that a one-edge pulse
still clears every bin (design review DR-13).

A reset clears every buffer, every pending dot product and every result not
yet sent, sets K to 256 and G to 1, and clears the bins of all tiles. Suppose
``rst_n`` is first sampled low at edge e and first sampled high again at edge
f. Both input ``tready`` signals are then 0 from edge e + 1 to edge f + 1,
and ``m_axis_res_tvalid`` from edge e + 2 to edge f + 1. Beats taken at edge
e + 1 or earlier are discarded. The input ``tready`` signals may rise from
edge f + 2, so the first transfer can happen at edge f + 3, and a beat
offered then is taken and counts normally. The interface specification
(Reset) gives the full table, and the testbench's ``reset`` run checks it.
``make reset-x`` starts the top from unknown registers, applies a one-edge
reset, and finds no control output unknown in the 598 cycles after it
(top-12).

After a scan shift the bins hold the shifted pattern, so functional use must
start with a reset.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` on its
test enable, so all 41,043 flops shift. Each tile has four chains from its
south edge to its north edge, and the top joins the four tiles of a column
chain by chain. The strip's own flops form two more chains.

.. list-table:: Chains (top-12, ``make scan-shift`` on the final netlists)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - route
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - tile chain 0 of ``u_tile_e0`` to ``u_tile_e3``
     - 4,916
     - true
   * - 1 to 3
     - tile chains 1 to 3 of ``u_tile_e0`` to ``u_tile_e3``
     - 4,920 each
     - true
   * - 4
     - tile chain 0 of ``u_tile_w0`` to ``u_tile_w3``
     - 4,916
     - true
   * - 5 to 7
     - tile chains 1 to 3 of ``u_tile_w0`` to ``u_tile_w3``
     - 4,920 each
     - true
   * - 8
     - the strip's flops, west half
     - 845
     - inverted
   * - 9
     - the strip's flops, east half
     - 846
     - true

ASAP7 scan flops have only an inverted output, and each flop's scan input
takes the previous flop's inverted output. The shifted data therefore changes
polarity at every flop, and a chain with an odd number of flops returns its
input inverted. Of the ten, only chain 8 does. The scan patterns must allow
for the polarity of each flop.

In shift mode ``clk_core`` runs at 10 ns (100 MHz) with ``scan_en`` at 1.
The longest chains take 4,920 shift cycles, 49.2 us at 100 MHz, to load.
Capture runs with ``scan_en`` at 0 under the functional constraints.

The functional mode holds ``scan_en`` at 0. The shift mode leaves it free
with the same 2,000 ps outside as the chains, so its tree to the scan enables
and clock-gate test enables of the tiles and the top is timed at the 10 ns
period. ``make flat-timing`` times all 41,642 of those pins from
``scan_en``. The test program may therefore change ``scan_en`` from the mean
clock arrival at the top's registers up to 2,000 ps after it, in a cycle of
the 10 ns shift clock. A change within a cycle at the functional period is
not timed.

.. list-table:: ``scan_en`` in shift mode (top-12)
   :header-rows: 1

   * - check
     - every pin, ``make flat-timing``
     - pins in the tiles, ``make flat-timing``
     - worst of the mode, sign-off command
   * - setup, SS
     - +6,998.7 ps
     - +7,049.0 ps
     - +6,998.7 ps, ``scan_en`` to a scan enable in ``u_act_feeder``
   * - setup, FF
     - +7,367.3 ps
     - +7,367.3 ps
     - +7,396.9 ps, ``scan_en`` to the ``scan_en`` pin of ``u_tile_e3``
   * - hold, SS
     - +46.8 ps
     - +285.2 ps
     - +32.4 ps, a scan hop in the strip, not on ``scan_en``
   * - hold, FF
     - +8.3 ps
     - +147.6 ps
     - +7.17 ps, the SRAM write data as in func, not on ``scan_en``

The sign-off command times each tile through its view, so its setup at FF
ends at the tile's pin.

Power
-----

The block has one supply domain, VDD and VSS, with no power switches and no
level shifters. The supply enters only through the M9 straps, which are the
block's supply pins: 16 of each net, 1.6 um wide, running from y = 2.151 um
to 414.189 um. VSS straps are centred at x = 2.345 + 10.8k um and VDD straps
at x = 4.945 + 10.8k um, for k = 0 to 15 (top-12).

The drop analysis assumes 16 um bumps on a 32.4 um grid centred on the die.
That is five columns at x = 19.845 + 32.4i um and twelve rows at
y = 29.97 + 32.4j um, with VDD where i + j is even and VSS where it is odd,
30 bumps of each net. The M9 offset puts two straps of its own net under
every bump, and the analysis feeds each net at three points on each of those
straps, 180 points a net. The points are in ``signoff/mirid_dpa.toml``,
written by ``flow/mirid_dpa/bumps.tcl``, and ``make mirid_dpa-bumps`` checks
them against the floorplan. If the chip's bumps differ, the drop at the top
has to be analysed again with the chip's feed points.

Power was taken at TT on the testbench's sustained workload (ten result sets
at K = 256 and G = 2 with every stream valid and ready, 4.83 us at the
bench's 0.944 ns period). The activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table:: Power at TT on the workload
   :header-rows: 1

   * - part
     - power
     - basis
   * - eight tiles
     - 30.5 mW
     - 3.81 mW each, from the tile's own sign-off run (tile-L)
   * - the top's own cells
     - 3.4 mW
     - top-12
   * - five SRAMs (estimate)
     - 34.0 mW
     - the power of the SRAMs' typical-only Liberty models (15.0 mW), and
       on top of it the specification's assumed 5 mW for each 256x128 SRAM
       and 3 mW for each smaller one (19 mW)
   * - the block
     - 67.9 mW
     - top-12

The sign-off command takes each SRAM's power from its Liberty model and then
adds the specification's assumed figure to each instance (``power.macro_mw``
in ``signoff/mirid_dpa.limits.toml``), rather than using the assumption in
place of the model's figure. The SRAMs are thus counted twice, once by their
models and once by the assumption. The block's 67.9 mW and the top's drop
below include both, so the power is 15.0 mW above what the specification's
assumption alone gives, and the drop is correspondingly higher.

The static drop limit of 3% a rail is shared as 1% inside a tile and 2% at
the top, because the drops of the two levels add. The drop is taken against
the 0.70 V of TT at the workload's power. The tile is analysed with ideal
supplies at its own M6 pins, and the top with each tile drawing its 3.81 mW.

.. list-table:: Static IR drop
   :header-rows: 1

   * - rail
     - tile (tile-L), share 1%
     - top (top-12), share 2%
     - both levels, limit 3%
   * - VDD
     - 0.47% (3.26 mV)
     - 1.03% (7.24 mV)
     - 1.50%
   * - VSS
     - 0.47% (3.26 mV)
     - 1.44% (10.10 mV)
     - 1.91%

The sum is an upper bound, because the worst points of the two levels lie
in different places (the tile's clock root, the top's weight and result
SRAMs).

Figures that rest on the SRAMs' typical-only models are estimates. They are
the SRAMs' share of the power above, so the block's 67.9 mW, the top's drop
and its sum with the tile's, and the timing of every path into or out of an
SRAM. The constraints derate the SRAMs' single typical view by 10% each way
at SS and FF. Of the worst paths given in this note, only the top's hold at
FF (+7.17 ps, into the write data of ``u_act_sram_b``) touches an SRAM.

What was not checked
--------------------

- The kit's DRC deck ran only on the sign-off command's sample of 10 um
  windows with its default seed: 36 of the tile's 64 and 143 of the top's
  714. Outside those windows each die is covered by the router's own checker
  and the LVS trace. In the windows, no marker lies outside the rules that
  stock ASAP7 blocks also break (14 rules with 15,581 markers in the tile, 16
  with 81,057 at the top), and those rules are not judged.
- There is no metal fill. The platform has no fill rule file and the kit's
  rules set no density limit, so every row is filled with filler and decap
  cells instead.
- ASAP7 has no LVS deck. The metal and vias of each GDS were traced to the
  cells' pins and every port was found on its net, but no device was
  extracted. The top's trace takes each tile only to its pins, and each tile
  is traced at its own level.
- ASAP7 has no antenna rules, so no antenna check ran.
- The fakeram SRAMs have no layout. DRC and LVS take them as their LEF pins,
  and the top's GDS leaves their area empty.
- ``scan_en`` is timed at the 10 ns shift period only (see Scan). No test
  patterns were generated and no fault coverage was measured.
  ``make scan-shift`` shows only that every chain shifts through the final
  netlists.
- The insertion delay over both levels was held to the specification's
  limits at SS only (``make check-clock``). At TT and FF it is the timing
  models' figure, timed flat from an ideal edge at the pin (see Clock).
- The sign-off command's equivalence checks compare the netlists with
  ``scan_en`` at 0 only.
- Only the static drop was analysed. There was no dynamic drop or
  electromigration analysis.

Hand-off views
--------------

``make handoff`` writes the views for integration into
``build/handoff/dpa_tile/`` and ``build/handoff/mirid_dpa/``, for release
1.1. One layout serves both speed grades of ``clk_core``, 1120 (893 ps) and
1060 (943 ps), and each grade is signed off on it in a run of its own. The
views come from the databases that passed sign-off in the same build (the
tile's hold-ECO database and the top's final one). Before it writes anything,
``make handoff`` holds each database, the constraints and the tile's views to
the sign-off report of every grade, checks that each report is the run of
its own grade, and checks that the runs of all grades extracted the same
parasitics. ``make signoff`` ends with it, after the sign-off runs and the
project's own checks.

The physical views are the same for both grades, so their names carry no
grade. The timing views carry the grade after the level, and each is written
in a session of its own at its grade, with its corner alone. For ``LEVEL``
``dpa_tile`` or ``mirid_dpa``, ``GRADE`` 1120 or 1060, ``MODE`` ``func`` or
``shift`` and ``CORNER`` ``ss``, ``tt`` or ``ff``:

.. list-table:: Files of each level
   :header-rows: 1

   * - file
     - grades
     - contents
   * - ``LEVEL.gds``
     - both
     - the layout without metal fill (the top's names the SRAMs but has no
       layout for them)
   * - ``LEVEL.lef``
     - both
     - the abstract
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - both
     - the gate-level netlist without the fill, decap and tap cells, and one
       with every cell and its supply pins
   * - ``LEVEL_CORNER.spef``
     - both
     - the sign-off command's extraction. ASAP7 here has one set of
       extraction rules, so the three files of a level are the same.
   * - ``LEVEL_GRADE_CORNER.lib``
     - its own
     - the timing model, in a library named ``LEVEL_GRADE_CORNER``
   * - ``LEVEL_GRADE_MODE_CORNER.sdc``
     - its own
     - the mode's constraints as the sign-off applies them, with the
       register that each port budget counts from written out

For example, the chip's functional timing of the 1120 grade at SS takes
``mirid_dpa_1120_ss.lib`` with ``mirid_dpa_1120_func_ss.sdc``. Only the
functional constraints depend on the grade, through the clock period. The
shift mode runs at 10 ns in both.

Each Liberty model states its clock pin's insertion delay in its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. For the top these
arcs are timed flat. ``make handoff`` links the tile's hand-off netlist under
every tile instance with the tile's SPEF, and times each corner in a session
of its own (``flow/handoff/flat_insertion.tcl``) to every flop and SRAM clock
pin of both levels, from an ideal edge at ``clk_core`` and without the OCV
derate. ``flow/handoff/views.tcl`` then writes those figures into the arcs
of every grade's model. Neither ``write_timing_model`` nor the tile's model
gives them. The tool ends an arc at a tile pin whenever a tile flop is the
earliest or latest sink, and the tile's model states its own tree for an
ideal edge at its pin, while the tile pins see 7.8 to 12.7 ps of transition
in the block. With the tiles as their models, the latest figure fell 1.9 to
3.5 ps short of the latest flop (``runs/handoff_grades.rst``).

.. list-table:: The top's insertion, both grades (ps, from an ideal edge at ``clk_core``, without OCV derate)
   :header-rows: 1

   * - corner
     - rise, earliest
     - rise, latest
     - fall, earliest
     - fall, latest
   * - SS
     - 317.3
     - 368.3
     - 332.6
     - 397.3
   * - TT
     - 248.7
     - 286.7
     - 261.6
     - 303.2
   * - FF
     - 209.2
     - 242.3
     - 218.6
     - 255.6

These come from ``make handoff`` at commit 40b5f8d on the 1.0 layout
(tile-L, top-12). The earliest sink is a flop of the top's activation feeder
at every corner and edge but FF fall, where it is a tile flop, and the latest
is a flop in the northwest tile (``u_tile_w3``) everywhere. The hand-off's
``README.txt`` names the sink at each end for every grade, corner and edge.

The models are written from the functional constraints with ``scan_en`` left
free, so they carry its arcs, and the chip's functional timing must hold
``scan_en`` at 0 itself.

``MANIFEST.tsv`` lists every file with the release, the grades it serves, its
size, its sha256, the database it came from, what made it, the run and the
commit. ``README.txt`` describes the views, gives each grade's sign-off
verdict, and says how to run the tile's bit-slice placement script
(``flow/dpa_tile/bitslice.tcl``) and the reference model (``model/``).
``make handoff-check``, the last step of ``make handoff``, holds the files to
the manifest and reads each one in a tool at every grade. It also checks that
the period in each functional SDC is that of its grade, that each model's
library names the grade of its file, and that each end of the top's
insertion at every grade, corner and edge lies within 0.5 ps of the sinks,
timed flat again from the hand-off files. Nothing under
``build/handoff/`` is committed.

``make release`` runs the sign-off command with ``--release`` at both levels
on the build that ``make signoff`` left.
