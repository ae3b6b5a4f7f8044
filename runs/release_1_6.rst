Release 1.6
===========

Release 1.6 is a new layout of the top on base revision 2, metal revision 0 (REVISION 0x0200, IDCODE 0x0052D001).
It differs from release 1.5.1 in the orbit table, which counts the lead of strobes over the open frame in 32 bits,
in THROTTLE_SEEN, which is now in the top's logic instead of a patch of spare cells, in the hand-off timing views,
which keep the setup of the scan ports, and in the documents' statement of several interface rules. The partition
is release 1.5's: its RTL and flow are unchanged, and ``make signoff`` checks its final DEF, netlist, GDS and
database against release 1.5's recorded checksums.

Orbit table's lead
------------------

The lead of the strobe count over the frame number was kept in 16 bits, like the two counts it is formed from.
Strobes run ahead of the open frame for as long as the links stay busy and throttle holds the regions, so a lead
of 65,536 + k read as k, and a frame then took an entry that later strobes had overwritten, with no flag. The
assertion ``count_not_behind`` read bit 15 of the unsigned count as a sign and fired at a lead of 32,768.

The lead is now 32 bits. A strobe beyond 2^32 - 1 sets a lost state that holds both flags high until a core reset,
so every later header is marked overwritten (Montilla-RDO interface, section Timing commands). The clock gating
proof of the orbit table takes release 1.2's ungated unit with the same lead count as its reference, and passes.

The testbench's ``strobes`` run now ends with a burst of 65,546 strobes over empty frames: frame 2 opens 33,000 or
more strobes behind, and frames 3 to 10 open 65,536 + 8 down to 65,536 + 1 behind, each header checked against the
bench's own strobe record. On release 1.5.1's orbit table, with the simulator's assertions on, the run stops:

.. code-block:: text

   [328237.0 ns] %Error: orbit_table.sv:150: Assertion failed in montilla_rdo_tb.dut.u_frame_builder.u_orbit_table.count_not_behind: 'assert' failed.

With the assertions off it ends in BENCH FAIL with three errors for each of frames 3 to 10:

.. code-block:: text

   580696.0 ns cycle 75493 ERROR frame 3 orbit 9362, strobe 3 recorded 0
   580696.0 ns cycle 75493 ERROR frame 3 not marked overwritten
   583634.3 ns cycle 75875 ERROR frame 3 opened 65544 strobes behind, 65536 + 8: header 80000003 a0002492, expected 80020003 a0000000

On release 1.6's RTL the run passes at 7.692 ns and 6.667 ns, every header of frames 2 to 10 reading
``8002000N a0000000``. The run's cycles went from 9,827 to 76,032, and all twelve runs together from 35.2 s to
40.7 s in the bench's simulator, 0.7 s over the sign-off command's guide of 40 s; the burst is the least that
reaches a lead of 65,544 at one strobe a cycle.

