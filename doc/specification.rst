Mirid-DPA specification
=======================

Mirid-DPA multiplies eight rows of BF16 activations by a group of four BF16
weight columns and returns the 32 dot products in FP32. It is one of the
accelerator's compute arrays. The work is spread over eight copies of one
hardened tile (``dpa_tile``) of four lanes each, so the array forms 32 exact
products a cycle. A strip along the south edge holds the five SRAMs and the
units that fill them, feed the tiles and return the results. The block runs on
one clock, ``clk_core``, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C in ASAP7.

The ports, number formats, configuration, stream framing, result order and
reset behaviour are given in the interface specification
(``doc/interface.rst``), which the testbench checks against.

``LANES`` (in ``rtl/common/mirid_pkg.sv``) is 4 as built, and 3 is accepted.
Sizes and throughput below are for 4 unless stated, and scale with it.

Arithmetic
----------

A normal BF16 number with exponent field e and fraction f equals
M x 2^(e - 134), where M = 128 + f is the 8-bit significand with its hidden
bit. The product of an activation and a weight is therefore Ma x Mb, a 16-bit
integer, times 2^(s - 268), where s = ea + eb is a 9-bit exponent sum.

Each lane keeps 16 signed bins instead of a running FP32 sum. A product is
shifted left by the low five bits of s and added into the bin that the high
four bits select. This is the exponent-indexed accumulator ("Sequential
MAC-Based Architecture" survey, section 1, Algorithmic Structure and
Operational Workflow). Accumulation is plain integer addition, so it is exact
and the order of the terms cannot change the result. The one rounding happens
when the bins are combined after the last term. The value held by a lane is
the sum over k of bin k x 2^(32k) x 2^-268.

For example, 1.0 x 1.0 has ea = eb = 127 and s = 254. The product
128 x 128 = 2^14 is shifted by 30 (254 mod 32) into bin 7 (254 div 32), which
receives 2^44. The lane then holds 2^44 x 2^224 x 2^-268 = 1.0.

The bin width follows from the largest term and the longest dot product:

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
   * - significand product (255 x 255 < 2^16)
     - 16
   * - after the largest shift of 31
     - 47
   * - with the sign
     - 48
   * - sum of up to 256 = 2^8 terms in one bin
     - 56
   * - bin as built
     - 58

The two spare bits are headroom. Bins cannot overflow for any input.

Special inputs are decoded before zeros. A NaN input, or an infinity times a
zero or subnormal, sets the lane's invalid flag, and an infinity times a
finite nonzero number sets its positive or negative infinity flag. Such terms
bypass the bins. Any other term with a zero or subnormal input has a zero
product and writes nothing. The result rules for every case are in the
interface specification under Number formats.

Tile
----

A tile works on one activation row (16 bits a term) and on ``LANES`` weight
columns, one a lane. The weight bus enters on the south edge, passes through
exactly one register and leaves on the north edge, and the same register feeds
the lanes.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - weight bus register (``wgt_in_*`` to ``wgt_out_*`` and the lanes),
       activation register
   * - S1
     - per lane: sign, exponent sum s, exact 8x8 significand product, zero
       and special flags
   * - S2
     - per lane: product shifted left by s[4:0] and signed into 58 bits, bin
       s[8:5] read into the operand register, match flag
   * - S3
     - per lane: operand (or forwarded sum) plus product, written into the bin
       and into the forward register

S3 is the one-cycle read-modify-write that sets the clock. The bin is read in
S2, so a term that hits the same bin as the term one cycle ahead would read a
value that S3 is just replacing. S2 compares its bin index with the one in S3,
and on a match with a write in S3 it sets the match flag. S3 then adds to last
cycle's sum from the forward register instead of the operand. The critical
path is this 2:1 mux, the 58-bit adder and the fanout of the sum to 16 bins
and the forward register. Back-to-back hits on one bin, such as a run of equal
terms, take this path every cycle.

