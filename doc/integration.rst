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
build of commit 4097f82: run tile-N for the tile and run top-15 for the top
(``runs/release_1_1.rst``). That build is one layout of each level, built to
893 ps and signed off at both grades. Where a figure depends on the grade, it
is given for each, as 1.12 GHz / 1.06 GHz. Every table names its run, so its
figures can be replaced when a later build is signed off.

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
     - signal wire, top-15 (um)
     - signal wire, one tile, tile-N (um)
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
     - 22,643
     - 21,754
   * - M3
     - vertical
     - top and tiles
     -
     - 68,857
     - 40,487
   * - M4
     - horizontal
     - top and tiles, SRAM pins
     - the SRAMs' own straps
     - 30,125
     - 27,517
   * - M5
     - vertical
     - top and tiles, the block's pins
     - stripes every 2.7 um in the strip and channels, the tiles' grid
     - 21,931
     - 7,824
   * - M6
     - horizontal
     - top and tiles
     - stripes every 2.7 um in the strip and channels, the tiles' grid
       and supply pins
     - 15,540
     - 924
   * - M7
     - vertical
     - top only (the buses over the tiles, the clock trunk)
     - a VDD and a VSS strap, 0.288 um wide, every 10.8 um over the whole die
     - 3,508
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

.. list-table:: Signal pins (``6_final.odb`` of top-15, x of the pin centres)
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
flops, the 1,697 flops of the top and the five SRAM clock pins. The chip's
tree sees each copy as one clock sink with the insertion delay below. The
figures are from ``make check-clock`` on the routed design with the sign-off
extraction, at SS and without the OCV derate, as the specification measures
them. They count from the input of the tap buffer. The constraints drive the
pin through a ``BUFx4_ASAP7_75t_R`` model, which puts that input 6.4 ps after
the edge at the pin.

.. list-table:: Clock arrival at SS (top-15, ``make check-clock``, both grades)
   :header-rows: 1

   * - from the tap buffer's input to
     - arrival
     - limit or budget
   * - the eight tile clock pins
     - 190.0 to 190.3 ps (spread 0.3 ps)
     - 280 ps, spread 20 ps
   * - the flops of a tile, from its own pin
     - 159.2 to 185.4 ps (skew 26.1 ps)
     - 350 ps, skew 80 ps
   * - every register of both levels (insertion)
     - 342.8 to 375.7 ps
     - 595 ps
   * - skew over the array
     - 33.0 ps
     - 100 ps
   * - the five SRAM clock pins
     - 346.4 to 363.3 ps
     -

At TT and FF the insertion over both levels comes from the top's timing
models, which ``make handoff`` times flat at every corner (see Hand-off
views). The models count from the pin itself with no driver on it and leave
out the OCV derate, so their figures are not those of ``make check-clock``.
The SS model, for example, states 322.2 to 370.1 ps for the rising edge
where the table above has 342.8 to 375.7 ps. The sign-off command puts the
mean clock arrival at the top's own registers at 231.2 ps at FF, against
356.0 ps at SS (top-15, both grades). The tile's FF timing model puts its
flops 87.0 to 114.9 ps behind its clock pin on the rising edge (tile-N).

The stream budgets below count from the mean clock arrival at the top's
registers, so the chip's registers that drive and capture the streams should
be clocked at that mean. The block's 468 port registers lie within 13.0 ps of
it at SS and 11.0 ps at FF (top-15). Clock-pin slew at TT is at most 44.5 ps at
the top's registers (top-15) and 29.5 ps inside a tile (tile-N), against the
kit's 60 ps. These figures hold for both grades.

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

.. list-table:: Worst port paths (sign-off command, top-15, 1.12 GHz / 1.06 GHz)
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, func, SS
     - +37.2 / +87.2 ps
     - ``rst_n`` into its reset register
   * - setup, func, SS
     - +46.8 / +96.8 ps
     - ``m_axis_res_tready`` into the egress credit count
   * - output setup, func, SS
     - +47.6 / +97.6 ps
     - the egress read pointer through the 3:1 multiplexer to
       ``m_axis_res_tdata[36]``
   * - hold, func and shift, FF
     - +5.9 ps, both
     - ``s_axis_wgt_tdata[99]`` into its capture register
   * - hold, shift, FF
     - +20.4 ps, both
     - ``scan_en`` to the scan enable of an activation skid buffer register
       (see Scan)
   * - output hold, func and shift, FF
     - +58.1 ps, both
     - ``m_axis_res_tdata[11]`` from an egress entry
   * - output setup, shift, SS
     - +7,258.8 ps, both
     - last flop of ``u_tile_e3``'s chain to ``scan_out[1]``

