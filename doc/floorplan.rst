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

Outline
-------

The outline follows from four figures, each derived below:

- the partition's width, from its two SRAM pairs and the passages that the region units' wires need round them
  (section Readout group);
- the die's width, four partitions and three channels of 20 um;
- the partition's height, from its content at the specification's 62%;
- the strip's height, 71 rows, from the packet buffer's banks and the bands of rows along their pins that
  detailed routing needs (section Strip).

With the strip's height fixed, the top's own area is almost all strip, so it grows with the die's width alone,
and the top's own utilization is set by the partition's width. ``make outline`` holds each level's routed content
of the current layouts and gives the outline for other passages round the SRAM pairs (estimates, except for the
built one). On the layouts of release 1.4 the partition holds 815,836 um2 and the top 980,036 um2:

.. list-table::
   :header-rows: 1

   * - Passages (um)
     - Partition width (um)
     - Rows
     - Partition
     - Partition die (um2)
     - Die (um)
     - Die area (um2)
     - Top's own area
   * - 40
     - 1,451.52
     - 241
     - 61.9%
     - 1,333,279
     - 5,866.08 x 1,196.48
     - 7,018,647
     - 59.6%
   * - 50
     - 1,461.60
     - 239
     - 62.0%
     - 1,331,488
     - 5,906.40 x 1,188.92
     - 7,022,237
     - 59.2%
   * - 60
     - 1,471.68
     - 237
     - 62.1%
     - 1,329,545
     - 5,946.72 x 1,181.36
     - 7,025,217
     - 58.8%
   * - 66, built
     - 1,477.44
     - 237
     - 61.9%
     - 1,334,749
     - 5,969.76 x 1,181.36
     - 7,052,436
     - 58.6%
   * - 80
     - 1,491.84
     - 234
     - 62.1%
     - 1,330,841
     - 6,027.36 x 1,170.02
     - 7,052,132
     - 58.1%

The table sizes each partition's height for 62.5% at most, and would mark a die above the specification's area
"over". Release 1.3's clock gating added about 2,300 um2 of routed cells to each partition, whose 89 gates and
their subtrees outweigh the hold multiplexers they replace, and took about 35,000 um2 out of the top, whose group
buffers, register sums and orbit entries lost their multiplexers. The partition's content then needed a die of
about 1,351,000 um2 at 62%, over the specification's 1,340,000 um2, and routed at 62.7% in 237 rows. Release 1.4
maps the partition's logic at synthesis's high effort (Runs, Partition area), which takes its routed cells from
442,122 um2 to 430,769 um2: in release 1.3.1's outline of 237 rows it routes at 61.9%, within half a point of
62%, and the die, the pins and the block's outline stay as they were.

- 236 rows would hold the same content at 62.1% (815,836 um2 over 1,312,843 um2), 237 rows hold it at 61.9%;
  the floorplan rounds its estimate of the routed content to the nearest row (section Readout group), which
  gives 237, and the outline is not changed.
- The top's own area would reach 59.6% with passages of 40 um in all (13.3 um each), narrower than the 17.6 um
  each that the wires across the SRAM row need, and about 59.1% at that least width (52.8 um in all). The top
  routes at 58.6% of its own area and stays in the sign-off pending list.
- Release 1.5 adds the spare groups (section Spare cells) with the same outline. The partition routes at 62.3%
  of its 237 rows (820,845 um2), and the top at 58.4% of its own area (977,182 um2); ``make outline`` on these
  layouts gives the top's own area 59.0% with passages of 50 um in all and 58.7% with 60 um, so about 58.9% at
  the wires' least width.
- Release 1.6 lays the top out again with the same outline. It routes at 58.0% of its own area (970,430 um2), and
  ``make outline`` gives 58.6% with passages of 50 um in all and 58.2% with 60 um, so about 58.5% at the wires'
  least width.

The passages stay at 22 um, which keeps the 174 crossing nets at 59.2% of the passages' tracks (``make check`` on
release 1.4's layout).
Release 1.2's outline, with the same passages, had 62.3% and 59.8% on its ungated content.

