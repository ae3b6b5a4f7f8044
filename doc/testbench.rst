Montilla-RDO testbench
======================

The top-level testbench drives every port of ``montilla_rdo`` and checks what comes out of the links and the
register port against the Montilla-RDO interface. Each port has a procedural bus-functional model, driven through
command records in the bench package by the test code, as in "Designing Procedural-Based Behavioral Bus
Functional Models for High Performance Verification" (sections "Modeling Devices as BFMs" and "BFM High-Level
Testing Methods"). The link monitor decodes both links, assembles the frames and compares every section with the
sections that the reference model expects for the case being run. The sign-off command builds the bench from
``design.json`` and runs it once for each of its twelve runs, on the RTL, on the synthesized and final netlists
and against every drawn mutant. The partition's sign-off runs the same bench, with ``u_group0`` as the
partition.

Parts
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``tb/montilla_rdo_tb.sv``
     - Clocks, power-up reset, the models, the strobe pacer, the run selection and the watchdog
   * - ``tb/rdo_tb_pkg.sv``
     - Command records, the case arrays, the checks' state and counters, ``check`` and ``fail``, the clock
       periods and minimum reset lengths, the revisions expected
   * - ``tb/region_bfm.sv``
     - One region port: plays its stream of the case (hits, frame ends, pauses, halts), holds valid against
       ready, counts hits, stalls and frame ends
   * - ``tb/timing_bfm.sv``, ``tb/busy_bfm.sv``
     - Timing commands with their parity, and the link busy lines (free, random bursts, periodic, held)
   * - ``tb/register_bfm.sv``, ``tb/jtag_bfm.sv``
     - The register port's four-phase handshake, and the TAP
   * - ``tb/link_monitor.sv``
     - The 8b/10b decoder, frame assembly, the header, trailer and section checks and the round-robin check
   * - ``tb/montilla_rdo_tests.svh`` and the other ``.svh`` files
     - The runs
   * - ``tb/sram_models.sv``, ``tb/sram_fault_pkg.sv``
     - The SRAM macros' models with injected faults for BIST, around the kit's core model
   * - ``model/make_cases.py``
     - The cases: each region's stimulus and the sections that the reference model expects, written to
       ``tests/cases/NAME.stim.hex`` and ``NAME.expect.hex``

Regenerate the cases with ``make -C tb cases`` after a change of the model or of ``WINDOW_DEPTH``.

The bench reads only its own files and the cases. It is compiled from the files of ``tb/`` (the ``.svh`` files
through the include path), the RTL and three of the kit's models: the two-port SRAM core, the standard cells and
their primitives. It takes ``WINDOW_DEPTH`` from the RTL's package. At run time it reads, from the project root,
``tests/cases/NAME.stim.hex`` and ``NAME.expect.hex`` of its sixteen cases and ``tests/cases/code_8b10b.hex``,
and ``make -C tb plants`` reads the faults from ``tests/cases/plants.txt``. The file opens of all twelve runs of
``make -C tb runs``, traced, named no other file.

Running the bench
-----------------

