Speed grade trial
=================

Release 1.5.1's RTL was laid out at a ``clk_core`` period of 6.667 ns (150 MHz), with release 1.5.1's floorplan,
flow and constraints and nothing else changed, to find what a 150 MHz grade has to change. The trial is a
measurement. It changes no file of the release, and the release's build folder was not touched.

The build ran in ``build/speed150`` from the working tree of commit 2b2fc00, at 6 threads::

   make BUILD=build/speed150 CORE_PERIOD=6.667 METAL_ECO_LEVELS= THREADS=6 readout_group-finish
   make BUILD=build/speed150 CORE_PERIOD=6.667 METAL_ECO_LEVELS= THREADS=6 montilla_rdo-finish

``METAL_ECO_LEVELS=`` lays the top out from its own synthesis, as release 1.5's base was laid out, instead of
patching release 1.5. The paths were then listed and grouped by cause with ``make LEVEL-paths PATHS_STAGE=STAGE``
for the clock tree, routing and final stages, and with ``make flat-paths`` for the final layouts timed flat
(commit 84d9a56), and the sign-off command timed both final layouts with ``make trial-signoff`` (commit
5206ccc). Five tables are kept as generated: the flow's listings of the final layouts (readout_group,
montilla_rdo and flat), and the sign-off timing of each level.

All figures here are the flow's: extracted wires scaled by 1.12 at the slow corner and 0.88 at the fast one, the
constraints' 5% derates and 0.23 ns setup uncertainty, in every mode. The sign-off command was not run on the
trial, because its configuration names the release's files. The same listing of release 1.5.1's final layouts
(``make readout_group-paths`` in ``build``, ``make montilla_rdo-paths`` in ``build/base_1_5``) reads +0.720 ns in
the partition and +0.460 ns at the top, where sign-off reads +0.788 ns and +0.577 ns, so its figures run 0.07 to
0.12 ns below sign-off's.

Sign-off timing
---------------

``make trial-signoff`` then ran the sign-off command's slack, clocks and electrical checks on both trial layouts,
each level's configuration pointed at the trial's files, with ``CORE_PERIOD=6.667`` in the environment so that
the constraints time 6.667 ns (the other checks, and the limits' own period, were not run; the locked limits time
7.692 ns). The partition passes all three. At the top, clocks and electrical pass, and slack fails on the 256 read
data endpoints of the packet buffer's banks and nothing else::

   PASS  slack        78 of 78 items passed
   figures: period_ns=6.667 setup_slack_ns=0.50614 hold_slack_ns=0.065248        (readout_group)
   setup/func/slow_1p08V_125C  -0.40273 ns (at least 0),
     u_packet_buffer.g_bank[1].u_sram.u_macro/B_DOUT[26] to u_packet_buffer.g_bank[1].u_sram.read_data[26]$_DFF_P_/D;
     256 of 7841 endpoints miss, by 34.95 ns in all
   output_setup/func/slow_1p08V_125C  0.20081 ns (at least 0), u_link_encoder.link1_word[4]$_DFF_PN0_/Q to link1_word[4]

The same classes, from the sign-off command's per-endpoint slack tables (``scripts/path_classes.py --signoff``),
kept as generated in Speed trial, sign-off timing of readout_group and of montilla_rdo:

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off (ns)
     - Flow listing (ns)
     - Under 0.333 ns at sign-off
   * - SRAM read, packet buffer
     - -0.403
     - -0.418
     - 256 (all failing)
   * - Frame builder, merge of the four streams
     - +0.010
     - -0.107
     - 17
   * - Packet buffer BIST compare
     - +0.133
     - +0.061
     - 1
   * - Link word ports
     - +0.201
     - -0.058
     - 2
   * - Packet buffer level count
     - +0.302
     - +0.198
     - 1
   * - Group arbiter grant (partition)
     - +0.506
     - +0.427
     - 0
   * - Region window (partition)
     - +0.508
     - +0.435
     - 0
   * - Region ports (partition)
     - +0.539
     - +0.523
     - 0
   * - Registers, TAP and BIST sequencer
     - +0.736
     - +0.619
     - 0
   * - SRAM inputs, packet buffer
     - +0.805
     - +0.763
     - 0
   * - SRAM read, region FIFO
     - +0.839
     - +0.859
     - 0
   * - Group streams at the partitions' pins
     - +2.494
     - over +2
     - 0

