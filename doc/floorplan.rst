Montilla-RDO floorplan
======================

Montilla-RDO is laid out in two levels. The readout group partition is hardened once and placed four times,
never mirrored, in a row along the top edge of the block. The top level adds a strip underneath that holds the
packet buffer, the frame builder, the link encoders, the registers and the TAP. Data flows from the region
ports on the top edge down through each partition to its group stream pins in the middle of its bottom edge,
then along the strip to the frame builder in the centre and out of the link ports on the bottom edge.

The scripts find every macro, partition and port by query, and they size the outlines from the synthesized
area. The figures below are those of the current netlists. When the RTL changes, ``make place`` sizes the
outlines again, and the floorplan stage prints the new figures in ``build/LEVEL/logs/floorplan.log``.

Utilization is counted as the sign-off command counts it: standard cells with signal pins, taps and macros
over the core, where the core is the bounding box of the rows. ``make utilization`` prints that figure and,
for the top, its own figure with the partitions taken out of both the cells and the core.

Readout group
-------------

From the top edge down, the partition has these bands, measured from die edge to die edge:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Band
     - Height (um)
     - Content
   * - Region band
     - 426.25
     - The 76 region pins and the four region units, each under its own pins
   * - Upper SRAM pair
     - 136.97
     - FIFOs of regions 0 and 3, R0, pins facing down
   * - Middle channel
     - 120.07
     - DOUT registers at both pairs' pins, FIFO control, group arbiter, BIST engine
   * - Lower SRAM pair
     - 136.97
     - FIFOs of regions 1 and 2, MX, pins facing up
   * - Bottom band
     - 41.58
     - Group output registers, port registers and the bottom pins

The width follows from the SRAM pairs. Two 702.83 um macros with a 40 um gap between them and a 40 um margin
at each side need 1,525.66 um, which rounds up to a core of 3,179 sites (1,525.92 um). The gap lets the
region-unit outputs reach the channel between the two upper SRAMs, and the margins carry them round the outer
edges. With 2.88 um at each side for the pins, the die is 1,531.68 um wide.