Each bin has its own clock gate, which opens when a valid product selects the
bin, when the reconstruction clears it, or during reset. From release 1.3
the S2 registers (``operand``, ``addend`` and ``s3_bin``) share an operand
gate, which opens when S1 holds a product to add (``s1_write``), while the
reconstruction selects the lane, or during reset, and the ``forward``
register has a forward gate, which opens on ``s3_write``, the lane select or
reset (design review DR-19). The lane's other registers share one lane gate,
which reset also opens. The RTL gives a tile 64 bin gates, 4 lane gates, 4
operand and 4 forward gates and one gate for the reconstruction unit, and
synthesis adds three more inside the reconstruction unit, 80 in all. A reset
writes zero by forcing the S3 operand and product registers to zero, so the
zero passes through the adder and nothing is added behind it on the critical
path. A clear works the same way through the forward register. The
reconstruction first flushes it (one step with both adder inputs at zero), and
then reads each bin into the operand register while S3 adds the zeroed forward
register and the zeroed product into the bin just read. Every gate takes
``scan_en`` on its test-enable pin.

The tile registers ``rst_n`` once and stretches it, so its internal reset
lasts at least two cycles. In the first reset cycle the operand, product and
match registers still hold the last term, and the adder still presents the old
sum. The bins load zero only in the cycle after, when those registers are
zero. Without the stretch, a one-cycle reset pulse would load the old sum
into every bin. After a scan shift the bins hold the shifted pattern, so
functional use starts with a reset.

Reconstruction
~~~~~~~~~~~~~~

One reconstruction unit serves the tile's lanes in turn. It starts when the
last term (``wgt_in_last``) has written its bin in S3. At that point it copies
and clears every lane's special flags and rounds from the copies, because the
next pass can start 150 cycles later and a special value in its first term
must not reach a result that is still being formed.

For each lane the unit reads the 16 bins through that lane's S2 read port,
lowest bin first, and clears each bin as it reads it. Bins lie 32 bit
positions apart but are 58 bits wide, so neighbours overlap and are combined
by an ascending carry scan. We keep a signed carry C, starting at zero. For
bin k we form t = bin k + (C >>> 32) in a 59-bit adder, and the low 32 bits of
t are digit k of the exact sum. Later bins add only above it, so the digit is
final. Then C = t. After bin 15, C >>> 32 is the top digit (27 bits, signed).

The leading digit is known only at the end, so the unit keeps two candidate
windows as the digits arrive. For a positive total the window is the highest
nonzero digit and the digit below it. For a negative total it is the highest
digit that is not all ones and the digit below it. Each window has a sticky
bit that ORs the digits under it. The sign of the top digit then selects a
window. A negative window is inverted, and incremented only when every bit
under it is zero, which gives the magnitude (up to 65 bits). The unit finds
the leading one and rounds once to FP32, to nearest with ties to even. FP32
subnormals, overflow to infinity, a nonzero sum that rounds to zero and an
exact zero come out as the interface specification states, and the flags
override the sum.

The latency is fixed and does not depend on the data. Lane c presents its
result on ``res_data`` at T + L0 + 20c, where T is the edge at which S0 takes
the last term and L0 is set by the tile RTL and recorded in the interface
specification. The reading and clearing must finish earlier, as described
under Throughput.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - reset registers
     - register ``rst_n`` twice for the top's own logic. The input ``tready``
       registers are held in reset from the first stage until the second
       stage releases, and the rest of the logic by the second stage. A
       third register, in parallel with the first stage, drives the tiles'
       ``rst_n``, and each tile registers it once more.
   * - ingress, both streams
     - a register at the pins, so each input ``tready`` comes from a flop.
       The weight stream has a two-entry skid buffer behind it. The
       activation stream has none, because its filler takes every beat
       from the pin register in the next cycle (design review DR-17)
   * - configuration decoder
     - takes beats with ``tuser`` = 1, applies the configuration rule and
       sends (K, G) to the activation filler through a small queue
   * - weight filler
     - splits each 128-bit beat into two 64-bit SRAM words, tags its buffer
       with K
   * - activation filler
     - holds ``s_axis_act_tready`` low until its set's K is known, writes
       beat k to word k, tags its buffer with K and G
   * - sequencer
     - starts a pass on a fixed count, reads word k of both buffers on
       cycle k, frees the weight buffer after its pass and the activation
       buffer after its G-th
   * - weight feeder
     - drives one 64-bit term of four columns, with valid and last, into
       ``u_tile_e0`` and ``u_tile_w0``
   * - activation feeder
     - delays row r by the height of its tile and drives 16 bits to it
   * - result collector
     - packs the east and west results of one height into one 64-bit word
       and writes it into the result SRAM
   * - result egress
     - reads finished sets out to ``m_axis_res``, with ``tlast`` on the
       set's last beat