The proportion, 5,969.76 / 1,181.36 = 5.05, is under the specification's strip about six times as wide as it is
tall, and no outline that meets both utilization targets comes near six. On release 1.3's routed content of
965,635 um2 the top's own area at 60% is about 1,609,000 um2. With the strip's 71 rows (268.38 um) and the band
above the partitions (9.56 um) that fixes the die's width near 5,726 um, where ``make outline`` gives passages of
about 5 um in all, far under the 52.8 um (three of 17.6 um) that the wires across the SRAM row need. The
partitions at 62% need about 1,351,000 um2 of die each, 249 rows at that width, and the die's height is the
partition's plus 278 um. With the same partition area and strip, a proportion of six would need a die of about
6,614 x 1,102 um, 7,291,000 um2, over the specification's 7,070,000 um2. The top's own area would then be about
1,887,000 um2 (51%), and partitions about 1,639 um wide and 825 um tall would leave passages of about 227 um in
all round the SRAM pairs. These figures are estimates from the routed contents, with the margins of the built
outline.

Clock tree
----------

``clk_core`` enters each level at its pin and runs through a tree of buffers that the tree builder makes, with
clusters of at most 8 sinks (in the partition also at most 100 um across, so that no leaf wire runs round an
SRAM; Runs, Partition area), to the free-running registers, the SRAMs' clock pins and the clock gates
(Montilla-RDO specification, section Clock gating). Each gate drives a subtree of its own to its registers, 23 to
96 of them. The placer puts each gate where its nets pull it, and the tree builder then treats the gate as one sink of the
main tree. A gated group is spread wide, since each bit stands by the logic
that it feeds: in the placed partition the registers of one gate span a box of 310 um half-perimeter (median), and
the gate stands 89 um from their centroid (median), inside their box for 85 of 90 gates. At the top the groups
span 257 um and the gates stand 110 um from their centroid, inside the box for 25 of 65. Of the other 40, 38 are the
frame builder's group buffer and orbit table gates. Moving every gate to the
median of its registers before the tree was tried and not kept: the top's global routing then overflowed beside
the packet buffer's bank 2, and the partition's hold margin fell (Runs, Clock gating, run C4). The partition has 90 gates and the top 65, the BIST
engines' included. The sign-off command checks that the tree is built and that the port registers arrive near
the mean; the project's clock check (``make check-clock-insertion-slow`` and ``-fast``) measures the tree flat,
with the partitions' netlists under the top.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` registers at slow
     - Gates
     - Count
     - Insertion, min to max (mean)
     - Skew
   * - Top, behind gates
     - 65
     - 2,125
     - 3.145 to 3.320 ns (3.230)
     - 0.175 ns
   * - Top, free
     - 
     - 1,216
     - 3.058 to 3.974 ns (3.282)
     - 0.916 ns
   * - Partitions, behind gates
     - 360
     - 10,316
     - 2.842 to 3.275 ns (3.040)
     - 0.433 ns
   * - Partitions, free
     - 
     - 3,316
     - 2.865 to 3.273 ns (3.051)
     - 0.409 ns
   * - Registers at the block's ports
     - 
     - 81
     - 2.900 to 3.252 ns (3.129)
     - 0.352 ns
   * - Registers at the partitions' pins
     - 
     - 248, 136 of them gated
     - 2.900 to 3.267 ns (3.131)
     - 0.368 ns

The gated branches arrive within the free ones' spread, so no path between a gated and a free register sees more
skew than two free registers could. The widest spread is in the top's free registers, whose latest is a DOUT
register of the packet buffer's bank 2 (3.974 ns), clocked after its macro as planned. At fast the same groups span 1.204 to 1.351 ns
in the partitions and 1.251 to 1.586 ns in the top.

