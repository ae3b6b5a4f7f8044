First run of the project's own checks
=====================================

The project's own checks ran on the routed layouts of commit 6940711, with the partition's and the top's first full sign-off runs as inputs (``make checks``, 4 min 40 s). Each check was first seen to fail on a bad input from tests/cases.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - Scan shift
     - pass
     - partition 4 chains of 850 and 851 flops, top 20 chains with 16,972 flops, partitions included, shifted for twice the longest chain
   * - Control outputs after reset
     - fail
     - region_ready, link words, reg_ack, tdo and the partition outputs known; ``scan_out`` unknown on the chains that ended on a data flop without reset
   * - IR drop, both levels at 1.25 times peak
     - fail
     - VDD 1.25 x (0.045 + 5.594) = 7.05%, VSS 1.25 x (0.045 + 5.043) = 6.36%, limit 2%
   * - Current density, partition
     - pass
     - worst Metal1 12.6%, vias 1.6% of the LEF's limit at 1.25 times the current
   * - Current density, top
     - fail
     - TopMetal1 80.2% (36 mA on one 3 um strap), TopVia1 75.7%, one Metal1 spot 363% at a cell's VSS pin
   * - TopMetal2 spacing
     - pass
     - the closest wide lines are 40 um apart
   * - Flat timing
     - fail
     - capture mode, slow corner: -1.790 ns on the reset bypass from ``rst_core_n`` to ``u_group3``. Elsewhere flat setup equals the top's own (+0.086 ns in func) and flat hold is 0.04 to 0.12 ns worse (+0.059 ns at the fast corner).

No constraint sets a clock-path slew limit, so there is no clock-slew script.

Three fixes followed. Every scan chain now ends on a flop with a reset, and the resets are bounded at half the shift period in the test modes, where they reach every register through the bypasses. The flat reset path had been held to half the functional period over the whole die, because the top's bound to the partition pin is no endpoint when timed flat. The top's grid is being redesigned for the drop and the current density.

At the RTL freeze
-----------------

``make checks`` ran again on the layouts and full sign-off runs of the RTL freeze (commit 53e7f8f). Everything passes but flat timing at the slow corner.

.. code-block:: text

   scan_shift: PASSED montilla_rdo: 20 chains, 16998 flops, every bit out after its chain's length
   reset_unknowns: PASSED montilla_rdo: 6 control outputs known from 150 ns to 3000 ns
   ir_drop: PASSED: VDD 0.3355%, VSS 0.3207% of the supply summed over 2 levels at 1.25x, limit 2%
   current_density: PASSED montilla_rdo: worst 24.36% of the LEF limit on Metal1, bar 70%
   tm2_spacing: PASSED: wide TopMetal2 lines keep 5 um wherever they run side by side over 50 um, closest 5.00 um
   flat_timing: mode func corner slow_1p08V_125C setup -0.621 top -0.620 hold -0.052 top 0.287 FAIL
   flat_timing: mode func corner fast_1p32V_m40C setup 3.097 top 3.115 hold 0.016 top 0.073 PASS

Flat setup equals the top's own miss in the frame builder. Flat hold at the slow corner is -0.052 ns in every mode, where the top alone reads +0.287 ns, so a path across the partition boundary holds less than the partition's timing view gives. It has not been traced yet. Both stand in the pending list.

On the specification's outline
------------------------------

``make checks`` ran on the layouts of the full sign-off on the specification's outline (flow of commit a1825b9),
in 3 min 8 s at ``-j4``, with three checks added for the hand-off: memory BIST and the TAP on the final netlists,
clock insertion at slow and fast, and the hand-off views. Every check passed:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - Scan shift
     - pass
     - partition 4 chains, 3,406 flops; top 20 chains, 16,998 flops
   * - Control outputs after reset
     - pass
     - 5 partition and 6 top outputs known from 150 ns on
   * - IR drop, both levels at 1.25 times peak
     - pass
     - VDD 0.325%, VSS 0.339%, limit 2%, over the workload's peak burst
   * - Current density
     - pass
     - worst Metal1 13.3% in the partition and 26.8% at the top, bar 70%
   * - TopMetal2 spacing
     - pass
     - closest wide lines 5.00 um apart
   * - Flat timing, 4 modes x 2 corners
     - pass
     - setup +0.284 ns at slow (func, mbist, capture), +10.522 ns in shift; hold +0.233 ns at slow, +0.082 ns at fast
   * - Memory BIST and TAP
     - pass
     - 7 scenarios, 10,290 cycles each, every injected fault in its own fail bit (Memory BIST and TAP on the final netlists)
   * - Clock insertion
     - pass
     - ``clk_core`` 1.872 to 3.076 ns at slow over 17,013 sinks, ``clk_reg`` 0.416 to 0.452 ns, ``tck`` 0.898 to 0.913 ns
   * - Hand-off views
     - pass
     - 13 views against the manifest, 439 block pins timed in a wrapper (setup +1.152 ns, hold +0.283 ns), GDS with 422 unique cells