The SRAMs are single-port and work in pairs. While the feeders read one
buffer of a pair, the other is filled from its stream. A configuration can
arrive while a pass is running and both spare buffers are filling, so each
buffer carries its own K (and each activation buffer its G) as a tag written
when its fill starts. A new configuration changes no pass that is running and
no buffer that is already full.

The weight bus reaches the tile at height h one cycle later than the tile
below, since each tile registers it once. The activation feeder delays row r by
h = r mod 4 to match, and rows 0 to 3 go to ``u_tile_e0`` to ``u_tile_e3``,
rows 4 to 7 to ``u_tile_w0`` to ``u_tile_w3``.

The east and west tiles of one height present their results together. Lanes
present 20 cycles apart and heights one cycle apart, so the collector
receives at most one word a cycle. Word n of a
set, with n = 4c + h, arrives at T0 + h + L0 + 20c, where T0 is the edge at
which the bottom tiles take the last term. A set is 4 x ``LANES`` words and
the result SRAM (128 words) holds eight sets. The collector's write takes the
SRAM port first, and an egress read then waits one cycle.

``m_axis_res_tready`` is the one input used without a register. A registered
copy reaches the egress a cycle late, and the egress would then send a word
twice or drop one. The egress therefore ends in a three-entry register slice.
Its entries load from the read data register on the write side alone, and a
one-hot read pointer selects the entry that drives ``m_axis_res_tdata`` and
``_tlast``. ``tready`` reaches only the read pointer, the count of held words,
the ``tvalid`` register, the read credit count and ``set_sent``, and none of
these has a clock gate. Every other output comes from a flop. Release 1.0 had
an output register and a two-entry skid buffer whose load enables took
``tready``, so the pin ended on a clock gate that is clocked about 110 ps
before the flops (design review DR-18). The ports behave the same cycle for
cycle.

Throughput
----------

A pass at K = 256 reads its words on cycles 0 to 255. The sequencer starts
the next pass on a fixed count, not on a release from the tiles, so its first
read comes 151 cycles after the last one, on cycle 406. A result set thus
takes 256 + 150 = 406 cycles, or K + 150 in general. The SRAM read, the
feeder registers, the S0 to S3 fill, the height stagger and the
reconstruction add latency but do not lengthen the interval. The last term of
one pass and the first term of the next travel the same path, so the tile at
height h sees both h cycles after the bottom tiles and the stagger cancels. Every tile has the same 150 idle
cycles between passes.

Within those cycles the reconstruction must release the bins. The last term
writes its bin at edge T + 3. The next pass's first term enters no earlier
than T + 151 and reads a bin in S2 in the cycle before edge T + 153. We require
the last clear before edge T + 150, that is at most 146 cycles after the last
S3 write. As built, the last clear comes 78 cycles after the last S3 write at
``LANES`` = 4. The tile asserts that no term is in S2 or S3 while the
reconstruction still has a bin to read or clear, and that no pass ends while
the reconstruction of the previous one is still running. Both fire below 97
idle cycles between passes, well under the 150 that the sequencer keeps.

The streams keep up. At K = 256 an activation set is 256 beats, and a weight
group is 128 beats that the 64-bit SRAM takes as 256 words, so each fill
takes about 256 cycles against 406 for a pass. The sequencer still holds a
pass while the result SRAM has no free set or either input buffer is not full.

Sizes
-----

