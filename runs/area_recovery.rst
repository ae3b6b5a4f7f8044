Area recovery
=============

Release 1.0.1 signed off with the partition packed to 64.9% and the top's own area at 52.6%, against the
specification's 62% and 60%. This record holds every layout run made to bring both levels to their utilization
inside the specification's die areas, failed ones too. The RTL, the constraints and the bench are those of
release 1.0.1. Runs were made from commit 3352506 onward in working copies of their own, at 4 to 8 threads, with
the partition sized for 62% (229 rows) and the top's strip at 68 rows (257.04 um), which is what 60% of the top's
own area and the die area of 7,070,000 um2 leave, unless a row says otherwise. Each was judged at placement by the
global router's overflow (default layer adjustments), the tightest gcell against what detailed routing can fill
and the share of the die above 100%; the promising ones were taken on through the routing stage.

What sets the strip
-------------------

With the partition at 229 rows and the block's die area at most 7,070,000 um2, partition and strip together have
297 rows. The strip holds a row for the bottom pins, the packet buffer's banks (219.77 um), a 10 um keep-out on the
banks' pin side and the band of rows along their pins, whose height sets what is left: 68 rows leave four rows of
band, the same four rows that release 1.0's first strip tried. Every signal pin of a bank lies on one long edge,
and the banks block Metal1 to Metal4, so every wire to a bank pin runs along that band.

Attempts at placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 46 12 10 10 22

   * - Run
     - Overflow (tracks)
     - Tightest
     - Over 100%
     - Cause it tests
   * - Release 1.0.1's arrangement (banks in pairs between the streams), band of 5 rows (strip 260.82 um, before
       the die-area bound was applied)
     - 8,826
     - 564%
     - 9%
     - baseline
   * - The same with a band of 4 rows
     - 65,636
     - 597%
     - 21.1%
     - baseline
   * - A: TopMetal1 opened to signals at the top (signal layers Metal2 to TopMetal1), band of 4 rows
     - 55,660
     - 712%
     - 20.7%
     - routing resource
   * - B, as a diagnostic: the four banks' 360 BIST pins (data, addresses, enables) taken off their nets,
       release 1.0.1's arrangement, band of 4 rows
     - 71,832
     - 999%
     - 21.7%
     - wire demand
   * - C1: banks at the strip's ends, one on each side of each outer partition's stream, all pins up
     - 800
     - 202%
     - 3.5%
     - arrangement
   * - C2: as C1, the inner banks at the strip's top with their pins down over a band of their own
     - 609
     - 202%
     - 3.0%
     - arrangement
   * - C2 with the DOUT registers fenced in their bands (exclusive regions)
     - 2,278
     - 215%
     - 2.2%
     - arrangement
   * - C2 with the banks' BIST pins taken off their nets (diagnostic)
     - 82
     - 
     - 
     - arrangement and wire demand
   * - C2 with the bands blocked between the DOUT registers and tie cells
     - 4,942
     - 291%
     - 6.8%
     - arrangement

Release 1.0.1's arrangement. The middle of the strip between the pairs is 1,666 um wide; at 257 um its area is
428,000 um2 against 375,000 um2 of the top's cells at placement, so the placer spread the logic into the bands
over the pairs and into the strip's empty ends (``u_stream1``'s register went to x = 600 um, 1.7 mm from its
partition's pins). The overflow sat over the first pair and the partitions above it: 7,600 of the 8,826 tracks of
the 5-row run lay between x = 800 and 2,400 um, while the second pair, with the same pins, had about 1,200.

