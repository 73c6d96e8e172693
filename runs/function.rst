Function: testbench, mutants and the reset check
================================================

The testbench (``tb/mirid_dpa_tb.sv``) was written from the interface
specification by an engineer who did not write the RTL, and checks every
result beat against ``model/mirid_model.py`` through the files in
``tests/cases``. Its eleven runs pass on the RTL at both levels (the tile is
tested where it stands, as ``dut.u_tile_e0``). Together they take about
3 s of CPU time in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - ten sets at K = 256, G = 2, every stream valid and ready (DR-3);
       prints ``FIGURE result_set_cycles 406.0``
   * - ``stalls``
     - input bubbles, one-cycle ready pulses and two 3000-cycle ready-low
       periods that fill all eight result slots (DR-4)
   * - ``config``
     - the DR-5 sequence, a configuration in mid-set, K = 1, 2, 7, 33, 255
       and 256, misplaced ``tlast`` on both inputs
   * - ``specials``
     - DR-7, NaN and infinities, overflow, subnormal results, ties,
       cancellation, a special first term in every lane of a back-to-back
       pass
   * - ``distinct``
     - all 32 results different at K = 1, 2 and 256 (DR-2)
   * - ``bins``
     - one pass per bin of every lane and tile
   * - ``reset``
     - reset in mid-pass, a one-cycle reset, reset with the result buffer
       full, identical passes back to back (DR-1)
   * - ``scan``
     - scan shift with random data, reset, then passes (DR-1)
   * - ``rate``
     - every full-rate interval is exactly K + 150 (151, 166, 250)
   * - ``interleave``
     - activations held back, weights at half rate, G = 8
   * - ``random``
     - mixed configurations, specials and stalls

The sign-off command's mutant check passed at both levels::

  mirid_dpa  all 29 of 30 caught, control 20 of 20 caught (2 more proved equivalent)
  dpa_tile   all 26 of 30 caught, control 17 of 20 caught

The top's line is from top-12 (``release.rst``), and a run of the function
checks alone (``signoff run signoff/mirid_dpa.toml --only
design,bench,coverage,mutants``) on the same RTL and bench gave the same. The tile's line is from its own earlier run and was not
repeated. In the top's current draw ``u_sequencer.idle_cycles[5]`` inverted,
which survived the draw before, is caught by ``stalls``.

Release 1.1 changed the result egress (DR-18). On its clean build (tile-N,
top-15) the mutant check gave the same counts at both levels: the top 29 of
30 with 20 of 20 in control logic, the tile 26 of 30 with 17 of 20. The
top's coverage is 477 of 481 lines and 209 of 211 branches, and the misses
are the assertion arming counters of the activation ingress and the result
egress. Since 1.1 ``make bench`` builds the bench with ``--assert``, so the
RTL's own immediate assertions (the egress's credit, count and pointer
checks among them) run in all eleven cases. A planted false assertion in
the egress made the bench fail. ``make egress-equiv`` proves the egress's
ports equal to release 1.0's (``tests/egress_equiv/README.rst``).

For release 1.2 the activation skid buffer lost its entries (DR-17). On that
RTL, ``signoff run signoff/mirid_dpa.toml --only
lock,design,bench,coverage,mutants`` passed the five checks in 5 minutes on
three cores. Its mutant lines::

  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
  note: all: set aside by rule, without proof, and redrawn: 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Coverage is 482 of 486
lines and 211 of 213 branches. The misses are the same arming counters as
before, and the count now includes both branches of the skid buffer's
``ENTRIES``, since the activation buffer is built without entries and the
weight buffer with them. The workload still takes 406 cycles a set, all
eleven runs of ``make bench`` and ``make bench-lanes3`` pass, and ``make
reset-x`` passes. The tile's RTL did not change, and its checks were not
repeated.