.. list-table:: Tile
   :header-rows: 1

   * - item
     - figure
     - basis
   * - bin flops
     - 3,712
     - 4 lanes x 16 bins x 58 bits (2,784 at ``LANES`` = 3)
   * - other flops
     - 1,207
     - S0 to S3 pipelines and flags (890), the reconstruction unit (315),
       the reset register (2)
   * - cells
     - 20,267
     - first synthesis, of which 4,919 flops and 72 clock gates
   * - cell area
     - 3,276 um2
     - first synthesis with scan flops
   * - core at 58% utilization
     - 5,648 um2
     - 3,276 / 0.58, chosen as 1395 sites x 279 rows (75.33 um square)
   * - outline
     - 76.41 um square
     - the core and a margin of 0.54 um on every side

The plan counted about 24,000 cells and 4,700 flops a tile and 14,000 cells
at the top. The first synthesis gave 20,267 cells a tile at ``LANES`` = 4,
the nearest setting (three lanes give about 15,300), and about 6,040 at the
top, whose units need no more. The reconstruction unit's two exact windows
take more flops than planned, and the rest of the tile fewer cells. The
array therefore has 8 x 20,267 = 162,136 tile cells and about 6,040 of the
top's own, about 168,000 cells at synthesis before taps, buffers and the
clock tree. The figures are recorded in ``runs/``.

.. list-table:: SRAMs
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - activations
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
   * - weights
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
   * - results
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6

The plan put the die at about 176 um by 464 um, counting 78 um tiles and
every channel at its 12 um maximum. As built it is 169.29 um by 416.34 um:

.. list-table::
   :header-rows: 1

   * - direction
     - sum
   * - width
     - 2 tiles x 76.41 + center channel 11.93 + core margins and snap room
       = 169.29 um
   * - height
     - 4 tiles x 76.41 + 3 gaps of about 1.1 + channel above the strip 11.0
       + strip 86.2 + north margin 8.1 and core margins = 416.34 um

Only the weight bus crosses the gaps between the tiles of a column, and it
steps straight north from pin to pin, so those gaps are kept to about 1 um.
The center channel carries the activations, the results and the clock, and
stays under 12 um. ``flow/mirid_dpa/plan.tcl`` derives the outline from the
tile's LEF. The strip's height is set by
the 84 um activation SRAMs with their halos and the south pins, not by logic.
Across the strip the four outer SRAMs take 4 x 16.72 = 67 um of the width,
which leaves about 100 um in the middle for the result SRAM and the logic.
The strip is 17,600 um2, of which the SRAMs take about 4,600 um2, and the
top's cells at the tile's average of 0.14 um2 a cell need about 2,000 um2.

Floorplan
---------

::

    +---------------+-----+---------------+  <- clk_core tap
    | u_tile_w3  MY |     | u_tile_e3  R0 |
    +---------------+  c  +---------------+
    | u_tile_w2  MY |  h  | u_tile_e2  R0 |
    +---------------+  a  +---------------+
    | u_tile_w1  MY |  n  | u_tile_e1  R0 |
    +---------------+  n  +---------------+
    | u_tile_w0  MY |  e  | u_tile_e0  R0 |
    +---------------+  l  +---------------+
    |                                     |
    +-----+-----+-------------+-----+-----+
    | wgt | act | feeders     | act | wgt |
    |  A  |  A  | decoder     |  B  |  B  |
    |     |     | sequencer   |     |     |
    | MY  | MY  | collector   | R0  | R0  |
    |     |     | egress      |     |     |
    |     |     | result SRAM |     |     |
    +-----+-----+-------------+-----+-----+
      south edge: streams, reset, scan

The tiles stand in two columns of four above the strip, and the west column is
the east one mirrored (MY). The weight bus steps straight north from tile to
tile, and every tile's activation, result, reset, ``scan_en`` and clock pins
face the center channel.