Every gate's enable meets its setup at slow by 0.836 ns or more, the least at the frame builder's group buffer
entries, whose enable waits for the merge's pop, and its hold at fast by 0.307 ns or more. The largest transition
anywhere in the tree at slow is 0.417 ns, inside the top's trunk, and 0.128 ns at a register's or SRAM's clock
pin (the sign-off command reads 54 ps in the partition and 80 ps at the top at typical, against 150 ps). The figures come from the
final layouts of release 1.3 with the sign-off command's extraction (Runs, Clock gating).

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
     - 467.83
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

The width follows from the SRAM pairs and from the wires that pass them. The region units lie above the upper
pair and the FIFO pins of both pairs face the channel, so each region's words cross the upper pair's row, in
three passages: the gap between the two SRAMs and the margin at each side. On the routed partitions 171 to 174
nets cross that row, about a third in each passage (Runs, Outline width). Metal2 and Metal4 run upright at a
0.48 um pitch, 4.17 tracks a micron, and release 1.1's gap routed at 79% of its tracks, so the least passage is::

   174 nets / (4.17 tracks/um x 0.79) / 3 = 17.6 um

Above that width the passages set the die's width and with it the top's own utilization (section Outline), and
they are 22 um, 63% of their tracks. Two 702.83 um macros with a 22 um gap and 22 um margins need 1,471.66 um,
which rounds up to a core of 3,066 sites (1,471.68 um). With 2.88 um at each side for the pins the die is
1,477.44 um wide. The floorplan stage prints the derivation. The passages hold no rows: rows beside the SRAMs reach
no supply strap, and they would need strap pieces of their own that the top's grid cannot join on this width
(Runs, Outline width, W4).

Before release 1.2 the passages were 40 um each. The scan chains ran in bands up and down each quarter of the
partition, so every band crossed both SRAM rows, and 64 scan links crossed the upper pair's row. At 20 um
passages that left 260 nets for 122 tracks counted by the global router. The chains now run in bands along the
rows (placement stage), and 8 scan links cross the row, one going up and one back to the scan output in each
chain.

The height follows from the measured area. Synthesis at the RTL freeze gave 23,042 cells of 353,041 um2, and
release 1.4's, at the high mapping effort, gives 21,600 cells of 344,431 um2 (the floorplan stage's count in
``build/readout_group/logs/floorplan.log``) beside the four SRAMs of 385,067 um2. Scan flops, placement repair,
the clock tree and hold buffers made the routed cells 1.254 times the synthesized area with the high effort (1.23
at the RTL freeze; Runs, Partition area). At the specification's 62% the core is::

   (344,431 um2 x 1.254 + 385,067 um2) / 0.62 / 1,471.68 um = 895.4 um, or 237 rows (895.86 um)

With a row above and below for the pins the die is 903.42 um tall and 1,334,749 um2, under the specification's
1,340,000 um2 (238 rows would make it 1,340,334 um2). The routed partition reaches 61.9% (``make utilization`` on
the final DEF of release 1.4; release 1.3.1: 62.7%).

Each SRAM's keep-out is 10 um on its pin side and 5 um on the others, as placement blockages, and the rows are
cut 5 um round every SRAM. At placement the global router finds no overflowing gcell edge; the tightest place,
at the lower left SRAM's right end in the gap, asks 119% of what detailed routing can fill, and 0.8% of the die
is above 100%. A region FIFO reads out in 5.25 ns at the slow corner, so each DOUT register is moved to its pin
after global placement and legalized there.

Pins
~~~~

The region pins lie on the top edge in Metal4, region 0 at the left, each region centred over its own quarter
of the width, in the order addr 0 to 15, valid, frame_end and ready, 19.20 um apart (a 19th of the quarter,
rounded down to the site grid). The bottom edge holds the other pins in Metal4 at a 1.44 um pitch (three
tracks), from 691.68 to 786.72 um:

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

The 1.44 um pitch keeps each group stream within 25.2 um of the partition's centre line. At the top a packet
buffer bank of 685.49 um and its clearance of 15 um stand between each outer partition's stream and the die's
edge, inside the partition's half width of 738.72 um; at the earlier 2.4 um pitch they would have had 6.9 um.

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

