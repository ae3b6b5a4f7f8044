Runs
====

One row per run that decided something. Slack is at the slow corner for setup and the fast corner for hold, from the flow unless the row says sign-off. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 10 10 10 14 8 14 30

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2), cells
     - Record
   * - First synthesis, depth 16
     - readout_group
     - synthesis
     - -0.95
     - 
     - 
     - 
     - 
     - 21,064 cells
     - First synthesis and the window depth
   * - First synthesis, depth 18
     - readout_group
     - synthesis
     - -0.81
     - -11.0
     - 
     - 
     - 
     - 737,250 with SRAMs, 23,008 cells
     - First synthesis and the window depth
   * - First synthesis
     - montilla_rdo
     - synthesis
     - -0.35
     - -35.6
     - 
     - 
     - 
     - 14,249 cells
     - First synthesis and the window depth
   * - First placement
     - readout_group
     - placement
     - +0.736
     - 0
     - 
     - 0 edges
     - 
     - 387,921, 23,598 cells
     - Placement at both levels
   * - First placement
     - montilla_rdo
     - placement
     - -0.972
     - -5.95
     - 
     - 10 edges
     - 
     - 359,117, 18,773 cells
     - Placement at both levels
   * - First route
     - montilla_rdo
     - global route, failed
     - 
     - 
     - 
     - 506% at worst
     - 
     - 
     - Clock tree, routing and GDS
   * - Routed
     - readout_group
     - GDS
     - +0.164
     - 0
     - +0.070
     - 453 edges
     - 0
     - 431,858, 26,583 cells
     - Clock tree, routing and GDS
   * - Routed
     - montilla_rdo
     - GDS
     - +0.112
     - 0
     - +0.101
     - 2,976 edges
     - 0
     - 378,807, 21,799 cells
     - Clock tree, routing and GDS
   * - Sign-off timing
     - readout_group
     - sign-off
     - +0.213
     - 0
     - +0.059
     - 
     - 
     - 
     - Sign-off timing of the routed levels
   * - Sign-off timing, scan ports in every mode
     - montilla_rdo
     - sign-off
     - -5.70
     - 
     - +0.099
     - 
     - 
     - 
     - Sign-off timing of the routed levels
   * - Sign-off timing, scan ports in shift only
     - montilla_rdo
     - sign-off
     - +0.086
     - 0
     - +0.102
     - 
     - 
     - 
     - Sign-off timing of the routed levels
   * - First full sign-off
     - readout_group
     - sign-off
     - +0.213
     - 0
     - +0.059
     - 
     - 0
     - 431,860
     - First full sign-off runs
   * - First full sign-off, stale layout
     - montilla_rdo
     - sign-off
     - +0.086
     - 0
     - +0.102
     - 
     - 169,528
     - 
     - First full sign-off runs
   * - Own checks
     - both
     - checks
     - -1.790 flat, capture
     - 
     - +0.059 flat
     - 
     - 
     - 
     - First run of the project's own checks
   * - Grid, port band, GDS merge
     - montilla_rdo
     - sign-off of the changed checks
     - +0.177 flow
     - 0
     - +0.102 flow
     - 
     - 0
     - 1,325,503 with fill
     - Top power grid, region port band and GDS merge
   * - Gates
     - both
     - GDS and gates
     - +0.687 / +0.177
     - 0
     - +0.092 / +0.102
     - 
     - 0
     - 
     - Flow gates for CI
   * - Full sign-off at the RTL freeze
     - readout_group
     - SIGNOFF PASS
     - +0.900
     - 0
     - +0.086
     - 
     - 0
     - 432,958, 23,042 cells
     - Full sign-off at the RTL freeze
   * - Full sign-off at the RTL freeze
     - montilla_rdo
     - SIGNOFF FAIL (slack, gatesim)
     - -0.620
     - 
     - +0.073
     - 
     - 0
     - 388,791, 14,672 cells
     - Full sign-off at the RTL freeze
   * - Top closure, margins and slew limit
     - montilla_rdo
     - sign-off timing
     - +0.125 sign-off
     - 0
     - +0.089 sign-off
     - 
     - 0
     - 
     - Closing the top after the RTL freeze
   * - Top closure, output hold and no size-down
     - montilla_rdo
     - sign-off timing
     - +0.106 sign-off
     - 0
     - +0.096 sign-off
     - 
     - 0
     - 396,423
     - Closing the top after the RTL freeze
   * - Full sign-off from a clean checkout
     - readout_group
     - SIGNOFF PASS
     - +0.900
     - 0
     - +0.086
     - 
     - 0
     - 23,042 cells
     - Full sign-off from a clean checkout
   * - Full sign-off from a clean checkout
     - montilla_rdo
     - SIGNOFF FAIL (record only)
     - +0.106
     - 0
     - +0.096
     - 
     - 0
     - 14,672 cells
     - Full sign-off from a clean checkout
   * - Full sign-off of the closed top, recorded
     - both
     - SIGNOFF PASS at both levels
     - +0.900 / +0.106
     - 0
     - +0.086 / +0.096
     - 
     - 0
     - 396,423 at the top
     - Full sign-off from a clean checkout, section Full sign-off of the closed top
   * - Partition sized from its routed content, 62.5%
     - readout_group
     - routed
     - +0.409
     - 0
     - +0.092
     - 0 at placement
     - 0
     - 434,015, 27,033 cells
     - Closing both levels on the specification's outline, section Partition
   * - Partition at 65%
     - readout_group
     - routed, ECO
     - +0.405
     - 0
     - +0.093
     - 1 edge at placement
     - 0
     - 435,124, 26,965 cells
     - Closing both levels on the specification's outline, section Partition
   * - Strip with a 4-row band over the packet buffer's pins
     - montilla_rdo
     - placement
     - -0.209
     - -0.571
     - -0.025
     - 13,221 tracks
     - 
     - 373,605
     - Closing both levels on the specification's outline, section Strip
   * - Strip with a 14-row band, free channels
     - montilla_rdo
     - routed, sign-off timing
     - -0.294 (sign-off)
     - 
     - 
     - 37 tracks at placement
     - 0
     - 397,501
     - Closing both levels on the specification's outline, sections Strip and Timing
   * - Group buffers gathered, register ports in the middle
     - montilla_rdo
     - routed, sign-off timing
     - -0.227 (sign-off)
     - 
     - 
     - 4 tracks at placement
     - 0
     - 394,841
     - Closing both levels on the specification's outline, section Timing
   * - Via resistance of the technology LEF kept, ECO clock lead
     - montilla_rdo
     - routed, sign-off timing
     - -0.089 (sign-off)
     - 
     - 
     - 4 tracks at placement
     - 0
     - 392,121
     - Closing both levels on the specification's outline, section Timing
   * - Synthesis buffers taken out before placement
     - montilla_rdo
     - routed, ECO
     - +0.323
     - 0
     - +0.094
     - 17 tracks at placement
     - 0
     - 392,685, 21,886 cells
     - Closing both levels on the specification's outline, sections Timing and ECO stage
   * - Full sign-off on the specification's outline, recorded
     - both
     - SIGNOFF PASS at both levels
     - +0.423 / +0.284
     - 0
     - +0.082 / +0.093
     - 
     - 0
     - 435,124 / 392,685
     - Closing both levels on the specification's outline; Power over the peak burst
   * - Memory BIST and TAP on the final netlists
     - montilla_rdo
     - gate-level, 7 scenarios pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Memory BIST and TAP on the final netlists

   * - make signoff from a clean checkout of commit 52deb80
     - both
     - SIGNOFF PASS at both levels, own checks pass
     - +0.423 / +0.284
     - 0
     - +0.082 / +0.093
     - 
     - 0
     - 435,124 / 392,685
     - Release 1.0, section Rebuild and full sign-off
   * - Release runs, --release
     - both
     - SIGNOFF PASS at both levels
     - +0.423 / +0.284
     - 0
     - +0.082 / +0.093
     - 
     - 0
     - 435,124 / 392,685
     - Release 1.0, section Release runs
   * - Mutants with the default draw and --seed 2, release 1.0 bench
     - both
     - mutants: default passes; seed 2 fails at both levels (20 and 23 of 30)
     - 
     - 
     - 
     - 
     - 
     - 
     - Mutant survivors
   * - Mutants with the default draw and --seed 2, strengthened bench
     - both
     - mutants: default passes; seed 2 passes at the partition, top 25 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - Mutant survivors
   * - Memory BIST with faults in every memory and stuck address pins
     - montilla_rdo
     - gate-level, 10 scenarios pass
     - 
     - 
     - 
     - 
     - 
     - 
     - Memory BIST and TAP on the final netlists
   * - Full sign-off with the strengthened bench, recorded, and make checks
     - both
     - SIGNOFF PASS at both levels (29 and 30 passed), own checks pass
     - +0.423 / +0.284
     - 0
     - +0.082 / +0.093
     - 
     - 0
     - 435,124 / 392,685
     - Mutant survivors
   * - make signoff from a clean checkout of commit d116e70, then --release
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes
     - +0.423 / +0.284
     - 0
     - +0.082 / +0.093
     - 
     - 0
     - 435,124 / 392,685
     - Release 1.0.1
   * - Release 1.0.1's arrangement on a strip of 60% (68 rows, band of 4 rows), partition at 62% (229 rows)
     - montilla_rdo
     - placement
     - 
     - 
     - 
     - 65,636 tracks
     - 
     - 374,942
     - Area recovery
   * - A: TopMetal1 opened to the top's signals, same outline
     - montilla_rdo
     - placement
     - -0.721
     - -2.70
     - 
     - 55,660 tracks
     - 
     - 386,286
     - Area recovery
   * - B, diagnostic: the banks' 360 BIST pins taken off their nets, same outline
     - montilla_rdo
     - placement
     - -0.317
     - -0.38
     - 
     - 71,832 tracks
     - 
     - 389,169
     - Area recovery
   * - C1: banks at the strip's ends, all pins up, same outline
     - montilla_rdo
     - global route of the routing stage, stopped
     - +0.213
     - 0
     - 
     - 800 tracks at placement, 11,146 at routing
     - 
     - 367,596
     - Area recovery
   * - C2: the inner banks at the strip's top with their pins down, same outline
     - montilla_rdo
     - global route of the routing stage, stopped
     - -0.322
     - -3.47
     - 
     - 609 tracks at placement, 12,386 at routing
     - 
     - 373,046
     - Area recovery
   * - C2 routed on through the overflow, bands of 4, 5 and 6 rows
     - montilla_rdo
     - detailed route, not closed
     - 
     - 
     - 
     - 
     - 7,447, 3,108, 2,589
     - 
     - Area recovery
   * - C2 with bands of 7 rows (strip 268.38 um)
     - montilla_rdo
     - detailed route
     - +0.083
     - 0
     - +0.085
     - 
     - 0
     - 399,315
     - Area recovery
   * - Outline of 71 and 226 rows, commit 76f7404, sign-off timing
     - both
     - GDS
     - +1.114 / -0.033
     - 
     - +0.075 / +0.059
     - 
     - 0
     - 435,532 / 395,360
     - Area recovery
   * - BIST write data tree, DOUT registers pulled through chains, clock lead 0.4 ns (commit ba5f7c6), sign-off timing
     - montilla_rdo
     - GDS
     - +0.443
     - 0
     - +0.066
     - 
     - 0
     - 397,564
     - Area recovery
   * - Full sign-off of the layouts of commit ba5f7c6, recorded, and make checks
     - both
     - SIGNOFF PASS at both levels; flat hold at fast -0.008 ns on the link words
     - +1.114 / +0.443
     - 0
     - +0.075 / +0.066
     - 
     - 0
     - 435,532 / 397,564
     - Area recovery
   * - Link words held 0.5 ns past the mean arrival (commit 570d38c): full sign-off, recorded, and make checks
     - both
     - SIGNOFF PASS at both levels (29 and 30 passed), own checks pass
     - +1.114 / +0.527
     - 0
     - +0.075 / +0.054
     - 
     - 0
     - 435,532 / 397,250
     - Area recovery
   * - make signoff from a clean checkout of commit 4df179e, then --release
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes
     - +1.114 / +0.527
     - 0
     - +0.075 / +0.054
     - 
     - 0
     - 435,532 / 397,250
     - Release 1.1
   * - Bands fenced for the DOUT registers, tie cells and the write data's tree, 4 and 5 rows (after commit 439a6f4)
     - montilla_rdo
     - detailed route, not closed
     - -3.519 / -3.644 at placement
     - 
     - 
     - 144 and 69 tracks at placement
     - 8,435 and 1,225
     - 
     - Area recovery
   * - W1: partition passages 20 um, old scan order
     - readout_group
     - global route at the routing stage, failed
     - +1.459 at placement
     - 
     - 
     - 2,968 tracks
     - 
     - 420,201 at placement
     - Outline width
   * - W2: scan chains in bands along the rows
     - readout_group
     - ECO round, routed
     - +0.645
     - 0
     - +0.101
     - 
     - 0
     - 433,208
     - Outline width
   * - W3: top on W2's partition, bottom pins at 1.44 um
     - montilla_rdo
     - GDS; floorplan check failed (TM2 spacing)
     - +0.365
     - 0
     - +0.101
     - 
     - 0
     - 398,185
     - Outline width
   * - W4: partition TopMetal1 offset 25.65 um
     - montilla_rdo
     - ECO round left 4 TopMetal2 supply shorts
     - +0.437
     - 0
     - +0.100
     - 
     - 4
     - 
     - Outline width
   * - W5: no rows in the passages (commit 16c1cc7), full sign-off
     - both
     - SIGNOFF FAIL partition (electrical: one slew), top 29 passed but levels
     - +0.049 / +0.091
     - 0
     - +0.088 / +0.099
     - 0 / 71 tracks at placement
     - 0
     - 435,705 / 398,537
     - Outline width
   * - W6: partition ECO holds slews under 0.6 ns (commit f52696c)
     - both
     - partition SIGNOFF PASS; top flow only
     - +0.337 / +0.379 flow
     - 0
     - +0.059 / +0.103 flow
     - 
     - 0
     - 437,383 / 394,503
     - Outline width
   * - W7: partition ECO setup margin 0.8 ns, top ECO in capture mode, lead buffers buf_4 (commit f3ae9e8)
     - both
     - sign-off timing checks pass; top own utilization 60.6%
     - +0.740 / +0.345
     - 0
     - +0.066 / +0.096
     - 
     - 0
     - 437,463 / 407,349
     - Outline width
   * - W8: passages 22 um (commit 8f6cfb0): full sign-off, recorded, and make checks
     - both
     - SIGNOFF PASS at both levels (29 and 30 passed), own checks pass
     - +0.724 / +0.336
     - 0
     - +0.060 / +0.078
     - 0 / 0 at placement
     - 0
     - 436,634 / 397,664
     - Outline width
   * - make signoff from a clean checkout of commit f8c6bdf, then --release
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes
     - +0.724 / +0.336
     - 0
     - +0.060 / +0.078
     - 
     - 0
     - 436,634 / 397,664
     - Release 1.2
   * - C1: gated partition RTL through release 1.2's flow
     - readout_group
     - placement ran out of memory: the scan enable's buffer tree never ended with the gates' test enables on it
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock gating
   * - C2: every gate, scan enable tree over all its loads (commit 7af0ce5)
     - both
     - routed, ECO; floorplan check failed on 9 scan links across the SRAM row (at most 8)
     - +0.845 / +0.410 flow
     - 0
     - +0.104 / +0.053 flow
     - 
     - 0
     - 442,122 / 363,030
     - Clock gating
   * - C3: scan bands cut at the SRAM pairs' rows
     - readout_group
     - placement; still 9 links, not kept
     - +0.731 flow
     - 0
     - 
     - 
     - 
     - 423,581 placed
     - Clock gating
   * - C4: each clock gate moved to the median of its registers before the tree
     - both
     - partition routed; top global routing failed (GRT-0116) beside bank 2; not kept
     - +0.826 / +0.330 cts
     - 0
     - +0.025 / -0.034 cts
     - 409 nets for 248 tracks
     - 
     - 443,935 / 349,729 cts
     - Clock gating
   * - C2 layouts: full sign-off, recorded, make checks, make idle-power
     - both
     - SIGNOFF PASS at both levels (29 and 30 passed), own checks pass; idle 8.52 / 47.61 mW
     - +0.776 / +0.360
     - 0
     - +0.087 / +0.100
     - 
     - 0
     - 442,122 / 363,030
     - Clock gating
   * - make signoff from a clean checkout of commit 08ccc0c, then --release and make idle-power
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes; idle 8.52 / 47.61 mW
     - +0.776 / +0.360
     - 0
     - +0.087 / +0.100
     - 
     - 0
     - 442,122 / 363,030
     - Release 1.3
   * - Mutant check, default draw and seeds 2 and 3 at both levels, on the bench of release 1.3.1
     - both
     - every draw meets the bars: partition 29, 28, 30 of 30; top 27, 26, 29 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - Mutant survivors
   * - make signoff from a clean checkout of commit a80e949, then --release
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes; DEFs identical to release 1.3's
     - +0.776 / +0.360
     - 0
     - +0.087 / +0.100
     - 
     - 0
     - 442,122 / 363,030
     - Release 1.3.1
   * - Area table of release 1.3.1's partition (make area-table)
     - readout_group
     - breakdown by the cells' job: windows' logic 149,521 um2, repair buffers 21,495 um2, ties 4,754 um2
     - 
     - 
     - 
     - 
     - 
     - 442,122
     - Partition area
   * - Partition area recovery runs T1, T2, S1, S2, M1, M2, C1 to C4, D100, D140, H05 to H10
     - readout_group
     - ECO; synthesis at high effort taken (D100: 61.9%)
     - +1.035 (D100)
     - 0
     - +0.097 (D100)
     - 
     - 0
     - 430,769 (D100)
     - Partition area
   * - make signoff on C1b (commit bdd9523)
     - both
     - SIGNOFF FAIL: partition clock slew 174 ps at typical; top capacitance 313.6 fF, setup +0.384
     - +0.799 / +0.384 (sign-off)
     - 0
     - +0.086 / +0.094
     - 
     - 0
     - 432,029 / 364,640
     - Partition area
   * - make signoff on D100 with the top's new lead
     - both
     - SIGNOFF FAIL: top setup +0.322 ns (nominal extraction read +0.520), trst_n without buffer
     - +1.059 / +0.322 (sign-off)
     - 0
     - +0.073 / +0.099
     - 
     - 0
     - 430,769 / 377,436
     - Partition area
   * - Top on H05's partition views
     - montilla_rdo
     - global routing failed at the bank bands (GRT-1285); with -allow_congestion 1,009 violations left
     - 
     - 
     - 
     - 412 nets on 248 tracks
     - 1,009
     - 
     - Partition area
   * - make signoff at commit 1524237, then --record
     - both
     - SIGNOFF PASS at both levels, own checks pass
     - +1.059 / +0.528 (sign-off)
     - 0
     - +0.073 / +0.099
     - 
     - 0
     - 430,769 / 377,515
     - Partition area
   * - make signoff from a clean checkout of commit c2d8514, then --release
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes; DEFs identical to commit 1524237's
     - +1.059 / +0.528
     - 0
     - +0.073 / +0.099
     - 
     - 0
     - 430,769 / 377,515
     - Release 1.4
   * - Metal-only ECO of one tied SRAM pin on release 1.4's layouts
     - both
     - ECO layout, GDS, base layers equal, sign-off slack and frozen pass
     - +1.059 / +0.528 (sign-off)
     - 0
     - +0.073 / +0.099
     - 
     - 0
     - unchanged
     - Metal-only ECO
   * - Top on the release 1.5 netlist with the spare groups
     - montilla_rdo
     - global routing failed (GRT-0116); also without the spare groups and on release 1.4's partition views
     - 
     - 
     - 
     - 8,600 tracks, 202%
     - 
     - 
     - Spare cells and the metal revision
   * - Top with release 1.4's netlist, new partition views
     - montilla_rdo
     - routed
     - +0.217
     - 0
     - +0.078
     - 7,250 tracks, 156%
     - 0
     - 368,325
     - Spare cells and the metal revision
   * - Top with cells that don't serve an inner bank moved out of its band
     - montilla_rdo
     - routed
     - +0.285
     - 0
     - +0.048
     - 900 tracks, 101%
     - 0
     - 369,210
     - Spare cells and the metal revision
   * - Partition with spare groups, full sign-off
     - readout_group
     - SIGNOFF FAIL on record only; hold +0.040 ns on open_frame[1]
     - +0.837 (sign-off)
     - 0
     - +0.040
     - 
     - 0
     - 434,369
     - Spare cells and the metal revision
   * - Partition, second hold repair in the capture mode
     - readout_group
     - sign-off slack only
     - +0.840 (sign-off)
     - 0
     - +0.042
     - 
     - 
     - 434,427
     - Spare cells and the metal revision
   * - Full sign-off at commit 7df564f, then --record (flow margin on the bottom-edge inputs)
     - both
     - SIGNOFF PASS at both levels, own checks pass
     - +0.788 / +0.577 (sign-off)
     - 0
     - +0.082 / +0.099
     - 688 tracks, 98% (top)
     - 0
     - 435,779 / 374,581
     - Spare cells and the metal revision
   * - Metal revision 1 rehearsed on release 1.5's top
     - montilla_rdo
     - ECO layout, base layers equal, equivalent at revision 1, gate-level reads pass
     - +0.679 (flow)
     - 0
     - +0.099 (flow)
     - 
     - 0
     - unchanged
     - Metal-only ECO
   * - make signoff from a clean checkout of commit dedf163, then --release
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes; DEFs identical to commit 7df564f's
     - +0.788 / +0.577
     - 0
     - +0.082 / +0.099
     - 
     - 0
     - 435,779 / 374,581
     - Release 1.5
   * - Release 1.5 rebuilt from this checkout as the base of 1.5.1
     - both
     - GDS; twelve files equal to release 1.5's recorded checksums, ODBs included
     - +0.788 / +0.577 (1.5)
     - 0
     - +0.082 / +0.099 (1.5)
     - 
     - 0
     - unchanged
     - Patch of release 1.5.1
   * - THROTTLE_SEEN, nine cells over groups g16 and g17, leaf 79
     - montilla_rdo
     - metal-only ECO; sign-off electrical fails (leaf buffer fanout 9 of 8)
     - +0.679 (flow)
     - 0
     - +0.099 (flow)
     - 
     - 0
     - unchanged
     - Patch of release 1.5.1
   * - Same, leaf 50 and leaf 51
     - montilla_rdo
     - metal-only ECO; hold +0.090 on leaf 50, +0.099 on leaf 51; nets over 300 um (review T-1)
     - +0.680 (flow)
     - 0
     - +0.090 / +0.099 (flow)
     - 
     - 0
     - unchanged
     - Patch of release 1.5.1
   * - Eight cells in group g17, leaf 51, then with the buffer
     - montilla_rdo
     - metal-only ECO; the flag's hold +0.040, then +0.092
     - +0.680 (flow)
     - 0
     - +0.040 / +0.092 (flow)
     - 
     - 0
     - unchanged
     - Patch of release 1.5.1
   * - Eight cells in group g17, leaf 82 (the release patch), full sign-off in the working tree
     - both
     - SIGNOFF PASS at both levels, own checks pass, base layers equal, equivalent
     - +0.788 / +0.577
     - 0
     - +0.082 / +0.099
     - 
     - 0
     - 435,779 / 374,581
     - Patch of release 1.5.1
   * - make signoff from a clean checkout of commit 09b6949, then --release
     - both
     - base layouts equal to release 1.5's; SIGNOFF PASS at both levels, own checks pass, release passes; the top's layout identical to the working tree's
     - +0.788 / +0.577
     - 0
     - +0.082 / +0.099
     - 
     - 0
     - 435,779 / 374,581
     - Release 1.5.1
   * - Trial at 6.667 ns (150 MHz) of release 1.5.1's RTL and floorplan, own build folder, measurement only
     - readout_group
     - final (routed)
     - +0.592
     - 0
     - +0.089
     - 787 before detailed routing
     - 0
     - 438,040, 26,688 cells
     - Speed grade trial
   * - Trial at 6.667 ns (150 MHz) of release 1.5.1's RTL and floorplan, own build folder, measurement only
     - montilla_rdo
     - final (routed)
     - -0.388
     - -33.3
     - +0.087
     - 870 before detailed routing
     - 0
     - 371,901, 19,170 cells
     - Speed grade trial
   * - make signoff from a clean checkout of commit 22b70db (core period as a setting, testbench for the 150 MHz grade); CI
     - both
     - base layouts equal to release 1.5's; SIGNOFF PASS at both levels, own checks pass, DEFs identical to the working tree's; CI 27 of 27
     - +0.788 / +0.577
     - 0
     - +0.082 / +0.099
     - 
     - 0
     - 435,779 / 374,581
     - Release 1.5.1
   * - First layout of release 1.6's top (orbit table's 32-bit lead, THROTTLE_SEEN in the logic), make signoff in the working tree
     - both
     - partition SIGNOFF PASS, equal to release 1.5's; top fails parasitics, power and IR on two port buffers named with brackets
     - +0.788 / +0.612
     - 0
     - +0.082 / +0.106
     - 
     - 0
     - 435,779 / 367,830
     - Release 1.6
   * - Release 1.6 with the port buffer names fixed and the views keeping the scan setup, full sign-off with --record, make checks
     - both
     - SIGNOFF PASS at both levels, own checks pass, hand-off check fails on the old views as it must
     - +0.788 / +0.612
     - 0
     - +0.082 / +0.106
     - 
     - 0
     - 435,779 / 367,830
     - Release 1.6
   * - make signoff from a clean checkout of commit 405fd00, then --release; CI on commit fe02a7b
     - both
     - SIGNOFF PASS at both levels, own checks pass, release passes; layouts identical to the working tree's; CI 26 of 26
     - +0.788 / +0.612
     - 0
     - +0.082 / +0.106
     - 
     - 0
     - 435,779 / 367,830
     - Release 1.6

The sign-off command writes runs/signoff.csv itself when it runs with ``--record``.

The pictures ``montilla_rdo_routed.png`` and ``readout_group_routed.png`` are copies of ``build/LEVEL/routed.png``,
which ``make pictures`` draws from each level's final DEF with ``scripts/render_layout.py``; ``montilla_rdo_small.png``
is the same drawing of the top at 1,200 pixels (``--width 1200``). They show the layouts of release 1.6 from the
working tree at commit e6d8c61: the partition is release 1.5's, and the top
is laid out anew. ``metal_eco_1_5_1.png`` shows the area of release 1.5.1's patch (Runs, Patch of release 1.5.1).