A, routing resource. Opening TopMetal1 to signals took the overflow from 65,636 to 55,660 tracks. TopMetal1 added
only 29,990 tracks (its pitch is 2.28 um, and the top's supply straps take 10 um of every 34.2 um), and the
congestion stayed where the logic spilled. The specification's locked limits also keep the top's signals on
Metal1 to Metal5 (``[routing] top_layer = "Metal5"`` in the top's limits, with TopMetal2 as ``top_supply_layer``),
so a layout with signals on TopMetal1 fails the sign-off command's routing check. The attempt was not taken on to
routing, and its effect on antennas, the grid and DRC was not measured.

B, wire demand, as a diagnostic. Taking every BIST pin of the four banks off its net (89 nets a bank) left the
overflow where it was (71,832) in release 1.0.1's arrangement. In the arrangement C2 it took the overflow at
placement from 609 to 82 tracks, but detailed routing then left 9,601 violations after three rounds (without the
diagnostic: 7,447, below). The BIST write data is one bit on all 256 data pins and costs a bank one or two tracks
along its band; the BIST addresses and enables are the rest. So a packet buffer that needs fewer BIST wires would
not close a band of four rows, and no RTL change was made.

C, arrangement. The banks now stand at the strip's ends, one on each side of each outer partition's stream, and
the middle between the inner banks, 3,085 um wide, holds the logic at the strip's full height, so the logic no
longer spills into the bands. In C1 every bank has its pins up; the wires to the outer bank and the outer stream
then ran along the inner bank's band. In C2 the inner banks stand at the strip's top with their pins down over a
band of their own, so that the band of each bank lies on the far side from its neighbour's, and a wire that passes
the inner bank can cross over it on Metal5, level with the outer bank's band. The inner banks clear every pin on
the outer partitions' bottom edges (687.74 to 846.14 um from the partition's left edge).

Through routing
---------------

The routing stage's global route uses the flow's layer adjustments (0.65 on Metal2, 0.5 on Metal3 and 0.15 above)
and stops where it finds the route hopeless. Where it stopped, the stage was run again with ``-allow_congestion``
on that global route, so that detailed routing could show what it makes of the overflow:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Run
     - Routing stage
   * - C1, band of 4 rows
     - global route stopped at 11,146 tracks: 436 nets cross the band of bank 2, across which the router counts
       207 tracks
   * - C2, band of 4 rows
     - global route stopped at 12,386 tracks: 421 nets across bank 1's band, 214 tracks
   * - C2, band of 4 rows, adjustments 0.3, 0.2 and 0.1
     - global route stopped at 4,214 tracks: 403 nets across bank 1's band, 234 tracks
   * - C2, band of 4 rows, routed on
     - detailed routing left 7,447 violations after 12 rounds
   * - The same with adjustments 0.5 and 0.3 on Metal2 and Metal3
     - detailed routing left 6,467 violations after 12 rounds
   * - C2, band of 5 rows (strip 260.82 um), routed on
     - detailed routing left 3,108 violations after 15 rounds
   * - C2, band of 6 rows (strip 264.60 um), routed on
     - detailed routing left 2,589 violations after 8 rounds, nearly all in the inner banks' bands
   * - C2, band of 7 rows (strip 268.38 um), routed on
     - no violation; flow setup +0.083 ns, hold +0.085 ns
   * - C2, band of 8 rows (strip 272.16 um)
     - global route went on; no violation; flow setup +0.187 ns
   * - C2, band of 12 rows (strip 287.28 um)
     - global route went on; no violation; flow setup +0.612 ns
   * - C2 with the bands blocked between the kept cells, 5 and 6 rows, routed on
     - 96,878 and 144,449 violations in the first rounds; stopped
   * - After release 1.1's flow (commit 439a6f4, with the BIST write data tree): C2 with each band fenced for its
       DOUT registers, tie cells and tree buffers (exclusive regions), 4 rows, partition 229 rows, routed on
     - global route at placement 144 tracks; detailed routing left 8,435 violations after 3 rounds; placement setup
       -3.519 ns
   * - The same with 5 rows (strip 260.82 um), partition 228 rows
     - global route at placement 69 tracks; detailed routing left 1,225 violations after 7 rounds; placement setup
       -3.644 ns

Of the 408 nets that crossed the edge of bank 1's band in the 6-row run, 330 passed through repair buffers placed
in the band's rows: the band is the only row between the middle and the gap under the outer partition, so the
buffers of the wires to the outer bank and of the outer partition's stream stood there and drew their wires
along it. Keeping those buffers out, with fences or with blockages between the kept cells, did not close the bands: the
first fence left the BIST write data a chain of 30 buffers (placement setup -2.588 ns); the blockages, which the
router also avoided, left the bands unroutable; and fences with the write data's tree and the tie cells inside,
tried after release 1.1's flow was built, cut the violations with 5 rows from 3,108 to 1,225 but left 8,435 with
4 rows, and their placement missed setup by 3.5 ns. With 5 rows the top's own area would come to about 59.4% (today's routed content over that core), still
outside the specification's 60% by more than half a point; only 4 rows meet both targets.

The outline that routes
-----------------------