The height follows from the measured area and from the block's die area. Synthesis at the RTL freeze gives 23,042
cells of 353,041 um2 (the floorplan stage's count in ``build/readout_group/logs/floorplan.log``) beside the four
SRAMs of 385,067 um2. Scan flops, placement repair, the clock tree and hold buffers made the routed cells 1.23
times the synthesized area at the RTL freeze (432,958 um2). At the specification's 62% the core would be::

   (353,041 um2 x 1.23 + 385,067 um2) / 0.62 / 1,525.92 um = 866.0 um, or 229 rows

The block's die area of at most 7,070,000 um2 over its width of 6,186.72 um leaves 1,142.77 um of height, of which
the partition's two pin rows, the top's band above the partitions and its margin take 17.12 um; the rest holds
297 rows for a partition and the top's strip together. The strip needs 71 rows for the wires to the packet
buffer's pins (section Strip), so the partition gets 226 rows, and the core is sized for 62.8% to the nearest row::

   (353,041 um2 x 1.23 + 385,067 um2) / 0.628 / 1,525.92 um = 855.0 um, or 226 rows (854.28 um)

With a row above and below for the pins the die is 861.84 um tall and 1,320,063 um2, under the specification's
1,340,000 um2. The routed partition reaches 63.0% (``make utilization`` on the final DEF of commit 570d38c),
a point above the specification's 62%; signoff/pending lists it.

Each SRAM's keep-out is 10 um on its pin side and 5 um on the others, as placement blockages, and the rows are
cut 5 um round every SRAM. At placement the global router finds no overflowing gcell edge. The tightest place,
between the upper SRAMs, asks 112% of what detailed routing can fill, and 0.3% of the die is above 100%, so the
keep-outs were left as they are. A region FIFO reads out in 5.25 ns at the slow corner, so each
DOUT register is moved to its pin after global placement and legalized there.

Pins
~~~~

The region pins lie on the top edge in Metal4, region 0 at the left, each region centred over its own quarter
of the width, in the order addr 0 to 15, valid, frame_end and ready, 19.68 um apart (a 19th of the quarter,
rounded down to the site grid). The bottom edge holds the other pins in Metal4 at a 2.4 um pitch:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Place on the bottom edge
     - Pins, left to right
   * - Left of the stream
     - ``open_frame``, ``throttle``, ``region_enable``, ``rst_n``, ``clk_core``
   * - Middle
     - ``grp_valid``, ``grp_word[0]`` to ``grp_word[33]``, ``grp_credit``
   * - Right of the stream
     - ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The 2.4 um pitch keeps each group stream within 42 um of the partition's centre line, which leaves room at
the top for a packet buffer pair between two neighbouring streams.

Supply grid
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Shape
     - Use
   * - Metal1
     - 0.44 um rails
     - Cell rows, joined to TopMetal1 by stacked vias at every crossing
   * - Metal5
     - 2 um, 15.12 um pitch
     - Stripes across each SRAM's Metal4 pins (VDD!, VDDARRAY!, VSS!), tied to TopMetal1
   * - TopMetal1
     - 3 um, 68.4 um pitch
     - Straps over the whole partition, upright, and the partition's VDD and VSS pins

Metal5 carries supply only across the SRAMs. Metal5 straps over the rows left the rails within about 8 um on
either side of each strap without a via stack to TopMetal1, because the stack needs Metal5 where the other
net's strap runs, so over the rows Metal5 is left to signals. The rails are fed from both ends at most 34.2 um
away, and the TopMetal1 pins, which the top joins from TopMetal2, carry the current up and down the
partition.

Top level
---------

The four partitions lie in a row, 20 um apart, so the die is 4 x 1,531.68 + 3 x 20 = 6,186.72 um wide. Above
them the top keeps a band of its own for the region ports' buffers, and each region port stands on the top edge
straight above the partition pin that it drives or reads, with the same shape. Below them lies the strip, which
holds the packet buffer, the frame builder, the link encoders, the registers and the TAP.

Strip
~~~~~

The strip follows the data. Each group stream leaves its partition in the middle of the partition's bottom
edge, within 42 um of its centre line, at about x = 766, 2,318, 3,869 and 5,421 um, with the partition's other
bottom pins beside it (687.74 to 846.14 um from the partition's left edge). The frame builder merges the four
streams and writes the packet buffer, and the link encoders read it out through the link ports in the middle of
the bottom edge. The packet buffer's four 512x32 macros (685.49 x 219.77 um) have every signal pin on one long
edge, on Metal2, 208 signal nets a macro besides the tied pins, and they block Metal1 to Metal4. Every wire to a
macro pin therefore runs along a band of rows on the macro's pin side, and the height of that band sets the strip.

Arrangement
^^^^^^^^^^^

The banks stand at the strip's ends, two on each side of the outer partitions' streams, which come down between
them:

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Bank
     - x (um)
     - Orientation
     - Place
   * - ``g_bank[0]``
     - 23.04 to 708.53
     - MX, pins up
     - Left end, on the bottom row, left of ``u_group0``'s stream (15 um clear)
   * - ``g_bank[1]``
     - 861.60 to 1,547.09
     - R0, pins down
     - At the strip's top, right of every bottom pin of ``u_group0`` (15 um clear)
   * - ``g_bank[2]``
     - 4,642.08 to 5,327.57
     - R0, pins down
     - At the strip's top, left of every bottom pin of ``u_group3``
   * - ``g_bank[3]``
     - 5,478.24 to 6,163.73
     - MX, pins up
     - Right end, on the bottom row, right of ``u_group3``'s stream

The middle of the strip, 3,085 um between the inner banks, holds the logic at the strip's full height, and the
streams of ``u_group1`` and ``u_group2`` enter it directly. The reasons, each from a run (Runs, Area recovery):

- With the banks in pairs between the streams, as in release 1.0.1, the middle was 1,666 um wide. On a strip of
  60% it had room for less than the top's logic, so the placer spread logic into the bands over the pairs and
  into the strip's empty ends, and global routing at placement overflowed by 65,636 tracks. With the banks at
  the ends the same strip overflowed by 609.
- Each bank's band lies on the side of its pins away from its neighbour's: the outer bank's along the
  partitions, the inner bank's along the die's bottom edge. A wire to the outer bank or from the outer partition
  can then cross over the inner bank on Metal5, level with the outer bank's band, and come down in the gap under
  the partition's pins, instead of running along the inner bank's pins; the routed top shows Metal5 over the
  inner banks. With every bank's pins up (the inner banks on the bottom row too) global routing at placement
  overflowed by 800 tracks, against 609 with the inner banks turned.
- The outer bank needs only the stream clear above it, since its band lies between it and the partition. The
  inner bank stands 5 um under the partition, so it clears every bottom pin of the partition.
- The margins between the outer banks and the die's edges (about 20 um) hold no rows: they are channels for the
  wires that come round the banks' outer ends to their pins.

Height
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part of the strip, outer banks, from the bottom
     - Height (um)
   * - Row for the pins
     - 3.78
   * - Packet buffer, pins facing up
     - 219.77
   * - Keep-out on the pin side, to the next row boundary
     - 10.81
   * - Band of 7 rows over the pins
     - 26.46
   * - Keep-out under the partitions, to the row boundary
     - 7.56
   * - Total, 71 rows
     - 268.38

The inner banks stand 5 um under the partitions, from 43.61 to 263.38 um, over a keep-out of 10 um and a band of
rows from the strip's bottom edge.

The band's height was set by detailed routing, since global routing at placement cannot see the rows that a
band of pins needs. With bands of 4, 5 and 6 rows detailed routing left 7,447, 3,108 and 2,589 violations, nearly
all in the inner banks' bands, through which repair buffers drew the wires that pass the inner bank; with 7 rows
it closed (Runs, Area recovery). Taking every BIST pin of the banks off its net, as a diagnostic, did not close
4 rows, so no packet buffer with fewer BIST wires was built. Opening TopMetal1 to the top's signals would break
the specification's limit that keeps the top's signals on Metal1 to Metal5, and at placement it gained 15%.

The specification's 60% of the top's own area, with the top's cells grown 1.48 times from synthesis as they grew
at release 1.0.1, would allow a strip of 261.01 um (the floorplan stage prints the figure), 69 rows; with the
partition at 62% (229 rows) the die area allows 68. The strip of 71 rows gives the top's own area 57.8%
(``make utilization`` on the final DEF of commit 570d38c), and the partition gets the other 226 rows (section
Readout group). Both figures are open in signoff/pending. The die is 6,186.72 x 1,139.78 um, 7,051,500 um2.

Cells go where the data goes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Content
   * - Middle, between the inner banks
     - Frame builder with its four group buffers, packet buffer control and bank multiplexer, link encoders,
       registers, register port bridge, TAP, BIST sequencer and the packet buffer's BIST engine, timing command
       decoder, core reset synchronizer, and the link, register, TAP and test ports
   * - Gap under each outer partition
     - The streams of ``u_group0`` and ``u_group3`` where they enter the strip, and their first stage
   * - Band of each bank
     - DOUT registers at their pins, a tie cell at each tied pin, the BIST write data's buffers (one for every
       16 pins, and one feed buffer at the end of the band that faces the middle), and the wires to the pins

The frame builder's grant path runs from every group buffer's head through the round-robin choice to the pop of
every head. Left to itself the placer put each group buffer where its stream enters the strip, so that the path
ran out to the outer heads and back, 2.2 mm each way, and missed sign-off setup by 0.294 ns. The placement stage
therefore lays the four group buffers side by side at the frame builder's own logic, holds them there through
timed placement and then lets them be legalized. The stream pipelines, two stages for ``u_group0`` and
``u_group3`` and one for the inner groups, cover the distance from the partitions instead.

The register port, TAP and test ports stand left of the link ports, also in the middle. At the left end of
the edge, where they stood before release 1.0, the registers' status and counter wires to the frame builder crowded the band
over the first pair (2,251 overflowing tracks at placement against 4 with the ports in the middle).

Region band
~~~~~~~~~~~

The band above the partitions is two rows and 2 um tall (9.56 um). Its lower row is cut away with the
partitions' 5 um halo, so that no rail of the top touches a partition. Its upper row holds one ``sg13g2_buf_2``
for each of the 304 region ports, straight under its port, and beside it the antenna diode of each region
input. The 2 um above that row's top rail leave room for the ports, which are 0.72 um tall on Metal4, and for
the vias that feed the rail. So every region port reaches its partition pin through about 10 um of wire and
one buffer, which gives the sign-off command parasitics for every region net and a buffer at every port.

The buffers and the nets on both of their sides are fixed and kept from repair. The partition repairs hold at
its region pins by itself, against the matrix's clock up to 0.2 ns off either way, so the top adds no hold
cells on these nets, as before the band.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Ports
   * - Top edge, straight above the partition pins
     - ``region_addr``, ``region_valid``, ``region_frame_end``, ``region_ready``
   * - Bottom edge, centre, under the link encoders
     - ``link0_word``, ``link0_busy``, ``clk_core``, ``rst_core_n``, ``timing_cmd``, ``link1_busy``, ``link1_word``
   * - Bottom edge, left of the link ports
     - ``clk_reg``, ``rst_reg_n``, ``reg_*``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - Bottom edge, TopMetal2
     - Five ``VDD`` and five ``VSS`` block pins, 20 x 25 um, one of each in every fifth of the width, the
       ``VDD`` pin at 0.4 and the ``VSS`` pin at 0.6 of the fifth

The core reset's last synchronizer stage and its test-mode bypass are held on the strip's bottom row, in the middle,
and the partitions' reset pins get a branch of their own from there. From the centre the outer partitions'
reset pins are about 2.3 mm away, which the constraints allow half a period for.

Supply grid
~~~~~~~~~~~

The supply enters at the ten block pins on the bottom edge, and 78% of the current is drawn by the partitions
above the strip, so the grid is built along that path: TopMetal2 straps across the strip spread each pin's
current along the width, TopMetal1 straps carry it up through the strip, and TopMetal2 risers carry it on up
across the partitions, where the partitions' own TopMetal1 leaves the top only TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Layer
     - Shape
     - Use
   * - Metal1
     - 0.44 um rails
     - Rows of the strip, the channels and the band, joined to every TopMetal1 strap that they cross by a
       via stack 7 cuts (3 um) wide
   * - Metal5
     - 2 um, 15.12 um pitch
     - Stripes across each packet buffer macro's Metal4 pins, joined to the TopMetal1 straps
   * - TopMetal1
     - 10 um, under every partition supply strap
     - Straps through the strip up to 2 um under the partitions, and in the band, VSS and VDD in turn
       34.2 um apart; a 3 um VSS and VDD pair on the sites of each channel, over the full height
   * - TopMetal2
     - 20 um, 10 um apart
     - Seven straps across the strip, VDD and VSS in turn from 25 um up, the lowest VDD strap broken for the
       ``VSS`` pin columns
   * - TopMetal2
     - 20 um, over every partition supply strap
     - Risers from 5 um above the strip's straps to the die's top edge, joined to the TopMetal1 straps
       under them in the strip and the band and to the partition's strap along its full height
   * - TopMetal2
     - 20 x 25 um block pins
     - The feet of columns that rise to the lowest strap of their net

The partitions' supply straps lie 68.4 um apart for each net, VSS and VDD in turn, so every riser and every
TopMetal1 strap in the strip lies over one of them. Each partition also has a shorter VDD pin on TopMetal1 over
three of its SRAM columns. The riser of the nearest VDD strap, or over the channel's VDD strap (at the die's
left edge, a TopMetal1 strap of its own), is widened across to it, and the VSS riser beside it is narrowed to
keep 5 um away while it still covers its own strap.

