Mirid-DPA interface
===================

Mirid-DPA computes 32 BF16 dot products at a time and returns them in FP32.
It takes activations and weights on two 128-bit AXI4-Stream inputs and
returns results on one 64-bit AXI4-Stream output. Everything runs on one
clock, ``clk_core``, and every port is synchronous to it. This document is
what the testbench is written from, so every rule that a test needs is given
here once.

``LANES`` is the number of weight columns a tile works on (4 as built, 3
accepted). Where a figure depends on it, both values are given.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - the only clock, 893 ps (1.12 GHz grade) or 943 ps (1.06 GHz grade) in
       functional mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``s_axis_act_tdata``
     - in
     - 128
     - one activation beat: term k of rows 0 to 7
   * - ``s_axis_act_tvalid``, ``s_axis_act_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``s_axis_act_tlast``
     - in
     - 1
     - not used by the design (see framing)
   * - ``s_axis_wgt_tdata``
     - in
     - 128
     - two weight terms, or one configuration beat
   * - ``s_axis_wgt_tvalid``, ``s_axis_wgt_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``s_axis_wgt_tlast``
     - in
     - 1
     - not used by the design (see framing)
   * - ``s_axis_wgt_tuser``
     - in
     - 1
     - 1 marks a configuration beat
   * - ``m_axis_res_tdata``
     - out
     - 64
     - two FP32 results
   * - ``m_axis_res_tvalid``, ``m_axis_res_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``m_axis_res_tlast``
     - out
     - 1
     - high on the last beat of a result set
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - scan chains; ``scan_out`` is 0 in the RTL until chains are stitched

A transfer happens at a rising edge of ``clk_core`` at which both ``tvalid``
and ``tready`` of that stream are 1. The design never drops ``tvalid`` or
changes ``tdata`` or ``tlast`` of a result beat that it has offered and that
has not been taken. Input ``tready`` signals come straight from registers.
The activation input has no skid entries behind its pin register, and its
``tready`` behaves exactly as with the two entries of release 1.1.
``m_axis_res_tready`` acts in the cycle in which it is seen. Result ``tvalid``
comes from a register, and result ``tdata`` and ``tlast`` from registers
through a 3:1 multiplexer whose select is a register.

Number formats
--------------

Activations and weights are BF16 (1 sign bit, 8 exponent bits with a bias of
127, 7 fraction bits). Results are IEEE 754 binary32.

Each result is the dot product of one activation row with one weight column
over K terms, rounded once to FP32. The sum is formed exactly, so the order
of the terms never matters. The rules are:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - subnormal input (exponent 0, fraction not 0)
     - read as zero of the same sign
   * - finite times finite
     - exact product, added exactly
   * - any input NaN in a term
     - result NaN
   * - infinity times zero or subnormal
     - result NaN
   * - infinity times infinity or a finite nonzero number
     - infinity with the product's sign
   * - +infinity and -infinity among the terms
     - result NaN
   * - infinities of one sign only, no NaN
     - that infinity, whatever the finite terms
   * - exact sum 0 (all terms zero, or full cancellation)
     - +0.0 (``0x00000000``)
   * - exact sum not 0
     - rounded to nearest, ties to even, with FP32 subnormals
   * - rounded magnitude at or above 2^128
     - infinity of the sum's sign
   * - nonzero sum that rounds to 0
     - zero with the sum's sign

A NaN result is always ``0x7FC00000``. Infinities are ``0x7F800000`` and
``0xFF800000``. Note that a sum of negative zeros gives +0.0, since zero
products are not accumulated. The reference model in ``model/`` defines every
result bit-exactly.

Configuration
-------------

A beat on ``s_axis_wgt`` with ``tuser`` = 1 is a configuration beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[7:0]``
     - ``k_minus_1``
     - K - 1, so K is 1 to 256 terms a dot product
   * - ``[15:8]``
     - ``g_minus_1``
     - G - 1, so G is 1 to 256 weight groups for each activation set
   * - ``[127:16]``
     - reserved
     - ignored

After reset K is 256 and G is 1. A configuration beat is never stored as
weight data and can arrive at any time. Beats on ``s_axis_wgt`` are taken in
stream order, so a configuration beat waits behind a data beat that is
waiting for a free weight buffer.