The four partitions lie in a row, 20 um apart, so the die is 4 x 1,477.44 + 3 x 20 = 5,969.76 um wide. Above
them the top keeps a band of its own for the region ports' buffers, and each region port stands on the top edge
straight above the partition pin that it drives or reads, with the same shape. Below them lies the strip, which
holds the packet buffer, the frame builder, the link encoders, the registers and the TAP.

Strip
~~~~~

The strip follows the data. Each group stream leaves its partition in the middle of the partition's bottom
edge, within 25.2 um of its centre line, at about x = 738, 2,236, 3,733 and 5,231 um, with the partition's other
bottom pins beside it (691.68 to 786.72 um from the partition's left edge). The frame builder merges the four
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
     - 12.48 to 697.97
     - MX, pins up
     - Left end, on the bottom row, left of ``u_group0``'s stream (15 um clear)
   * - ``g_bank[1]``
     - 802.08 to 1,487.57
     - R0, pins down
     - At the strip's top, right of every bottom pin of ``u_group0`` (15 um clear)
   * - ``g_bank[2]``
     - 4,483.20 to 5,168.69
     - R0, pins down
     - At the strip's top, left of every bottom pin of ``u_group3``
   * - ``g_bank[3]``
     - 5,271.36 to 5,956.85
     - MX, pins up
     - Right end, on the bottom row, right of ``u_group3``'s stream

The middle of the strip, 2,996 um between the inner banks (3,085 um in release 1.1), holds the logic at the
strip's full height, and the streams of ``u_group1`` and ``u_group2`` enter it directly. The reasons, each from a run (Runs, Area recovery):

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
- The margins between the outer banks and the die's edges (9.60 and 10.03 um from the core's edges, about 20 um
  in release 1.1) hold no rows: they are channels for the wires that come round the banks' outer ends to their
  pins. At placement the top has no overflowing gcell edge (609 tracks in release 1.1), and it routed with no
  violation.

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

The strip is not sized from the top's utilization. The specification's 60% of the top's own area, with the
top's cells grown 1.48 times from synthesis as they grew at release 1.0.1, would ask a strip of 270.08 um on this
width (the floorplan stage prints the figure), nearly the 268.38 um that the banks' bands set. The strip of 71
rows gives the top's own area 59.8% (``make utilization`` on the final DEF of commit 8f6cfb0; section Outline).
The die is 5,969.76 x 1,181.36 um, 7,052,436 um2.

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
       16 pins, and one feed buffer at the end of the band that faces the middle), the band's spare groups, and
       the wires to the pins

Only cells that serve an inner bank stay in its band. Nets from the middle to ``u_group0``, ``u_group3`` and the
outer banks cross over the inner banks on Metal5, and repair buffers them over the bank, where there are no rows,
so legalizing put those buffers into the rows nearest to them, the inner bank's band. Their wires then ran along
the band instead of over the bank. On release 1.5's netlist this took global routing from release 1.4's 142% at
the tightest place to 202%, and it failed with 8,600 tracks of overflow, with or without the spare groups. The
placement and clock tree stages therefore move every cell in an inner bank's band that is on none of the bank's
nets and whose connections lie outside the band to the band's nearer end, level with the centre of its
connections, before legalizing (281 and 221 cells in release 1.5). Global routing then leaves 900 tracks of
overflow, and the tightest place asks 101% of what detailed routing can fill (Runs, Release 1.5).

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
TopMetal1 strap in the strip lies over one of them. The partition has no other supply pins, since its passages
hold no rows (section Readout group). The grid script would join a shorter supply piece of a partition to the
nearest riser or channel strap of its net by widening TopMetal2 (at either die edge, with a TopMetal1 strap of
its own), narrow the other net's riser beside it to keep 5 um, and stop where joins of the two nets would come
within 5 um of each other; release 1.1's partition had such pieces, and a partition 1,471.68 um wide with rows
in its passages had pieces of both nets side by side in its gap (Runs, Outline width).