Inside a tile the lanes are four bit-slice columns side by side. A column has
58 slices, bit 0 to the south, and a slice holds that bit of all 16 bins, the
forward mux and the adder's bit. ``flow/dpa_tile/bitslice.tcl`` places and
fixes every bin flop on its site in the floorplan. After global placement,
``flow/dpa_tile/global_place.tcl`` finds the rest of each lane's S3 logic in
the netlist (the read mux, forward mux and adder, and the operand, forward and
addend registers) and moves each cell into its bit's slice, or into the lane's
column where it serves the whole lane. ``scripts/check_floorplan.tcl``
measures the share of each lane's S3 cells inside its column and the distance
of each bit's cells from their slice. S0 to S2 sit under the columns, so each
lane's 16-bit weight field runs straight up from the south pins, and the
reconstruction unit sits on the center-channel side. The weight bus pins are
on M5 in bit order, at the same x on the south and north edges. ``scan_in`` is
on the south edge and ``scan_out`` on the north. The activation, result,
reset, ``scan_en`` and clock pins are on M4 and M6 on the center-channel edge,
with the clock pin at mid-height.

The SRAMs stand upright in the strip with their M4 pins facing its center. The
macros have their pins on the left edge, so the west pair is mirrored (MY) and
the east pair is placed as drawn (R0). The result SRAM, the feeders, decoder,
sequencer, collector and egress sit in the middle. The activation and result
buses run up the center channel on M3, M5 and M7 and over the tiles on M7.
The macros block M1 to M4, so wires cross them on M5 and above. All stream,
reset and scan ports are on the south edge.

Clocks
------

The clock arrives from the accelerator's spine at the northeast corner, the
far end from the strip. A trunk runs west along the north margin to the center
channel, down the channel to the middle of the tile array, and from there an
equal-length H-tree reaches the eight tile clock pins. Repeaters cannot sit
inside the tiles, so the spine runs in the north margin and the channel on M6
and M7 at double spacing. The run along the north margin takes M6, since M7 is
vertical, and the trunk down the channel, the H-tree and the branch to the
strip take M7. Both layers keep their own width. Double width breaks the kit's
rules on short pieces: an M6 jog where it meets a via breaks the
rectangle-only rule, and a double-width M7 jog beside the hub broke M7.W.3,
which forbids a width that is an even multiple of the minimum. The wire from
the tap to each tile pin is about 81 um west, 158 um south to the array's
middle, 116 um through the H-tree to a row of tile pins and 6 um across to the
pin, about 360 um in all (buffer positions in top-11). A further branch runs
down to the strip's SRAMs and registers. It is made longer than the tile
branches by about a tile's own insertion delay, so that strip flops and tile
flops are clocked together.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - budget
   * - insertion, tap to tile clock pin
     -
     - 280 ps
   * - insertion, tile pin to any tile flop
     - 350 ps
     - 300 ps
   * - insertion, tap to any flop
     - 595 ps
     - 580 ps
   * - skew between any two tile clock pins
     -
     - 20 ps
   * - skew within a tile
     - 80 ps
     - 80 ps
   * - skew over the array
     - 100 ps
     - 20 + 80 = 100 ps

The 20 ps between tile pins protects hold on the weight bus (design review
DR-10). The shortest path from one tile's S0 register to the next tile's is
about 80 ps at FF against about 25 ps of hold need, so hold is met while the
clock arrivals at the two registers differ by less than about 55 ps. Every
tile has the same layout and tree, so the difference between those registers
is the difference at their clock pins. Insertion delay and skew are measured at SS on the routed design
with extracted parasitics, without the OCV derate, which belongs to the timing
checks. The sign-off command counts only one level's registers, so the
project's scripts measure both figures over the two levels.

Power
-----

VDD and VSS come from bumps on M9. The static IR drop limit of 3% per rail is
split as 1% inside a tile and 2% at the top, because the drops of the two
levels add.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - drop
   * - tile
     - M1 and M2 follow-pins, M5 and M6 stripes, pins on M6
     - 1%
   * - top, over the tiles
     - M8 and M9 carry only power, M7 straps where vias reach the tiles' M6
       pins
     - 2%
   * - top, strip and channels
     - M1 and M2 follow-pins, M5 stripes over every SRAM, M6 and M7 up to M8
     - (within the 2%)

