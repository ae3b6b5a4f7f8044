Outline width
=============

Release 1.1 left both utilization figures off the specification: the partition at 63.0% against 62%, and the
top's own area at 57.8% against 60%. Its strip's height is set by the packet buffer's banks and their bands of 7
rows (Runs, Area recovery), so the top's own area, nearly all strip, grows with the die's width alone. These runs
narrowed the partition, and with it the die, by sizing the passages round the partition's SRAM pairs from the
wires that cross them. Every run was made on 8 threads with the RTL, bench, constraints and limits of release 1.1.

Why the partition was 1,531.68 um wide
--------------------------------------

The partition's width was two 702.83 um SRAMs with a 40 um gap and 40 um side margins, figures not derived from
anything. On release 1.1's routed partition the upper pair's row is crossed by 134 nets in the gap (40.69 um),
60 in the left margin and 64 in the right, counted from the routed wires (Metal2 and Metal4 segments across the
row's middle) of ``build/readout_group/final.def`` at commit 570d38c. Most of the gap's nets are each region
FIFO's staged word and its write data, on their way from the region units above the pair to the FIFO pins in the
channel below it. In the placed partition 214 nets had pins on both sides of the pair's row, and 146 of them
carried a scan link; 64 scan links crossed the row (the floorplan check's count; Runs, Floorplan check and
outline table for the narrower partition).

The scan chains were cut into four stripes across the partition and each stripe was ordered as a snake with
bands along its longer side, which for a stripe 380 um wide and 850 um tall are upright. Every band of a chain
crossed both SRAM rows.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Run
     - Change
     - Result
   * - W1
     - Partition with 20 um gap and side margins (1,471.68 um wide), 238 rows; the rest as release 1.1
     - Placement +1.459 ns. Global routing at the routing stage failed (GRT-0116) with 2,968 overflowing
       tracks, the tightest place at 134% of what detailed routing can fill, at the upper pair's right end: 260
       nets had to cross the upper pair's row where the router counted 122 tracks.
   * - W2
     - W1, with each scan chain ordered in bands along the rows, so that a chain crosses each SRAM row once
     - Routed with no violation, 62.0% of the core, die
       1,335,108 um2. Flow setup +0.645 ns, hold at fast +0.101 ns after the ECO round. 173 routed nets cross
       the upper pair's row: 59 in the left margin, 58 in the gap, 56 in the right margin, 69% of their
       Metal2 and Metal4 tracks. The floorplan script takes the largest count seen, 174 (W8), for the least
       passage. The floorplan
       check counts 8 scan links across the row on the placements of W4 and W5, against 64 on release 1.1's.
   * - W3
     - Top on W2's partition, the partition's bottom pins at 1.44 um instead of 2.4 um
     - At 2.4 um the outer banks did not fit between the outer streams and the die's edges (9.6 um short). At
       1.44 um they stand 6.72 um from the core's edges. The top's grid stopped first on a partition supply piece
       at the right die edge with no strap of its net beyond it (only the left edge had that rule), then on a
       riser with no room for its via beside such a piece. With both mended the top routed with no violation:
       own utilization 60.1%, flow setup +0.365 ns, hold at fast +0.101 ns. The floorplan check found 4 pairs
       of TopMetal2 supply lines 4.17 um apart (TM2.bR asks 5 um).
   * - W4
     - W3 with the partition's TopMetal1 straps at an offset of 25.65 um instead of 17.1 um
     - TopMetal2 spacing passed, but the ECO round's detailed routing left 4 shorts between VDD and VSS on
       TopMetal2, one in each partition's gap: a VDD piece and a VSS piece stood side by side there, each with
       the other net's strap beyond it, so their joins crossed. The floorplan check did not look for shorts,
       and now does (Runs, Checks the project writes). Eleven more offsets from 4.275 to 47.025 um each gave
       joins of the two nets that met.
   * - W5
     - W2's partition with its rows taken out of the passages (the gap and the side margins beside each SRAM
       pair, with the SRAMs' 5 um halo), TopMetal1 offset 17.1 um as before
     - The pieces were the grid's repair straps for the short rows in the passages; without those rows the
       partition has none, and the top's grid needs no joins. Partition: 62.2% routed, flow setup +0.277 ns,
       hold at fast +0.104 ns, no violation, 171 nets across the upper pair's row (57, 61 and 53). Top: 71
       overflowing tracks at placement (release 1.1: 609), no violation after the ECO round, own utilization
       60.1%, die 5,946.72 x 1,185.14 um (7,047,696 um2), flow setup +0.405 ns, hold at fast +0.088 ns. Built at
       commit 16c1cc7, whose ``make all`` wrote the same final DEFs. Its full sign-off failed at the partition's
       electrical check: one net from the channel round the lower right SRAM through the gap, driven by an
       ``o21ai_1``, read 2.74 ns of slew at slow against the cells' 2.51 ns (the flow had read it under that).
       Partition setup +0.049 ns, hold +0.088 ns; the top passed every check but ``levels`` (setup +0.091 ns,
       hold +0.099 ns, 144.8 mW).
   * - W6
     - The partition's ECO round holds slews under 0.6 ns, as the top's does (commit f52696c)
     - Partition: 156 more cells in the ECO round, sign-off electrical, slack and clocks pass (setup +0.337 ns,
       hold +0.059 ns), 62.4% routed. Top: no violation after the ECO round, own utilization 59.8%, flow setup
       +0.379 ns, hold at fast +0.103 ns. A try that gave the region ports' hold repair after the clock tree a
       setup margin of 1 ns took partition setup to +0.832 ns but hold to +0.021 ns (an ``open_frame`` input in
       shift mode), and was not kept. Partition full sign-off: SIGNOFF PASS, 29 passed.
   * - W7
     - Partition ECO setup margin 0.8 ns instead of 0.1 ns; the top's ECO round repairs setup again with
       ``test_mode`` held at 1; then the banks' clock lead buffers buf_4 instead of buf_2 (commit f3ae9e8)
     - Partition sign-off setup +0.740 ns, hold +0.066 ns (a margin of 1.2 ns gave the same, +0.739 ns: the
       flow reached +0.828 ns in both). Its worst setup path is still ``region_frame_end[1]`` into the region's
       frame counter through the delay cell. Top with the capture repair: setup +0.349 ns, hold +0.098 ns, but
       the clock check failed: 16 DOUT registers of ``g_bank[1]`` had a clock slew of 155.6 ps at typical
       against 150 ps, behind a buf_2 lead buffer from the clock tree stage driving eight of them over 172 um.
       With buf_4 in the ECO round alone the slew stayed (156.2 ps); with buf_4 at the clock tree stage too the
       top's timing checks passed: setup +0.345 ns (``g_bank[2]``'s read data into its BIST register in
       capture mode), hold +0.096 ns. But the top's own utilization came to 60.6%, over the half point: the
       top's routed content was 1,009,950 um2, against 1,000,036 um2 in W5 and 997,104 um2 in W6 on the same
       outline.
   * - W8
     - Passages of 22 um instead of 20 um, the least width from the wires (17.6 um) now a check; the partition
       a row lower while its die would be over the specification's area (commit 8f6cfb0)
     - Partition 1,477.44 x 903.42 um (237 rows), 62.3% routed, 174 nets across the upper pair's row (52, 71
       and 51), no overflow at placement (tightest 119%), no violation; sign-off timing setup +0.724 ns, hold
       +0.060 ns. Top 5,969.76 x 1,181.36 um (7,052,436 um2), no overflowing gcell edge at placement (tightest
       124%, in ``g_bank[1]``'s band), no violation after the ECO round, own utilization 59.8%; sign-off
       timing setup +0.336 ns, hold +0.078 ns. This is release 1.2's layout.

Outline over a few widths
-------------------------

``make outline`` (``scripts/outline_table.py``) on the final DEFs of W8 holds each level's routed content
(partition 821,700 um2, top 1,000,264 um2 of cells, taps and SRAMs) and recomputes the outline for other passages.
The partition's height is its content at 62% to the nearest row, a row lower where a die area would be over the
specification's, within half a point of 62%. Figures other than the run's are estimates.

.. list-table::
   :header-rows: 1

   * - Passages (um)
     - Partition (um)
     - Rows
     - Partition
     - Die (um)
     - Die area (um2)
     - Top own
     - Width / height
     - Both within half a point
   * - 40
     - 1,451.52
     - 242
     - 62.1%
     - 5,866.08 x 1,200.26
     - 7,040,821
     - 60.8%
     - 4.89
     - no
   * - 50
     - 1,461.60
     - 240
     - 62.2%
     - 5,906.40 x 1,192.70
     - 7,044,563
     - 60.4%
     - 4.95
     - yes
   * - 60
     - 1,471.68
     - 238
     - 62.3%
     - 5,946.72 x 1,185.14
     - 7,047,696
     - 60.0%
     - 5.02
     - yes
   * - 66 (built)
     - 1,477.44
     - 237
     - 62.3%
     - 5,969.76 x 1,181.36
     - 7,052,436
     - 59.8%
     - 5.05
     - yes
   * - 70
     - 1,481.76
     - 236
     - 62.4%
     - 5,987.04 x 1,177.58
     - 7,050,219
     - 59.7%
     - 5.08
     - yes
   * - 80
     - 1,491.84
     - 235
     - 62.2%
     - 6,027.36 x 1,173.80
     - 7,074,915, over
     - 59.3%
     - 5.13
     - no
   * - 120 (release 1.1's width)
     - 1,531.68
     - 228
     - 62.5%
     - 6,186.72 x 1,147.34
     - 7,098,271, over
     - 57.8%
     - 5.39
     - no

The wires need passages of at least 17.6 um each. From 50 to 70 um both targets hold within half a point on
these contents, and from 80 um the die would be over the specification's area. Over the top's content seen
between runs (997,104 to 1,009,950 um2) the built 66 um gives 59.6% to 60.4%, and 70 um 59.5% to 60.3%, so 66 um
is the widest outline, proportion 5.05, that keeps a margin for that spread (Montilla-RDO floorplan, Outline).

Full sign-off and own checks of W8
----------------------------------

``signoff run signoff/LEVEL.toml --record -j 12`` on the layouts of commit 8f6cfb0 (outputs
``build/signoff_full/LEVEL``), then ``make checks`` on the same layouts. Excerpts::

   PASS  slack        78 of 78 items passed, 64 s
   PASS  drc          3 of 3 items passed, 649 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        90 of 90 items passed, 91 s
   PASS  drc          3 of 3 items passed, 354 s
   PASS  lvs          11 of 11 items passed, 357 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: frozen, rebuilt, faults, record
   ir_drop: PASSED: VDD 0.3236%, VSS 0.3445% of the supply summed over 2 levels at 1.25x, limit 2%
   current_density: PASSED montilla_rdo: worst 29.57% of the LEF limit on Metal1, bar 70%
   tm2_spacing: PASSED: wide TopMetal2 lines keep 5 um wherever they run side by side over 50 um, closest 10.00 um
   flat_timing: mode capture corner slow_1p08V_125C setup 0.336 top 0.336 hold 0.182 top 0.296 PASS
   flat_timing: mode func corner fast_1p32V_m40C setup 3.019 top 3.073 hold 0.060 top 0.078 PASS
   handoff_views: timing: PASSED 439 block pins timed, worst slack setup 0.876 ns, hold 0.283 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - readout_group
     - montilla_rdo
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, worst path
     - +0.724 ns, ``region_valid[1]`` into ``u_region1.hit_addr[5]`` through two hold delay cells, capture mode
     - +0.336 ns, ``u_buffer_bist.check_ones[2]`` into ``u_buffer_bist.fail[0]``, capture mode
   * - Hold, worst path
     - +0.060 ns, ``u_region2.u_fifo.staged_word[10]`` into its SRAM, capture mode
     - +0.078 ns, ``scan_in[18]`` into a frame builder group buffer's write pointer, capture mode
   * - Power at peak
     - 28.4 mW
     - 144.7 mW
   * - Power at idle (160 to 510 ns of the workload run, ``--only power``, outputs ``build/signoff_idle3/LEVEL``)
     - 27.1 mW
     - 28.2 mW of its own, 136.4 mW with the partitions
   * - Static IR drop at peak
     - 0.042%
     - 0.234%
   * - Die area, utilization (``make utilization``)
     - 1,334,749 um2, 62.3%
     - 7,052,436 um2, 59.8% of its own area
   * - Current density at 1.25 times peak, worst
     - 15.5%, Metal1
     - 29.6%, Metal1 in the band under ``g_bank[1]``
   * - Mutants caught, all modules and control logic
     - 29 of 30, 18 of 20
     - 27 of 30, 20 of 20

The idle power was measured with a copy of each level's sign-off configuration whose power window is 160 to
510 ns, outside the repository, with the sign-off command's power check alone.