The weight groups on ``s_axis_wgt`` are taken in order, and every G
consecutive groups share one activation set. A set's K and G are those of the
last configuration beat received before the first data beat of the set's
first weight group, and every group of that set uses them. A configuration
that arrives while a set still has groups to come therefore takes effect with
the next set. Several configuration beats before one set boundary leave only
the last in force.

Example: configuration (K = 256, G = 4), groups W0 and W1, configuration
(K = 128, G = 1), group W2. W0, W1, W2 and a fourth group W3 all belong to
set 0 with K = 256, and the new configuration applies from W4, which starts
set 1 with K = 128 and G = 1.

Stream framing
--------------

An activation set is K beats on ``s_axis_act``. Beat k holds term k of row r
in bits ``[16r+15:16r]``, for rows 0 to 7. A weight group is ceil(K/2) data
beats on ``s_axis_wgt``. Beat j holds term 2j in bits ``[63:0]`` and term
2j+1 in bits ``[127:64]``. Within a term, column c is bits ``[16c+15:16c]``
for columns 0 to 3. When K is odd, the upper half of a group's last beat is
ignored. At ``LANES`` = 3 column 3 is ignored.

K alone frames both streams, and ``tlast`` is ignored on both inputs. A
``tlast`` that disagrees with K therefore changes nothing: a set or group
still ends after its K terms, and the next beat starts the next set or group.

The activation input does not accept a set until the set's K is known. That
is never before the first data beat of the set's first weight group has been
taken on ``s_axis_wgt`` and decoded, which takes a few cycles and needs a free
weight buffer. ``s_axis_wgt`` holds at most three beats that the weight
filler has not yet written, in its pin register and a two-entry skid buffer.
The filler takes them in stream order. It writes one 64-bit SRAM word an edge,
the first no earlier than the edge after the one that took its beat, and
spends a cycle on each configuration beat. The input therefore sustains one
two-term data beat every second cycle. Configuration beats can be taken on
consecutive cycles. Apart from this the streams are independent. The n-th
activation set pairs with the n-th run of G groups on ``s_axis_wgt`` by stream
order alone. A source must offer each stream without waiting for beats of the
other to be taken.

Results
-------

Weight group p, paired with its activation set, produces result set p. Result
sets leave in the order of their weight groups. A result set is 4 x ``LANES``
beats (16, or 12 at ``LANES`` = 3). Beat n of a set, with n = 4c + h for
column c and h = 0 to 3, is:

.. list-table::
   :header-rows: 1

   * - bits
     - result
   * - ``[31:0]``
     - row h times column c
   * - ``[63:32]``
     - row h + 4 times column c

``tlast`` is 1 on beat 4 x ``LANES`` - 1 of each set and 0 elsewhere.

Throughput
----------

With every stream valid and ready, a result set at K terms takes exactly
K + 150 cycles, so 406 cycles at K = 256. A new dot product starts 151
cycles after the previous one read its last term, or later if it has to wait
until both input buffers hold a full set and group and the result buffer has
room for one more set. A buffer is full from the edge that writes its last
word. The activation filler writes each beat at the edge after the one that
takes it. With ``m_axis_res_tready`` at 1, a pass that need not wait for the
previous one or for result room has the first beat of its result set taken
110 + K cycles (90 + K at ``LANES`` = 3) after the later of the two edges that
fill its buffers. The first dot product after a reset needs no idle
gap and starts as soon as its buffers are full. The
result buffer holds eight sets. When ``m_axis_res_tready`` stays low, the
result buffer fills, the array stops, and then both input ``tready`` signals
fall once the input buffers are full.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - each activation SRAM
     - filler write, sequencer read
     - never meet: a buffer is filled or read, never both
   * - each weight SRAM
     - filler write, sequencer read
     - never meet, as above
   * - activation and weight ping-pong
     - a buffer freed and refilled while the other is read
     - the sequencer reads a buffer only once it is full, and frees an
       activation buffer after its G-th pass and a weight buffer after its
       pass
   * - result SRAM
     - collector write, egress read
     - the write goes first, and the read waits one cycle
   * - K and G
     - a configuration beat during a pass or a fill
     - no effect on any set or group already started (see configuration)
   * - result set slots
     - array finishing a set, egress draining one
     - the egress only reads a set whose last word is written

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk_core``. It may be low for a
single edge. The design registers it twice before use, so a reset takes
effect two edges after it is first sampled low. A reset clears every buffer,
every pending dot product and every result not yet sent, sets K to 256 and G
to 1, and clears the tiles' bins.