Detailed routing closes with bands of 7 rows, which makes the strip 71 rows (268.38 um). That leaves 226 rows to
the partition within the die area, so the partition is sized for 62.8% to the nearest row. The full flow on that
outline (commit 76f7404) routed both levels with no router violation; the top's flow setup was +0.178 ns and
sign-off timing (``--only slack,electrical,clocks``) read -0.033 ns on the packet buffer BIST's write data, which
repair had built into a chain of 35 buffers out to the first bank, with hold delay on its trunk. Three steps
followed, each judged by sign-off timing:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Top layout
     - Sign-off setup (ns)
     - Sign-off hold (ns)
   * - Commit 76f7404: new outline and arrangement
     - -0.033
     - +0.059
   * - A tree for the BIST write data: a buffer for every 16 pins in each bank's band, one feed buffer a bank
     - +0.180
     - +0.099
   * - ECO clock lead of 0.4 ns (was 0.3) and setup margin of 0.3 ns (was 0.1)
     - +0.183
     - +0.099
   * - DOUT registers pulled through chains of up to 40 cells (commit ba5f7c6): three of bank 0's registers
       had stood 1.5 mm from their pins behind six inverter pairs that timed placement had strung
     - +0.443
     - +0.066

The partition on 226 rows: sign-off timing setup +1.114 ns, hold +0.075 ns (release 1.0.1: +0.423 and +0.082).
Its worst hold is on input ports (``scan_in[0]``, ``open_frame[2]``), whose repair aims at 0.05 ns.

Full sign-off and the own checks
--------------------------------

Both levels were then signed off whole with ``--record`` (outputs ``build/signoff_full/LEVEL``): SIGNOFF PASS for
``readout_group`` (29 passed) and for ``montilla_rdo`` (30 passed) on the layouts of commit ba5f7c6. ``make
checks`` passed every check but flat timing at the fast corner, where the link words missed hold by 0.008 ns in
every mode (``link0_word[18]``): the top's constraints hold its own outputs 0.4 ns past the mean clock arrival of
the top's registers, and flat timing takes the mean over the partitions' registers too, which arrive later. The
constraint is now 0.5 ns (commit 570d38c). The top was laid out again (the partition's layout came out identical,
file for file), signed off whole again with ``--record``, and the own checks run again:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``readout_group``
     - ``montilla_rdo``
   * - Verdict, lock compared
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at slow, every mode
     - +1.114 ns
     - +0.527 ns
   * - Hold, every corner and mode
     - +0.075 ns
     - +0.054 ns
   * - Static IR drop at peak (VDD, VSS)
     - 0.045%, 0.037%
     - 0.208%, 0.228%
   * - Power at peak
     - 28.1 mW
     - 142.9 mW
   * - Power at idle (160 to 510 ns of the workload run, ``--only power``, outputs ``build/signoff_idle2/LEVEL``)
     - 26.7 mW
     - 27.5 mW of its own, 134.5 mW with the partitions
   * - Die area, utilization (``make utilization``)
     - 1,320,063 um2, 63.0%
     - 7,051,500 um2, 57.8% of its own area
   * - Current density at 1.25 times peak, worst
     - 15.4%, Metal1
     - 28.3%, Metal1 in the band under ``g_bank[1]``

Across the levels (``make checks``): flat timing setup +0.526 ns and hold +0.088 ns in every mode at slow and
fast, IR drop at 1.25 times peak summed 0.317% on VDD and 0.332% on VSS, TopMetal2 wide lines at least 5.00 um
apart, scan shift through every chain, control outputs known after reset, memory BIST and the TAP on the final
netlists with all 10 fault scenarios found, and the hand-off views loaded (the block in its wrapper: 439 pins,
setup +1.118 ns, hold +0.250 ns).

Against release 1.0.1 every margin is better (setup +0.527 against +0.284 ns at the top, IR drop 0.228% against
0.230%, summed 0.332% against 0.339%) but three. The partition's hold is +0.075 ns against +0.082 ns, on input
ports whose repair aims at 0.05 ns. The top's hold is +0.054 ns against +0.093 ns: the worst path is
``region_frame_end[15]`` into ``u_group3``. The region nets are kept from the top's repair, the partition repairs
hold at its region pins by itself, and the input is timed from the register clock nearest the top's mean arrival,
which moved with the top's clock tree on the new strip. The top's worst current density is 28.3% against 26.8%,
on a Metal1 rail in the band of rows under the inner bank ``g_bank[1]``, which feeds its DOUT registers.

Utilization of the result (``make utilization`` on the final DEFs of commit 570d38c): partition 63.0% of its core
(1,531.68 x 861.84 um, 1,320,063 um2), the top's own area 57.8% (die 6,186.72 x 1,139.78 um, 7,051,500 um2). Both
stay open against the specification's 62% and 60% (signoff/pending): the strip needs 71 rows for the wires to the
banks' pins, where 60% and the partition at 62% leave 68.