Hold at sign-off is +0.065 ns in the partition (a FIFO's write data into its bank at the fast corner) and +0.086 ns
at the top.

Stages
------

Worst setup slack at the slow corner in the flow's own mode, in ns, against release 1.5.1's layouts (the partition
in ``build``, the top's base in ``build/base_1_5``):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``readout_group``, 7.692 ns
     - ``readout_group``, 6.667 ns
     - ``montilla_rdo``, 7.692 ns
     - ``montilla_rdo``, 6.667 ns
   * - Placement
     - +1.518
     - +0.555
     - +0.217
     - -0.809
   * - Clock tree
     - +0.411
     - +0.025
     - +0.079
     - -0.928
   * - Global route
     - +0.447
     - +0.118
     - -0.258
     - -1.195
   * - Detailed route
     - +0.604
     - +0.177
     - +0.045
     - -1.089
   * - ECO
     - +0.806
     - +0.592
     - +0.459
     - -0.418
   * - Final
     - +0.806
     - +0.592
     - +0.679
     - -0.388
   * - TNS, final
     - 0
     - 0
     - 0
     - -33.3
   * - Hold, final, fast corner
     - +0.244
     - +0.089
     - +0.099
     - +0.087

The stage figures are the flow's own reports. The partition's routing, ECO and final reports time the nominal
extraction, while the class listings below scale it by 1.12 at the slow corner, so the partition's final +0.592 ns
here is +0.427 ns there. The top's ECO and final reports already scale. Both levels route with no DRC violation and
no antenna violation. The last global route left 787 tracks of
overflow in the partition (307 in release 1.5.1) and 870 at the top (684), all of which detailed routing resolved.

Path classes
------------

Final layouts, slow corner, every mode. The margin is 5% of the period, 0.333 ns. Counts are endpoints in the mode
that has the most (``func``, ``mbist`` and ``capture`` agree; ``shift`` runs at 40 ns and has no endpoint within
2 ns). Logic depth and wire share are the worst path's, the wire share being the delay from an output pin to the
next input pin over the data path.

.. list-table::
   :header-rows: 1

   * - Class
     - RTL unit
     - Worst (ns)
     - Failing
     - Under 0.333 ns
     - Depth
     - Wire share
   * - SRAM read, packet buffer
     - ``packet_buffer``, ``sram_2p_512x32``
     - -0.418
     - 256
     - 256
     - 0
     - 0%
   * - Link word ports (flat)
     - ``link_encoder``
     - -0.117
     - 2
     - 37
     - 4
     - 0%
   * - Frame builder, merge of the four streams
     - ``frame_builder``
     - -0.107
     - 3
     - 45
     - 26
     - 1%
   * - Packet buffer BIST, read data to the compare
     - ``memory_bist``
     - +0.061
     - 0
     - 1
     - 17
     - 6%
   * - Packet buffer logic (level count)
     - ``packet_buffer``
     - +0.198
     - 0
     - 1
     - 27
     - 1%
   * - Group arbiter, grant to the FIFOs' output queues
     - ``group_arbiter``, ``region_fifo``
     - +0.427
     - 0
     - 0
     - 26
     - 1%
   * - Region window, compare and update
     - ``region_window``
     - +0.435
     - 0
     - 0
     - 14
     - 1%
   * - Region FIFO logic (level count)
     - ``region_fifo``
     - +0.480
     - 0
     - 0
     - 24
     - 1%
   * - Region ports, partition (half the period)
     - ``region_unit``
     - +0.523
     - 0
     - 0
     - 10
     - 1%
   * - Registers, TAP and BIST sequencer
     - ``top_control``
     - +0.619
     - 0
     - 0
     - 25
     - 1%
   * - Timing decoder and orbit table
     - ``timing_decoder``, ``orbit_table``
     - +0.710
     - 0
     - 0
     - 22
     - 0%
   * - SRAM inputs, packet buffer
     - ``packet_buffer``
     - +0.763
     - 0
     - 0
     - 17
     - 5%
   * - Region ports, top (2.7 ns, flat)
     - ``readout_group``
     - +0.790
     - 0
     - 0
     - 
     - 
   * - SRAM read, region FIFO
     - ``region_fifo``, ``sram_2p_256x32``
     - +0.859
     - 0
     - 0
     - 0
     - 0%
   * - Core reset to the partitions' pins
     - ``reset_synchronizer``
     - +0.896
     - 0
     - 0
     - 10
     - 8%
   * - SRAM inputs, region FIFO
     - ``region_fifo``
     - +0.967
     - 0
     - 0
     - 19
     - 2%
   * - Top stream pipeline (credit return)
     - ``stream_pipe``
     - +1.168
     - 0
     - 0
     - 21
     - 1%
   * - Timing command port (3.8 ns)
     - ``timing_decoder``
     - +1.283
     - 0
     - 0
     - 1
     - 0%
   * - Link busy ports (3.5 ns)
     - ``link_encoder``
     - +1.539
     - 0
     - 0
     - 2
     - 0%

The classes that release 1.5.1's layouts have under 1.6 ns, in the same listing at 7.692 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 7.692 ns
     - 6.667 ns
   * - Frame builder, merge of the four streams
     - +0.460
     - -0.107
   * - Packet buffer level count
     - +0.572
     - +0.198
   * - Packet buffer BIST compare
     - +0.601
     - +0.061
   * - SRAM read, packet buffer
     - +0.733
     - -0.418
   * - Link word ports (top alone)
     - +1.115
     - -0.058
   * - Region ready (partition)
     - +0.720
     - +0.843
   * - Region ports (partition)
     - +0.756
     - +0.523
   * - Group arbiter grant (partition)
     - +0.951
     - +0.427
   * - Region window (partition)
     - +1.302
     - +0.435
   * - Region ports (top)
     - +1.560
     - +0.730

Paths that lost more than the 1.025 ns of the period did so by the clock tree (the packet buffer's read, whose
lead shrinks with the derates) and by hold repair (the link words). Synthesis and repair at the shorter period
won part of the period back in the partition.

The group streams across the partitions' bottom edge (partition output register to the top's first pipeline
register) and the register port (half of ``clk_reg``'s 25 ns) have more than 2 ns in every mode, flat as well.
Flat figures name paths that cross a partition's pins, where the timer gives no cells.

SRAM read, packet buffer
~~~~~~~~~~~~~~~~~~~~~~~~

Every read data bit of the four banks fails, on both ports. The bank launches its data 6.93 ns after its clock pin
(the library's 6.60 ns at the pin's 78 ps slew, with the 5% derate), and the read data register needs 0.32 ns of
setup (``sg13g2_sdfrbpq_1``), so the read takes 7.25 ns with no logic at all. The flow gives each bank a clock lead
of 0.4 ns over its registers, measured as setup takes the arrivals. The top's tree is about 3.2 ns deep at the
banks, so the late and early derates alone take 0.3 ns of any lead that is built from a common root. From the
clock tree stage::

   2.904 ^ u_packet_buffer.g_bank[1].u_sram.u_macro/B_CLK
   9.832 ^ u_packet_buffer.g_bank[1].u_sram.u_macro/B_DOUT[28]
   9.437 ^ u_packet_buffer.g_bank[1].u_sram.read_data[28]$_DFF_P_/CLK   (6.667 + 2.770)
  -0.230   clock uncertainty
  -0.320   library setup time
  -0.928   slack (VIOLATED)

At the final stage the lead was rebuilt to 0.37 to 0.43 ns and the read fails by 0.418 ns. A setup margin of
0.333 ns needs a lead of about 1.15 ns. The region FIFOs' read (5.25 ns at the slow corner) keeps +0.859 ns with
the partition's lead of 0.3 ns.

Bank clock taps
~~~~~~~~~~~~~~~

To size the early bank clock, ``scripts/bank_clock_taps.tcl`` walked each bank's clock net up the trial's final
tree (``make BUILD=build/speed150 CORE_PERIOD=6.667 METAL_ECO_LEVELS= montilla_rdo-script
SCRIPT=scripts/bank_clock_taps.tcl TAPS_STAGE=final``, commit 79913ee). At each level it gives the net's
latest arrival at the slow corner for the edge that clocks the bank, the driver's distance from the bank's clock
pins, and the lead over the read data registers' earliest capture arrival if the pins were driven straight from
that net. All four clock pins of a bank sit on two leaf nets, ``A_CLK`` with ``A_BIST_CLK`` and ``B_CLK`` with
``B_BIST_CLK``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Registers' capture (ns)
     - Level 4: arrival, distance, lead
     - Level 5
     - Level 6
   * - 0
     - 3.633
     - 2.245 ns, 628 um, 1.388 ns
     - 2.000 ns, 621 um, 1.633 ns
     - 1.906 ns, 617 um, 1.728 ns
   * - 1
     - 3.608
     - 2.387 ns, 268 um, 1.221 ns
     - 2.031 ns, 626 um, 1.577 ns
     - 1.751 ns, 630 um, 1.857 ns
   * - 2
     - 3.544
     - 2.241 ns, 610 um, 1.303 ns
     - 1.995 ns, 579 um, 1.549 ns
     - 1.862 ns, 582 um, 1.682 ns
   * - 3
     - 3.596
     - 2.353 ns, 479 um, 1.242 ns
     - 1.960 ns, 639 um, 1.636 ns
     - 1.693 ns, 652 um, 1.903 ns

The branch reaches a bank's neighbourhood only in its last four levels. Above them the nets are 580 to 650 um from
the bank, so a tap there needs a route of its own of two buffers, which takes back about 0.3 to 0.4 ns. A tap six
levels up leaves a lead of about 1.3 to 1.5 ns at every bank, and five levels up about 1.2 to 1.3 ns.

Frame builder
~~~~~~~~~~~~~

Forty-five endpoints are under the margin, all from ``frame_number`` or a group buffer's head to a group buffer's
head register. The worst, 26 cells deep and 1% wire, compares the head word's tag with the open frame (the stale
and current tests), looks up the region's end flag, grants round robin and pops the buffer::

   3.663  u_frame_builder.frame_number[6]$_DFFE_PN0P_/Q
   ...
   u_frame_builder.g_group[3].u_buffer.head_word[3]$_DFF_P_/D   -0.107

Link word ports
~~~~~~~~~~~~~~~

The link words' outputs hold 0.5 ns past the top's mean clock arrival (the constraints' own register lead), and
the link registers are clocked 0.17 ns before that mean at the fast corner. Hold repair met the hold with three
``sg13g2_dlygate4sd3_1`` after an output buffer of the same cell: 0.94 ns at the fast corner and 2.53 ns at the
slow one, which the 3.1 ns output delay no longer leaves room for::

   2.238 ^ u_link_encoder.link1_word[4]$_DFF_PN0_/CLK
   2.574 v u_link_encoder.link1_word[4]$_DFF_PN0_/Q
   3.195 v output10688/X (sg13g2_dlygate4sd3_1)
   5.106 v hold16257/X (sg13g2_dlygate4sd3_1)
   -0.058 slack (VIOLATED), -0.117 flat

The packet buffer's BIST compare (read data registers at the banks to ``u_buffer_bist``, across the strip) and the
packet buffer's level count keep +0.061 ns and +0.198 ns, under the margin.

Partition
~~~~~~~~~

The partition meets 0.333 ns at its final layout, but only after the ECO stage's repair: at the clock tree stage
its worst was +0.025 ns (region ports), and after detailed routing -0.064 ns (the FIFO level count behind the
arbiter's grant). The region window's compare and update, the specification's critical path, reads +0.435 ns at
14 cells::

   2.380  u_region3.hit_addr[6]$_DFFE_PP_/Q
   2.680  _21339_/X (sg13g2_buf_1)
   3.093  _19072_/X (sg13g2_or4_1)
   ...
   7.497  u_region3.u_window.update_near[17]$_DFFE_PN0P_/D   +0.435

Hold, cells and area
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``readout_group``, 7.692 ns
     - ``readout_group``, 6.667 ns
     - ``montilla_rdo``, 7.692 ns
     - ``montilla_rdo``, 6.667 ns
   * - Worst hold, fast corner, every mode (ns)
     - +0.244
     - +0.067
     - +0.099
     - +0.087
   * - Standard cells after synthesis
     - 21,600
     - 21,584
     - 9,972
     - 9,949
   * - Synthesized area with the SRAMs (um2)
     - 729,387
     - 729,443
     - 835,053
     - 834,759
   * - Routed standard cells
     - 26,459
     - 26,688
     - 19,190
     - 19,170
   * - Routed standard-cell area (um2)
     - 435,779
     - 438,040
     - 374,581
     - 371,901
   * - Utilization, with spares (without)
     - 62.3% (61.9%)
     - 62.4% (62.1%)
     - 58.4% (58.1%)
     - 58.3% (57.9%)

The partition's worst hold at 6.667 ns is a FIFO's write data into its bank (+0.067 ns). Synthesis at the shorter
period keeps the cell count within 0.3% at both levels. The utilization figures are ``make utilization`` on the
final DEFs, in the fixed outline.

What the trial decides
----------------------

The packet buffer's read cannot meet 6.667 ns by placement or repair: it needs an earlier bank clock, and with it
registered bank enables, because the banks' inputs then lose the same time. The frame builder's merge, the BIST
compare, the link words and the level count meet at sign-off but under the 0.333 ns margin, and each needs a
change. The partition meets the margin at sign-off with 0.17 ns to spare and no RTL change, but the flow reaches
that only at the ECO stage's repair. The plan is the specification's section Speed grade 150 MHz.

Checks of the trial's scripts
-----------------------------

The constraints stop on a period they can't take: ``CORE_PERIOD=abc`` and ``CORE_PERIOD=3.0`` end the session
with "CORE_PERIOD abc is not a period from 5 to 10 ns" (and 3.0 likewise), and 6.667 reads back as the clock's
period. ``scripts/path_classes.py`` stops on a path file cut short ("is not a complete path file") and on a
sign-off folder without a mode's slow and fast tables. A flat listing passes over points that the timer gives no
pin for (44,740 in each functional mode); paths that cross a partition's pins therefore show no cells in the flat
table, and their depth is read from the levels' own tables.

Not run: the sign-off command, the own checks and the testbench on the trial's netlists. The trial's layouts are
not kept in the repository.