``make -C tb runs`` builds the bench with the open simulator that the sign-off command uses and runs each run
once, and ``make -C tb run-NAME`` runs one. ``make -C tb sim`` runs each run in the simulator in four states,
and ``make -C tb sim-random`` runs ``resets`` and ``workload`` from a random two-state start of the design.
``make -C tb plants`` runs the planted faults (section Checks of the specification's invariants). Each target
writes its logs to ``BUILD`` (``build/tb`` by default) and fails if a run fails.

Three plusargs describe the layout under test, and the makefile passes them to every run that it starts, the
planted faults' included, from make variables. Their defaults are release 1.6's, so the sign-off command, which
gives each run ``+test=NAME`` alone, judges release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 48

   * - Plusarg
     - Make variable
     - Default
     - Meaning
   * - ``+period_ns=P``
     - ``PERIOD_NS``
     - 7.692
     - ``clk_core`` period in ns; ``clk_reg`` stays at 25 ns and ``tck`` at 50 ns
   * - ``+base_revision=N``
     - ``BASE_REVISION``
     - 2
     - Base-layer revision, 0 to 255
   * - ``+metal_revision=N``
     - ``METAL_REVISION``
     - 0
     - Metal revision, 0 to 255
   * - ``+test=NAME``
     - ``RUNS``
     - ``workload``
     - The run (section Runs)
   * - ``+seed=N``
     -
     - 1
     - Seed of the regions' random gaps and of the ``random`` run's settings

A revision outside 0 to 255, or a period that is not positive, ends the run at once with BENCH FAIL. Each run
begins with a line that gives the period, the revisions and what it expects of them, for example::

      0.0 ns cycle 0 bench: clk_core period 6.667 ns, base revision 2, metal revision 0, expecting REVISION 0x0200 and IDCODE 0x0052d001

The 150 MHz grade is judged by the same runs and cases through the plusargs alone. For it you run
``make -C tb runs sim sim-random plants PERIOD_NS=6.667``, with ``BASE_REVISION`` and ``METAL_REVISION`` where its
revisions differ from the defaults, and for the sign-off command you add the same plusargs to each run's entry in
``design.json``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it does
   * - ``workload``
     - The peak burst: every region offered a hit per cycle with full windows. Measures each region's intake
       and marks the burst as the window of peak activity for power.
   * - ``latency``
     - Frame end to trailer in the three uncontended cases, each region's end word alone, and the tag lead.
   * - ``backpressure``
     - Bursty busy, one busy line, throttle and THROTTLE_SEEN (section THROTTLE_SEEN), full FIFOs under a long
       busy and behind a held frame, then the round-robin frames (section Round robin).
   * - ``enables``
     - Region enables: a dead region, words in flight, disables in mid-frame, realignment 64 frames behind,
       then enables set inside a burst of frame ends (section Enables).
   * - ``strobes``
     - Frames waiting for strobes, overwritten and missing strobes, parity errors, combined commands. Then a
       burst of 65,546 strobes, one a cycle, over empty frames, in which frame 2 opens 33,000 or more strobes
       behind the count and frames 3 to 10 open 65,536 + 8 down to 65,536 + 1 behind. Each of their headers must
       be marked overwritten with the orbit zero.
   * - ``registers``
     - Reset values and access of every register, REVISION among them (section Identification), counters, every
       data byte on both links at both disparities.
   * - ``resets``
     - Each reset alone and together, at its minimum length, in each cycle of a transfer, in mid-traffic and in
       capture mode, with an access in the first cycle after it.
   * - ``tap``
     - IDCODE, BYPASS, the instruction register's capture, TMS moving while ``trst_n`` is low, and the BIST
       start rules through the TAP.
   * - ``window``
     - Every clustering corner in every region at one hit per cycle.
   * - ``random``
     - Random gaps, busy bursts and strobe pacing.
   * - ``bist``
     - Memory BIST on fault-free memories, with read bits stuck on both ports or on one, and with stuck cells
       and address bits.
   * - ``fill``
     - Every region's FIFO filled to its last word behind a held frame, with ready checked in every cycle.

Checks of the specification's invariants
----------------------------------------

Each invariant below has a check in the link monitor that fails when it breaks. Each was seen to fail on a fault
planted in a copy of the RTL: ``make -C tb plants`` builds the bench once for each fault listed in
``tests/cases/plants.txt``, runs the named run with the RTL's assertions off, as the mutant check runs, and passes
only if the run ends with BENCH FAIL and prints the check's message. ``make ci`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 20 16

   * - Invariant
     - Check and message
     - Planted fault
     - Run
   * - Frames in order, with no gap in the numbers
     - Each header's number against the frame before it: "frame N follows frame M"
     - ``frame_order``, bit 0 of the header's number inverted
     - ``workload``
   * - A section for every region, empty and truncated ones included
     - At the first trailer word every region has ended its section: "trailer with sections M ended"
     - ``section_every_region``, the trailer written once fifteen sections have ended
     - ``latency``
   * - A frame closes only after every frame end
     - Every section against the model's, cluster by cluster, up to its region-end word: "N clusters missing",
       "cluster N is W, expected W"; no word of a region after its region-end word
     - ``close_after_frame_ends``, a region's section ended by its first word
     - ``workload``
   * - Round robin, one word per grant, at the group arbiter
     - "region R granted after region Q while region P waited" (section Round robin)
     - ``group_round_robin``, the pointer moving in every cycle
     - ``backpressure``
   * - Round robin at the frame builder
     - "group G merged after group F while group E waited"
     - ``merge_round_robin``, the pointer moving in every cycle
     - ``backpressure``
   * - One word per grant
     - Every section against the model's: "cluster N is W, expected W"
     - ``group_word_per_grant``, a grant that sends a word without taking it from the FIFO
     - ``backpressure``
   * - A dropped hit flagged in its frame's trailer
     - The trailer's truncation mask against the sections' truncated flags: "truncation mask M, sections give
       S"; each truncated section's dropped-hit count against the clusters missing
     - ``trailer_drop_flag``, the trailer's mask held at zero
     - ``backpressure``
   * - A region whose enable is set discards until its next frame end, and its next section is marked
       resynchronized
     - In every run, the first section without the disabled bit after disabled ones, and only that one, is
       marked resynchronized: "first section after a disabled one not marked resynchronized"
     - ``enable_after_frame_end``, a frame end taken while disabled leaving the region enabled at once
     - ``enables``
   * - ``trst_n`` holds the TAP in Test-Logic-Reset
     - IDCODE read after TMS walked toward Shift-DR under ``trst_n``: "IDCODE after TMS moved during trst_n reads
       V, expected E"
     - ``tap_reset_ignored``, the TAP's reset synchronizer never asserting its output
     - ``tap``
   * - Memory BIST tests each port of every SRAM
     - The fail bits read through the TAP against the faulty SRAMs: "fail bits M, expected F"
     - ``bist_port_passes``, an engine that alternates its ports
     - ``bist``

Round robin
-----------

The order of grants is specified among requesters that are waiting (Montilla-RDO interface, section
Arbitration), and the ports show a requester's waiting only where the bench knows that the requester's words
were in its FIFO before it could be granted. The ``backpressure`` run therefore ends with frames that are queued
whole before they open. Frame 0 of the case ``arbitration`` holds 140 clusters in every region, more than the
packet buffer holds, and fills it behind held links. Each later frame is sent whole while the frame before it is
still open, so its words wait in the region FIFOs behind their tag. The bench reads FRAME_NUMBER after the last
of them has had 64 cycles to reach its FIFO and marks the frame as queued only if it hasn't opened yet. Once it
opens, every region whose section hasn't ended is waiting at its group arbiter at every grant, and every group
that has sent a word of the frame and still has an open section stays waiting at the frame builder, whose
buffers cover the credit round trip.

The link monitor then checks each grant of a queued frame. For a word of region r after a word of region q of
the same group, no region between q and r in the group's order may still have an open section. For a word of
group g after a word of group f, no group between f and g may have sent a word of the frame and still have an
open section. The pointer of each arbiter is known from the core reset, since every grant of the group arbiter
reaches the links in these frames.

The packet buffer stays nearly full through the queued frames, so the frame builder grants as the links free
room, and the group arbiters grant as their buffers return credits. The links' busy pattern changes as each
frame opens, within the time a register read takes (about 40 cycles at 7.692 ns, 46 at 6.667 ns):

.. list-table::
   :header-rows: 1

   * - Frames
     - Busy lines
     - Requesters
   * - 1, 2
     - busy 1 of every 2 cycles
     - 1: every region loaded (30 to 56 clusters); 2: nine regions empty, among them all of one group
   * - 3, 4
     - busy 1 of every 3 cycles
     - as 1, 2, with other regions empty
   * - 5, 6
     - busy 2 of every 4 cycles
     - as 1, 2
   * - 7, 8
     - busy 2 of every 5 cycles
     - as 1, 2
   * - 9, 10
     - random bursts of 1 to 4 cycles
     - as 1, 2

Each queued frame must give at least 100 group arbiter grants and 20 frame builder grants with another requester
waiting. The run on the RTL gave 263 to 705 and 264 to 726.

The check can't see:

* the cycle of a grant, only the order, so a grant made later than it could have been passes,
* the order in frames that are not queued whole before they open, where a requester's words may not have reached
  its FIFO; in those frames the bench checks each section's words in order and nothing of their interleaving,
* the frame builder's order before a group's first word of the frame reaches its buffer, since the four streams
  have different lengths,
* grants of words that the frame builder discards (stale, late, a disabled region's own end words), which never
  reach the links; the group arbiter's pointer is then unknown until its group's next grant, and the queued
  frames have no such words.

Planted by hand, the pointer moving in every cycle, granted or not, failed every queued frame at each arbiter
(``make -C tb plants``, faults ``group_round_robin`` and ``merge_round_robin``).

Enables
-------

The enables run ends with the case ``enable_burst``. Regions 0 to 3 are disabled after frame 3, and their hits
in frames 4 to 7 are discarded. Every region then ends 72 empty frames, one frame end a cycle, all released by
strobes beforehand, and twelve cycles into the burst the bench writes REGION_ENABLE to set the four enables. The
run checks that the burst came at one frame end a cycle, that ``reg_req`` rose after its first frame end, and
that its last frame end came at least ten cycles after ``reg_ack`` (eight for the enable to reach the regions,
two for the disabled and the resynchronized sections). The frame end at which the enable arrives can't be
predicted, so the model gives these sections a mode of their own: each may be disabled, or empty and enabled,
and its resynchronized bit is left to the monitor's rule above. The frame builder's own disabled words count as
disabled sections, and a core reset clears the rule's history.

The rule doesn't cover a region that is enabled again while its frames are behind the frame builder's open
frame: its resynchronized section may then be discarded as stale or late, and no run does this.

Identification
--------------

REVISION carries the base-layer revision and the metal revision, and the IDCODE the metal revision's low four
bits (Montilla-RDO interface, sections Registers and Test access port), so what the bench expects depends on the
layout under test. By default it expects base revision 2 and metal revision 0, which the RTL of release 1.6
gives: REVISION 0x0200 and IDCODE 0x0052D001. For another release you give each run its revisions (section Running
the bench). ``+base_revision=1 +metal_revision=1`` expects release 1.5.1's REVISION 0x0101 and IDCODE 0x1052D001,
and ``+base_revision=1 +metal_revision=0`` expects release 1.5's REVISION 0x0100 and IDCODE 0x0052D001.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Check
     - Run
     - Message
   * - REVISION after every reset at its minimum length
     - ``registers``
     - "REVISION: register 0x0e reads V, expected E"
   * - REVISION unchanged by a write of its complement
     - ``registers``
     - "REVISION after a write: register 0x0e reads V, expected E"
   * - REVISION after the core reset that clears the counters
     - ``registers``
     - "REVISION after a core reset: register 0x0e reads V, expected E"
   * - IDCODE after ``trst_n``, after five cycles with TMS high, through the IDCODE instruction and after TMS
       moved during ``trst_n``
     - ``tap``
     - "IDCODE C reads V, expected E", where C is "after trst_n", "after five TMS high", "instruction" or "after
       TMS moved during trst_n"
   * - IDCODE after ``trst_n`` in capture mode
     - ``resets``
     - "IDCODE after trst_n in capture mode reads V, expected E"

You can see the checks fail by running the RTL with ``+metal_revision=1``: ``registers`` then fails with
"REVISION: register 0x0e reads 0x0200, expected 0x0201", and ``tap`` with "IDCODE after trst_n reads 0052d001,
expected 1052d001".

A base revision that the layout doesn't carry fails ``registers`` in the same way. On release 1.5.1's RTL,
``make -C tb run-registers BASE_REVISION=2`` ended with BENCH FAIL and these errors::

      3237.5 ns cycle 421 ERROR REVISION: register 0x0e reads 0x0101, expected 0x0201
     24262.5 ns cycle 3154 ERROR REVISION after a write: register 0x0e reads 0x0101, expected 0x0201
     73087.5 ns cycle 9502 ERROR REVISION after a core reset: register 0x0e reads 0x0101, expected 0x0201

The IDCODE doesn't carry the base revision, so ``make -C tb run-tap BASE_REVISION=2`` passed.

The BIST check on the final netlists (``make check-bist-gates``) reads REVISION through the register port and the
IDCODE through the TAP in every scenario. It takes the revisions from ``BIST_GATES_BASE_REVISION`` and
``BIST_GATES_METAL_REVISION`` (2 and 0 by default), and a mismatch fails the scenario. On release 1.5's final
netlists, as rebuilt in ``build/base_1_5`` and checked for release 1.5.1's metal revision 1
(``make check-bist-gates BUILD=build/base_1_5``), every scenario failed with "ERROR IDCODE 0052d001, expected
1052d001 for metal revision 1" and "ERROR REVISION register 0100, expected 0101 for metal revision 1".

THROTTLE_SEEN
-------------

STATUS bit 5 holds whether throttle was set since the bit was last cleared (Montilla-RDO interface, sections
Registers and Resets). The ``backpressure`` run checks it around its throttle at lowered thresholds (200 and 100
words), with the links held busy to set throttle and freed to clear it. Each check reads STATUS (0x09) and compares
bit 5, together with bit 0 where throttle must be clear or set at the read. The checks of writes compare the whole
register with the read before the write.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Message
   * - Clear after a write of one with throttle clear, before the throttle
     - "THROTTLE_SEEN before the lowered thresholds: register 0x09 reads V, expected 0x0000"
   * - Set while throttling
     - "THROTTLE_SEEN while throttling: register 0x09 reads V, expected 0x0020"
   * - Still set, in the same read as bit 0 clear, once the buffer has drained
     - "THROTTLE_SEEN after throttle cleared: register 0x09 reads V, expected 0x0020"
   * - Writes of 0xFFDF and 0x0000 change nothing
     - "STATUS after a write with bit 5 zero: register 0x09 reads V, expected E", and the same after "a write of
       zero"
   * - A write of 0x0020 clears bit 5 and no other
     - "STATUS after a write of one to bit 5: register 0x09 reads V, expected E"
   * - A write of 0x0020 while bit 0 reads one leaves bit 5 set
     - "THROTTLE_SEEN after a write of one while throttling: register 0x09 reads V, expected 0x0021"
   * - Kept by a register port reset alone, in the first read after it
     - "THROTTLE_SEEN after a register port reset: register 0x09 reads V, expected 0x0020"
   * - Cleared by a core reset, in a read that was requested before the reset and is performed after it
     - "THROTTLE_SEEN before a core reset: register 0x09 reads V, expected 0x0020", then "THROTTLE_SEEN after a core
       reset: register 0x09 reads V in the first read, expected bit 5 zero"

Release 1.5's register file, which reads bit 5 as zero, fails ``backpressure`` with five of these messages:
"THROTTLE_SEEN while throttling", "after throttle cleared", "after a write of one while throttling", "after a
register port reset" and "before a core reset". Planted by hand, a clear on every write to STATUS failed "STATUS after a write
with bit 5 zero", a clear that never acts failed "STATUS after a write of one to bit 5", and a core reset that
kept the bit failed "THROTTLE_SEEN after a core reset".

The ports can't show the cycle in which a write takes effect, and throttle stays set for many cycles after a write
of one that meets it, so the bench can't tell the set winning from the clear winning and the bit being set again
in the next cycle. A clear that wins passed ``backpressure`` when planted by hand. The register port test in
``tests/unit/top_control`` drives throttle directly and drops it in the cycle after the write takes effect, where
the bit must stay set, and in the cycle before, where it must clear.

Clock period
------------

The bench runs at the ``clk_core`` period that ``+period_ns`` gives, so the 150 MHz release (6.667 ns) is judged
by the same files as release 1.5.1. It counts in ``clk_core`` cycles where the design does, in ``clk_reg`` or
``tck`` cycles for the register port and the TAP, and in ns where the interface gives ns. Every place that counts
time or cycles is listed below with what it does at another period.

.. list-table::
   :header-rows: 1
   :widths: 27 23 50

   * - Place
     - Counts in
     - At another period
   * - ``clk_core``
     - ns, ``+period_ns``
     - Each edge is placed from time zero. Before, the half period of 3.3335 ns was rounded at every edge, and
       6.667 ns ran at 6.668 ns: cycle 47,602 of ``backpressure`` came at 317,412.5 ns instead of 317,362.5 ns.
   * - ``clk_reg``, ``tck``
     - ns, 25 and 50
     - Unchanged, as for the 150 MHz release
   * - Power-up reset and its ``test_mode`` pulse
     - ns, 0.1 and 1.1
     - Both come before the first ``clk_core`` edge at any period above 2.2 ns
   * - Reset lengths (``apply_resets``)
     - ns, the interface's minimum lengths
     - Unchanged. The lengths hold at 6.667 ns (Montilla-RDO interface, section Resets).
   * - Core resets into and out of capture mode (``check_capture_mode``)
     - ``clk_core`` cycles, 20
     - The cycles that cover 150 ns: 20 at 7.692 ns, 23 at 6.667 ns. Twenty cycles were 133 ns at 6.667 ns, below
       the minimum length.
   * - Resets in each cycle of a write (``reset_in_transfer``)
     - ``clk_core`` cycles for the core reset, 14 ``clk_reg`` cycles for the others
     - The core offsets cover 14 ``clk_reg`` cycles: 46 at 7.692 ns, 53 at 6.667 ns. A fixed 46 left the last
       43 ns of the write untried at 6.667 ns.
   * - Release phases of the region ports (``ready_after_reset``)
     - ns, steps of 1.7 ns
     - Quarter periods, so that the four phases spread over the cycle at any period
   * - TMS walk under ``trst_n`` (``run_tap``)
     - ns, 600 and 150
     - Written as 12 and 3 ``tck`` periods, unchanged
   * - Release of the register port (``check_register_release``)
     - ``clk_reg`` edges, phase modulo 4
     - The edges of both clocks repeat every 100 ns, 13 ``clk_core`` periods at 7.692 ns and 15 at 6.667 ns, and
       all four phases were compared at both. At a period that doesn't divide 100 ns the latency moves between
       phases, and the check fails if fewer than three can be compared.
   * - Watchdog (``watchdog_cycles``)
     - ``clk_core`` cycles, set at 7.692 ns
     - Stretched by 7.692 ns over the period where that is shorter, since register and TAP accesses then take
       more cycles. At 6.667 ns ``strobes`` used the largest share, 76,206 of 115,374 cycles.
   * - Register port model and pin accesses (``timeout_cycles``, ``wait_ack``)
     - ``clk_reg`` cycles, 4,000 and 100
     - Unchanged, since the handshake runs on ``clk_reg``
   * - Waits for frames, pauses and registers, the strobe pacer, busy patterns, region gaps
     - ``clk_core`` cycles
     - Unchanged. They follow or load the design cycle by cycle, which is what their checks count.
   * - Enables set inside a burst (``enable_in_burst``)
     - A register write among 72 frame ends, one a cycle
     - The write takes more cycles at 6.667 ns, and the burst still ended 28 cycles after the last cycle that the
       check needs (29 at 7.692 ns).
   * - BIST length (``BIST_CYCLES``, ``BIST_HANDSHAKE``)
     - ``clk_core`` cycles from the ``tck`` edge that raises the start request
     - Unchanged. At both periods the last STATUS read without done was requested by cycle 10,237 and the
       first with done acknowledged at cycle 10,265 or later, where the check needs under 10,250 and at least
       10,240.
   * - ``FIGURE peak_start_ns`` and ``peak_end_ns``
     - ``clk_core`` cycles times the period
     - Right at any period, since the clock keeps its period: 467 to 13,801 ns at 6.667 ns, 515 to 15,899 ns at
       7.692 ns
   * - SRAM models
     - The kit's core without delays, on the design's clocks
     - Follow any period

Before these changes the bench already passed at 6.667 ns on release 1.5.1's RTL: every run of ``runs``
(43.8 s) and ``sim`` (40.9 s) and both runs of ``sim-random`` (20.6 s) passed, and all ten planted faults were
caught (27.5 min, one at a time). It passed although its clock ran at 6.668 ns, its core resets stopped 43 ns
short of the end of a write, and its capture-mode resets were 17 ns shorter than the minimum length.

With the changes every run passed at both periods on release 1.5.1's RTL. The cycles grow at 6.667 ns where a
run waits on register or TAP accesses, and most in ``resets``, which also tries seven more core offsets in each
write.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 15 15 15 15

   * - Run
     - Cycles at 7.692 ns
     - Cycles at 6.667 ns
     - ``runs``, 7.692 ns
     - ``runs``, 6.667 ns
     - ``sim``, 7.692 ns
     - ``sim``, 6.667 ns
   * - ``workload``
     - 5,670
     - 5,833
     - pass, 0.7 s
     - pass, 0.8 s
     - pass, 2.0 s
     - pass, 1.8 s
   * - ``latency``
     - 8,595
     - 9,069
     - pass, 1.3 s
     - pass, 1.2 s
     - pass, 1.7 s
     - pass, 1.6 s
   * - ``backpressure``
     - 47,106
     - 47,621
     - pass, 4.8 s
     - pass, 5.4 s
     - pass, 5.0 s
     - pass, 5.2 s
   * - ``enables``
     - 9,463
     - 9,526
     - pass, 1.5 s
     - pass, 1.1 s
     - pass, 2.1 s
     - pass, 1.6 s
   * - ``strobes``
     - 9,827
     - 9,976
     - pass, 1.2 s
     - pass, 0.9 s
     - pass, 1.3 s
     - pass, 1.3 s
   * - ``registers``
     - 9,502
     - 10,209
     - pass, 1.1 s
     - pass, 1.2 s
     - pass, 1.9 s
     - pass, 1.8 s
   * - ``resets``
     - 38,402
     - 43,200
     - pass, 4.5 s
     - pass, 4.9 s
     - pass, 3.1 s
     - pass, 2.8 s
   * - ``tap``
     - 20,631
     - 21,557
     - pass, 2.1 s
     - pass, 2.1 s
     - pass, 1.7 s
     - pass, 2.9 s
   * - ``window``
     - 92,858
     - 93,170
     - pass, 9.4 s
     - pass, 10.1 s
     - pass, 11.0 s
     - pass, 15.3 s
   * - ``random``
     - 6,463
     - 6,617
     - pass, 0.6 s
     - pass, 0.9 s
     - pass, 1.4 s
     - pass, 1.8 s
   * - ``bist``
     - 119,529
     - 120,462
     - pass, 11.3 s
     - pass, 11.7 s
     - pass, 5.8 s
     - pass, 8.9 s
   * - ``fill``
     - 18,170
     - 18,635
     - pass, 2.1 s
     - pass, 2.9 s
     - pass, 2.2 s
     - pass, 2.1 s
   * - All
     -
     -
     - 12 pass, 40.7 s
     - 12 pass, 43.2 s
     - 12 pass, 39.3 s
     - 12 pass, 47.2 s

``sim-random`` passed both its runs at both periods (25.4 s at 7.692 ns, 26.8 s at 6.667 ns), and ``plants``
caught all ten faults at both (26.3 and 25.9 min, one at a time).

Tests beside the bench
----------------------

Some behaviour needs more cycles than the bench's 40 s allow, or a view that the ports don't give, and runs in unit
tests that ``make ci`` runs (``tests/unit``). The sign-off command's mutant check doesn't run them, so a mutant
that only they catch is still counted as a survivor there (Montilla-RDO design review, section Mutant survivors of release 1.3.1).

* Orbit count (``tests/unit/frame_builder``, test ``orbit``): the timing decoder and the frame builder with one
  heartbeat a cycle through all 2^24 orbits and across the wrap to zero. It checks the orbit count in every
  cycle and the header orbit of each of 2,061 frames against the bench's model, with strobes placed so that
  every entry of the orbit table records each of bits 16 to 23 both set and clear. Bit 23 of the count is
  reached only after 8,388,608 heartbeats, over 64 ms of ``clk_core``. The test fails with entry 6's bit 23 held
  at 0, with the table's read of that bit held at 0, and with bit 22 of the decoder's count stuck at 0.
* Lead bound (``tests/unit/frame_builder``, test ``lead``): the orbit table alone with a 5-bit lead (make variable
  ``LEAD_W``), driven as the frame builder drives it with random strobes, orbits and frame lengths and checked in
  every cycle against a model whose lead has no bound. It must open frames at every lead from 0 to 31, climb to 31
  and back to 0, enter the lost state on a strobe beyond 31 and leave it by a core reset, and it fails with the
  lost state never set and with the overwritten threshold at 7.
* THROTTLE_SEEN at a clearing write (``tests/unit/top_control``, register port test): throttle dropped in the cycle
  after the write of one takes effect and in the cycle before it (section THROTTLE_SEEN). The test fails with a
  clear that wins over the set.

Mutant survivors
----------------

The sign-off command's mutant check draws mutants of the RTL and counts a survivor where no run fails. Each
survivor gets a test that kills it, or a proof from reset that no port can show it, or is listed as a weakness
where neither could be had (Montilla-RDO design review, sections Mutant survivors to Mutant survivors of release
1.3.1). The proofs are in ``tests/mutants``: each job runs the unit with the mutant beside the unit without it,
from one start state, with each reset held as the interface allows and the inputs following its rules, and
compares every output in every cycle. ``make mutant-proofs`` runs them, and ``make mutant-proof-fault`` must find
two mutants that the bench kills. ``make mutant-weaknesses`` repeats the counterexamples of the survivors that
stay weaknesses.

Limits
------

The bench doesn't simulate the functional power-up reset from a random start (Montilla-RDO design review,
section Limits of the testbench), and the checks above can't see what section Round robin lists. These
survivors are listed weaknesses: the BIST engine's enable falling early after its last read, a realignment with
a hit in the update stage (whose proof leaves the open frame free), and the link encoder's lane 0 behind the
packet buffer.