The current at peak power, over the workload's central-collision burst, is 142.9 mW / 1.2 V = 119.1 mA on each
supply: 23.4 mA in each partition and 25.4 mA in the top's own cells and the packet buffer. Each pin carries about 23.8 mA. The top's budget is 1.0% of 1.2 V, 12 mV on
each supply, its share of the 2% that the two levels together may drop at 1.25 times peak power. The widths
follow from the drop along each part of the path:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Part of the path
     - Resistance
     - Current (mA)
     - Drop (mV)
   * - ``VSS`` pin column, 20 x 75 um
     - 0.054 ohm
     - 21.8
     - 1.2
   * - Strip straps of ``VSS`` (3 x 20 um; ``VDD`` has 4) across half a fifth, 619 um, with the current drawn
       evenly
     - 0.24 mohm/um
     - 10.9
     - 0.8
   * - TopMetal1 strap, 10 um, up to 265 um from the lowest strip strap to the risers
     - 0.56 ohm
     - 1.2
     - 0.7
   * - Riser across a partition, 20 x 862 um, with the current drawn evenly
     - 0.62 ohm
     - 1.0
     - 0.3
   * - Sum
     -
     -
     - 3.0

The rest of the budget is left to the rails between the vias that feed them, which are at most 34 um from a
stack of their net. Without the risers the partitions' 3 um straps alone (6.3 ohm from end to end) would drop
3.2 mV across a partition, and the earlier grid of 3 um TopMetal1 straps in the strip and channels dropped
5.6% in all. Narrower strip straps would cut into the lateral spread, and wider ones are not possible: at 20 um
with 10 um gaps the strip's TopMetal2 covers 67% of the area, and the risers, 20 um wide at 34.2 um, cover 58%,
both under the kit's 70% density limit, and every gap between wide TopMetal2 lines is 5 um or more (rule
TM2.bR). The current density stays far under the bar, which at 1.25 times peak current and 70% of the
technology LEF's limits allows 8.4 mA/um on TopMetal1, 9.0 mA/um on TopMetal2 and 5.6 mA for each TopVia2
cut at peak: each pin column could carry 179 mA, and a 10 x 20 um crossing of a strip strap and a TopMetal1
strap holds 50 TopVia2 cuts.

The finishing stage analyzes the grid's static drop on both supplies, fed at the block pins, with each
partition at 26 mW and the top's cells at the default switching activity, and prints it beside the timing
report (0.37% on VDD and 0.44% on VSS for the final layout of commit 570d38c). Over the workload's peak burst the
sign-off command measures 0.23% at the top and 0.045% in the partition, and at 1.25 times that current the worst
Metal1 rail reaches 28.3% of its LEF limit at the top, in the band under the inner bank ``g_bank[1]``, and 15.4% in
the partition (``make checks``). ``make check`` measures
the TopMetal2 spacing in the placed DEF.

Checks
------

``make check`` reads each level's placed DEF and holds it to this floorplan: utilization, SRAM keep-outs and
orientations, pin sides and order, partition row and gaps, the packet buffer's banks at the strip's ends, supply pins, routing layers
against the locked limits, TopMetal2 spacing at the top, and the stitched scan chains (four in the partition,
20 at the top). It fails when it can't read a file or find an object that it needs.
