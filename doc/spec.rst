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
     - strobe count, strobes ahead and the lost state, with their flags
     - 51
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

The decoder registers ``timing_cmd``, checks its parity and decodes strobe, heartbeat and orbit reset, with orbit reset taking priority over heartbeat and a strobe recording the resulting orbit. Each strobe writes the orbit into an eight-entry table indexed by the strobe count modulo 8. A frame reads its own entry, so the pairing of frames and strobes follows the frame number and not a queue position (review finding DR-6). Missing, overwritten and suspect entries are flagged in the header as the interface states. The lead of the strobe count over the frame number is kept in a 32-bit register of its own, with both flags prepared in registers, so the frame decision starts from flops. The lead has no bound at the ports, so a strobe beyond 2^32 - 1 sets a lost state that holds both flags until a core reset (Montilla-RDO interface, section Timing commands).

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

ECO provisions
--------------

A functional fix after tape-out is made in the metal layers alone, so that the base layers (every layer below
Metal1, contacts included) are reused. From release 1.5 each level carries spare cell groups, the top carries a
metal-programmable revision, and the flow has a metal-only ECO stage. This section is the plan; the Montilla-RDO
floorplan (section Spare cells) says where the groups and the revision ties stand on the layouts, and the
Montilla-RDO integration notes (section Metal-only ECO) give the procedure.

Spare group
~~~~~~~~~~~

Each group is the same 18 cells, chosen from the cells that the design's own logic uses most (synthesis of release
1.4; in the partition the registers are scan flops after the scan swap):

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Cell
     - In a group
     - Area (um2)
     - Why
   * - ``sg13g2_dfrbpq_1``
     - 2
     - 97.98
     - The design's only register: 3,401 in the partition's and 3,482 in the top's synthesized netlist. A new
       status bit or state needs one, a two-stage synchronizer or a small state machine two.
   * - ``sg13g2_nand2_1``
     - 2
     - 14.52
     - 1,942 and 732; with the NOR, any AND or OR of two terms
   * - ``sg13g2_nor2_1``
     - 2
     - 14.52
     - 1,003 and 307
   * - ``sg13g2_inv_1``
     - 2
     - 10.89
     - 1,984 and 1,168; also a delay on a short hold path
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - A changed choice of two values (the design maps its own into AOI logic, so the counts are low; one
       multiplexer replaces three or four of the gates above)
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.52
     - 1,488 and 172, against 825 and 72 XOR: compares and parity, an XOR with one of the inverters
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 18.14
     - 830 and 186, 2,835 and 466: the AOI/OAI pair that the read multiplexers and enables are built of
   * - ``sg13g2_buf_2``
     - 1
     - 9.07
     - 622 and 194: drives a new net over the group's reach, or delays it for hold
   * - ``sg13g2_antennanp``
     - 1
     - 5.44
     - An antenna diode already in place, for a long new net that a change of layer does not mend
   * - ``sg13g2_tielo``
     - 4
     - 29.03
     - The group's shared ties: every input of the group's cells is tied low, at most 7 loads a tie, under the
       kit's fan-out limit of 8

A group is 18 cells and 232.27 um2, in two rows about 32 um long. The two-input AND-OR-INVERT ``a22oi`` (2,933 and
1,579) is not in the group: it is built from two NANDs and a NAND, or one ``a21oi`` and a NAND, when it is needed.

Coverage rule
~~~~~~~~~~~~~

Every register of each unit lies within 250 um, measured along x plus y from the group's centre, of a spare group in
the band of rows that holds it. A new net from a spare cell to the unit's registers is then at most about 250 um long
plus the distance between the nets that it joins, which the slowest corner crosses in under 0.2 ns on Metal2 and
Metal3 with a ``buf_2`` driving. The bands are the rectangles of rows that the floorplan leaves: rows of the same
extent, one above the other, form one band. Each band holds nx by ny groups at the centres of an even grid, with the
least nx times ny for which half the grid's pitch in x plus half its pitch in y is at most 250 um, so that every row
position of the band, and every register in it, is within 250 um of the nearest group. Bands that hold no registers
by the floorplan have no groups: the top's region band, which holds only the fixed port buffers and their diodes,
and the rows in the channels between the partitions, which placement blockages keep empty.