The tile's first draw caught only 23 of 30, because every case used bins 7
and 8. The ``bins`` run was added for that, and the second draw passed. The
mutants that survive the bench are listed here, with what each has now:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why the bench misses it
     - now
   * - top
     - ``u_act_skid.second_data[100]`` inverted
     - no input reaches it (see below)
     - its logic was removed for release 1.2 with DR-17's proof
       (``make act-skid-proof``), not caught by a test
   * - tile
     - reset value of ``wgt_out_last`` inverted
     - the tile above ignores ``last`` without ``valid``
     - caught by ``tile_reset_values`` (proof of the tile's reset values)
   * - tile
     - reconstruction gate not opened in reset
     - ``res_data`` keeps the last result through a reset between passes,
       and the top reads it only with ``res_valid``
     - caught by ``tile_reset_values``
   * - tile
     - upper bound of ``scan_select`` stuck
     - shows only when the idle inputs point at bin 15 while it still
       holds a value and the second add changes the rounded total, which no
       case does (the top's idle bus holds the pass's last term)
     - caught by ``idle_bus_tb`` (idle inputs at large exponents)
   * - tile
     - upper bound of ``lane_select`` stuck
     - re-reads and clears bins 0 and 1, which are already 0
     - proved to change no tile port with the 150-cycle idle gap, 7 to 10 s
       a lane
   * - tile
     - ``window_position == 0`` bit stuck
     - the stale window is shifted out before the result is taken
     - proved to change no tile port, 5 s
   * - tile
     - lane clock enable stuck on
     - power only
     - proved to change no tile port, 9 s
   * - tile
     - infinity branch of the flag copy
     - the flags are already set before ``flag_clear``
     - proved to change no tile port with the idle gap, 4 s

The reconstruction gate mutant was listed as power only until the proof of
the reset values showed ``res_data`` holding lane 3's result through a reset.
``doc/interface.rst`` now gives the tile's output values in reset and states
that idle inputs change no result, which the design already met and the two
tests check. ``make mutant-proofs`` runs the tests and proofs in about 70 s,
and each proof fails on a planted change that reaches a port
(``tests/mutant_proofs/README.rst``). ``signoff/dpa_tile.toml`` is unchanged,
so the sign-off command's own draw still reports these seven as survivors.

The activation skid buffer's two entries never load. The activation input
raises ``tready`` only for beats of a set whose K is known, and a set's K is
known once its first weight group is written. That group needs a free weight
buffer, and the weight buffers are freed in group order, so by then the set
two places before it has had its last pass and freed its activation buffer.
The filler therefore never waits for a buffer, every beat leaves the pin
register in the next cycle, and the 256 entry flops hold nothing that is ever
read. With the inversion planted by hand in a copy of ``dpa_skid_buffer.sv``,
all eleven runs still pass at both ``LANES`` values, while the same inversion
in the weight skid buffer fails every run. A throwaway random bench (not
kept) drove the top for nine seeds of one million cycles each, with K of 1 to
8, G of 1 to 4, random valid and ready rates and about 50 short resets a
seed. It counted about 6,100 passes a seed and not one entry load or stalled
activation beat. An unbounded proof of the same over the ingress, skid
buffers and sequencer was tried at release 1.0 and did not finish. For
release 1.2, ``make act-skid-proof`` proves it by k-induction over the whole
top with the tiles and SRAMs cut, once invariants of the two fillers and the
sequencer are added and proved with it (``tests/act_skid_proof/README.rst``).
The entries and their clock gates were then removed from ``u_act_skid``
(DR-17), which removes this mutant's logic with them.

Coverage on the top, from the same run: 470 of 474 lines and 214 of 216
branches. The lines missed are the ``else if`` arm of the reset counters that
arm the assertions in ``dpa_act_ingress`` and ``dpa_result_egress``. That arm
needs the internal reset high before it has been low for two edges. An RTL
simulation starts from zeros, and the reset registers then hold the internal
reset low for the first two edges whatever ``rst_n`` does, so no run can
reach it. It was checked with the ``reset`` run started with ``rst_n`` high
for 20 cycles, which still left the arm unreached, so that change was not
kept.

``make bench-lanes3`` builds the same bench at ``LANES`` = 3 with its own
cases (DR-6), and all eleven runs pass.

``make reset-x`` runs the top in Icarus from all-unknown registers with a
one-edge reset, and checks that no control output (both input ``tready``,
``m_axis_res_tvalid``, ``m_axis_res_tlast``, ``scan_out``) is unknown in any
of 598 cycles after reset, then sends one set and checks its results. It
passes. It was seen to fail on a copy of the RTL without the reset of
``m_axis_res_tlast`` (320 unknown cycles).

The checks were seen to bite: a sequencer gap one cycle short gave
``ERROR result set 1 at K = 16 ended 165 cycles after the one before, not
K + 150``, and a lost rounding carry gave ``ERROR result mismatch in
segment 0 set 5 beat 8``. The tile's window assertions fire below 97 idle
cycles between passes in the tile engineer's own unit bench.
