Montilla-RDO specification
==========================

Montilla-RDO is the readout periphery under a 1,024 x 512 pixel matrix that is read out in sixteen regions without a trigger. Each region unit merges adjacent hits into cluster words and stores them in its own SRAM FIFO. A group arbiter in each of four identical partitions merges four regions. At the top, a frame builder merges the four group streams into frames in a packet buffer, and two bonded 8b/10b link encoders drain it. The block runs at 130 MHz in IHP SG13G2.

What you see at the ports and registers is specified in the Montilla-RDO interface. This page gives the design behind it: levels, clocks, units and their pipelines, memories, budgets, floorplan, power grid and test. The floorplan and grid are derived in Montilla-RDO floorplan, and the protocol model in Montilla-RDO protocol model.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - Partition, hardened once and placed four times
     - ``readout_group`` (``u_group0`` to ``u_group3``)
     - Four region units with their FIFO SRAMs, the group arbiter and a BIST engine
   * - Top
     - ``montilla_rdo``
     - Stream pipelines, frame builder, timing command decoder, packet buffer with four SRAMs, link encoders, registers, register port, TAP, BIST sequencer and the packet buffer's BIST engine

The sizing parameter is ``WINDOW_DEPTH`` in ``rdo_pkg``, the number of open clusters in each region's window. It is never overridden at instantiation. The accepted range is 4 to 18, and the latency bound below limits it to 19.

``WINDOW_DEPTH`` is 18. It was set from the first synthesis of the partition at full size, which the plan estimated at 29,000 cells with 22,000 at the top:

.. list-table::
   :header-rows: 1

   * - Level
     - ``WINDOW_DEPTH``
     - Standard cells after synthesis
     - Flip-flops
   * - ``readout_group``
     - 16
     - 21,064
     - 3,180
   * - ``readout_group``
     - 18
     - 23,008
     - 3,404
   * - ``montilla_rdo``, own logic
     - any
     - 14,304
     - 3,472

The counts include clock gates, buffers and inverters, and exclude the SRAMs. The partition grows by about 970 cells for each step of depth, so even the largest accepted depth stays below the estimate, and 18 comes nearest it. The whole design then holds about 106,000 cells after synthesis, against the estimate of 138,000. The latency bound is kept: the testbench measures 30 cycles from the last frame end to the trailer with a full window of 18 clusters.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 7.692 ns (130 MHz)
     - Data path, registers, BIST
   * - ``clk_reg``
     - 25 ns (40 MHz)
     - Register port bridge, ``clk_reg`` side
   * - ``tck``
     - 50 ns (20 MHz)
     - TAP

The three clocks are asynchronous to one another. There is no divided or generated clock. In scan shift every clock runs at 40 ns.

Clock gating
~~~~~~~~~~~~

Clock gates are instances of the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, an integrated gate whose latch opens while the clock is low, so its enable must settle before the rising edge at the gate. Every gate is in the ``clk_core`` domain. A gated group is a set of registers that, in the release 1.2 RTL, keep their value whenever the group's enable is low. The gate replaces the hold term of that enable: a register that loads under one condition loses its hold multiplexer, and one that chooses between several loads (a shift or a new value, a count or a clear) keeps that choice and loses only the hold. Where an enable term would come late in the cycle, a gate may use a wider enable and the registers keep their own multiplexer, so that the group still loads exactly what it loaded before.