The new checks were first seen to fail on bad inputs, each built aside in the build folder and thrown away:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - What the check reported
   * - Hand-off: ``readout_group.spef`` missing
     - the files and SPEF parts fail on the missing file
   * - Hand-off: one byte edited in the capture constraints
     - the files part fails: the hash is not the manifest's
   * - Hand-off: typical Liberty cut short
     - the Liberty part fails: the file ends inside a group
   * - Hand-off: a cell copied twice into the GDS
     - the GDS part fails: the cell is defined twice
   * - Hand-off: input delays on ``region_addr`` removed, or one set to 6.0 ns
     - the timing part fails on block pins without a check and unconstrained endpoints, or on setup -0.033 ns
   * - Hand-off: the wrapper with the block's clock pins tied
     - the timing part fails: no timed path reaches the block
   * - Clock insertion: a wrong parasitics path
     - fails on the missing file
   * - Clock insertion: an extra clock with no sinks (``tests/cases/clock_insertion_idle_clock.sdc``)
     - fails: the clock reaches no sinks
   * - Clock insertion: the partition netlist left out
     - fails: ``u_group0`` holds no cells
   * - Hand-off: the partition's slow SPEF replaced by its typical one
     - the SPEF part fails: the typical capacitance is 1.0000 of the slow one's, not 0.8929
   * - Hand-off: the manifest's commit line removed, and the partition's fast Liberty view removed
     - the files part fails on the missing commit and file, and the Liberty part on the missing view

Memory BIST with faults in every memory
---------------------------------------

The memory BIST check now also forces a stuck read-data bit in all 20 memories at once, and one stuck address bit on a region FIFO (SRAM 13) and on a packet buffer bank (SRAM 18). It ran on the working tree of commit fc0b055 with the final netlists of the layout at commit fad411e, and all ten scenarios passed in 21 s (Memory BIST and TAP on the final netlists). The scenario file and the new scenarios were first seen to fail on bad inputs, each a copy in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - What the check reported
   * - Scenario of kind ``coupling``
     - fails before simulating: unknown kind 'coupling', expected one of none, data, address
   * - Fault written ``13:4`` or ``13:4=2``
     - fails before simulating: not SRAM:BIT=VALUE
   * - A line with a name and no kind
     - fails before simulating: expected a name and a kind
   * - Fault on SRAM 20
     - fails before simulating: SRAM 20 out of range, 0 to 19
   * - Data bit 32, and address bit 8 on SRAM 13
     - fails before simulating: bit 32 out of range, and pin A_ADDR (B_ADDR, A_BIST_ADDR, B_BIST_ADDR) has 8 bits, no bit 8
   * - SRAM 13 twice in one line, and a fault on a scenario of kind none
     - fails before simulating on each
   * - Bank 2's macro renamed out of ``g_bank[2]`` in a copy of the top's netlist
     - fails before simulating: SRAM 18 is missing or found twice in the netlists
   * - Script copy that forces ``A_BIST_ADR``
     - fails before simulating: SRAM 13 and SRAM 18 have no pin A_BIST_ADR
   * - The same pin written by hand into a force include
     - simulator exit 1: A_BIST_ADR is not declared in the scope that the path reaches
   * - Script copy that forces only ``A_ADDR`` and ``B_ADDR`` for an address fault
     - both address scenarios fail: passed is 1, fail bits 00000 where 02000 and 40000 were expected
   * - Script copy that expects fail bits 7FFFF from every_sram_data
     - the bench and the script both fail: fail bits fffff, expected 7ffff

Floorplan check for the strip's new arrangement
-----------------------------------------------