The M5 stripes over the SRAMs have a pitch under the macros' 16.72 um width,
so that every SRAM has a stripe of each net landing on its horizontal M4
supply straps. The drop is computed with 5 mW for each 256x128 SRAM and 3 mW
for each smaller one, 2 x 5 + 3 x 3 = 19 mW in the strip. The sign-off
command adds these figures to the power of the SRAMs' own Liberty models, so
the analysed drop counts that power as well (``doc/integration.rst``, Power).

Timing budgets
--------------

``clk_core`` is 893 ps (1.12 GHz) or 943 ps (1.06 GHz) in ``func``, by speed
grade (see Speed grades), with 28 ps of setup and 8 ps of hold uncertainty and
a 5% derate, and 10 ns in ``shift``. Port budgets count from the mean clock
arrival at the registers, and every minimum outside delay is 0. Each port is
driven by, or loads, a BUFx4 class cell and about 4 fF. Hold is also checked
at FF. The outside delays are the same at both grades, because the
accelerator's wires do not get faster, so the inside share shrinks by 50 ps
at 893 ps. In the tables the inside share is the period less the outside
delay and the setup uncertainty, counted as derated delay, at 943 ps.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - outside
     - inside
     - inside path
   * - ``s_axis_act_*`` in
     - 425 ps
     - 490 ps
     - pin to the capture register
   * - ``s_axis_wgt_*`` in
     - 380 ps
     - 535 ps
     - pin to the capture register
   * - ``m_axis_res_tdata``, ``_tvalid``, ``_tlast``, ``s_axis_act_tready``,
       ``s_axis_wgt_tready`` out
     - 470 ps
     - 445 ps
     - flop to pin
   * - ``m_axis_res_tready`` in
     - 425 ps
     - 490 ps
     - pin to the egress read pointer and counts
   * - ``rst_n`` in
     - 600 ps
     - 315 ps
     - pin to the reset registers beside it
   * - ``scan_in`` in
     - 100 ps
     - 815 ps
     - pin to the first chain flop
   * - ``scan_en`` in
     - 100 ps
     -
     - none, since ``func`` holds it at 0
   * - ``scan_out`` out
     - 100 ps
     - 815 ps
     - last chain flop to pin

``m_axis_res_tready`` takes the activation figure, the tightest input budget.
``rst_n`` lands in reset registers beside its pin, so the accelerator's reset
tree gets most of the cycle and the inside keeps the rest for one wire. The
scan pins carry no function in ``func``, and the column chains end at the
north edge of the top tiles, more than 400 um of wire from their south pins. A
nominal 100 ps outside keeps them constrained. ``scan_en`` is timed in
``shift`` (see Test).

.. list-table:: Tile ports
   :header-rows: 1

   * - ports
     - outside
     - inside
     - inside path
   * - ``wgt_in_*`` in
     - 500 ps
     - 415 ps
     - south pin to the S0 register
   * - ``wgt_out_*`` out
     - 500 ps
     - 415 ps
     - S0 register to north pin
   * - ``act_in_data`` in
     - 600 ps
     - 315 ps
     - pin to the S0 activation register
   * - ``res_valid``, ``res_data`` out
     - 600 ps
     - 315 ps
     - result register to pin
   * - ``rst_n``, ``scan_en`` in
     - 500 ps
     - 415 ps
     - pin to the reset register, or to every gate and scan flop
   * - ``scan_in`` in
     - 500 ps
     - 415 ps
     - south pin to the first chain flop
   * - ``scan_out`` out
     - 500 ps
     - 415 ps
     - last chain flop to north pin

Each tile budget is the outside share of one cycle between a register
in the tile and a register in a neighbour or in the top. The weight bus leaves
a tile's S0 register, crosses a channel of at most 12 um and enters the next
tile's S0 register. Each tile's own checks hold its side to 415 ps, and the
two sides together take at most 830 ps of the 915 ps left after uncertainty
at 943 ps. The remaining 85 ps covers the channel wire and the 20 ps between
tile clock pins. The tile keeps the same outside delays at 893 ps, so each
side then holds itself to 365 ps, which leaves 135 ps for the channel. At the 5% derate the 830 ps is about 790 ps of nominal delay. The scan
chains cross between tiles the same way and get the same split.

