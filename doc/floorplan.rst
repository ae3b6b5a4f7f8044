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
     - 399.79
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

The height follows from the measured area. Synthesis at the RTL freeze gives 23,042 cells of 353,041 um2 (the
floorplan stage's count in ``build/readout_group/logs/floorplan.log``) beside the four SRAMs of 385,067 um2. Scan
flops, placement repair, the clock tree and hold buffers made the routed cells 1.23 times the synthesized area
at the RTL freeze (432,958 um2). The core is sized for 65% of that routed content, above the specification's
62%, because the top's strip needs more height than 60% would give it (section Strip), and the block must stay
within the specification's die area of 7,070,000 um2::

   (353,041 um2 x 1.23 + 385,067 um2) / 0.65 / 1,525.92 um = 826.0 um

This rounds up to 219 rows (827.82 um), and with a row above and below for the pins the die is 835.38 um tall
and 1,279,535 um2, under the specification's 1,340,000 um2. The routed partition reaches 64.9%
(``make utilization`` on the final DEF).

Each SRAM's keep-out is 10 um on its pin side and 5 um on the others, as placement blockages, and the rows are
cut 5 um round every SRAM. At placement the global router finds one overflowing gcell edge. The tightest place,
at the inner end of the lower left SRAM, asks 114% of what detailed routing can fill, and 0.6% of the die is
above 100%, so the keep-outs were left as they are. A region FIFO reads out in 5.25 ns at the slow corner, so each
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
edge, within 42 um of its centre line, at about x = 766, 2,318, 3,869 and 5,421 um. The frame builder merges the
four streams and writes the packet buffer, and the link encoders read it out through the link ports in the middle
of the bottom edge. The packet buffer's four 512x32 macros (685.49 x 219.77 um, every signal pin on one long
edge, on Metal2) stand as two pairs, one between the streams of ``u_group0`` and ``u_group1`` and one between
those of ``u_group2`` and ``u_group3``. Each pair spreads over the whole span between its two streams, 15 um clear
of their pins, so that its two macros stand 66.19 um apart. The wires to both macros of a pair can then come
down between them as well as at the pair's ends, and the gap is kept free of cells as a channel for them. The
strip keeps three areas free of macros: 823 um at the left end, 1,666 um in the middle and 823 um at the right
end.

The macros stand on the strip's bottom row, mirrored (MX) so that their pins face up, towards the partitions.
Over the pins lies a band of rows that holds the DOUT registers and carries every wire to the macros' pins,
since the macros block Metal1 to Metal4. The strip is the height of the macros plus this band:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part of the strip, from the bottom
     - Height (um)
   * - Row for the pins
     - 3.78
   * - Packet buffer, pins facing up
     - 219.77
   * - Keep-out on the pin side, to the next row boundary
     - 10.81
   * - Band of 14 rows over the pins
     - 52.92
   * - Keep-out under the partitions, to the row boundary
     - 7.56
   * - Total, 78 rows
     - 294.84

The band's height was set at placement, by the global routes over the pairs. Each macro has 208 signal nets at
its pins besides the tied ones: the read and BIST data out of its DOUT registers, and the write word, addresses,
enables and BIST requests in. About 300 nets cross the middle of each macro in the band. With four rows the
routes overflowed by 13,200 tracks, and with 8, 12 and 14 rows by 3,300, 434 and 37. With the register ports
moved to the middle (below), 10, 12 and 14 rows gave 495, 124 and 4, and the final placement 17 (Runs, Closing
both levels on the specification's outline, section Strip). At 60% of the top's own area the strip could have been only about 258 um tall, so the top's own
utilization is reported as measured, and the partition is sized denser (section Readout group) to keep the die
within the specification's area: 6,186.72 x 1,139.78 um, 7,051,500 um2.

Cells go where the data goes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Content
   * - Middle, between the pairs
     - Frame builder with its four group buffers, packet buffer control and bank multiplexer, link encoders,
       registers, register port bridge, TAP, BIST sequencer and the packet buffer's BIST engine, timing command
       decoder, core reset synchronizer, and the link, register, TAP and test ports
   * - Left and right ends
     - The streams of ``u_group0`` and ``u_group3`` where they enter the strip
   * - Band over each pair
     - DOUT registers at their pins, and the wires along the pair: the streams of ``u_group0`` and ``u_group3``,
       each macro's write word, addresses, BIST requests and its read and BIST data

The frame builder's grant path runs from every group buffer's head through the round-robin choice to the pop of
every head. Left to itself the placer put each group buffer where its stream enters the strip, so that the path
ran out to the outer heads and back, 2.2 mm each way, and missed sign-off setup by 0.294 ns. The placement stage
therefore lays the four group buffers side by side at the frame builder's own logic, holds them there through
timed placement and then lets them be legalized. The stream pipelines, two stages for ``u_group0`` and
``u_group3`` and one for the inner groups, cover the distance from the partitions instead.

The register port, TAP and test ports stand left of the link ports, also between the pairs. At the left end of
the edge, where they stood before, the registers' status and counter wires to the frame builder crowded the band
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
     - Eight straps across the strip, VDD and VSS in turn from 25 um up, the lowest VDD strap broken for the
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

The current at peak power, over the workload's central-collision burst, is 143.6 mW / 1.2 V = 119.7 mA on each
supply: 23.6 mA in each partition and 25.2 mA in the top's own cells and the packet buffer. Each pin carries about 23.9 mA. The top's budget is 1.0% of 1.2 V, 12 mV on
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
   * - Strip straps of one net (4 x 20 um) across half a fifth, 619 um, with the current drawn evenly
     - 0.18 mohm/um
     - 10.9
     - 0.6
   * - TopMetal1 strap, 10 um, up to 290 um from the lowest strip strap to the risers
     - 0.61 ohm
     - 1.2
     - 0.7
   * - Riser across a partition, 20 x 835 um, with the current drawn evenly
     - 0.60 ohm
     - 1.0
     - 0.3
   * - Sum
     -
     -
     - 2.8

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
report (0.31% on VDD and 0.47% on VSS for the final layout). Over the workload's peak burst the sign-off command
measures 0.23% at the top and 0.054% in the partition, and at 1.25 times that current the worst Metal1 rail
reaches 26.8% of its LEF limit at the top and 13.3% in the partition (``make checks``). ``make check`` measures
the TopMetal2 spacing in the placed DEF.

Checks
------

``make check`` reads each level's placed DEF and holds it to this floorplan: utilization, SRAM keep-outs and
orientations, pin sides and order, partition row and gaps, packet buffer pairs, supply pins, routing layers
against the locked limits, TopMetal2 spacing at the top, and the stitched scan chains (four in the partition,
20 at the top). It fails when it can't read a file or find an object that it needs.
