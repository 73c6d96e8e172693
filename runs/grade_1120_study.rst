Study of the 1.12 GHz grade (893 ps) on the release 1.0 layout
==============================================================

Before anything changed for the faster grade, we timed the release 1.0
databases of both levels at 893 ps with ``make grade-study GRADE=1120``
(``scripts/grade_study.tcl``). Each session reads one database of the
flow, the functional SDC at the grade (5% OCV derates, 28 ps setup
uncertainty, scan flops and clock gates in place) and the slow corner. The
clock-tree stage (``4_cts.odb``) is timed on placement estimates and the
routed layout (the tile's hold ECO variant, the top's base) on the flow's
extraction, both with propagated clocks. Endpoints within 150 ps are sorted
into classes by their start and end points. At 943 ps the same layouts
gave +78.5 ps (tile) and +44.6 ps (top) at sign-off, 50 ps above the
routed figures below, as expected.

.. list-table:: Worst setup slack by class at 893 ps, release 1.0 layout (ps)
   :header-rows: 1

   * - class
     - tile, clock tree
     - tile, routed
     - top, clock tree
     - top, routed
   * - ``m_axis_res_tready`` into the egress (port in)
     -
     -
     - -31.3
     - -5.4
   * - other port inputs
     - +105.5
     - +108.0
     -
     -
   * - port outputs
     - +76.6
     - +94.3
     - +21.5
     - +39.3
   * - clock-gate enables
     - +32.8
     - +28.5
     - +68.7
     - +110.7
   * - reconstruction
     - +69.6
     - +33.5
     -
     -
   * - bin read-modify-write
     - +15.8
     - +42.0
     -
     -
   * - lane S0 to S2
     - +102.3
     - +117.9
     -
     -
   * - SRAM access
     -
     -
     - +78.3
     - +106.8
   * - other top logic
     -
     -
     - +135.5
     - +142.9

Only one class falls short. The top's ``m_axis_res_tready`` enters the
egress without a register and drives the clock gate of the skid buffer's
first entry. That gate is clocked 113 ps before the flops that set the port
budget's reference, and its setup takes 50 ps, so the pin has
``893 - 425`` less both of those for its logic:

.. code-block:: text

                         425.0  802.4 ^ input external delay
      1    6.4   35.9   18.2  820.6 ^ m_axis_res_tready (in)
      5    5.0   43.6   51.2  871.8 ^ input4/Y (BUFx2_ASAP7_75t_R)
      4    4.2   60.5   39.7  911.5 v u_result_egress/_0624_/Y (OAI21x1_ASAP7_75t_R)
     14   13.2  111.1   70.2  981.7 ^ u_result_egress/_0625_/Y (NOR2x2_ASAP7_75t_R)
     19   15.8   72.8   61.2 1042.9 ^ u_result_egress/place2130/Y (BUFx3_ASAP7_75t_L)
      1    2.1   20.5   41.1 1084.0 ^ u_result_egress/_1093_/Y (OR2x2_ASAP7_75t_L)
                                1084.6 ^ u_result_egress/_1123_/ENA (ICGx4_ASAP7_75t_L)
                   11.5    0.1 1157.7 ^ u_result_egress/_1123_/CLK (ICGx4_ASAP7_75t_L)
                         -28.0 1129.7   clock uncertainty
                         -50.6 1079.2   library setup time
                                 -5.4   slack (VIOLATED)

Its D-pin paths into the skid buffer's entries come next (+64.3 ps at
943 ps in the 1.0 sign-off, so about +14 ps here). The
tile meets 893 ps as routed, with +28.5 ps on a reconstruction clock-gate
enable (``scan_select`` through the final-flag logic) and +42.0 ps in the
bin read-modify-write. That is under the hold ECO's 60 ps setup floor, so
the tile is laid out again at the grade. On the clock-tree stage the bin
read-modify-write is the tile's worst class (+15.8 ps), which the flow's
setup repair, aiming 50 ps above zero, has to lift at 893 ps.

Fixes
-----

Top. The egress is rebuilt as a three-entry register slice
(``rtl/top/dpa_result_egress.sv``, design review DR-18). Its entries load
on the write side only, so their clock gates never see ``tready``, and the
read pointer picks the word at the pins. ``tready`` now ends in a few flops
without clock gates (read pointer, held count, ``tvalid``, credit count,
``set_sent``). The ports behave as before, cycle by cycle, and the bench
passes unchanged with 406 cycles a set. Synthesized, placed and timed to the
clock-tree stage at 893 ps (trial top-13, with the 1.0 tile views), the pin's
worst path is now +41.5 ps into the credit count, 72.8 ps better:

.. code-block:: text

   Startpoint: m_axis_res_tready (input port clocked by clk_core)
   Endpoint: u_result_egress/in_flight[0]$_SDFF_PN0_
                 425.0  819.6 v input external delay
                        ...
                        1136.6 ^ u_result_egress/in_flight[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                 41.5   slack (MET)

.. list-table:: Top at the clock-tree stage, 893 ps (ps)
   :header-rows: 1

   * - class
     - release 1.0
     - top-13
   * - ``m_axis_res_tready`` (port in)
     - -31.3
     - +41.5
   * - port outputs
     - +21.5
     - +44.8
   * - clock-gate enables
     - +68.7
     - +124.9
   * - SRAM access
     - +78.3
     - +132.1

Tile. Nothing in the RTL or the slices changes. Synthesis maps for 893 ps
and the flow's setup repair works to the same 50 ps margin at the grade. The
first build at the grade (tile-M) leaves every class at least 52.8 ps above
zero at the clock-tree stage, the bin read-modify-write at +90.0 ps:

.. list-table:: Tile at the clock-tree stage, 893 ps (ps)
   :header-rows: 1

   * - class
     - release 1.0
     - tile-M
   * - clock-gate enables
     - +32.8
     - +52.8
   * - reconstruction
     - +69.6
     - +75.0
   * - port outputs
     - +76.6
     - +78.1
   * - bin read-modify-write
     - +15.8
     - +90.0
   * - port inputs
     - +105.5
     - +106.8
   * - lane S0 to S2
     - +102.3
     - +131.4

Result
------

The same study on the clean build of release 1.1 (tile-N and top-15, with
the final egress) gives every class a positive slack at 893 ps, routed and
extracted. ``m_axis_res_tready`` is no longer the top's worst input: that is
``rst_n`` into its reset register beside the pin.

.. list-table:: Worst setup slack by class at 893 ps, release 1.1 (ps)
   :header-rows: 1

   * - class
     - tile-N, clock tree
     - tile-N, routed
     - top-15, clock tree
     - top-15, routed
   * - port inputs
     - +106.8
     - +110.4
     - +33.0
     - +37.2
   * - port outputs
     - +78.1
     - +98.3
     - +43.5
     - +47.6
   * - clock-gate enables
     - +52.8
     - +71.4
     - +82.6
     - +95.2
   * - reconstruction
     - +75.0
     - +61.5
     -
     -
   * - bin read-modify-write
     - +90.0
     - +67.5
     -
     -
   * - lane S0 to S2
     - +131.4
     - +130.1
     -
     -
   * - SRAM access
     -
     -
     - +115.0
     - +107.1

The top's worst output is now a result data pin, from the read pointer
through the 3:1 multiplexer (+47.6 ps). The tile's worst path moved from the
clock-gate enable to the reconstruction's bin select into a lane's operand
register (+61.5 ps), with the bin read-modify-write close behind. The
sign-off command's own figures for these layouts are in
``release_1_1.rst``.