The worst port path is now ``rst_n`` into the reset register beside its pin,
at both grades. ``m_axis_res_tready`` follows 9.6 ps behind it, and no longer
reaches a clock gate.

The minimum outside delays are 0, so the chip's data must not change before
the block's mean register clock arrival. The stream inputs keep only +5.9 ps
of hold at FF. Any amount by which the chip's launching clock leads the
block's registers has to be covered on the chip's side.

Inside the block, the top's worst hold at FF is +5.88 ps (top-15, both
grades), from the activation skid buffer into the write data of
``u_act_sram_a``. The tile places its S3 logic in the bit slices and repairs
setup to a 50 ps margin. Its worst setup at SS is +61.5 / +111.5 ps, from
the reconstruction's lane select into a lane's operand register, and its
worst hold at FF is +5.84 ps at both grades (tile-N).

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
(top-15).

After a scan shift the bins hold the shifted pattern, so functional use must
start with a reset.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` on its
test enable, so all 40,791 flops shift: 4,919 in each tile and 1,439 in the
strip. Each tile has four chains from its south edge to its north edge, of
1,229, 1,230, 1,230 and 1,230 flops, and the top joins the four tiles of a
column chain by chain. The strip's own flops form two more chains.

.. list-table:: Chains (top-23, ``make scan-shift`` on the final netlists)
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
     - 719
     - inverted
   * - 9
     - the strip's flops, east half
     - 720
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
period. ``make flat-timing`` times all 41,452 of those pins from
``scan_en``. The test program may therefore change ``scan_en`` from the mean
clock arrival at the top's registers up to 2,000 ps after it, in a cycle of
the 10 ns shift clock. A change within a cycle at the functional period is
not timed.

.. list-table:: ``scan_en`` in shift mode (top-23, the same at both grades)
   :header-rows: 1

   * - check
     - every pin, ``make flat-timing``
     - pins in the tiles, ``make flat-timing``
     - worst of the mode, sign-off command
   * - setup, SS
     - +6,984.9 ps
     - +7,024.0 ps
     - +6,984.9 ps, ``scan_en`` to a scan enable in ``u_wgt_ingress``
   * - setup, FF
     - +7,369.0 ps
     - +7,369.0 ps
     - +7,401.1 ps, ``scan_en`` to the ``scan_en`` pin of ``u_tile_e3``
   * - hold, SS
     - +79.7 ps
     - +309.2 ps
     - +17.8 ps, a functional path in ``u_act_feeder``, not on ``scan_en``
   * - hold, FF
     - +20.4 ps
     - +167.2 ps
     - +7.5 ps, a scan hop from ``u_wgt_feeder`` into ``u_act_feeder``, not on ``scan_en``

top-23 is a rebuild of release 1.3 from the same sources (``make signoff``
on a clean clone of 4175d77, ``runs/release_1_3_rebuild.rst``): the sign-off
command recorded the same figures for it as for top-22, at both levels and
both grades. The sign-off command times each tile through its view, so its
setup at FF ends at the tile's pin.

Power
-----

The block has one supply domain, VDD and VSS, with no power switches and no
level shifters. The supply enters only through the M9 straps, which are the
block's supply pins: 16 of each net, 1.6 um wide, running from y = 2.151 um
to 414.189 um. VSS straps are centred at x = 2.345 + 10.8k um and VDD straps
at x = 4.945 + 10.8k um, for k = 0 to 15 (top-15).

The drop analysis assumes 16 um bumps on a 32.4 um grid centred on the die.
That is five columns at x = 19.845 + 32.4i um and twelve rows at
y = 29.97 + 32.4j um, with VDD where i + j is even and VSS where it is odd,
30 bumps of each net. The M9 offset puts two straps of its own net under
every bump, and the analysis feeds each net at three points on each of those
straps, 180 points a net. The points are in ``signoff/mirid_dpa.toml``,
written by ``flow/mirid_dpa/bumps.tcl``, and ``make mirid_dpa-bumps`` checks
them against the floorplan. If the chip's bumps differ, the drop at the top
has to be analysed again with the chip's feed points.

Power is taken at TT on the testbench's sustained workload: the bench's
``workload`` case, ten result sets at K = 256 and G = 2, with every stream
valid whenever the array is ready and the result port always ready. The
bench runs ``clk_core`` 1 ps above the grade's period, so the workload's
5,118 cycles take 4.58 us at 0.894 ns for 1.12 GHz and 4.83 us at 0.944 ns
for 1.06 GHz. A tile's input valid is high for half of the cycles, which is
79% of the array's sustained full rate (256 terms in every 406 cycles), and
31% of the products are zero. Power that follows the terms (the lane
clocks, the data, the bins) would be about a quarter higher at sustained
full rate; the free-running clocks, the S0 registers, the SRAM clocks and
leakage would not change. The activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table:: Power at TT on the workload, release 1.3 (1.12 GHz / 1.06 GHz)
   :header-rows: 1

   * - part
     - power
     - basis
   * - one tile
     - 3.392 / 3.216 mW
     - the tile's own sign-off run (tile-V)
   * - eight tiles
     - 27.138 / 25.725 mW
     - eight times the tile
   * - the top's own cells
     - 3.731 / 3.534 mW
     - top-22
   * - the array's logic
     - 30.869 / 29.259 mW
     - the tiles and the top's own cells
   * - five SRAMs (estimate)
     - 34.787 / 33.985 mW
     - the power of the SRAMs' typical-only Liberty models (15.787 / 14.985
       mW), and on top of it the specification's assumed 5 mW for each
       256x128 SRAM and 3 mW for each smaller one (19 mW)
   * - the block
     - 65.656 / 63.243 mW
     - top-22

.. list-table:: Where a tile's power goes, 1.12 GHz, release 1.3 (tile-V)
   :header-rows: 1

   * - part
     - power
     - share
   * - lane pipeline registers (operand, addend, forward, S1 and the rest)
     - 0.642 mW
     - 18.9%
   * - clock tree buffers
     - 0.661 mW
     - 19.5%
   * - multiplier, shifter, bin adder, bin-read multiplexer, lane control
     - 1.118 mW
     - 33.0%
   * - bin registers (3,712)
     - 0.313 mW
     - 9.2%
   * - repair and port buffers
     - 0.269 mW
     - 7.9%
   * - S0 registers, reconstruction unit, reset, spares, S0 fan-out
     - 0.279 mW
     - 8.2%
   * - clock gates (80) and hold cells (1,332)
     - 0.110 mW
     - 3.2%
   * - total (internal 2.048, switching 1.287, leakage 0.057 mW)
     - 3.392 mW
     - 100%

At the top's own 3.73 mW, the clock tree and its gates draw 1.14 mW, repair
and port buffers 0.57 mW, the activation feeder 0.57 mW, the weight skid
0.43 mW, the hold cells 0.37 mW (most of them behind the stream pins, whose
minimum input delay is 0), and the weight feeder, both ingresses, the
activation skid, the sequencer, the collector and the egress 0.64 mW
together. Every SRAM draws 3.0 mW of clock power in its
Liberty model on every cycle, because the SRAM clocks run free and the
model's power does not depend on the chip enable. ``runs/power_study.rst``
has the tables behind these figures and release 1.2's beside them.

The sign-off command takes each SRAM's power from its Liberty model and then
adds the specification's assumed figure to each instance (``power.macro_mw``
in ``signoff/mirid_dpa.limits.toml``), rather than using the assumption in
place of the model's figure. The SRAMs are thus counted twice, once by their
models and once by the assumption. The block's 65.7 / 63.2 mW and the top's
drop below include both, so the power is 15.8 / 15.0 mW above what the
specification's assumption alone gives, and the drop is correspondingly
higher. A chip budget that takes the assumed SRAM power alone should use
the array's logic plus 19 mW: 49.9 / 48.3 mW a block.

The static drop limit of 3% a rail is shared as 1% inside a tile and 2% at
the top, because the drops of the two levels add. The drop is taken against
the 0.70 V of TT at the workload's power. The tile is analysed with ideal
supplies at its own M6 pins, and the top with each tile drawing its
3.392 / 3.216 mW.

.. list-table:: Static IR drop, release 1.3 (1.12 GHz / 1.06 GHz)
   :header-rows: 1

   * - rail
     - tile (tile-V), share 1%
     - top (top-22), share 2%
     - both levels, limit 3%
   * - VDD
     - 0.64% (4.49 mV) / 0.61% (4.25 mV)
     - 1.06% (7.44 mV) / 1.03% (7.24 mV)
     - 1.70% / 1.64%
   * - VSS
     - 0.60% (4.20 mV) / 0.57% (3.97 mV)
     - 1.47% (10.32 mV) / 1.44% (10.06 mV)
     - 2.07% / 2.01%

The tile's worst point is at its clock root on the west edge, the top's at
the result SRAM (VDD) and the second weight SRAM (VSS). The tile's drop rose
from 0.52% at 1.2 although its power fell; the worst point is at the clock
root in both releases, and we have not analysed the rise further.

The sum is an upper bound, because the worst points of the two levels lie
in different places (the tile's clock root, the top's weight and result
SRAMs).

Figures that rest on the SRAMs' typical-only models are estimates. They are
the SRAMs' share of the power above, so the block's 70.4 / 67.8 mW, the
top's drop and its sum with the tile's, and the timing of every path into or
out of an SRAM. The constraints derate the SRAMs' single typical view by 10%
each way at SS and FF. Of the worst paths given in this note, only the top's
hold at FF (+5.88 ps, into the write data of ``u_act_sram_a``) touches an
SRAM. At 1.3 the top's hold repair at global route gives the SRAMs' inputs
15 ps more hold uncertainty than the rest, since without the skid's entries
the activation SRAMs' write data come from the skid's register through one
inverter (``runs/release_1_3.rst``).

Spare cells and metal-only ECOs
-------------------------------

Both levels carry clusters of spare cells in their base layers, 20 in each
tile and 22 at the top (see Spare cells in the specification). A fix
found after the base masks are cut is made from them as a metal-only ECO on
the signed-off routed database: pins are moved onto other nets, spares are
wired in, and a net is tied off by moving its loads onto the tie net of a
cluster. No cell is added, removed, moved or resized, and the filler and decap
cells stay where they are. The hand-off lists every spare of a level in
``build/handoff/LEVEL/LEVEL_spares.tsv``, with its master, the lower-left
corner in um, its orientation and, where an ECO has used it, the net on its
output.

An ECO is a flow variant of its own with a change script, which the stage
``flow/lib/metal_eco_stage.tcl`` runs in one session. The script finds
everything by query and edits through ``flow/lib/metal_eco.tcl``, which takes
the nearest free spare of a kind to the cells it serves and ties each load to
the nearest cluster's tie net. The stage then

1. records every cell's master, place and orientation, opens the incremental
   global route and runs the change script (``6_0_1_eco_edit.odb``),
2. stops if any cell was added, removed, moved or resized (FLW-0972),
3. destroys the wires of every touched net and routes those nets again in
   the incremental global route (``6_0_2_eco_global_route.odb``),
4. runs the detailed router (``6_0_3_eco_detailed_route.odb``) and stops on
   any unrouted net or violation,
5. extracts the layout, prints the worst setup and hold slack of each corner
   and the figures (pins reconnected, cells touched, spares used, nets
   rerouted),
6. writes ``6_1_fill.odb``, after which the flow's report, extraction and GDS
   give ``6_final.*`` as for the tile's hold ECO.

The detailed router can stop on a pin without an access point (DRT-1231),
also on a net that the change left alone. The stage then takes the pins that
the router's log names, destroys the wires of their nets and of the signal
nets on the same cell's pins within ``METAL_ECO_ACCESS_RADIUS_UM`` (10 um) of
them, keeps their route guides and runs the detailed router again in the
same session, at most ``METAL_ECO_ROUTE_ROUNDS`` times (3 by default,
FLW-0945 for each round and FLW-0948 with the nets at the end). After the
last of those rounds, with ``METAL_ECO_ROUTE_FULL`` at 1 (the default), one
more round destroys every signal wire but the clock nets' and routes the
whole block again from its guides (FLW-0904); every metal mask then changes,
and ``frozen`` counts the nets. A route that ends with violations gets the
same full round once (FLW-0915), and a route that still has violations
stops the stage (FLW-0974). Any other router error, a DRT-1231 that
names no pin, or one after the full round stops the stage (FLW-0944,
FLW-0946). The guides are kept because a global route started after the
detailed router has run gave most of a tile's nets new guides in
development. The drill at the 1.3 top met the error on three neighbouring
pins of ``u_tile_e2``'s west edge, 1 um apart, one a round, which is why a
round takes the neighbours too (``runs/metal_eco_drill.rst``).
``make metal-eco-no-access`` provokes the error on the tile drill with a via
planted across a pin (``tests/metal_eco/no_access.tcl``) and expects the
stage to route through it, and ``make metal-eco-no-access-stop`` runs the
same with no round and no full round left and expects the stage to stop. The tile's hold ECO, which is not metal-only, handles the
same error differently: it notes the nets, stops, and make runs the whole
ECO again with those nets' wires destroyed too, at most three times
(``flow/lib/route_retry.tcl``), because routing again in the same session
there left shorts.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - start
     - result
   * - ``dpa_tile-metal-eco TILE_METAL_ECO=NAME TILE_METAL_ECO_CHANGE=SCRIPT``
     - the hold ECO's ``6_final.odb``
     - ``build/dpa_tile/results/asap7/dpa_tile/NAME``
   * - ``metal-eco-drill-top`` (the top drill)
     - the top's ``base/6_final.odb``
     - ``build/mirid_dpa/results/asap7/mirid_dpa/metal_eco_drill_top``
   * - ``dr17-replay DR17_BASE=DIR`` (release 1.2's DR-17)
     - a release 1.2 top's ``base/6_final.odb``
     - ``build/mirid_dpa/results/asap7/mirid_dpa/dr17``

An ECO may change the routing layers, M1 to M6 in a tile and M1 to M7 at the
top, and the vias between them (V1 up). It leaves the power grid as it is,
and everything from V0 down: wells, fins, gates, active, the diffusion and
gate contacts, the cells' own layouts (M1 included) and the place of every
cell, fill too. The sign-off configuration of an ECO has a ``[frozen]`` table
whose ``start`` is the database that the ECO began from and whose ``keep``
holds at least ``base_layers``, ``pins``, ``pin_order`` and ``outline``. Its
``files.synth`` is the netlist of the changed RTL, synthesised as the base
was, and ``equiv`` proves the ECO's netlist against it. A frozen run reports
the cells added, removed, resized and moved, all of which must be 0, and the
nets rerouted.

DR-17 was the first such ECO. Release 1.2 built the top's base layers with
the two-entry activation skid of release 1.1, while the RTL's default had no
entries, and the ECO took the entries out of use in metal: the loads of the
skid's ``count`` register read a count of 0, every load of the 256 entry
registers moved onto constant nets driven by spare inverters and buffers,
and the second entry clock gate took the first gate's enable, which the
skid proof shows never rises. Its figures are in ``runs/release_1_2.rst``,
and its change script is kept as ``tests/metal_eco/dr17_release_1_2.tcl``,
outside the build and CI. It runs at commit 1755505 (release 1.2), where
``make signoff`` applied it, and ``make dr17-replay DR17_BASE=DIR`` runs it
on a release 1.2 top's base results.

From release 1.3 the top's base layers are built from the RTL without the
entries (``ACT_SKID_ENTRIES`` = 0), so the hand-off comes from the top's
``base`` variant and the 1.3 top carries no metal-only ECO. Its spare
clusters cover the rebuilt top as at 1.2, and its sign-off configuration
has no ``[frozen]`` table. The stage stays in the flow for later fixes:
release 1.3 reran the tile drill and both bad ECOs on its own tile, judged
by the sign-off command with ``--only`` (the drill on ``frozen``,
``equiv``, timing, routing, DRC and LVS at both grades), and they behaved as
at 1.2. The drill at the 1.3 top (``make metal-eco-drill-top``) does not
route: it takes its cells from ``spare_c06``, a cluster split over two rows,
and 24 shorts and spacing faults stay at M3 stubs across the boundary of
those rows and along the clock leaf extended to the spare flop, also after
every signal net is routed again. Until that is resolved, do not count on
the top's two-row clusters for a fix (``runs/metal_eco_drill.rst``). The
drills are not released.

What was not checked
--------------------

- The kit's DRC deck ran only on the sign-off command's sample of 10 um
  windows with its default seed: 36 of the tile's 64 and 143 of the top's
  714. Outside those windows each die is covered by the router's own checker
  and the LVS trace. In the windows, no marker lies outside the rules that
  stock ASAP7 blocks also break (14 rules with 15,563 markers in tile-N, 16
  with 80,975 in top-15), and those rules are not judged.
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
   * - ``LEVEL_spares.tsv``
     - both
     - the spare cells (see Spare cells and metal-only ECOs)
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
ideal edge at its pin, while the tile pins see a transition of their own in
the block (7.8 to 12.7 ps on the 1.0 layout, ``runs/handoff_grades.rst``).
With the tiles as their models, the latest figure of top-15 fell 0.1 to
3.6 ps short of the latest flop at SS and TT, where that flop is in a tile.

.. list-table:: The top's insertion, both grades (ps, from an ideal edge at ``clk_core``, without OCV derate)
   :header-rows: 1

   * - corner
     - rise, earliest
     - rise, latest
     - fall, earliest
     - fall, latest
   * - SS
     - 322.2
     - 370.1
     - 340.7
     - 398.3
   * - TT
     - 251.6
     - 289.9
     - 265.5
     - 306.0
   * - FF
     - 210.6
     - 246.1
     - 220.0
     - 260.0

These come from ``make handoff`` in the clean build of commit 4097f82
(tile-N, top-15). The earliest sink is a flop of the top's activation feeder
at every corner and edge but FF fall, where it is a flop of the result
collector. The latest is a flop in the southwest tile (``u_tile_w0``) at SS
and TT, and a flop of the weight skid buffer at FF. The hand-off's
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