The current at peak power, over the workload's central-collision burst, is 144.7 mW / 1.2 V = 120.6 mA on each
supply: 23.7 mA in each partition and 25.9 mA in the top's own cells and the packet buffer. Each pin carries about
24.1 mA. The drops in the table below were worked out at release 1.1's 119.1 mA, 1.3% less. The top's budget is 1.0% of 1.2 V, 12 mV on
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
   * - Riser across a partition, 20 x 903 um, with the current drawn evenly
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
report (0.44% on VDD and 0.37% on VSS for the final layout of commit 8f6cfb0). Over the workload's peak burst the
sign-off command measures 0.23% at the top and 0.042% in the partition, and at 1.25 times that current the worst
Metal1 rail reaches 29.6% of its LEF limit at the top, in the band under the inner bank ``g_bank[1]``, and 15.5% in
the partition (``make checks``). ``make check`` measures
the TopMetal2 spacing in the placed DEF.

Spare cells
-----------

Each level carries the spare groups of the Montilla-RDO specification (section ECO provisions): 20 in the
partition and 27 at the top, by the coverage rule of 250 um from every register's band position to a group of its
band. The floorplan stage of each level measures its bands from the rows it leaves, prints each band's grid and
stops when the count differs from the plan's.

- Place: each group stands at the centre of its grid cell, moved to the nearest place where two adjacent rows are
  free over the group's length. The two registers and two ties lie in the lower row, the other 14 cells in the
  upper one, about 32 um long. Names are ``spare_gNN_CELL_K``, numbered from the lower left, band by band.
- The groups are placed with the status FIRM before any other cell, so that global placement, legalization and
  every later stage place around them. Every spare cell and tie and every tie net is marked dont_touch by name at
  each stage, and each stage's log counts the groups and their cells.
- The spare registers' clock pins are tied, so the clock tree does not see them.
- Release 1.5.1 took eight cells of the top's group g17, beside the register file, for THROTTLE_SEEN
  (Montilla-RDO specification, section ECO provisions). Release 1.6 lays the top out again with THROTTLE_SEEN in
  its logic, so every group is whole.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 20 20

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Utilization with them
     - Utilization without them
   * - ``readout_group``
     - 20
     - 360
     - 4,645
     - 62.3% of the core
     - 61.9%
   * - ``montilla_rdo``
     - 27
     - 486
     - 6,271
     - 58.0% of its own area
     - 57.7%

The utilization figures are ``make utilization`` on the final DEFs of release 1.6 (Runs, Release 1.6). The
partition's, with the spare cells, is within half a point of the specification's 62% inside its locked die; the
top's stays in the sign-off pending list with both figures. The spare count is the plan's and was not changed to
move either figure.

The eight metal revision pairs (``u_top_control.g_metal_revision[b].u_bit``) stand in one row beside the register
file: after the first global placement, the top's placement stage takes the centre of the register file's cells
and places the 16 tie cells there, bit 0 at the left, each pair's TIEHI then TIELO, at the nearest free run of 16
cells, with the status FIRM. In release 1.6 the row starts at x = 3,240.96 um, y = 98.28 um, in the middle of the
strip beside the register file's 661 cells. A metal-only release flips a bit by moving the bit's net from one tie's output pin to
the other's, 1.92 um away in the same row: Metal1 pins, Via1 and the Metal2 and higher wires of that net change,
and no layer below Metal1.

Checks
------

``make check`` reads each level's placed DEF and holds it to this floorplan: utilization, SRAM keep-outs and
orientations, the partition's passages against the floorplan's 22 um and the wires' least 17.6 um, the scan links across
its upper SRAM row (at most two a chain), pin sides and order, partition row and gaps, the packet buffer's banks
at the strip's ends, supply pins, routing layers against the locked limits, TopMetal2 spacing and supply shorts
at the top, and the stitched scan chains (four in the partition, 20 at the top). It fails when it can't read a file or find an object that it needs.