With the packet buffer's banks moved to the strip's ends (Area recovery), the top's floorplan check (``make
check``, ``scripts/check_floorplan.py``) holds the new arrangement in place of the pairs between the streams: the
banks' orientations from left to right (MX, R0, R0, MX), the outer banks clear of the outer streams and the inner
banks clear of every bottom pin of the outer partitions and of the inner streams, and each bank's keep-outs, wider
on its pin side. On the placed DEF of commit 76f7404 it passed (27 items). It was first seen to fail on a bad
input, release 1.0.1's placed DEF from the clean build of commit d116e70, with its own partition abstract: the
orientation item failed (FS FS FS FS against FS N N FS) and the arrangement item failed (the banks between the
streams at x 823.20 to 5,363.57 um); 25 items passed, 2 failed.

Floorplan check and outline table for the narrower partition
------------------------------------------------------------

The partition's floorplan check (``make check``, ``scripts/check_floorplan.py``) now measures the passages round
the upper SRAM pair, the gap and the margin from each SRAM to the core's side, against the floorplan script's
passage (within a micron) and against the least passage that the wires across the pair's row need (from the
script's count of those nets and the fill that routed), and counts the scan links whose driver and scan input lie
on opposite sides of that row (at most two a chain). The top's check also looks for TopMetal2 supply wires of the
two nets that overlap.

- On the placed DEF of run W8 (commit 8f6cfb0) the partition's check passed (26 items: passages 21.60, 22.45 and
  21.97 um, planned 22 um, at least 17.6 um; 8 scan links).
- It was first seen to fail on a bad input, release 1.1's placed partition from the clean build of commit
  4df179e: passages 39.84, 40.69 and 39.73 um against the planned 22 um, and 64 scan links across the row; 24
  items passed, 2 failed.
- With a copy of the flow folder whose floorplan script sets a routed fill of 0.50, so that the least passage is
  27.8 um, the passages of W8's placed DEF failed the least width alone; 25 passed, 1 failed.
- The supply short item was first seen to fail on run W4's placed top, whose partition grid had pieces of both
  nets side by side in its gap: 4 overlaps of VDD and VSS, the first at x 733.12 to 740.76 um; 27 passed, 1
  failed. On release 1.1's placed top and on W5's and W8's it passed (28 items).

``scripts/outline_table.py`` (``make outline``) stops with an error when it cannot find four SRAMs in the
partition and four partitions in the top: given the partition's DEF as the top's it printed "found 4 SRAMs of
RM_IHPSG13_2P_256x32_c2_bm_bist and 0 partitions, expected 4 each" and exited 1, and given a DEF that does not
exist it printed "missing DEF" and exited 1.

Checks added with clock gating
------------------------------

Each new or changed check was first seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Bad input
     - Result
   * - Clock gating proofs (``make gating-proofs``)
     - The arbiter's word gate without the credit check (``make gating-proof-fault``), and one condition taken
       out of one gate in each other unit (Runs, Clock gating)
     - NOT-EQUIVALENT (exit 1) in seven units; no answer (exit 2, a failure) in two
   * - Wires across the upper SRAM pair's row (``make check``), counted on the routed partition
     - A copy of release 1.2's routed DEF with every crossing net doubled
     - 348 nets on 294 Metal2 and Metal4 tracks, 118.4%, and 348 nets against the floorplan's 174: both items
       failed; with 15% more nets only the setting item failed (200 against 174); with no routed DEF the item
       failed
   * - Idle power table (``make idle-power``, ``scripts/power_table.py``)
     - Copies of the reports without ``power_mw``, with the power check set to fail, and with the top's report
       removed
     - "has no figure power_mw", "the power check ... is fail", "no report at ...", each exit 1
   * - Clock check (``make check-clock-insertion-slow`` and ``-fast``): gated, free and port registers, each
       gate's enable slack, the slew at every pin of each tree
     - A slew bar of 0.010 ns; a constraint copy with a 2.5 ns core clock; a copy with 1.0 ns of hold
       uncertainty; a Liberty copy without the clock gate attribute
     - "28095 pins of the clk_core tree over the slew bar of 0.010 ns"; "4 clock gate enables with negative
       setup slack" (-0.203 ns); "5 clock gate enables with negative hold slack" (-0.567 ns); "no clock gate
       found"

On release 1.2's layouts the clock check passed at both corners. Its first bar, the sign-off command's 150 ps
held at every pin of the tree at slow, failed there on 576 pins of the top's trunk (up to 0.427 ns on a
``buf_1`` driving four leaf buffers), while every clock pin stayed under it (0.140 ns). The sign-off command
judges only the clock pins, at typical, so the project's check holds every pin of the tree at each corner to the
0.6 ns transition that the flow's repair keeps on every net, and reports the worst clock-pin slew beside it.