Activations and results travel between the strip and the tiles along the
center channel, up to about 350 um for the top tiles. The top therefore gets
the larger share, 600 ps for the route and its repeaters, while the tile side
is only a pin and a register close to it on the center-channel edge. The top
drives ``rst_n`` to the tiles from its reset register and the tile registers
it at once. ``scan_en`` reaches every clock gate and scan flop of the tile, so
it keeps the larger inside share.

Speed grades
------------

The block is sold in two speed grades of ``clk_core``, 1.12 GHz (893 ps) and
1.06 GHz (943 ps, the grade of release 1.0), at SS, 0.63 V and 100 C. Both
grades share one layout of each level. It is built to the faster grade, and
the sign-off runs time the same GDS at each period, so the grades are two
bins of one part, sorted by test as a chip team would stock them. Hold, the
clock tree, the scan chains, the floorplan and the drop do not depend on the
period, so only setup, the port budgets and the power for the drop differ
between the grades. Building the 1.06 GHz grade on its own would need a second
mask set and would only add setup margin that its bin does not need.

The make variable ``GRADE`` selects a grade in MHz (1120 or 1060). The flow
reads it through the environment into both ``func.sdc`` files and synthesis,
and builds at ``GRADE=1120`` by default. The sign-off configurations take it as
``-D grade=1120`` or ``-D grade=1060``, and each grade has its own design
description (``designs/LEVEL_GRADE.json``) and its own record. ``make signoff``
signs off both grades at both levels and runs flat timing for each, and the
hand-off carries each grade's constraints and timing models under its own
names.

Test
----

Test is by full scan, and every flop is a scan flop. ASAP7 scan flops have only an
inverted output, so chains invert and the scan patterns allow for it. Each
tile has four chains of about 1,230 flops (4,919 / 4) that run from
``scan_in`` on the south edge to ``scan_out`` on the north. The top joins the
four tiles of a column chain by chain, from ``u_tile_e0`` up to ``u_tile_e3``
on ``scan_in[3:0]`` and ``scan_out[3:0]`` and likewise the west column on bits
7 to 4. Two chains of the top's own flops use bits 9 and 8, so there are ten
top-level chains. Scan ports are declared in the RTL, with ``scan_out`` tied
low until the flow stitches the chains, so that the tile's LEF and RTL agree.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en`` in timing
     - ``clk_core`` period
   * - ``func``
     - held at 0
     - 943 ps
   * - ``shift``
     - free, timed as an input
     - 10 ns

The clock gates take ``scan_en`` on their test-enable pins, so every flop is
clocked during a shift. The ``shift`` mode of both levels leaves the pin free,
as do the timing views of both levels. Its tree to every SE pin and clock-gate
test enable is therefore timed for setup and hold at the 10 ns period, and the
top sees the tiles' share through their views. At the top every port has 2,000
ps outside in ``shift``, a fifth of the period. The flow repairs timing at 943
ps, where ``scan_en`` never switches. The tile's clock stage cuts only the
setup of paths from ``scan_en``, and repair still keeps the SE pins above the
hold margin, since hold does not depend on the period. The top's clock stage
does the same.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found after
the base masks are cut costs metal masks only. The spares come in clusters,
and one cluster holds enough to build a small gate-level fix: an inverter, a
buffer, a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an XNOR2, an AO22, a scan
flop of the kind the design uses, a clock gate, and its own tie-high and
tie-low cells. The library has no two-input mux, so the AO22 with the
cluster's inverter on the select serves as one. All are LVT, the flavour of the
design's flops, so that a fix is as fast as the logic around it.

