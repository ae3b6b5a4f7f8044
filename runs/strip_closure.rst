Closing both levels on the specification's outline
==================================================

The locked limits now carry the outline as goals on ``die_area_um2``: at most 1,340,000 um2 for the partition and
7,070,000 um2 for the block. At the RTL freeze's layout the partition was 1,383,750 um2 (59.8%) and the block
7,659,530 um2 (48.0% of the top's own area). The RTL is unchanged from the freeze (commit 53e7f8f). Every run
below was made at 8 threads in the working tree and judged at placement by the global router's overflow, then by
the sign-off command's slack, electrical and clock checks (output ``build/signoff_runs/LEVEL_timing``).

Partition
---------

The core is now sized from the measured growth from synthesized to routed cells (1.23 at the RTL freeze) instead
of 1.3 times the synthesized cells. At 62.5% it came to 228 rows and routed at 62.3% with setup +0.416 ns and
hold +0.075 ns at sign-off, and no router violation. The top's strip then needed more height than 60% of the
top's own area allows (section Strip), so the partition was sized for 65%: 219 rows, 1,531.68 x 835.38 um, one
overflowing gcell edge at placement (tightest 114%), 64.9% routed, no router violation.

Strip
-----

The packet buffer's macros were turned to face up and moved to the strip's bottom row, with their DOUT
registers in a band of rows over the pins, and the pairs were spread over the span between their streams. The
band's height then set the strip. Each step below was judged by global routing at placement (overflowing
tracks, the tightest gcell against what detailed routing can fill, and the share of the die above 100%):

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 12

   * - Placement
     - Overflow
     - Tightest
     - Over 100%
   * - Band of 4 rows (strip 257.04 um)
     - 13,221
     - 437%
     - 9%
   * - The same, gap between the macros of a pair kept free of cells
     - 15,133
     - 455%
     - 8.3%
   * - Band of 10 rows
     - 1,089
     - 197%
     - 3.1%
   * - Channels between the partitions kept free of cells, band of 6, 8, 10, 12 and 14 rows
     - 5,842, 3,303, 1,763, 434, 37
     - 374% to 133%
     - 6.1% to 2.1%
   * - Band of 4 rows without any repair buffer (to see the netlist's own demand)
     - 9,392
     - 219%
     - 9.3%
   * - 14 rows, group buffers laid at the frame builder, held through timed placement
     - 2,251
     - 271%
     - 3.9%
   * - The same, register, TAP and test ports moved from the left end to the middle
     - 4
     - 123%
     - 1.5%
   * - The same with bands of 10 and 12 rows
     - 495, 124
     - 200%, 135%
     - 3.3%, 2.2%
   * - 14 rows, synthesis's buffers taken out before placement (final)
     - 17
     - 134%
     - 1.6%

About 300 nets cross the middle of each macro within the band: each macro's 208 signal nets at its pins and
the wires of the streams, registers and repair buffers that run beside them. The congestion over the first
pair named the registers' counter and status wires (``cluster_sum``, ``dropped_sum``, ``core_read_data``)
beside the banks' read and BIST data, which is why moving the register port to the middle helped most.

Two trials of the gathering failed first. Laying each group buffer at full density and laying it again after
timed placement left the scan chains, stitched in between, running back to where timed placement had moved
the cells (89,906 overflowing tracks); at half density the same (74,772). Holding the cells in place through
timed placement fixed it.

At 60% of the top's own area the strip could have been about 258 um tall; it is 294.84 um, and the top's own
utilization is 51%. Three different layouts were tried at 60% (bands of 4, 6 and 8 rows, the last two with
free channels between and beside the macros, and the diagnostic run without repair buffers), and none came
within 3,000 overflowing tracks.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Layout
     - Flow, final
     - Sign-off setup
     - Worst path at sign-off
   * - 14-row band, group buffers where the placer put them
     - +0.046
     - -0.294
     - frame builder, group-0 head to head (11 endpoints)
   * - Group buffers gathered, register ports in the middle
     - +0.199
     - -0.227
     - packet buffer BIST check bit to the bank-3 fail bit
   * - The technology LEF's via resistance kept in the flow's parasitics
     - -0.025
     - -0.096
     - the same (30 endpoints)
   * - ECO stage: the SRAM clock lead set again, 0.1 ns setup margin
     - +0.191
     - -0.089
     - the same (1 endpoint)
   * - Synthesis's buffers taken out before placement
     - +0.323
     - +0.284
     - passes; hold +0.093 ns

The gap between the flow's slack and sign-off's was 0.49 ns on the BIST check path. The platform's wire values
set every via layer to a ten-thousandth of its technology LEF resistance (0.002 against 20 ohm), and with the
LEF's values kept, the partition's extracted signal resistance went from 0.55 to 4.65 MOhm summed over its nets.
The gap on that path fell to 0.07 ns. The rest comes from sign-off's capacitance scaling at the slow corner
(1.12), which the ECO stage's 0.1 ns setup margin covers.

The check bit of the packet buffer's BIST drives 256 compare gates spread over 4.5 mm. Synthesis had buffered it
as a chain, and repair could not undo that without removing buffers, which the stages avoid. Taking
synthesis's 520 buffers out before placement let repair build every tree from the placement.

ECO stage
---------

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Level, final layout
     - Setup before (flow)
     - Setup after (flow)
     - Hold before / after (fast)
     - Change
   * - readout_group
     - +0.405
     - +0.405
     - +0.085 / +0.093
     - 10 hold buffers
   * - montilla_rdo
     - +0.136
     - +0.323
     - +0.082 / +0.094
     - 18 clock lead buffers and repair: 84 cells more, 0 router violations

Routing moves the macros' clock pins later than the tree's estimate. In the layout before synthesis's buffers
were taken out, the outer banks had lost their lead (bank 0 at -0.057 ns, bank 3 at +0.037 ns against the
0.3 ns set at the tree), and their read registers missed the flow's setup by up to 0.026 ns; the ECO stage added
46 delay buffers on their clock leaves and brought every bank to 0.305 ns or more. In the final layout bank 0
came out of routing at 0.277 ns and bank 3 at 0.103 ns; 18 buffers brought them to 0.376 and 0.303 ns.

Power over the peak burst
-------------------------

Both levels' sign-off configurations now take the power window from the workload run's ``peak_start_ns`` and
``peak_end_ns`` (515 to 15,899 ns of the run's 43,612 ns). The bench checks that the window is the peak: every
region offered and taking a hit on at least 99.95% of its 2,001 cycles, its window of open clusters full on at
least 93.2%, cluster words of all 16 regions at the links, and both links sending data on 94.7%. For the power
before the window, the same layouts were run with the configurations without the ``[power]`` window, and for
the power at idle with a window from 160 to 510 ns, after the resets and before the first hit (the sign-off
command's power and IR checks only, output ``build/signoff_nowin/LEVEL`` and ``build/signoff_idle/LEVEL``).
The top's power check counts a partition with the power of the partition's own full sign-off run, so in those
two runs the top's figure holds its own cells and the packet buffer only, and the block's is their sum.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Power (mW)
     - Whole run
     - Peak burst
     - Idle
   * - ``readout_group``
     - 25.53
     - 28.32
     - 26.98
   * - ``montilla_rdo``, own cells and packet buffer
     - 28.99
     - 30.30
     - 27.65
   * - Block, four partitions and the top
     - 131.1 (sum)
     - 143.6
     - 135.6 (sum)

Clocks take most of it: at the peak a partition's clock tree draws 7.6 mW and its registers 17.5 mW, and no
register is clock-gated but the BIST engines'. The partition's IR drop rose from 0.052% over the whole run to
0.054% over the burst; the top's, which counts the partitions' current only with their full run's power, is
0.230% over the burst. The own checks' IR drop at 1.25 times peak summed over the levels is 0.325% on VDD and
0.339% on VSS, and the worst current density 26.8% of the LEF's limit, both over the burst.