.. list-table::
   :header-rows: 1

   * - cycle (edge e is the first at which ``rst_n`` is sampled low)
     - behaviour
   * - from edge e + 1 to edge f + 1
     - both input ``tready`` are 0
   * - from edge e + 2 to edge f + 1
     - ``m_axis_res_tvalid`` is 0
   * - edge f, the first at which ``rst_n`` is sampled high again
     - reset is still in force
   * - from edge f + 2
     - input ``tready`` signals may rise, so the first transfer can happen
       at edge f + 3
   * - first edge at which an input ``tready`` is 1
     - a beat offered then is taken and counts normally

A beat taken at edge e + 1 or earlier is discarded by the reset, like every
other beat taken before it. No result from before a reset is offered after
it: the first result beat after a reset comes from data sent after it.
``m_axis_res_tdata`` and ``m_axis_res_tlast`` are free while
``m_axis_res_tvalid`` is 0. After a scan shift,
functional use must start with a reset.

Tile ports
----------

``dpa_tile`` is the hardened partition, instanced eight times. Heights count
from the south, 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     - center channel, mid-height
     - clock
   * - ``rst_n``
     - in
     - 1
     - center channel
     - synchronous reset from the top's reset register
   * - ``scan_en``
     - in
     - 1
     - center channel
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south, north
     - four chains
   * - ``wgt_in_data``, ``wgt_in_valid``, ``wgt_in_last``
     - in
     - 64, 1, 1
     - south
     - weight bus: one term of four columns, valid, last term of the pass
   * - ``wgt_out_data``, ``wgt_out_valid``, ``wgt_out_last``
     - out
     - 64, 1, 1
     - north
     - the weight bus after the tile's one register
   * - ``act_in_data``
     - in
     - 16
     - center channel
     - this tile's row term, aligned with ``wgt_in_*``
   * - ``res_valid``, ``res_data``
     - out
     - 1, 32
     - center channel
     - one FP32 result a cycle when valid

A term is presented on ``wgt_in_*`` and ``act_in_data`` in the same cycle.
While ``wgt_in_valid`` is 0, ``wgt_in_data``, ``wgt_in_last`` and
``act_in_data`` may hold any value and change no result. ``wgt_out_data`` and
``wgt_out_last`` still follow them one cycle later, so the tile above sees the
same idle values. ``res_data`` holds the last result until the next one.
The tile registers its ``rst_n`` once and stretches it to at least two
cycles, so a single low edge clears every bin. If the tile's ``rst_n`` is
first sampled low at edge e and first sampled high again at edge f, the tile
acts on reset at edges e + 1 to f + 1, discards every term taken at edge
f + 1 or earlier, keeps the first term taken at edge f + 2, and drops every
result not yet presented. Its outputs take these values at each of those
edges:

.. list-table::
   :header-rows: 1

   * - output
     - value while the tile acts on reset
   * - ``wgt_out_valid``, ``wgt_out_last``, ``res_valid``
     - 0
   * - ``res_data``
     - ``0x00000000``
   * - ``wgt_out_data``
     - ``wgt_in_data`` of the edge before, as in functional use
   * - ``scan_out``
     - 0 in the RTL
``wgt_in_last`` marks the last of K terms. The tile needs at least 150 idle
cycles (``wgt_in_valid`` = 0) after the last term of one dot product before
the first term of the next. If the last term enters the tile at edge T, lane
c's result is on ``res_data`` with ``res_valid`` = 1 for exactly one cycle,
beginning at edge T + L0 + 20c, with L0 fixed by the RTL (see the table of
latencies below). Results never overlap. The sequencer keeps exactly 150 idle cycles
between passes when it is not held, so the next dot product's first term
enters at edge T + 151 without disturbing the results still being formed.

.. list-table::
   :header-rows: 1

   * - latency
     - cycles
   * - ``wgt_in_*`` to ``wgt_out_*``
     - 1
   * - last term in (edge T) to lane 0 result (L0)
     - 38
   * - between lanes
     - 20