.. list-table::
   :header-rows: 1

   * - member
     - cell
     - width (um)
   * - ``flop0``
     - ``SDFHx1_ASAP7_75t_L``
     - 1.350
   * - ``icg0``
     - ``ICGx1_ASAP7_75t_L``
     - 0.972
   * - ``xor20``, ``xnor20``
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 0.648 each
   * - ``ao220``
     - ``AO22x1_ASAP7_75t_L``
     - 0.486
   * - ``aoi210``, ``oai210``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 0.432 each
   * - ``nand20``, ``nor20``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 0.324 each
   * - ``buf0``, ``inv0``
     - ``BUFx2_ASAP7_75t_L``, ``INVx2_ASAP7_75t_L``
     - 0.270, 0.216
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 0.162 each

A cluster is the 13 cells abutted in one row, 6.426 um long and 1.735 um2.
Cluster ``N`` is named ``spare_cNN``, its cells ``spare_cNN_MEMBER`` and its tie
nets ``spare_cNN_hi`` and ``spare_cNN_lo``. Every input of the cluster sits on
the tie-low net, including the clock, data, scan and enable pins of the flop and
the clock gate, and every output is left open. A fix takes a cell's inputs off
the tie net and its output onto the logic. A net can also be tied off in metal
by moving its loads onto one of the tie nets.

The clusters are spread over the logic rather than the die, since a fix is
wired to the logic that it changes. In a tile every standard cell must lie
within 15 um of a full cluster, and at the top every standard cell of the top's
own logic (the strip, the center channel and the clock's way in along the north
edge) within 30 um. The tile's logic fills its core, so its clusters sit on the
smallest grid over that core whose cells all reach a center within 12.5 um.
That is four columns by five rows, 20 clusters, 34.7 um2 or about 1% of the
tile's standard-cell area. The top's logic is an inverted T, the strip and the
center channel, with a bar along the north edge where the clock comes in, so
its clusters are set by a sweep from the south-west. Each new cluster goes
within 17.5 um of the first cell not yet covered, toward the uncovered logic
around it, and covers 25 um. That takes 21 clusters over the logic that
stands once the clock tree is built. The repair at global route then adds
buffers along long nets, and some of those nets run around the tiles through
the die's margins, so the sweep runs once more after that repair and adds a
cluster wherever a new cell lies more than 25 um from every placed cluster.
In release 1.2 that added one cluster in the north margin, 22 in all and
about 2.6% of the top's 1,470 um2 of standard cells. In release 1.3, whose
top has no skid entries, the clock stage placed 24 and the sweep one more,
25 in all and 3.2% of 1,365 um2. The share is above the tile's because the top's
logic is thin and long, and the reach, not the share, decides what a fix costs
in wire. The margins of 2.5 and 5 um leave room for a cluster to step around
flops, tap cells and macros to a free row, and for cells that legalization
and repair still move. Where a gap is too narrow for the cluster's 6.4 um row, as
in the pin channels between the SRAMs, it is split over two abutting rows of
3.3 um.

In the tile the flow places the clusters right after global placement and the
scan stitching, so the placer spreads the bit slices around them. At the top
it places them once the clock tree stands and the design is legal, into free
row spans, since the tree's buffers along the north edge are logic that a fix
may need to reach, and tops them up after the repair at global route, the last
step that adds cells. Spares are fixed in place (``FIRM``) and ``dont_touch``, so no
spare joins a scan chain or the clock tree, and repair, resizing and the hold
ECO leave them alone. The tile's flop and clock gate get their ``dont_touch``
once the tree is built, since the tree builder stops on a ``dont_touch`` flop.
The spares count in the tile's utilization. The floorplan checks of both
levels check every cluster for its members, placement, ``dont_touch`` and ties,
and measure the distance from every logic cell to the center of the nearest
full cluster.

Implementation limits
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - SLVT cells
     - at most 25% of the cells of each tile and of the top
   * - tile utilization
     - 58%
   * - routing layers
     - tiles M1 to M6, top up to M7, M8 and M9 for power only
   * - bin flops
     - each within 1.5 um of its site from the placement script, after
       routing
   * - channels between tiles
     - at most 12 um
   * - spare cells
     - every standard cell within 15 um of a full cluster in a tile, and
       within 30 um at the top