Every enable below is formed in the cycle of the load, from registers or from signals that the release 1.2 RTL already uses to load the group. None comes from the window's compare of the registered hit with every entry, which is the design's critical path: the compare ends in the update-stage registers, and an entry's enable uses the registered match vector one cycle later.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated group
     - Registers
     - Gates
     - Enable
   * - ``region_window``
     - one entry (base and hitmap)
     - 23
     - 18 per region
     - a cluster or an end marker is appended at the entry, the head is removed (the window shifts), or a hit merges into it
   * - ``region_window``
     - entry state (used, current, marker)
     - 54
     - 1 per region
     - an entry is removed or appended, a frame end is taken, or the region closes its frame for realignment
   * - ``region_window``
     - section counters (duplicates, clusters, dropped, truncated, tag)
     - 29
     - 1 per region
     - a duplicate, a written or dropped cluster, an end written or taken, or a realignment load
   * - ``region_fifo``
     - staging word
     - 32
     - 1 per region
     - the window writes a word (a cluster, a region-end word from the window or straight from the update stage)
   * - ``region_fifo``
     - output queue
     - 96
     - 1 per region
     - a word loads into the queue, or the head is popped
   * - ``group_arbiter``
     - word path (``grp_word``)
     - 34
     - 1 per partition
     - a head is granted
   * - ``frame_group_buffer``
     - one stored word
     - 34
     - 7 per group
     - a word is stored at that entry
   * - ``frame_group_buffer``
     - head word
     - 34
     - 1 per group
     - the head loads from the store or from the input
   * - ``packet_buffer``
     - one output queue word (staging)
     - 32
     - 4
     - a word is written at that queue position
   * - ``orbit_table``
     - one orbit entry
     - 24
     - 8
     - a strobe records its orbit at that entry
   * - ``orbit_table``
     - strobe count and strobes ahead, with their flags
     - 34
     - 1
     - a strobe, a frame advance or a missing strobe counted
   * - ``register_file``
     - one region's cluster and dropped sums
     - 32
     - 16
     - a region-end event of that region
   * - ``register_file``
     - event counters
     - 64
     - 1
     - any of the four counted events
   * - ``register_file``
     - configuration registers
     - 39
     - 1
     - a register write
   * - ``register_file``
     - region-end event capture
     - 20
     - 1
     - a region-end word is reported

That is 89 gates over 2,534 of the partition's 3,408 registers and 64 gates over 2,077 of the top's 3,482, counted in the synthesized netlists of release 1.3, where the BIST engines' gate makes 90 and 65. Outside a burst almost every gate stays closed, because its enable needs a hit, a word, a strobe or a register access.

These registers stay on the free-running clock:

