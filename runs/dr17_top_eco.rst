DR-17 ECO on the spare-cell top
===============================

Release 1.2 builds the top's base layers with the two-entry activation skid
of release 1.1 (``ACT_SKID_ENTRIES 2``), and the DR-17 ECO takes the entries
out of use in metal (``flow/mirid_dpa/eco_dr17.tcl``). We ran it on the
development build of the spare-cell branch (base ``6_final.odb``, sha256
66c13a18a127b0f6, 21 spare clusters), not on a release build. The stage ran
in the flow variant ``eco`` on 4 threads, and ``files.synth`` is the top
synthesised at the RTL's default of no entries (``make mirid_dpa-eco-synth``).

The change script finds the skid's two ``count`` flops and the two entry
clock gates by query, and the 256 entry registers as the flops behind those
gates. It follows every register output through the repeaters that the
resizer put on it and ties each load to the value it reads at rest, leaving
each scan-in pin and the repeaters on its way. On this build ``count``
drives 284 loads, because synthesis gave each bit of the head mux its own
select term, where release 1.1 had 25.

.. code-block:: text

   [INFO FLW-0992] u_act_skid/count\[0\]$_SDFFE_PN0P_: 143 loads tied off.
   [INFO FLW-0992] u_act_skid/count\[1\]$_SDFFE_PP0P_: 141 loads tied off.
   [INFO FLW-0994] u_act_skid/entries.u_first_gate/u_icg gates 128 entry registers; its enable is tied low.
   [INFO FLW-0994] u_act_skid/entries.u_second_gate/u_icg gates 128 entry registers; its enable is tied low.
   [INFO FLW-0997] 256 loads of 256 entry registers tied off.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0976] 544 pins reconnected, 280 cells touched, 0 of them spares, 303 nets rerouted.

The first run tied every load to the nearest cluster, which put up to 219
pins on one tie-high net, and ``electrical`` failed on 67 pins at TT and 153
at FF (worst 0.366 ns against 0.32 ns). A tie net now takes at most 48 pins,
and the 544 went to 11 clusters. The stage took 470 s.

Two sign-off settings came out of the netlist test on release 1.1 and of this
run. equiv left 84 entries undecided while they fed a live register's
scan-in, although ``scan_en`` was held low, so the top's configuration holds
every scan-in pin low as well. frozen's ``clock_tree`` saw the two tied
enables as changes to the tree, and those two gates are excepted.

.. list-table:: Sign-off command on the base and the ECO (1120 / 1060)
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - pins reconnected, cells touched, nets rerouted
     - 
     - 544, 280, 303
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - setup at SS (func)
     - +32.50 / +82.50 ps
     - +32.89 / +82.89 ps
   * - hold at SS (func)
     - +28.02 ps
     - +27.53 ps
   * - hold at FF (func)
     - +6.23 / +6.23 ps
     - +6.28 / +6.28 ps
   * - hold, worst of both modes (shift, TT)
     - -31.16 / -31.16 ps
     - -31.73 / -31.73 ps
   * - timed endpoints
     - 11,104
     - 9,698
   * - frozen, equiv, rtl, structure, routing (1120)
     - 
     - PASS (equiv 1,439 of 1,439 registers)
   * - electrical, clocks, sdc, exceptions, corners, parasitics
     - PASS / PASS
     - PASS / PASS
   * - constrained
     - PASS / PASS
     - FAIL / FAIL
   * - slack
     - FAIL / FAIL
     - FAIL / FAIL

``constrained`` fails on the ECO: 59 scan-in pins are fed by entries whose
clock gate is off for good, so no mode times them. The base passes it. The
shift-mode hold miss (``scan_en`` to an SE pin in ``u_result_egress``) is the
base's own, by the same amount. As a trial, a variant that also ties the entries' D low and both enables high
(the entries then clock every cycle and hold 0) routed clean with 802 pins
and 571 nets. It passed equiv without the scan-in hold and passed
``constrained``, but ``electrical`` failed on 116 entry D pins (1.03 ns of
slew on the far tie-low nets), and it clocks 256 idle flops. It is not
committed.

Not run: drc, lvs, placement, grid, power, ir, crossings, gatesim and the
function checks, ``make scan-shift``, ``make flat-timing`` and
``make check-clock`` on the ECO, and every check at 1060 but the timing
group.

What the release builds instead
-------------------------------

The change script that release 1.2 runs differs from this one in three
ways, each taken from what this run and the development runs after it
showed (``release_1_2.rst``):

- The second entry clock gate takes the first gate's enable, and the first
  gate keeps its own, instead of both being tied low. With the count at 0 that
  enable is a beat left in the pin register, which the skid proof shows never
  happens, so the entries never load, but the clock reaches them in timing
  and the 59 scan-in pins behind them stay constrained. The base's clock tree
  changes in no item that ``frozen`` counts, so no exception is needed.
- The constants come from spare inverters and buffers whose inputs sit on
  their cluster's tie-low net, at most 40 loads a net, in place of tie nets.
  A tie cell is too weak for such loads, as the 219-load net above showed.
- A load of the ``count`` register or an entry is tied at the first repeater
  that feeds no scan-in, rather than at every end load. A development run
  that tied the first level without that rule broke the strip's two chains
  (``make scan-shift``: ``top chain 8: STUCK scan_out stayed at 0``), since the
  chains' hold buffers were tied with the rest.

The base's shift-mode hold miss came from the strip's clock, which arrived
up to 28 ps later than in release 1.1's build. The tree stage already put the
strip's sinks 9 ps after their target, before the top's clusters are placed,
so the clusters are not its cause, and we have not found one. The top's clock
stage now repairs hold on ``scan_en``'s paths, as the tile's does.