The bound of 2^32 - 1 can't be reached in simulation, so the unit test ``lead`` (``tests/unit/frame_builder``)
runs the orbit table with a 5-bit lead against a model whose lead has no bound. Seed 1 opened frames at all 32
leads, climbed to 31 and back four times, and entered and left the lost state three times, with 57,872 checks and
no error in the four-state simulator. With copies of the RTL it failed on the lost state never set ("cycle 5672:
frame 798, lead 52 (lost): strobe_arrived 1 entry_overwritten 0, expected 1 1"), on the overwritten threshold at 7,
and on the lost state also set by a strobe that comes with a frame advance.

Hand-off timing views
---------------------

Both levels' timing views were written in the flow mode, whose setup false paths on ``scan_en`` and ``scan_in``
made ``write_timing_model`` leave out those pins' setup arcs. The views are now written without the two false
paths (``SDC_TIMING_VIEW``), and the only change at every corner is the setup arcs added on ``scan_en`` and
``scan_in[19:0]`` of the block and ``scan_en`` and ``scan_in[3:0]`` of the partition. The layouts did not change.
The hand-off check now times func and shift at the slow corner, for the block in its wrapper and the partition in
the block's netlist, and fails on a scan input without a setup check. On release 1.5.1's views:

.. code-block:: text

   handoff_timing: FAILED scan inputs without a setup check: u_block/scan_en, u_block/scan_in[0], ... and 11 more
   handoff_timing: FAILED scan inputs without a setup check: u_group0/scan_en, ... and 10 more
   handoff_views: FAILED: 2 of 9 parts (timing, partition_timing)

``make check-handoff-views-fault`` writes the views again with the false paths and passes only when the check
fails on both levels; ``make checks`` runs it.

Layout
------

The top was laid out from its synthesis (10,159 cells, 187 more than release 1.5.1's) with release 1.5's floorplan
and flow. The flow's final report read setup +0.693 ns and hold +0.094 ns, with 58.0% of the top's own area used
(57.7% without the spare groups). The first sign-off of that layout failed on the two port buffers that the final
stage had added to ``scan_in[1]`` and ``scan_in[16]``, whose names kept the port's brackets:

.. code-block:: text

   parasitics: 4 of 18699 loaded nets have no or partial parasitics (unrouted or open?): scan_in[16], scan_in[1], port_scan_in_16_17015, port_scan_in_1_17016
   power: the parasitics do not fit the layout (instance port_scan_in\[16\]17822:A not found)

The flow now writes those names without brackets. The layout is otherwise the same, and the partition built with
the changed flow equals release 1.5's.

Full sign-off in the working tree
---------------------------------

The sign-off command ran with ``--record`` on both levels' final layouts in the working tree at commit e6d8c61,
then ``make checks`` and ``make idle-power``. Both levels signed off, every own check passed, and the hand-off
check's failing case failed as it must:

.. code-block:: text

   SIGNOFF PASS readout_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: frozen, rebuilt, faults, record
   partition_layout: PASSED, build/readout_group equals the partition of base/release_1_5
   flat_timing: mode func corner slow_1p08V_125C setup 0.611 top 0.612 hold 0.270 top 0.309 PASS
   flat_timing: mode func corner fast_1p32V_m40C setup 2.546 top 2.547 hold 0.082 top 0.106 PASS
   bist_gates: PASSED 10 scenarios: REVISION and IDCODE give base revision 2 and metal revision 0, ...
   clock_insertion: PASSED corner slow_1p08V_125C: clk_core 2.281-3.650 ns skew 1.370 ns (17031 sinks), ... 425 clock gates over 12457 registers, enable setup slack 0.787 ns, hold 0.598 ns
   clock_insertion: PASSED corner fast_1p32V_m40C: clk_core 0.931-1.511 ns skew 0.580 ns (17031 sinks), ... 425 clock gates over 12457 registers, enable setup slack 4.876 ns, hold 0.207 ns
   handoff_views: PASSED: 9 parts, 22 views of montilla_rdo in build/handoff
   handoff_views_fault: PASSED, the check fails on both levels' scan inputs without a setup check

The clock check's figures at slow, which the Montilla-RDO integration notes give in section Clock insertion with the fast ones:

.. code-block:: text

   clock_insertion: clk_core: earliest 2.281 ns at u_group1/u_region2.u_fifo.u_sram.u_macro/B_CLK, latest 3.650 ns at u_packet_buffer.g_bank[0].u_sram.read_data[27]$_DFF_P_/CLK
   corner slow_1p08V_125C, from the clock port to the register and macro clock pins
   clock     sinks        count    min ns    max ns   mean ns   skew ns
   clk_core  top           3367     2.721     3.650     2.958     0.930
   clk_core  partitions   13664     2.281     3.147     2.952     0.866
   clk_core  all          17031     2.281     3.650     2.953     1.370
   clk_reg   all             51     0.391     0.399     0.396     0.008
   tck       all             92     0.448     0.460     0.453     0.012

   corner slow_1p08V_125C, registers behind clock gates and on the free-running tree, macros left out
   clock     level       sinks   gates  count    min ns    max ns   mean ns   skew ns
   clk_core  top         gated      65   2141     2.757     3.045     2.920     0.288
   clk_core  top         free        -   1218     2.721     3.650     3.026     0.930
   clk_core  partitions  gated     360  10316     2.837     3.147     2.951     0.310
   clk_core  partitions  free        -   3316     2.837     3.100     2.958     0.263

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5.1
     - 1.6
   * - Setup, worst mode and corner, partition / top
     - +0.788 / +0.577 ns
     - +0.788 / +0.612 ns
   * - Hold, partition / top
     - +0.082 / +0.0989 ns
     - +0.082 / +0.106 ns
   * - Flat timing, setup / hold
     - +0.577 / +0.082 ns
     - +0.611 / +0.082 ns
   * - Top's synthesis, cells
     - 9,972
     - 10,159
   * - Top's standard-cell area, routed
     - 374,581 um2
     - 367,830 um2
   * - Top's own utilization, with / without the spare groups
     - 58.4% / 58.1%
     - 58.0% / 57.7%
   * - Top's wire length
     - 2,074,140 um
     - 2,117,620 um
   * - Power at peak, block / top's own cells
     - 77.6 / 17.9 mW
     - 77.0 / 17.3 mW
   * - Power at idle, block
     - 47.1 mW
     - 46.7 mW
   * - IR drop at 1.25 times peak, VDD / VSS
     - 0.217% / 0.226%
     - 0.210% / 0.221%
   * - Current density, top / partition
     - 22.3% / 13.1%
     - 17.5% / 13.1%
   * - Hand-off timing in shift, scan inputs' worst setup, block / partition
     - no setup check
     - +4.730 / +4.013 ns

The partition's figures are release 1.5's, since its layout is. The record check compares later runs with these
figures in runs/signoff.csv.

Mutants
-------

The top's mutant check ran with the default draw (in the sign-off above) and with ``--seed 2`` and ``--seed 3``:
26 of 30 and 20 of 20, 27 of 30 and 20 of 20, and 29 of 30 and 19 of 20. The one new survivor, the lost state's
next value stuck at 0 (default, 16), is killed by the unit test ``lead`` and listed in the design review (section
Mutant survivors of release 1.6), since the sign-off command's bench can't reach a lead of 2^32 - 1. The
partition's default draw caught 29 of 30 and 16 of 20, as before.

Clean checkout
--------------

``make signoff THREADS=8`` ran in a clean checkout of commit 405fd00 with an empty build folder, in 24 min 44 s. It
rebuilt both levels, checked the partition against release 1.5's recorded layout, ran the sign-off command on
each level and the project's own checks. Both levels' final DEF, netlist, GDS and database are identical to the
working tree's, whose figures are recorded, and every own check gave the working tree's lines. ``signoff run
signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first (output
``build/release/LEVEL``):

.. code-block:: text

   partition_layout: PASSED, build/readout_group equals the partition of base/release_1_5
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   handoff_views_fault: PASSED, the check fails on both levels' scan inputs without a setup check
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 527 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release build's checksums are kept in ``base/release_1_6/layouts.sha256``, the base of any metal-only release
on release 1.6. The later commits change documents, records and the top control unit tests' expected revision.

Continuous integration
----------------------

A CI dry run on a clean clone of commit 405fd00, with no HOME, failed the top control unit tests, which still
expected base revision 1 ("ERROR 3313000: register 0e reads 0201, expected 0101"), and was stopped. Commit fe02a7b
mended the tests' expectation. The dry run on a clean clone of fe02a7b, beside the release's sign-off runs, passed
every step in 36 min 22 s:

.. code-block:: text

   ci: unit tests frame_builder: pass in 124 s
   ci: unit tests top_control: pass in 70 s
   ci: layout flow: pass in 284 s
   ci: testbench checks on planted faults: pass in 444 s
   ci: testbench runs at 6.667 ns: pass in 210 s
   ci: sign-off function montilla_rdo: pass in 330 s
   ci: BIST and TAP on the final netlists: pass in 24 s
   26 passed, 0 failed