- The window's update stage, which loads in every cycle that the window is not held, with or without a hit, so a gate on it would be open almost always.
- The FIFO's level, pointers and read tracking, small groups that count in every cycle that a word moves.
- The orbit table's count of unexplained parity errors and its suspect flag, nine registers.
- The registers that capture each SRAM's ``A_DOUT`` and ``B_DOUT``. They load in every cycle, and the BIST compare and the queue read them. A gate on them would change what they hold between reads, which the proof of the enables (below) does not allow, so they draw power at idle.
- Port registers (the region port registers, the partition's input captures, ``grp_valid``, the stream stages between the partitions and the frame builder) load in every cycle, and their clock arrival is held by the port budgets. The one gated port group is the arbiter's ``grp_word``, which loads only on a grant: the tree builder balances its gated branch against the free one, and the clock check measures its arrival with the other port registers.
- The link encoders, the timing decoder and the frame builder's own state, which act in every cycle, idle or not.
- The register bridge, the TAP and the synchronizers, on other clocks or too small to pay for a gate.
- The BIST engines keep the gate that they had, opened by ``test_mode``.

In test, each functional gate's test enable is ``scan_en``. In shift mode every gate is open, so every register shifts. In capture mode (``scan_en`` low) the gates follow their enables, so capture tests the enable logic and its timing. A reset clears the control registers through their asynchronous reset pins whether their gate is open or not. The gate's latch is not reset: it takes its enable in the first low phase of the clock, from the reset state, so every gate is closed from the first edge after reset until a load.

Sign-off times each gate's enable against the clock at the gate, which comes earlier than at its registers, in every mode. The project's clock check reports the enable slack of every gate, the insertion delay and skew of gated, free and port registers, and the clock slew at every pin of the tree (Montilla-RDO floorplan, section Clock tree). Each gated unit is proved equivalent to its release 1.2 RTL at its ports in every cycle, from any start state (Runs, Clock gating). The proof reads each gate as a cell and leaves out the test modes, which the scan shift simulation and the capture-mode timing cover, and the gates' behaviour at gate level, which the testbench's runs on the final netlists cover. Each gate is placed next to its registers, and the clock tree runs from the root to the gates and the free-running registers, with a subtree below each gate (Montilla-RDO floorplan, section Clock tree).

Each reset is asserted asynchronously and released through a two-stage ``reset_synchronizer`` in its own domain. The partition re-times the core reset once more at its pin, so that its reset tree is local. In test mode the synchronizers pass the reset port straight through, so scan controls it.

Every crossing between domains is a four-phase level handshake through two-stage ``synchronizer`` instances, with the data held stable while the other side samples it:

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Held data
   * - Register request
     - ``clk_reg``
     - ``clk_core``
     - address, write data, write enable
   * - Register acknowledge
     - ``clk_core``
     - ``clk_reg``
     - read data
   * - BIST start request
     - ``tck``
     - ``clk_core``
     - none
   * - BIST status
     - ``clk_core``
     - ``tck``
     - done, passed and 20 fail bits

Each side holds its own request or acknowledge low while a synchronized copy of the other side's reset is asserted, so a reset of one domain alone neither repeats nor invents a transfer (review finding DR-4).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``mbist``
     - 0
     - 0
     - functional periods, BIST running at 130 MHz
   * - ``shift``
     - 1
     - 1
     - all 40 ns
   * - ``capture``
     - 0
     - 1
     - functional periods (capture at speed)

RTL freeze
----------

The RTL was frozen at commit 53e7f8f and changed once since, at commit 7af0ce5, for the clock gating above, whose reason is the design review's power finding (R3-3). A later change needs a reason from a sign-off or run report, a review finding or a failing test, and the same review as the plan.

Outline
~~~~~~~

The specification's outline, in its locked limits, holds each level's die area to what the areas measured at the RTL freeze give at 62% in the partition and 60% of the top's own area: at most 1,340,000 um2 for ``readout_group`` and 7,070,000 um2 for ``montilla_rdo``. The layout meets both:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Standard cells, synthesis
     - Utilization, routed
   * - ``readout_group``
     - 1,477.44 x 903.42
     - 1,334,749
     - 23,042
     - 62.3%
   * - ``montilla_rdo``
     - 5,969.76 x 1,181.36
     - 7,052,436
     - 14,672 of its own
     - 59.8% of its own area

The top's strip must be as tall as the packet buffer's 220 um macros, a keep-out and a band of rows along their pins, which carries every wire to them (Montilla-RDO floorplan, section Strip). Detailed routing closes with bands of 7 rows, a strip of 71 rows (268.38 um). With that height fixed, the die's width sets the top's own area: the partition's width comes from its two SRAM pairs and passages of 22 um round them for the region units' wires (at least 17.6 um), and the partition's height from its content at 62% (Montilla-RDO floorplan, section Outline). The outline is 5.05 times as wide as it is tall, under the specification's strip of about six, because at six the die would be over the specification's area and the top's own area would fall to about 55%. The die areas are the sign-off command's; the utilization figures are the project's count (``make utilization``) on the routed DEFs of commit 8f6cfb0. Runs, Outline width, gives the runs.

Units and pipelines
-------------------

Region unit
~~~~~~~~~~~

Sixteen region units, four in each partition, each under its own region pins. A region unit takes one hit per cycle and has four stages:

1. The port register captures address, valid and frame end at the pins. ``region_ready`` is a register output.
2. The match stage compares the registered hit with every open entry of its own frame in parallel, for a match (1 <= address - base <= 7) and for equality with a base. The hit in the update stage is compared as well, because its new entry is not yet in the window. When the update stage closes the oldest entry to make room, that entry is removed from the match vector in the same cycle, so a hit is never merged into a slot that is being reused (review finding DR-1).
3. The update stage applies the clustering rules of the interface: the oldest matching entry gets the hitmap bit, a duplicate is counted, and with no match the hit opens an entry, closing the oldest if the window is full. The window is kept in age order, oldest first, and shifts down when the oldest entry closes, so the oldest match is a priority pick from the first entry.
4. The FIFO write register feeds the SRAM's port A, or the FIFO's output queue directly when the FIFO is empty.

A frame end doesn't stop the intake. It puts an end marker into the window behind the frame's open entries, holding the section's flags and duplicate count, and hits of the next frame are taken meanwhile. Entries and markers leave the window oldest first, one per cycle, through the same write port, so the region-end word follows the last cluster of its frame and no cluster of the next frame can pass it. A frame counter gives each word its tag as it is written. Ready doesn't drop at a frame end, only when the FIFO is short of room, during throttle or at the tag-lead limit (review finding DR-2). A frame end with an empty window writes its region-end word at once.

Region FIFO
~~~~~~~~~~~

Each region FIFO is a ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind the ``sram_2p_256x32`` wrapper. Port A writes and port B reads. The wrapper captures ``A_DOUT`` and ``B_DOUT`` in registers at the macro's pins, because the macro's clock to output of 5.25 ns at the slow corner leaves no time for logic after it. It ties ``A_DLY`` and ``B_DLY`` to 1 and connects both BIST ports. A three-word output queue, filled by prefetch or by the empty-FIFO bypass, lets the arbiter take a word every cycle.

A closed cluster is dropped when the FIFO has no free word beyond one kept for the region-end word, so a region-end word is never dropped.

Group arbiter
~~~~~~~~~~~~~

The group arbiter grants the four FIFO heads round robin, one word per grant. A head whose frame tag is newer than ``open_frame`` waits, so a region that has ended the open frame is skipped until the frame builder opens the next one. The arbiter sends a word only while it holds a credit. Its credit count starts at eight, the depth of the frame builder's buffer for each group, and each ``grp_credit`` pulse returns one (review finding DR-9). Its output registers are the partition's ``grp_valid`` and ``grp_word`` pins.

Every partition port is driven by or captured in a register next to its pin, so that the long wires are top-level wires.

Frame builder
~~~~~~~~~~~~~

Each group stream passes through as many pipeline registers as its length needs, so that no wire is longer than about 1.5 mm in one cycle: two stages each way for ``u_group0`` and ``u_group3``, one for ``u_group1`` and ``u_group2``. It then enters an eight-word buffer, which covers the credit round trip of the longest stream. The frame builder grants the four buffers round robin, one word per grant.

The frame builder keeps the frame number (its own count, whose low eight bits equal the regions' tags), a 16-bit mask of the regions whose section has ended, and the strobe state. It opens a frame when the previous one has closed and either the frame's strobe has arrived or a word of the frame has reached a buffer head. Opening writes two header words and, for every disabled region, a region-end word marked disabled. It then converts each group word into a packet word and sets the region's mask bit on its region-end word. It discards a word whose tag is older than the open frame (stale) and a word of a region whose mask bit is already set (late), and returns a credit for it. When all sixteen mask bits are set, it writes two trailer words and advances ``open_frame``.

It takes a word from the groups only while the packet buffer has room for it, for every region-end word it may still have to write itself and for the two trailer words. The buffer can therefore never be overrun, whatever is queued behind the region ports (review finding DR-7).

Timing command decoder and orbit table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder registers ``timing_cmd``, checks its parity and decodes strobe, heartbeat and orbit reset, with orbit reset taking priority over heartbeat and a strobe recording the resulting orbit. Each strobe writes the orbit into an eight-entry table indexed by the strobe count modulo 8. A frame reads its own entry, so the pairing of frames and strobes follows the frame number and not a queue position (review finding DR-6). Missing, overwritten and suspect entries are flagged in the header as the interface states.

Packet buffer
~~~~~~~~~~~~~

Four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros form one 2,048-word FIFO, banked by address bits 10 to 9, with one write and one read per cycle and an empty-buffer bypass. ``A_DOUT`` and ``B_DOUT`` are captured at each macro's pins before the 4:1 bank multiplexer (review findings DR-8 and DR-13). Above THROTTLE_HIGH the buffer raises ``throttle``, which drops every ``region_ready``, and it clears it below THROTTLE_LOW. Throttle keeps the region FIFOs from dropping clusters. It doesn't protect the buffer itself, which the frame builder's room check does.

Link encoders
~~~~~~~~~~~~~

The two links are bonded. When neither busy line is high, one packet word leaves per cycle, bits 31 to 16 on link 0 and 15 to 0 on link 1, each as two 8b/10b symbols with that link's own running disparity. Otherwise both links send an idle comma word and no word is taken. An idle word also goes ahead of every header, so a receiver can align.

Registers, TAP and BIST
~~~~~~~~~~~~~~~~~~~~~~~

The registers lie in the ``clk_core`` domain behind the register port bridge. The TAP is an IEEE 1149.1 state machine with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. The BIST sequencer in the ``clk_core`` domain takes the TAP's start request over a level handshake, and starts only while CONTROL bit 0 is set, so a TAP reset can never start BIST during data taking. It starts the four partition engines and the packet buffer's engine and collects a pass or fail bit for each of the 20 SRAMs. Each engine runs March C- through the macros' BIST ports, on port A and then on port B, at 130 MHz.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock to DOUT, slow
   * - Region FIFO
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 16
     - 702.83 x 136.97
     - 5.25 ns
   * - Packet buffer
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 685.49 x 219.77
     - 6.56 ns

All signal pins of both macros lie on one long edge, on Metal2. Their supply pins run upright on Metal4, and they block Metal1 to Metal4. The packet buffer's read path binds: 7.692 ns less 0.23 ns uncertainty, 1.05 times 6.56 ns and about 0.3 ns of scan-flop setup leaves about 0.2 ns. So each DOUT goes straight into a register at its pin, and the macro's clock is planned to arrive about 0.3 ns before that register's.

Latency budget
--------------

With nothing else queued and the links free, a region-end word of ``u_group0`` or ``u_group3`` takes 11 cycles from its frame-end transfer to the link pins, and one of ``u_group1`` or ``u_group2``, whose streams have one pipeline stage, takes 10:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Port register, window and FIFO bypass into the output queue
     - 3
   * - Arbiter and partition edge
     - 1
   * - Top pipeline, longest stream
     - 2
   * - Frame builder buffer and merge
     - 2
   * - Packet buffer bypass
     - 1
   * - Link encoder and output register
     - 2
   * - Total
     - 11

The budget allowed four cycles for the region unit. A frame end with an empty window writes its region-end word from the update stage straight into the output queue, so it takes three, and the spare cycle stays as margin. Every frame carries sixteen region-end words, and the frame builder and the links pass one word per cycle. When all sixteen regions end in the same cycle, the first trailer word follows about fifteen cycles after the first region-end word, 28 cycles in all. When the last region still has open clusters, each adds a cycle, so 12 + ``WINDOW_DEPTH`` + 1, counted with the planned 12 cycles, must stay within the specification's 32 cycles. That bounds ``WINDOW_DEPTH`` to 19.

Constraints
-----------

Each level has one constraint file that takes its mode (``func``, ``mbist``, ``shift``, ``capture``) from the sign-off command and holds ``scan_en`` and ``test_mode`` by case analysis. The layout flow uses a fifth mode, ``flow``, which is ``func`` with ``scan_en`` left free, so that hold is repaired on the shift paths as well. Port delays count from the mean clock arrival at the registers, and every cell and net has a 5% derate, early and late.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Reason
   * - Crossings between ``clk_core``, ``clk_reg`` and ``tck``: ``set_max_delay`` of the faster clock's period, ignoring clock latency, and no hold check
     - Every crossing is a four-phase handshake through two-stage synchronizers, with the data held while the other side samples them.
   * - Reset ports: ``set_max_delay`` of half the domain's period, half the shift period in ``shift`` and ``capture``, and no removal check
     - Each reset is released through a synchronizer of its domain. In the test modes it reaches every register through the bypasses, and the tester moves it only at the shift rate.
   * - Partition reset pins at the top: the same bound to ``u_group*/rst_n``
     - Each partition re-times the reset at its pin.
   * - ``scan_in`` and ``scan_out``: no setup check in ``func``, ``mbist`` and ``capture``
     - With ``scan_en`` held at 0 every scan flop takes its functional input, so ``scan_in`` reaches no state and ``scan_out`` carries no chain data. The equivalence check with ``scan_en`` held at 0 proves the first part. Hold stays checked.

There is no multicycle path and no false path between registers of one clock.
