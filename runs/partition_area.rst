Partition area
==============

Release 1.3.1 routes the partition at 62.7% of its core against the specification's 62%: its routed content is
827,189 um2 (442,122 um2 of standard cells and 385,067 um2 of SRAMs) in a core of 1,318,419 um2 (237 rows, the
most that the specification's die area of 1,340,000 um2 for a partition allows). 62.0% in the same core needs
about 9,800 um2 less. This record holds the breakdown that chose the changes, every change tried with its
figures, failed ones too, and the layout that release 1.4 takes.

Every run below started from commit 4b9c8e0 (release 1.3.1's RTL, constraints, bench and flow) in a working
copy of its own with its own build folder, ran ``make readout_group-finish`` at ``THREADS=4``, and changed only
what its row says. Figures are the flow's: slow-corner setup and fast-corner hold after the ECO stage, and the
utilization of ``scripts/utilization.py`` on the final DEF. A build at eight threads of the chosen change gave
the same layout figure for figure.

Where the area is
-----------------

``make area-table`` (``scripts/area_table.py``) breaks a laid-out partition down by the cells' job from the
synthesized netlist to each stage's DEF. Release 1.3.1's table is in Runs, Area of readout_group by the cells'
job, release 1.3.1. In short (routed, um2):

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Class
     - um2
     - What sets it
   * - SRAMs
     - 385,067
     - the architecture
   * - synthesized logic (the region windows 149,521 um2 of it with their share of buffers, FIFOs 19,899,
       region control 8,152, BIST 4,394, arbiter 2,841)
     - 161,747
     - synthesis
   * - synthesized registers, and their swap to scan flops
     - 166,959 + 49,439
     - 3,408 registers, each with a reset pin; the scan flop of the same drive
   * - synthesized buffers and inverters, less 1,294 that repair removed
     - 23,841 - 10,253
     - synthesis, then placement repair
   * - repair buffers (placement 18,206, clock tree 1,999, ECO 1,290)
     - 21,495
     - fan-out limit of 8, slew and setup repair
   * - clock tree
     - 13,771
     - 3,408 registers, 90 gates and 4 SRAMs, fan-out limit of 8
   * - tie cells: one for each tied SRAM pin (B_DIN, bit masks, A_REN, B_WEN, the DLY pins)
     - 4,754
     - the repair steps (below)
   * - scan enable tree
     - 2,477
     - 3,496 loads, fan-out limit of 8
   * - logic rebuilt by repair, port buffers, hold buffers
     - 2,295 + 1,537 + 1,221
     - repair; hold: 49 cells on scan paths, 46 into SRAM pins, 23 register to register, 12 from inputs, 5 to
       outputs

Three trees of constant or nearly constant nets stand out among the repair buffers (traced from each buffer to
the driver of its tree): the RESET_B pins of the 2,586 flops that have no reset, driven by one tie cell through
489 buffers and inverters in 24 levels (3,288 um2); the scan enable through 681 cells (4,687 um2, the scan enable
tree and repair buffers on it); and the reset from the test bypass to 820 flops through 226 buffers, 35 of them
buf_8 and buf_16 (2,560 um2). The rest of the repair buffers lie on about 800 logic nets, three or fewer on most.

So the changes that the table supports are: a smaller mapping of the synthesized logic (the largest class that
layout does not fix), tie cells shared by neighbouring pins in place of buffer trees and of one tie cell for
each pin, and sizing down where slack allows.

Changes tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 11 9 9 9 32

   * - Run
     - Cells um2 (routed)
     - Rows, utilization
     - Setup (ns)
     - Fast hold (ns)
     - Outcome
   * - R0: release 1.3.1
     - 442,122
     - 237, 62.7%
     - +0.845
     - +0.104
     - baseline
   * - T1: tie cells shared, every tied pin, groups of up to 8 pins within 40 um
     - 443,909
     - 237, 62.8%
     - +0.904
     - 
     - failed: the clock tree step split the shared ties at SRAM pins again (534 cells added)
   * - T1 with groups within 10, 20 and 80 um, to the clock tree
     - 449,645 / 444,408 / 438,501 at the clock tree
     - 
     - 
     - 
     - failed: 262, 471 and 569 ties split again at SRAM pins; 440,112 um2 in R0 at that stage
   * - T2: tie cells shared by standard cells' pins only (the RESET_B tree), groups of up to 8 within 80 um
     - 439,823 (-2,299)
     - 237, 62.6%
     - +0.941
     - +0.027
     - works, for 0.077 ns of hold margin
   * - S1: slack spent for area and power by the placer's and repair's settings, at placement and the clock tree
     - 440,879 (-1,243)
     - 237, 62.6%
     - +0.805
     - -0.003
     - failed: -0.148 ns of setup before the ECO, and a hold miss in the flow
   * - S2: ``repair_timing -recover_power 100`` after setup repair at the clock tree
     - 439,471 (-2,651)
     - 237, 62.5%
     - +0.786
     - +0.044
     - works, for 0.060 ns of hold margin
   * - M1: synthesis at the high mapping effort, floorplan unchanged
     - 430,441 (-11,681)
     - 234, 62.6%
     - +0.804
     - +0.101
     - works; the floorplan's growth factor of 1.23 took three rows too many off
   * - M2: synthesis with the area goal
     - 442,122
     - 237, 62.7%
     - 
     - 
     - no change: the same netlist as the medium build
   * - C1: M1 with the growth factor 1.25 (M1's routed over synthesized area)
     - 431,963
     - 236, 62.2%
     - +0.807
     - +0.098
     - works
   * - C2: C1 and T2
     - 430,998
     - 236, 62.2%
     - +0.798
     - +0.064
     - 
   * - C3: C1 and S2
     - 430,281
     - 236, 62.1%
     - +0.808
     - +0.098
     - 
   * - C1b: M1 with the growth factor 1.254 (C1's routed over synthesized area)
     - 432,029 (-10,093)
     - 237, 62.0%
     - +0.828
     - +0.106
     - sign-off: clock slew over the limit (below)
   * - C4: C1b, T2 and S2
     - 430,011
     - 237, 61.8%
     - +0.788
     - +0.015
     - not taken: 0.091 ns of hold margin for 0.2 points
   * - D100: C1b with each clock tree leaf's registers within 100 um
     - 430,769 (-11,353)
     - 237, 61.9%
     - +1.035
     - +0.097
     - taken for release 1.4; worst clock pin slew at typical 55 ps and hold +0.073 ns at sign-off (below)
   * - D140: the same within 140 um
     - 432,041
     - 237, 62.0%
     - +0.824
     - +0.033
     - not taken: hold margin

T1 and T2, tie cells. A script (run at placement, after setup repair and before legalizing) walked from every
tie cell through the buffers and inverters behind it to the pins that take the constant, took the trees away,
and gave each group of up to eight neighbouring pins of one value a tie cell at the group's middle, the groups
made by halving the pins across their longer side. In T1 all 3,243 tied pins went onto 730 tie cells (-2,758 um2
at placement), but the clock tree step's repair gave every tied SRAM pin a tie cell of its own again,
with or without the setting that keeps tie cells apart, so the partition ended larger than R0. T2
left the ties at SRAM pins alone and shared those of the RESET_B tree: 2,587 pins on 358 tie cells. The repair
buffers fell by 3,910 um2 and the tie cells rose by 2,598 um2 (area table of T2's layout): -1,312 um2
on those classes, -2,299 um2 in all. The hold figure moved from +0.104 to +0.027 ns, with other repairs moved by
the new placement.

S1 and S2, sizing. Spending slack at placement and the clock tree gave 1,243 um2 but moved a path to -0.148 ns
before the ECO and hold to -0.003 ns. Recovering area after setup repair at the clock tree took 807 um2 off
resized cells and 1,067 um2 more of synthesized buffers (the scan enable tree lost 463 um2), with hold margin
falling to +0.044 ns.

M1, synthesis. The high effort builds the partition in 344,431 um2 against 355,338 um2 (21,600 cells against
23,086); it rebuilds at medium as well and keeps the better (synthesis reports the medium build 1.5%
worse). The region windows' logic fell by 10,008 um2, the BIST's by 901 um2 and the synthesized buffers by
3,632 um2; repair removed 1,803 um2 fewer of them and added 1,111 um2 more repair buffers, and rebuilt 1,127 um2
less logic (Runs, Area of readout_group by the cells' job, release 1.4, against release 1.3.1's). The worst path
at synthesis by its estimate met by 0.006 ns. On the global routes of M1 one BIST compare path (from region 1's
SRAM BIST data register through a nand4_1 on 0.255 pF to ``u_bist.fail[1]``) read -3.965 ns and -0.307 ns after
detailed routing; the ECO's setup repair mended it (+0.804 ns). In C1b the routed layout reads +0.613 ns before
the ECO. The top keeps the medium effort: its own area is under the specification's 60% already.

The floorplan sizes the partition's rows from the synthesized area times a growth factor. With the high effort
the routed cells are 1.254 times the synthesized ones (C1: 431,963 over 344,431 um2), against 1.23 at the RTL
freeze and 1.244 in release 1.3.1; at 1.23 M1 got 234 rows, at 1.25 C1 got 236, and at the measured 1.254 the
floorplan keeps release 1.3.1's 237 rows and die, where C1b's routed content is 817,096 um2, 61.97% of the core.

Combinations. T2 and S2 each work on top of M1 and cost hold margin. With the content at 62.0% in the die of
release 1.3.1, more recovery would take the figure away from 62% at 237 rows (C4: 61.8%) or, from about
815,700 um2 down, take a row off the partition and with it the block's die height; C4 reached neither with a
margin. Neither is taken.

Sign-off of C1b, and the fixes
------------------------------

``make signoff`` on C1b (commit bdd9523) failed three items, none of them area:

- Partition, clocks: the clock slew at four register pins read 174 ps at the typical corner, over the sign-off
  command's 150 ps. One buf_16 leaf above the lower SRAM pair's pins clocked three SRAM output registers beside it
  and two of the group arbiter's credit registers under the pair, 175 um away, whose wire runs round the SRAM.
  The tree builder groups the leaves by distance, blind to the SRAM between them; release 1.3.1's tree had
  leaves of up to 222 um too, and its clock slews passed. D100 bounds each leaf's registers to 100 um: the widest
  routed leaf spans 155 um, and the worst clock pin slew at typical is 55 ps (``signoff run --only clocks`` on
  D100's layout).
- Top, electrical: a repair buffer drove 313.6 fF at the slow corner, over the 300 fF limit, where the flow's
  extraction reads less (sign-off scales capacitance by 1.12 at slow). The top's ECO now repairs loads with 12%
  of each limit in hand.
- Top, setup: +0.384 ns on the packet buffer BIST's compare path, under the 0.385 ns (5% of the period) that
  release 1.4 keeps at every level, mode and corner; release 1.3.1's top had +0.360 ns. The top's ECO repairs
  setup to a margin of 0.5 ns in place of 0.3 ns.

On the top laid out again on D100's views the worst path moved to bank 2's read data: +0.322 ns in the flow,
though the ECO had given the bank's DOUT registers a clock lead of 0.415 ns. The lead compared the latest
arrivals, while setup takes the registers' clock with the constraints' early derate (0.95) and the bank's with
the late one (1.05); bank and registers part near the root of a tree about 4 ns deep, so the registers' capture
arrival was 4.016 ns against a latest arrival of 4.438 ns, and the lead as setup sees it 0.04 ns. The lead
procedure now measures, at the top's ECO, the registers' arrival from the setup check itself (the capture clock
of the path into each register at the slow corner). With that the top's ECO added 214 lead buffers in place of
57, and the flow's setup rose to +0.520 ns with fast hold at +0.101 ns. The partition keeps the lead as before.

``make signoff`` on that layout (D100 with the top's new lead, ECO margin 0.5 ns and loads repaired with 12% in
hand) passed every partition check but the record of figures, and failed two at the top:

- Top, setup: +0.322 ns on the BIST compare path into ``u_buffer_bist.fail[0]``, where the flow read +0.520 ns.
  Timed in a layout session with the capacitance of the top's extraction scaled by 1.12, as the sign-off command
  scales it at the slow corner (the hand-off's factor), the same layout read +0.260 ns on that path. The paths
  across the strip carry long wires, so the flow's nominal extraction read them up to 0.2 ns ahead of sign-off.
  The top's ECO now extracts, scales each corner's capacitance as sign-off does (1.12 at slow, 0.88 at fast,
  ``scripts/scale_spef.py``) and repairs on that; its setup margin is 0.45 ns, and the load repair needs no
  margin of its own.
- Top, electrical: ``trst_n`` met the TAP's reset synchronizer with no buffer between. Placement had given the port
  a buffer, and repair at the clock tree stage joined two reset pins to the port's net past it. The top's ECO
  now buffers any signal port that meets logic after its repairs (``buffer_bare_ports``).
- Partition, hold: +0.073 ns at the fast corner into an SRAM's data pins, where the flow read +0.097 ns on its
  nominal extraction; release 1.3.1 had +0.087 ns. With the partition's ECO on the scaled extraction and its
  hold margin of 0.05 ns unchanged, ``signoff run --only slack,electrical,clocks`` read +0.087 ns (run H05 below),
  for 2,127 um2 more of repair than D100. A margin of 0.1 ns on the scaled extraction cost 4,738 um2 (62.2%) and
  0.08 ns cost 3,261 um2 (62.1%).

.. list-table::
   :header-rows: 1
   :widths: 30 11 9 9 9 32

   * - Run
     - Cells um2 (routed)
     - Rows, utilization
     - Setup (ns)
     - Fast hold (ns)
     - Outcome
   * - H05: D100 with the ECO on the scaled extraction, hold margin 0.05 ns
     - 432,896 (-9,226)
     - 237, 62.0%
     - +1.084 (sign-off)
     - +0.087 (sign-off)
     - not taken: the top on its views failed global routing (below)
   * - H08: the same with a hold margin of 0.08 ns
     - 434,030
     - 237, 62.1%
     - +1.020
     - +0.111 (scaled)
     - not taken: area
   * - H10: the same with a hold margin of 0.1 ns
     - 435,507
     - 237, 62.2%
     - +1.014
     - +0.105 (scaled)
     - not taken: area

The top laid out on H05's views stopped at global routing: 412 nets had to leave the band under bank 2's left
part (4,485.6 to 4,996.8 um, up to 50.4 um), across which the router counted 248 tracks, and the
tightest place, at the entry of bank 1's band, asked 201% to 208% of what detailed routing can fill (release
1.3.1: 176%; the top on D100's views: 142%). Routed on with ``-allow_congestion``, detailed routing left 1,009
violations after 7 rounds, 74 of them in one gcell at bank 1's band entry ("more nets than tracks"). Without the
port buffer that the clock tree stage had added (below) global routing failed the same way, so the cause is the
placement that the new views led to, at the bank bands' entries, which have been the strip's tightest places
since release 1.1 (Runs, Area recovery; release 1.3's run C4 broke global routing beside bank 2 too). The
partition therefore keeps its ECO on the nominal extraction (D100), and its hold at the fast corner stays at
+0.073 ns, 0.014 ns under release 1.3.1's +0.087 ns, on an SRAM's data pins, beside the 0.05 ns of hold
uncertainty that the check holds back. The top's ECO keeps the scaled extraction and the port buffering, which
change no placement before routing: the port buffer is added at the ECO, and the clock tree stage is release
1.3.1's.

Release 1.4's partition against release 1.3.1's
-----------------------------------------------

By class, routed (Runs, Area of readout_group by the cells' job, release 1.3.1 and release 1.4; um2):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 1.3.1
     - 1.4
     - Change
     - By
   * - synthesized logic
     - 161,747
     - 154,465
     - -7,282
     - M1
   * - synthesized buffers and inverters
     - 23,841
     - 20,209
     - -3,632
     - M1
   * - of which removed by repair
     - -10,253
     - -10,391
     - -138
     - 
   * - resizing by repair
     - +49
     - -376
     - -425
     - 
   * - scan enable tree
     - 2,477
     - 1,905
     - -572
     - placement of the new netlist
   * - clock tree
     - 13,771
     - 13,089
     - -682
     - D100 and the new netlist
   * - port buffers
     - 1,537
     - 1,660
     - +123
     - 
   * - repair buffers
     - 21,495
     - 22,233
     - +738
     - 
   * - logic rebuilt by repair
     - 2,295
     - 2,460
     - +165
     - 
   * - hold buffers
     - 1,221
     - 1,564
     - +343
     - 
   * - standard cells
     - 442,122
     - 430,769
     - -11,353
     - 

By unit, the synthesized logic with its buffers: the region windows -10,008 um2, the BIST -901, the region
control -446, the arbiter -141, the logic at the SRAMs' pins -95, and the region FIFOs +678. Registers, clock
gates, scan flops, tie cells and the SRAMs are unchanged. The routed content is 815,836 um2 over the core of
1,318,419 um2: 61.88%.

Sign-off of the release layout
------------------------------

``make signoff`` on the layouts of commit 1524237 (partition D100, top with the new ECO), then ``signoff run
--record`` at both levels, which wrote runs/signoff.csv: SIGNOFF PASS for ``readout_group`` (29 passed) and for
``montilla_rdo`` (30 passed). The record check of the ``make signoff`` run itself failed only on the figures that
the release moves (cell area, synthesized cells, wire length, setup), before they were recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4
   * - Setup, worst mode and corner, partition / top
     - +0.776 / +0.360 ns
     - +1.059 / +0.528 ns (capture, slow)
   * - Hold, partition / top
     - +0.087 / +0.100 ns
     - +0.073 / +0.099 ns (capture, fast)
   * - Clock pin slew at typical, partition / top
     - 
     - 55.0 / 89.6 ps (at most 150)
   * - Static IR drop at peak, partition / top (VDD)
     - 0.042% / 0.146%
     - 0.047% / 0.187%
   * - Peak power, partition / top's own / block
     - 15.00 / 18.31 / 78.31 mW
     - 14.95 / 19.69 / 79.47 mW
   * - Idle power, partition / top's own / block (``make idle-power``)
     - 8.52 / 13.5 / 47.61 mW
     - 8.55 / 14.79 / 48.98 mW
   * - Flat timing (``make checks``), setup / hold
     - +0.358 / +0.035 ns
     - +0.527 / +0.073 ns
   * - IR drop at 1.25 times peak, both levels, VDD / VSS
     - 0.207% / 0.235%
     - 0.292% / 0.232%
   * - Current density at 1.25 times peak, partition / top
     - 15.4% / 24.9%
     - 12.6% / 22.5%
   * - TM2.bR, closest wide TopMetal2 lines
     - 10.00 um
     - 10.00 um
   * - Utilization, partition / top's own area (``make utilization``)
     - 62.7% / 57.7%
     - 61.9% / 58.6%

Every own check of ``make checks`` passed (scan shift, reset unknowns, IR drop, current density, TM2 spacing,
flat timing in every mode at both corners, BIST on the final netlists, clock insertion, hand-off views).

Written reasons for the figures that moved the wrong way:

- Partition hold, +0.073 ns against +0.087 ns: the new placement's SRAM data pins at the fast corner; the change
  that restored +0.087 ns (H05) made the top's global routing fail (above).
- Top hold, +0.099 ns against +0.100 ns: within a picosecond, on the TAP's status synchronizer at the fast
  corner.
- Top peak and idle power and IR drop: the top's clock power at peak rose from 6.12 to 7.34 mW (``make
  idle-power``'s table read against release 1.3.1's peak runs), with 347 clock lead buffers at the banks in place
  of 272 (the clock tree and ECO stages together; the ECO's now add 215 where release 1.3.1's added 53); the top's worst static drop is now at a clock tree buffer beside bank 1. The partition's worst drop, also
  at a clock tree buffer, rose from 0.042% to 0.047% with its new tree.