.. list-table::
   :header-rows: 1
   :widths: 18 40 24 18

   * - Level
     - Band (units in it)
     - x and y (um)
     - Groups
   * - ``readout_group``
     - Bottom band (group output and port registers)
     - 2.88 to 1,474.56, 3.78 to 34.02
     - 4 (4 x 1)
   * - ``readout_group``
     - Middle channel (DOUT registers, FIFO control, group arbiter, BIST engine)
     - 2.88 to 1,474.56, 189.00 to 287.28
     - 4 (4 x 1)
   * - ``readout_group``
     - Region band (the four region units, whose windows reach the partition's far edge)
     - 2.88 to 1,474.56, 442.26 to 899.64
     - 12 (6 x 2)
   * - ``montilla_rdo``
     - Bottom band, under the inner banks and the middle (inner banks' DOUT registers, link encoders)
     - 703.20 to 5,266.08, 3.78 to 30.24
     - 10 (10 x 1)
   * - ``montilla_rdo``
     - Gap under each outer partition (stream pipelines of ``u_group0`` and ``u_group3``)
     - 703.20 to 796.80 and 5,173.92 to 5,266.08, 37.80 to 230.58
     - 1 each
   * - ``montilla_rdo``
     - Middle, between the inner banks (frame builder and group buffers, packet buffer control, registers, TAP,
       BIST sequencer, timing decoder)
     - 1,492.80 to 4,477.92, 37.80 to 260.82
     - 11 (11 x 1)
   * - ``montilla_rdo``
     - Band over each outer bank (its DOUT registers)
     - 2.88 to 796.80 and 5,173.92 to 5,966.88, 234.36 to 260.82
     - 2 each (2 x 1)

The bands lie at different heights, so their lengths add up to more than the die's width. Bands too small for a
group, the single rows at the ends of the channels between the partitions, are left out: the channels hold no
registers. So the partition holds 20 groups (4,645 um2, 360 cells) and the top 27 (6,271 um2, 486 cells). The bands are
those of release 1.4's floorplans, which release 1.5 keeps. The floorplan stage measures the bands again, prints
each band's grid, places the groups and stops when the count differs from this plan's.

Spare pins and the change that uses them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every input of a spare cell is tied low through the group's shared ties, the registers' ``CLK`` and ``RESET_B``
  too, so a spare register holds 0 in reset and has no clock: it loads no clock tree and draws no clock power.
  Outputs are open. The diode's pin is open.
- A change that takes a spare register connects, in metal, its ``RESET_B`` to the reset net of the unit it joins,
  its ``D`` to the new logic and its ``CLK`` to a leaf net chosen by function: a free-running leaf of the unit's
  clock, unless the register loads exactly when a clock gate's enable is high, and then that gate's leaf. A change
  to the load condition of a gated group changes the gate's enable with it, and the unit's gating proof is run
  again against an ungated reference (section Clock gating). The metal-only ECO stage times the layout at every
  corner and mode with the sign-off margins and runs the sign-off command's clock checks, so the new register's
  skew shows in its setup and hold slack. Hold that falls short is met with the group's buffer or inverter pair in
  the data path, never with a new cell.
- A spare register stays outside scan: its scan state is lost to test, and the change lists it as an unscanned
  register by name. The chains keep their length, which the test patterns of the Montilla-RDO integration notes
  (section Scan test) assume.
- Antennas of the new nets are mended by a change of layer (the router's jumpers), or by connecting the group's
  diode, which is already placed. The ECO route inserts no diode, and the layout step stops when any instance is
  added. The ECO stage checks the antenna rules and stops on a violation that it cannot mend so.
- Every spare cell and tie, with its tie nets, is kept through placement repair, resizing, the clock tree's repair,
  the ECO stage and fill: the flow marks them dont_touch by name at each stage, and each stage's log counts the
  groups, which must equal the plan's.
- The RTL holds no spare cell. The flow inserts the groups after synthesis, at the floorplan, so the mutant draws,
  the bench and the RTL equivalence see only the function.

Metal revision
~~~~~~~~~~~~~~

REVISION (address 0x0E) reads the base-layer revision in bits 15 to 8 and the metal revision in bits 7 to 0
(Montilla-RDO interface, section Registers). The base-layer revision is a constant of the RTL. Each metal revision
bit comes from a ``revision_bit`` wrapper, which places a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` side by side with
the bit's net on one of them: a metal-only release flips a bit by moving the net's Metal1 and Metal2 connection
from one tie's output to the other's. The TAP's IDCODE version field (bits 31 to 28) takes the low four bits from
the same nets. Release 1.5 is base revision 1, metal revision 0, release 1.5.1 metal revision 1, and release 1.6 base revision 2,
metal revision 0. The eight pairs stand beside the register file
(Montilla-RDO floorplan, section Spare cells) and are kept like the spare cells.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only change goes through these steps, each a script of the flow:

1. The ECO netlist: the base release's final netlist with the fix written in, using only spare cells and the
   revision ties. New gates go in under names ``eco_*`` with the kit cell of their function. The fix is kept as a
   patch file of new gates and moved pins, which a script applies to the base's final netlist.
2. Mapping: each new gate is given the nearest free spare cell of its function, measured from the centre of the
   pins that it connects to; the step stops if none is within 250 um. A patch that one group holds is kept in the
   group that gives the least distance in all, so that its own nets stay inside the group.
3. Layout: the base release's routed database takes the mapped netlist pin by pin, each changed pin moved to its
   new net, and the step stops if any instance was added, removed, moved or turned. Only the changed nets are
   routed again, on the metal and via layers; antennas are mended by a change of layer or a placed diode.
4. Checks: every layer below Metal1, contacts included, equals the base release's GDS (an XOR in KLayout); the ECO
   netlist is equivalent to the changed RTL; the sign-off command's slack, electrical, clock, routing, antenna,
   DRC and LVS checks pass on the ECO layout, and its frozen check finds the base layers unchanged; the final
   netlist passes the gate-level checks that read the changed function. The layout's fill cells are part of the
   base and stay as they are; the flow draws no metal fill.

No tool computes the functional patch. The patch is written by hand on the final netlist from a synthesis of the
changed RTL, whose changed registers' fan-in cones show the new logic. A net that the fix needs and that synthesis
has flattened away (a decoded select, say) is rebuilt from spare gates, and the equivalence check with the changed
RTL decides.

What one group serves
~~~~~~~~~~~~~~~~~~~~~

One group serves a fix of up to two registers and about ten gates within its reach. A larger fix takes the next
groups, 250 to 500 um away, and a net longer than about 250 um takes the group's buffer as a repeater. The spare
cells are of the smallest drive, so a fix is in reach only where the path it joins has slack for two or three more
gates and the wire: the partition's worst path has 0.40 ns over the sign-off margin of 0.385 ns, the top's 0.19 ns
(full sign-off of release 1.5; Runs, Release 1.5). These fixes are beyond the spare cells and need a base-layer release:

- a change to every entry of the region windows (18 entries in each of four regions a partition), which would take
  72 copies of its logic against the region band's 24 of any cell;
- a new signal across a partition's edge, which needs a new pin in the partition's abstract and its timing views;
- a change on the region window's compare and update path, the design's critical path, which has no slack for
  the spare cells' delay.

A change inside the partition changes all four copies. It runs on the partition's routed layout, whose views are
then written again, and the top is timed on them; both levels' base layers are compared with the base release.

The first metal-only release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5.1 adds THROTTLE_SEEN, STATUS bit 5 (Montilla-RDO interface, section Registers), in the metal layers of
release 1.5's top, and sets metal revision 1. The change was asked for after the RTL freeze of release 1.5, by a
request that a polling system see a throttle that set and cleared between two reads. Its patch is one register
and seven gates, all in group g17 of the top's middle band, beside the register file:

- The flag is the group's ``sg13g2_dfrbpq_1``, on the core reset net of the STATUS throttle register and on the
  free-running ``clk_core`` leaf of the packet buffer's throttle register, which stands next to the group. It
  stays outside scan.
- Its next state is throttle, or the flag held unless a write of one to STATUS bit 5 clears it: an OAI21 of the
  inverted write strobe and of a NAND2 of the STATUS select with write data bit 5, then a NAND2 with the inverted
  throttle.
- The read multiplexer's bit 5 takes the flag where STATUS is read: an AOI21 of the STATUS select and the flag
  masks the bit's low term, which the group's XNOR2, its second input on the group's tie, inverts.
- The patch reuses the base's nets for the STATUS select (the read multiplexer's decode of address 0x09), the
  write strobe (the configuration registers' clock gate enable), write data bit 5, the STATUS throttle register
  and the read multiplexer's term. No clock gate's enable changes. Metal revision bit 0 moves to its tie-high.

The group's buffer, diode, multiplexer, NOR2 pair and second register stay free. The patch, its mapping, every
changed net's length and layers and the release's sign-off are recorded in Runs, Release 1.5.1.

Speed grade 150 MHz
-------------------

Release 2.0 is a faster grade of the same block. ``clk_core`` runs at 150 MHz, a period of 6.667 ns at the slow
corner (1.08 V, 125 C), in every mode that runs on it. The uncertainties (setup 0.23 ns, hold 50 ps) and the port
delays in nanoseconds stay as in section Constraints, and ``clk_reg`` (40 MHz), ``tck`` (20 MHz) and scan shift
(25 MHz) are unchanged. The function, the ports and the registers are those of release 1.6. The block drops into
the same die areas: the outline, the pin positions and the abstract are release 1.6's. Its layout is new, so it
is a base-layer release:

.. list-table::
   :header-rows: 1

   * - Release
     - ``clk_core``
     - Base-layer revision
     - Metal revision
     - REVISION
     - IDCODE
   * - 1.5.1
     - 130 MHz
     - 1
     - 1
     - 0x0101
     - 0x1052D001
   * - 1.6
     - 130 MHz
     - 2
     - 0
     - 0x0200
     - 0x0052D001
   * - 2.0
     - 150 MHz
     - 3
     - 0
     - 0x0300
     - 0x0052D001

Release 2.0 is synthesized from release 1.6's RTL, which already carries THROTTLE_SEEN in the register file and the
orbit table's 32-bit lead count, and keeps release 1.6's spare groups whole.

The IDCODE's version field carries only the metal revision (Montilla-RDO interface, section Test access port), so
release 2.0 reads the same IDCODE as releases 1.5 and 1.6, and a JTAG read alone can't tell the two grades apart. REVISION
does. A part number of its own for the grade would, but the interface fixes the part number, so that is left to
the customer and the plan keeps the interface's rule.

Trial
~~~~~

The plan rests on a trial of release 1.5.1's RTL, floorplan and flow at 6.667 ns, with nothing else changed, in a
build folder of its own (Runs, Speed grade trial). Its routed layouts were timed by the sign-off command, each
level's configuration pointed at the trial's files (``make trial-signoff``), and by the flow's own listing of every
stage. The sign-off figures, in every mode at the slow corner for setup and the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Failing endpoints
     - Hold (ns)
   * - ``readout_group``
     - +0.506
     - 0
     - +0.065
   * - ``montilla_rdo``
     - -0.403
     - 256, all the packet buffer banks' read data
     - +0.086

Timing budget
~~~~~~~~~~~~~

Every class of path must keep 0.333 ns (5% of the period) of setup slack at the slow corner in every mode at
sign-off. The trial's worst slack at sign-off, the fix and the slack that the fix is expected to give:

.. list-table::
   :header-rows: 1
   :widths: 24 10 40 12

   * - Class
     - Trial (ns)
     - Fix
     - Planned (ns)
   * - Packet buffer banks' read data
     - -0.403
     - The banks' four clock pins 1.3 ns ahead of their read data registers, from a higher level of the tree
     - +0.49
   * - Packet buffer banks' inputs
     - +0.805
     - Registered bank enables, no cycle added
     - over +1.5
   * - Frame builder, merge of the four streams
     - +0.010
     - Head words classified a cycle ahead in registers, no cycle added
     - over +1.0
   * - Packet buffer BIST compare
     - +0.133
     - Registered mismatch bit at each bank, one BIST cycle added
     - over +2.0
   * - Link word outputs (3.1 ns)
     - +0.201
     - Link word registers clocked late, without delay cells on the outputs
     - over +1.0
   * - Packet buffer level count
     - +0.302
     - The level counts a pop from a register, a cycle late
     - over +1.0
   * - Group arbiter grant and FIFO level
     - +0.506
     - None
     - +0.51
   * - Region window, compare and update
     - +0.508
     - None
     - +0.51
   * - Region ports (2.7 ns), partition and top
     - +0.539
     - None
     - +0.54
   * - Region FIFOs' read data
     - +0.839
     - None (lead 0.3 ns, as now)
     - +0.84
   * - Everything else at the top
     - +0.736 or more
     - None
     - as the trial
   * - Group streams across the partitions' bottom edge
     - +2.494
     - None
     - as the trial

The planned figures add to the trial's slack what each fix removes from the path, and they are estimates until the
release's sign-off measures them. The flow's listing of the same layouts reads 0.07 to 0.12 ns below sign-off (it
read release 1.5.1 so as well), and flat timing across the hierarchy finds no class that the levels alone don't.

Packet buffer banks
~~~~~~~~~~~~~~~~~~~

A bank's clock to DOUT is 6.56 ns in the library at the slow corner, 6.93 ns with the trial's 78 ps of clock slew
and the 5% derate, and 6.94 ns at the 150 ps that the slew limit allows. That is longer than the period. The read
data register needs 0.32 ns of setup (``sg13g2_sdfrbpq_1``), so only the bank's clock arriving early can meet the
read. The top's tree is about 3.2 ns deep at the banks. Release 1.5.1's lead of 0.4 ns is built at the leaves, by
delaying the read data registers, and a lead of 1.3 ns built that way would take the time from the registers' own
paths to the output queue and the BIST compare.

The plan takes each bank's four clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``) off their
leaves after the tree is built, and drives them from one clock buffer next to the bank. A buffered route of its
own brings that buffer the clock from the net of the banks' branch whose arrival gives the pins a lead of at least
1.3 ns over the read data registers, as setup takes the arrivals with the derates. Since about 1.4 ns of the two
clock paths is then not shared, the derates take about 0.07 ns each way, so the lead is about 1.4 ns between the
latest arrivals. In the trial's tree such a net lies six levels above the leaves, at 1.69 to 1.91 ns, 580 to
650 um from the bank (Runs, Speed grade trial, section Bank clock taps), so the route is two ``buf_4`` and leaves
a lead of about 1.3 to 1.5 ns. The read data registers stay on their leaves, and release 1.5.1's lead buffers go.
With 1.3 ns the read keeps about +0.49 ns.

The library times DOUT from ``A_CLK`` and ``B_CLK`` only, and the BIST inputs against ``A_BIST_CLK`` and
``B_BIST_CLK``, so a March read in the ``mbist`` mode runs on the BIST clocks while timing reads it from the
functional ones. The four pins must therefore stay on one net, as the wrapper ties them today. The flow stops when
a bank's four clock pins are not on one net or the lead is under 1.3 ns. The tree below the tap changes, so the
stage times again, repairs, and checks the clock slew at every pin of the tree at the slow and fast corners
(150 ps at the typical corner is the sign-off command's limit, and a ``buf_4`` reaches it at about 84 fF at the
slow corner, which leaves about 69 fF of wire beside the four pins).

What the early clock does elsewhere:

* Every input of the bank loses the 0.9 ns added to the lead, its BIST inputs included. The memory enables had
  +0.805 ns at sign-off, from the read pointer through the buffer's empty compare, and become registers (below).
  Addresses and write data come from registers in the strip. At sharp clock edges ``A_DIN``'s setup is -0.92 to
  -0.80 ns, and ``A_MEN``'s is 0.32 ns rising and 0.46 ns falling, up to 0.85 and 0.97 ns at slow data edges. The
  release lists every input pin's slack in every mode.
* Hold at the bank's inputs gains the same time. ``A_DIN`` has the largest hold of the bank's pins, 0.98 to
  1.05 ns at the slow corner, and ``A_ADDR`` 0.85 to 0.94 ns.
* Hold at the read data registers loses it. The fast corner's clock to DOUT is 2.35 ns, and the lead there is
  about 0.65 ns, so the registers keep about +1.5 ns.
* The banks are on no port path, so the sign-off command's check of the clock at registers on port paths does not
  see the lead. The project's clock insertion check lists the banks' pins apart.

The bank enables are registered without adding a cycle. ``packet_buffer`` keeps the count of words in the banks,
with a flag for one word, and a one-hot bank select for each pointer, with a flag for a pointer at a bank's last
word. The empty flag and the bank selects then load from these registers and the write strobe, which is the
frame builder's registered ``buffer_write``, so no compare follows the next state. Each bank's write, read and
memory enable is an AND of register outputs. That is about 24 registers and 60 gates.

Packet buffer level and BIST compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level count adds the write and subtracts a pop, and the pop comes late in the cycle from the link encoder
through the output queue (+0.302 ns). The plan counts the pop from a register, so that the level, and with it
BUFFER_LEVEL and throttle, follows a pop one cycle later. ``free_words`` does the same, so it understates the room
for a cycle and the frame builder's room check stays safe. The interface gives throttle's thresholds and not its
cycle, and a level that is one word high for a cycle sets throttle at most a cycle early and clears it at most a
cycle late.

The packet buffer's BIST engine stands in the strip's middle and compares the read data registers of banks at its
ends (+0.133 ns). The plan gives the engine a register per bank and port that holds the read data's mismatch with
the expected word, placed in the bank's pin band beside the read data registers, and sets the fail bits from it a
cycle later. The expected-word pipeline and ``done`` gain a stage as well, so the fail bits are final when done
rises. A BIST run takes 10,241 cycles plus its handshakes, 68.3 us at 150 MHz, which the interface's section
Memory BIST must give for release 2.0. The partitions' engines keep their compare as it is.

Frame builder
~~~~~~~~~~~~~

The merge decides in one cycle whether each group buffer's head is of the open frame, stale or late, grants one
round robin and pops it, and the buffer loads its next head. The worst of 17 endpoints under the margin runs 26
cells from ``frame_number`` through the tag compare, the end flag's look-up, the grant and the pop to a head
register (+0.010 ns at sign-off).

The plan keeps the decision in one cycle but takes the tag compare out of it. Each group gets two registers,
current and stale, which hold the classification of the word that is its head in the next cycle, against the
next cycle's open frame. The next head is one of four: the head kept when there is no pop, the buffer's next
stored word after a pop, the arriving word into an empty buffer, and the arriving word after a pop of the last
word. The next open frame is the frame number plus one in the cycle that writes the second trailer word, which also
holds for a word discarded in that cycle. The tag compare wraps from 255 to 0 as now, and both registers reset to
zero with the buffer empty. The region's end flag stays a live look-up in the grant, so an end flag set in the same
cycle (by a granted region-end word or a disabled region's word) is seen as now. The two compares per group move
into the registers' inputs, about eight cells off the grant path. Eight registers and about 150 gates are added,
and no cycle.

Link word outputs
~~~~~~~~~~~~~~~~~

The link words must hold 0.5 ns past the top's mean clock arrival (the constraints' own register lead, section
Constraints), and the link registers are clocked 0.17 ns ahead of that mean at the fast corner. Hold repair put
127 ``sg13g2_dlygate4sd3_1`` on the 40 outputs, four on the worst: 0.94 ns at the fast corner and 2.53 ns at the
slow one.

The plan clocks the 40 link word registers late through a chain of clock buffers ahead of their leaf, by 0.55 ns
at the fast corner, which is about 1.2 ns at the slow one, so that their outputs hold with no delay cells. Their
paths to the pins then take the 1.2 ns and about 0.5 ns of register and buffer, against 2.77 ns now, which gives
about 1.0 ns. The word registers feed only the pins (each link's running disparity is a register of its own), so
no path leaves them for the encoder. Their inputs from the encoders gain the 1.2 ns and need 0.25 to 0.55 ns of
hold repair at the fast corner, up to 80 delay cells, and the 40 registers follow one another in their scan chain
so that only the chain's entry needs more. The registers are clocked apart from the mean by more than the sign-off
command allows registers on port paths, so the sign-off configuration lists them as registers clocked apart for
pin timing, with this reason.

Region units and partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition needs no change. The trial's partition signs off its timing at +0.506 ns (the arbiter's grant into
a FIFO's level count), with the region window's compare and update at +0.508 ns and the region ports at +0.539 ns.
Every region still takes one hit per cycle in the peak burst while its window holds, compares every hit with
every open entry in the match stage and merges it in the update stage, and takes back-to-back hits on adjacent
addresses by comparing each hit with the one in the update stage as well (section Region unit), because the
window's RTL and its four stages are unchanged.

The margin is 0.17 ns, and the flow reaches it only at the ECO stage's repair: its listing read +0.025 ns after the
clock tree and -0.064 ns after detailed routing. The release therefore lays the partition out at 6.667 ns from the
unchanged RTL, as the trial did, and it takes the go or no-go from the partition's full sign-off before the top is
laid out. Should any class read under +0.333 ns there, the fallback is to register the match vector, with the
update stage's hit compared a stage later through a forward path. That adds one cycle to a region's latency, so
the full window's frame end to trailer becomes 31 cycles, still within 32. A window depth of 16 would also meet
the period but needs the customer's agreement, since the accepted range is the specification's.

Latency
~~~~~~~

No fix adds a cycle on the path from a frame end to the link pins, so the table in section Latency budget holds
for release 2.0 as it is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles, 130 MHz
     - Added at 150 MHz
   * - Port register, window and FIFO bypass into the output queue
     - 3
     - 0 (1 with the partition's fallback)
   * - Arbiter and partition edge
     - 1
     - 0
   * - Top pipeline, longest stream
     - 2
     - 0
   * - Frame builder buffer and merge (classification a cycle ahead)
     - 2
     - 0
   * - Packet buffer bypass (registered bank enables)
     - 1
     - 0
   * - Link encoder and output register (later clock)
     - 2
     - 0
   * - Total
     - 11
     - 0

The testbench measures 30 cycles from the last frame end to the trailer with a full window of 18 clusters, within
the specification's 32 cycles, and must measure the same on release 2.0's RTL and final netlist.

Verification of the fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench is release 1.6's and takes the period, the base revision and the metal revision as plusargs
(Montilla-RDO testbench). Each fix also has a check of its own that can fail:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fix
     - Check
   * - Bank clocks
     - The flow's stop on a bank whose four clock pins are not on one net or whose lead is under 1.3 ns; the clock
       slew at every pin of the tree at the slow and fast corners; the gate-level BIST check, which must find a stuck
       bit in each bank
   * - Registered bank enables and level count
     - A proof that ``packet_buffer`` equals release 1.6's at its ports in every cycle, but for the level,
       ``free_words`` and throttle, which must differ only in the cycle after a pop; unit tests of a level of 0, 1
       and 0 with a write and a read in one cycle, the step from one bank to the next, the wrap at 2,047 and the
       bypass while the busy lines toggle
   * - Frame builder
     - A proof that ``frame_builder`` equals release 1.6's at its ports in every cycle from any reachable state,
       as the clock gating proofs are run (section Clock gating); unit tests of each of the four next heads
   * - BIST compare
     - The gate-level BIST check with a stuck bit at the last word of each bank on port B, read at done; the BIST
       length against the interface's figure
   * - Link words
     - Sign-off's port budgets and output hold at both corners, with the registers listed; the scan shift check
   * - Partition
     - Every class at +0.333 ns or more at the partition's sign-off before the top is laid out
   * - Latency
     - ``test=latency`` on the RTL and, by the sign-off command, on the final netlist

Area, power and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The fixes add about 45 registers, 250 gates and up to 80 hold delay cells at the top, and remove the 127 delay
cells from the link words, under 2,500 um2 in all. The trial's utilization was 58.3% of the top's own area (57.9%
without spares), so the top stays near 58.5% in its fixed strip, under the specification's 60%. The partition
keeps the trial's 62.4% (62.1% without spares), 0.1 point over release 1.5.1's, inside its locked die area. The
spare groups (20 in the partition and 27 at the top) and the revision ties stay where they are, with the ties set
for base revision 3 and metal revision 0. With 0.17 ns over the margin in the partition, a metal-only fix on its
critical paths has less room than section What one group serves assumes for release 1.5.1, so those figures are
measured again on release 2.0.

Power scales with the clock. Scaled from release 1.5.1's sign-off by 150/130, the peak power is expected at about
89 mW and the idle power at about 54 mW (77.6 mW and 47.1 mW), and the worst IR drop and current density at 1.25
times the workload's current at about 0.26% and 26% (0.226% and 22.3%), each well within its limit of 2% and 70%.
These are estimates, and the release must measure all four.

The sign-off limits in force time ``clk_core`` at 7.692 ns, as the statement of work's 130 MHz does. Release 2.0
must be judged against the specification's limits for 150 MHz, with its port delays in nanoseconds and its link
words taken at 150 MHz, which the locked limits must carry before its sign-off. Until then the plan's figures are
the project's own measurements at ``CORE_PERIOD=6.667``.
