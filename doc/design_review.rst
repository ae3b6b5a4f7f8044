Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it. A second set of cases was found later by reading the plan and the requirements. Each finding below gives the failing case, its severity, the fix that is now in the specification, and the testbench run or layout run that covers it. Runs named ``test=...`` are runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Full window with oldest base 0x0200. The hit 0x0900 in the update stage closes 0x0200 and reuses its slot while 0x0203 in the match stage matches 0x0200, so a cycle later 0x0903 is invented and 0x0203 lost.
     - serious
     - The entry being closed is removed from the match stage's match vector in the same cycle.
     - ``test=window``, and the region unit's unit test at depth 4 and 16
   * - DR-2
     - With 16 open clusters at frame end, ready stayed low for about 17 cycles of every frame.
     - serious
     - Entries carry their frame. Next-frame hits are taken while old entries drain. Ready drops only when the write port is needed twice.
     - ``test=window`` (lost intake per frame end), ``test=workload`` (FIGURE region_hit_rate)
   * - DR-3
     - The first frame-end to trailer path was 20 cycles plus the window drain plus fifteen region-end words, 36 cycles and more.
     - serious
     - Empty-FIFO and empty-buffer bypasses, a three-word output queue, a 12-cycle path, and 12 + WINDOW_DEPTH + 1 <= 32.
     - ``test=latency`` (FIGURE trailer_latency_cycles, three cases)
   * - DR-4
     - Toggle handshakes repeated, invented or acknowledged early an access after a reset of one domain, and a TAP reset started BIST during data taking.
     - serious
     - Four-phase level handshakes, each side holding its line low while the other side's synchronized reset is asserted. BIST starts only while CONTROL bit 0 is set. Minimum reset lengths cover the slowest clock.
     - ``test=resets``, ``test=tap``
   * - DR-5
     - Changing a region's enable in mid-frame left clusters after the section's end, misaligned tags, or two end words for one region.
     - serious
     - Every region counts every frame end and writes one end word for it, enabled or not. The frame builder writes disabled end words and discards late words. A re-enabled region resumes at its next frame boundary.
     - ``test=enables``
   * - DR-6
     - A ninth strobe overran an eight-entry queue, and every later header took the next strobe's orbit.
     - serious
     - The frame number is the frame builder's own count, and the orbit comes from a table indexed by the strobe count modulo 8, with missing and overwritten entries flagged.
     - ``test=strobes``
   * - DR-7
     - Up to 4,096 FIFO words and 256 window entries sit behind the region ports, more than the 2,048-word buffer. A long busy overran it.
     - serious
     - The frame builder takes a word only while the buffer has room for it, its own pending end words and the trailers.
     - ``test=backpressure``
   * - DR-8
     - Port A BIST reads of the packet buffer couldn't be compared 2.7 mm away within a cycle in mbist mode.
     - serious
     - Both SRAM wrappers capture ``A_DOUT`` at the macro's pins.
     - mbist-mode setup slack at the slow corner, placed and signed off
   * - DR-9
     - A 2.3 mm stream had about six words in flight against a four-word buffer, losing words or deadlocking.
     - serious
     - Credit-based flow with an eight-word buffer for every group.
     - ``test=backpressure`` (bursty busy), assertion on the buffer level, protocol model 1
   * - DR-10
     - Kind, region, address, hitmap and tag need 37 bits.
     - moderate
     - The frame builder checks and strips the tag, and a cluster word carries the frame number's low three bits.
     - every run decodes every packet word against the interface's tables
   * - DR-11
     - The group pins of an unmirrored partition can't sit near the centre in both ``u_group1`` and ``u_group2``.
     - moderate
     - ``grp_*`` pins in the middle of every partition's bottom edge, packet buffer in two pairs, frame builder in the centre.
     - the floorplan check of pin sides, and the placed picture
   * - DR-12
     - Counted as cells over free area, the top sits near 41%.
     - moderate
     - Utilization is counted as the sign-off command counts it, and the top's figure is reported as measured.
     - the utilization check on the placed top
   * - DR-13
     - With the capture flop's setup, the packet buffer's B_DOUT path leaves about 0.2 ns.
     - moderate
     - DOUT registers at the pins, and the macro clock planned about 0.3 ns ahead of them.
     - placed and signed-off setup slack of the DOUT registers at the slow corner in every mode

Two points were noted without being faults. A descending run of addresses opens one cluster per hit, which the interface states with the encoder's address order. Each frame costs the links an idle word ahead of its header.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A region re-enabled while the other regions had frames 101 to 103 queued and the matrix was at 104 loaded tag 101 from ``open_frame`` and stayed three frames behind for good.
     - serious
     - A region counts its frame ends while disabled and resumes at its own next frame boundary, with the tag it has counted. It writes an end word for every frame end, so the frame builder needs no knowledge of when it resumes.
     - ``test=enables``
   * - SR-2
     - In light traffic every frame opened before its strobe, and with all regions disabled the frame builder ran freely ahead of the strobes.
     - serious
     - A frame opens only when its strobe has arrived or a word of the frame has reached the frame builder.
     - ``test=strobes``
   * - SR-3
     - Words in flight when a region was disabled arrived with the open frame's tag after the frame builder's disabled end word, giving clusters after the section's end and a second end word.
     - serious
     - The frame builder discards, and returns a credit for, every word of a region whose section of the open frame has ended.
     - ``test=enables``, protocol model 1
   * - SR-4
     - One corrupted strobe left the strobe count one behind the frames for good.
     - serious
     - When a frame opens by its first word with its strobe missing, the strobe is counted as received. Headers from a parity error until then, or until an orbit reset, are marked orbit suspect.
     - ``test=strobes``
   * - SR-5
     - The orbit recorded by combined commands (0011, 0110, 0101) was not defined.
     - moderate
     - Orbit reset wins over heartbeat, and a strobe in the same cycle records the resulting orbit.
     - ``test=strobes``

Protocol model
--------------

The Murphi models of the frame protocol and of the frame builder's merge pipeline found five more cases. Each counterexample became a unit test of the frame builder or the region unit, and the top-level testbench covers the rules that its ports can reach.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PM-1
     - A region's enable clears in the cycle in which its own region-end word is granted, and the next cycle inserts a disabled end word as well.
     - serious
     - The frame builder marks a section ended when its end word is issued. The RTL already did so.
     - frame builder unit test ``test_enable_at_grant``
   * - PM-2
     - With the links busy, room counted when a word is written lets a cluster take space that an inserted end word and the trailers need.
     - serious
     - Room is counted when a word is issued. The RTL already did so.
     - frame builder unit test ``test_room_at_issue``, ``test=backpressure``
   * - PM-3
     - Two strobes lost to parity errors in one frame. The first missing strobe found cleared the suspect flag, and a later header took the next strobe's orbit without a flag.
     - serious
     - A count of unexplained parity errors, less one for each missing strobe counted as received, keeps the suspect flag.
     - frame builder unit test ``test_two_lost_strobes``
   * - PM-4
     - A strobe decoded in the cycle in which its frame opened on a word was counted again for the next frame.
     - serious
     - A strobe in the opening cycle counts for the opening frame, and strobes must arrive no later than their frame's first hit.
     - frame builder unit test ``test_strobe_at_open``
   * - PM-5
     - A disabled region whose matrix sends nothing falls 128 frames behind, its tags alias, and after re-enabling it the open frame never closes.
     - serious
     - Such a region takes the open frame's number once it is 64 frames behind, and its old words are discarded as stale.
     - region unit unit tests ``test_fall_behind``

Strip review
------------

The strip of the top level was planned again for the outline of 62% in the partition and 60% at the top. The
plan (the floorplan document's section Strip, as first written) was reviewed before it was built, by reading it
against the requirements and the specification alone. The review stopped at five faults. The strip was then
built and judged at placement and global routing, and at sign-off's slack, electrical and clock checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The band over each macro pair was 33.5 um (four rows) and offered about 140 horizontal tracks on Metal3
       and Metal5, while about 270 nets run along the inner macro of a pair. A net that ends on a macro pin
       cannot use Metal5 over the macro, since it cannot come down through Metal4 there.
     - serious
     - The band is 14 rows (52.92 um). Each pair spreads over the span between its streams, with a 66 um gap
       kept free of cells as a channel down to the band, and the register, TAP and test ports moved from the
       left end to the middle, which took the registers' wires out of the band over the first pair.
     - Global routing at placement: 13,200 overflowing tracks with four rows, 4 with the final plan; routed
       top with no router violation (Runs, Closing both levels on the specification's outline, section Strip)
   * - SR-2
     - The plan gave no supply path into the partitions, the free areas or the band over the partitions, and
       no strap sizes to hold the IR budget and the current density to.
     - serious
     - The grid of the floorplan document's section Supply grid stands, sized again for the lower strip:
       TopMetal2 straps across the strip, TopMetal1 straps up through it and the band, TopMetal2 risers over
       every partition strap and a strap pair in each channel.
     - Sign-off's ir check at both levels, and ``make checks``: IR summed over the levels, current density
       and TopMetal2 spacing on the new grid
   * - SR-3
     - The plan's partition height (869.40 um) and die area contradicted the specification's outline at the
       RTL freeze (903.42 um). The review also read the 60% bound as a lower bound on the strip's height.
     - serious
     - The specification's outline now gives the new partition (835.38 um, sized for 65%) and die
       (1,139.78 um). The bound was checked and stands as an upper bound: more core lowers utilization. Since
       SR-1 needs a taller strip than 60% allows, the top's own utilization is reported as measured.
     - Sign-off's goals check of ``die_area_um2`` at both levels; ``make utilization``
   * - SR-4
     - No cell stands over a macro pair, so the streams of ``u_group0`` and ``u_group3`` run about 1.4 mm
       unbuffered, and a pipeline stage placed at the wrong end leaves a segment longer than a cycle.
     - serious
     - The frame builder's group buffers stand at its decision logic in the middle, and the stream pipelines
       cover the distance; repair buffers stand in the band and the free areas, and slews are held under
       0.6 ns from the tree on.
     - Sign-off's slack and electrical checks at the slow corner (every stream path meets setup)
   * - SR-5
     - The DOUT registers' clock runs in the crowded band, and the packet buffer's read path has about 0.2 ns
       to spare, so a late register clock or a detour takes it.
     - serious
     - The ECO stage gives each macro its clock lead of 0.3 ns over its output registers again on the
       extracted wires. Routing had taken the lead of the outer banks to -0.057 ns (bank 0).
     - Sign-off's slack check on the packet buffer's read registers; the ECO stage's lead report

The review also noted that its brief gave the region FIFO's clock to DOUT (5.25 ns) for the packet buffer's
macro. The specification's 6.56 ns is the figure that the plan and the constraints use.

Outline review of release 1.0.1
-------------------------------

Release 1.0.1 was reviewed for its outline against the specification's utilization. Each finding, with what was
done and the runs that answer it (Runs, Area recovery):

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The top's own utilization is 52.6% against 60%. The layouts tried at 60% had varied only the band's
       height, the strip's ends held no cells, and the wires to the outer banks and the outer streams ran over a
       millimetre along the band.
     - serious
     - Three attempts of different cause were judged at placement and, where they promised, through routing:
       more routing resource (TopMetal1 for signals), less wire demand (the BIST pins taken off, as a
       diagnostic) and another arrangement (banks at the strip's ends, the inner ones turned). The arrangement
       took the overflow at placement on the 60% strip from 65,636 tracks to 609 and is built; detailed routing
       closes with bands of 7 rows, so the strip is 71 rows and the top's own area is 57.8%, still open.
       TopMetal1 for signals breaks the specification's limit on the top's signal layers and gained 15%; the
       BIST diagnostic did not close 4 rows, so no RTL change was made.
     - Runs, Area recovery; ``make utilization``; signoff/pending
   * - R3-2
     - The partition is packed to 64.9% against 62% only to keep the block within its die area.
     - serious
     - The partition takes the rows that the strip of 71 rows leaves: 226 rows, 63.0%, still open.
     - ``make utilization``; sign-off's goals check of ``die_area_um2``; signoff/pending
   * - R3-3
     - Power: the clock tree and registers draw most of a partition's power, only the BIST engines are
       clock-gated, and the block draws 135.6 mW idle against 143.6 mW at peak.
     - later
     - Not addressed in release 1.1.
     - 

Outline review of release 1.1
-----------------------------

Release 1.1 was reviewed for its outline against the specification's utilization once more. Each finding, with
what was done and the runs that answer it (Runs, Outline width):

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The outline's width was held at four partitions of 1,531.68 um, whose SRAM gap and side margins of 40 um
       were stock figures. With the strip's height set by the banks' bands, only a narrower die raises the top's
       own utilization (57.8%), and the partition stood at 63.0%.
     - serious
     - The gap and side margins are now sized from the nets that cross the upper SRAM pair's row, which need at
       least 17.6 um each; they are 22 um, which sets the top's own area at 60%. A first layout at 20 um failed
       global routing (260 nets for 122 tracks); 64 of the crossing links were scan links from chains in bands
       up and down the partition, and with bands along the rows 8 remain. The passages hold no rows. Partition
       1,477.44 x 903.42 um at 62.3%, top 5,969.76 x 1,181.36 um at 59.8% of its own area; proportion 5.05.
     - Runs, Outline width; ``make utilization``; ``make outline``; ``make check`` (passages and scan links)
   * - R5-2
     - The locked top signal layer of ``montilla_rdo`` had been stated as TopMetal2 in the area-recovery plan;
       the lock's ``top_layer = "Metal5"`` stands.
     - minor
     - No change: the top's signals route Metal1 to Metal5 as the partitions' do, and TopMetal1 and TopMetal2
       carry the grid. Runs, Area recovery, reads the lock correctly.
     - The sign-off command's routing check
   * - R3-3
     - Power: only the BIST engines are clock-gated, and idle power is close to peak.
     - later
     - Not addressed in release 1.2.
     - 
   * - R4-1
     - Bench weaknesses listed by the project: orbit table bit 23 unreached, the duplicate count of a frame end
       in a held window; the top's seed-2 mutant draw at 25 of 30.
     - later
     - Not addressed in release 1.2; the bench is release 1.1's.
     - Section Mutant survivors

Review of release 1.2
---------------------

Release 1.2 was reviewed for power and for what its figures rest on. Each finding, with what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The idle figures came from a copy of each level's sign-off configuration kept outside the repository, so
       no checkout could rebuild them.
     - serious
     - Each level's idle configuration is committed beside its own, differing only in its power window, and
       ``make idle-power`` runs both with a table against peak. Its window is 34,200 to 35,600 ns of the
       workload run. The old window of 160 to 510 ns was not idle: the core reset was held until 177.9 ns and
       frame 0's hits and words ran from 442 ns.
     - Runs, Idle power
   * - R6-2
     - The floorplan took the nets that cross the upper SRAM pair's row as a fixed 174, and the floorplan check
       read that setting back, so the count could go stale.
     - minor
     - The floorplan check counts the crossing nets on the routed partition and fails where they fill more than
       79% of the passages' upright tracks, or outnumber the floorplan's setting by more than 10%. It was seen
       to fail on a copy of the layout with every crossing net doubled.
     - ``make check``; Runs, Own checks
   * - R3-3
     - Power: only the BIST engines are clock-gated, and idle power is 93% of peak.
     - serious
     - Functional clock gating (section Clock gating review).
     - Runs, Clock gating

Review of release 1.3
---------------------

Release 1.3 was reviewed for what its testbench shows. Each finding, with what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - The top's survivor 18 (the group arbiter's pointer moving in every cycle, granted or not) was answered as
       invisible because every region is still granted in turn. With all four regions waiting and a credit
       every fourth cycle, the same region takes every grant. The bench checked each section's words in order
       but not the order of grants, so nothing checked the specified round robin at either arbiter.
     - serious
     - The interface states the rule (Montilla-RDO interface, section Arbitration). The ``backpressure`` run
       ends with ten frames queued whole before they open, under busy patterns of period 2 to 5 and a random
       one, with every requester loaded and with some empty, and the link monitor checks every grant of those
       frames at both arbiters (Montilla-RDO testbench, section Round robin). The old answer to survivor 18 is
       replaced below (section Mutant survivors of release 1.3).
     - ``test=backpressure``; ``make -C tb plants`` (``group_round_robin``, ``merge_round_robin``); the
       mutant check, default draw
   * - R4-1
     - Bit 23 of the orbit count is never reached, and the duplicate count of a frame end that waits in a held
       window is not caught; the top's seed-2 draw caught 25 of 30.
     - serious
     - Bit 23: the unit test ``orbit`` (``tests/unit/frame_builder``, in ``make ci``) counts through the whole
       24-bit range and fails with the table's bit held at 0 and with its read held at 0. The sign-off
       command's draw still counts it as a survivor (top, seed 2, 12), since its bench can't reach bit 23.
       The held window: a proof from reset shows that no input sequence reaches a held frame end with
       duplicates counted (``mutant-proof-unit_held_end``), and that the mutant's window equals the unit's
       own at every output (``mutant-proof-window_end_taken_hold``). On release 1.3's RTL the top's seed-2
       draw catches 26 of 30, which meets the bar.
     - ``make ci`` (unit tests, ``make mutant-proofs``); the mutant check with ``--seed 2``
   * - R7-2
     - The floorplan's derivation of the outline's proportion took the top's own area at 60% from release 1.2's
       content (about 1,662,000 um2).
     - minor
     - Derived again from release 1.3's routed content of 965,635 um2: about 1,609,000 um2 at 60%, a die near
       5,726 um wide, and at a proportion of six a die of about 7,291,000 um2 (Montilla-RDO floorplan, section
       Outline).
     - ``scripts/outline_table.py`` on the routed DEFs of release 1.3

Clock gating review
-------------------

The clock gating plan (Montilla-RDO specification, section Clock gating) was worked through, before the RTL,
by one reader who had no part in it and had only the specification, the interface and the plan. The cases
were a hit merging into an entry in the cycle that the entry closes, a frame end with a full window, a reset in
mid-frame with gates closed, shift to capture to functional, and BIST with the functional gates closed. Rows
that hold are not repeated here: a merge into an entry that closes at its frame end, a mid-frame reset and the
first cycles after it, shift mode, what BIST reads and writes with the gates closed, and the return to data
taking after BIST.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-4
     - An end marker appended into a free slot without a shift: the entry enable named a new hit, a head
       removal and a merge, and the marker's flags and duplicate count sit in the slot's base and hitmap
       registers, so a closed gate would leave the last cluster's values there.
     - serious
     - The entry enable is the slot's append, which takes clusters and end markers alike; the plan now says so.
     - Proof of ``region_window``
   * - G-1
     - A merge in the cycle after an eviction: an enable taken from the registered match vector would open the
       entry one position too high.
     - minor
     - The merge term uses release 1.2's merge select on the kept (shifted) positions, and a head removal opens
       every entry gate.
     - Proof of ``region_window``
   * - G-3
     - A full window held behind a frame end: an enable without the hold would let the state registers take
       the accepted state early.
     - minor
     - Every window enable is formed from the terms that release 1.2 loads on (append and removal are false
       while the window holds).
     - Proof of ``region_window``; testbench run ``fill``
   * - G-5
     - The staging word must load on every word the window writes, the region-end word from the update stage
       and clusters at realignment too.
     - minor
     - Its enable is the window's write valid, which covers every source; the plan says so.
     - Proof of ``region_fifo``
   * - G-8
     - "Every gate closed after reset" holds only where every enable source is reset.
     - minor
     - Registers without reset stay as in release 1.2; a gate whose enable comes from one is unknown only
       until that register loads. The reset check on the final netlists finds any control output left unknown.
     - ``make checks`` (control outputs known after reset)
   * - G-10, G-15
     - The BIST engines' gate has ``test_mode`` as its test enable, so capture does not test its enable.
     - minor
     - Kept from release 1.2, which this change does not touch; the engines' registers are a small group.
     - Design review, Mutant survivors (top 17)
   * - G-11, G-12
     - ``scan_en`` must be low at every gate before the first capture edge, and the block starts from pattern
       data after a scan test.
     - minor
     - The integration notes ask for a dead cycle of the shift clock between the last shift and the first
       capture edge, and for a core reset with ``test_mode`` low after every scan test.
     - Montilla-RDO integration notes, section Test
   * - G-17
     - ``grp_word`` is a partition output register behind a gate, where the other port registers run free.
     - minor
     - The arbiter's word path stays gated, as the plan requires; ``grp_valid`` runs free. The clock check
       reports the port registers' arrival with the gated ones counted apart, and the top's timing with the
       partition's views covers the paths from ``grp_word``.
     - Own clock check; full sign-off at the top; flat timing
   * - G-18
     - Late enables: the arbiter's grant, the group buffer's head load, the output queue's pop.
     - minor
     - Sign-off times every gate's enable in every mode. The clock check reports each gate's enable slack.
     - Own clock check; full sign-off
   * - G-19
     - Hold and skew between gated and free registers, with drive-1 gates over groups of up to 96 registers.
     - minor
     - The tree builder puts a subtree under each gate; hold is repaired in the flow and judged at sign-off.
     - Full sign-off (hold, clocks); own clock check (gated and free skew)
   * - G-20
     - Registers of one group with different load conditions must keep their own selects.
     - minor
     - The plan now says so; each such register keeps its selection and loses only the hold.
     - Proofs of every gated unit
   * - G-21
     - The unexplained parity-error count and the suspect flag were not placed in a group.
     - minor
     - They stay on the free clock; the plan lists them.
     - Proof of ``orbit_table``
   * - G-22
     - The SRAM capture registers run free: 64 at each macro.
     - minor
     - Kept free, since the proofs compare register by register at the unit's ports, where their values show.
       Their idle power is recorded as what remains (Runs, Clock gating).
     - ``make idle-power``
   * - G-24
     - The interface said ``WINDOW_DEPTH`` is built with 16 where the specification and RTL have 18, and the
       plan's register counts differed from the specification's.
     - minor
     - The interface now says 18; the plan's counts come from the synthesized netlist.
     - Synthesis report
   * - G-25
     - The proof reads gates as enables and sees neither the latch nor the test modes.
     - minor
     - The testbench's runs on the final netlists, the scan shift simulation and the reset check run with the
       kit's gate model.
     - Full sign-off (bench on the final netlist); ``make checks``

ECO provisions review
---------------------

The ECO provisions plan (Montilla-RDO specification, section ECO provisions, and Montilla-RDO floorplan, section
Spare cells) was worked through before layout by one reader who had no part in it and had only the
specification, the interface and the plan. The cases were a new status bit with its own register at the register
file, a fix in a region window at the partition's far edge, one more term in the group arbiter's grant, and one
more header bit in the frame builder. The reader found each case possible within one or two groups where the
nets it needs exist, with new nets within the plan's 250 um except where a term comes from another band. The
plan was then changed as the table says, and the spare cells and their count were fixed as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The ECO checks had no LVS and no full DRC, and said nothing of fill: nothing showed that the changed
       layout is the changed netlist.
     - serious
     - The ECO stage's checks include the sign-off command's routing, antenna, DRC and LVS checks on the ECO
       layout, and its frozen check on the base layers. The fill cells are base cells and stay; the flow draws no
       metal fill.
     - The rehearsal's sign-off run (Runs, Metal-only ECO rehearsal)
   * - E-2
     - A new status flag on a nearby gated leaf would miss events and clears; a changed grant term changes the
       load condition of gated groups without changing their gates' enables.
     - serious
     - A new register takes a free-running leaf unless it loads exactly with a gate's enable. A change to a gated
       group's load condition changes the gate's enable, and the unit's gating proof runs again.
     - Procedure only; no functional ECO has been made yet
   * - E-3
     - A fix of several gates per requester, or per window entry, needs more of one cell than the groups within
       reach hold (a change to all 18 entries of four windows: 72 copies against 24).
     - serious
     - The plan states what one group serves (two registers, about ten gates), that larger fixes take the next
       groups with buffered nets, and which fixes need a base-layer release. The group and the count stay as
       planned, since two groups within reach of every register would take the partition over 62.5%.
     - Limit written down (specification, section ECO provisions)
   * - E-4
     - The spare cells are of the smallest drive, and sizing a cell up is a base-layer change, so a fix on a
       path with little slack has no remedy.
     - serious
     - The plan names the paths with room and the critical path without it; the ECO stage runs the electrical
       checks (slew, capacitance) beside setup.
     - Limit written down; the rehearsal's timing run
   * - E-5
     - Nothing bounded a new net's length: a header bit taken from a register at the far end of the middle band
       would run about 3 mm.
     - serious
     - A net over about 250 um takes a group's buffer as a repeater, written into the patch; the ECO stage's
       electrical check fails a net whose slew or load is over its limit.
     - Procedure; electrical check in the rehearsal's sign-off run
   * - E-6
     - A change inside the partition changes all four copies, and a term from the top needs a new partition pin;
       the plan did not say how the partition's change reaches the top.
     - moderate
     - The plan states the order (partition ECO, new views, top timing, both levels' base layers compared) and that
       a new signal across the partition's edge needs a base-layer release.
     - Procedure only
   * - E-7
     - Spare registers cannot be scanned, so the logic that they hold is hard to test.
     - moderate
     - Not taken: scan flops with their two tied scan pins would need a fifth tie a group and 14.5 um2 more a
       register, and a register taken into a chain by metal would change a chain's length that the test patterns
       assume. A spare register in use is listed by name as unscanned.
     - Written down (specification, section ECO provisions)
   * - E-8
     - Step 3 allowed "a placed diode" while the antenna rule forbade new cells, and the router's antenna repair
       inserts diodes.
     - moderate
     - Only the group's diode, already placed, may be connected; the ECO route inserts none, and the layout step
       stops when any instance is added.
     - The rehearsal's instance check (Runs, Metal-only ECO rehearsal)
   * - E-9
     - Meeting hold with "the next leaf with an earlier clock" hurts setup into the register and may put it
       behind another gate.
     - moderate
     - The leaf is chosen by function alone; hold is met with the group's buffer or inverter pair, and the ECO
       stage runs the sign-off command's clock checks.
     - The rehearsal's sign-off run
   * - E-10
     - The plan did not say how the ECO netlist is derived, and synthesis flattens away nets that fixes need (a
       decoded register select).
     - moderate
     - The patch is written by hand on the final netlist from a synthesis of the changed RTL; a missing net is
       rebuilt from spare gates, and equivalence with the changed RTL decides.
     - Equivalence of the rehearsal's netlist with the RTL at metal revision 1
   * - E-11
     - The top's bands added up to more than the die's width (4,563 um plus two of 794 um).
     - minor
     - Not a fault: the bottom band and the bands over the outer banks lie at different heights. The table now
       gives each band's place, from the floorplan stage's report.
     - Floorplan stage's band report
   * - E-12
     - Metal revision 1 on base revision 1 reads IDCODE 0x1052D001, as release 1.4 did.
     - minor
     - Kept, since the version field carries the metal revision's low bits. A board tells the two apart by
       REVISION, which release 1.4 reads as zero.
     - Testbench reads of REVISION and IDCODE

Review of the release 1.5.1 patch
---------------------------------

The patch plan of release 1.5.1, THROTTLE_SEEN in STATUS bit 5 in the metal layers of release 1.5's top, was worked
through before its release layout by one reader who had no part in it and had only the Montilla-RDO interface,
the specification's section ECO provisions and the plan, with its trial layout's figures. The reader worked the
gates by hand and found the logic right against the interface (set, clear, the set winning over a clearing write,
a write of zero, the read at 0x09 and elsewhere, both resets and the first read after each), and the leaf, the
clock gating and the reset net sound. The plan was then changed as the table says. Its figures are those of the
release layout (Runs, Release 1.5.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - The plan's gates needed four NAND2 and three inverters, more than a group holds, so the trial split the
       cone between groups g16 and g17, 271 um apart. The flag's nets ran 316 and 328 um and the STATUS select
       401 um, with no repeater.
     - serious
     - The cone is rewritten in one group's cells: an OAI21 of the inverted write strobe and the select with data
       bit 5 holds the flag, a NAND2 with the inverted throttle gives the next state, and the XNOR2 with its second
       input on the tie inverts bit 5's read term for an AOI21. The mapping keeps a patch that one group holds in
       the group with the least distance: all eight cells in g17, the buffer left free. The longest new net is the
       read mask, 255 um of wire to the read multiplexer, and every electrical limit holds.
     - Sign-off electrical check on the ECO layout; patch table (Runs, Release 1.5.1)
   * - T-2
     - The plan said the flag loads throttle in shift as in functional mode. It loads from registers that are
       shifting, so its state after a shift is unknown to the patterns, and in capture it reaches read data bit
       5 when the shifted state reads STATUS. Release 1.5's patterns can fail a good 1.5.1 part.
     - serious
     - The integration notes (section Metal-only ECO, Release 1.5.1) tell the test engineer to generate the
       patterns again from 1.5.1's final netlist with the flag's register non-scan, and to test THROTTLE_SEEN
       through the register port, since scan does not observe it. No pattern set is part of the hand-off, so no
       pattern simulation was run.
     - Scan shift check with the chains compared to the base's (one listed register added); documented
   * - T-3
     - Existing nets grow: the clock leaf, the core reset net, the select and the write strobe. The plan gave no
       transition, skew or recovery figure for them.
     - moderate
     - With the cone in g17 on the leaf of the packet buffer's throttle register, next to the group, the leaf grows
       from 105 to 150 um and from 6 to 7 loads, the reset net from 101 to 228 um, the select from 53 to 239 um
       and the write strobe from 35 to 206 um. The sign-off command's clock, electrical and slack checks pass at
       every corner and mode, and the flow's timing gives the flag's reset pin +4.46 ns of recovery and +0.96 ns of
       removal.
     - Sign-off clocks, electrical and slack on the ECO layout
   * - T-4
     - The timing came from the trial's extraction without sign-off margins. A first one-group layout on the read
       data leaf, stretched to g17, left 0.040 ns of hold into the flag.
     - moderate
     - The leaf of the packet buffer's throttle register clocks the flag near the throttle register's own clock,
       and the top's sign-off hold stays at release 1.5's +0.0989 ns, setup at +0.577 ns. The group's buffer stays
       free as a hold remedy.
     - Sign-off slack in every mode and corner (Runs, Release 1.5.1)
   * - T-5
     - The clear reads the configuration registers' clock gate enable as its write strobe. A later change to that
       enable would change the clear without pointing at STATUS.
     - moderate
     - Written in the integration notes (Release 1.5.1): any change to that gate's enable runs the THROTTLE_SEEN
       checks again. This patch only adds a load to the enable, and the register file's gating proof still
       passes.
     - Gating proofs in CI; testbench run backpressure
   * - T-6
     - The plan did not say which netlist the equivalence reads, the one with ``eco_*`` names or the mapped one.
     - minor
     - Equivalence reads the layout's own netlist, with the spare names, against a synthesis of the changed RTL
       (the sign-off command) and against the RTL (``make montilla_rdo-equiv-last``), registers matched by
       function. A copy with the read mask's AOI21 swapped for an OAI21 is found not equivalent.
     - ``make eco-equiv-fault`` in CI; sign-off equiv and rtl
   * - T-7
     - The plan did not say how the spares leave their ties, how the stage counts the groups once cells are used,
       or how a later change sees them as taken.
     - minor
     - The mapped netlist moves each given pin off the group's tie and keeps the tie on the others. The stage
       counts the spare cells by name, all 27 groups. A later mapping treats a spare as free only when its outputs
       drive nothing and its inputs are on their ties, so the eight cells of g17 are taken.
     - The ECO stage's log; mapping of any later patch
   * - T-8
     - The plan named no testbench case for the new bit.
     - minor
     - The testbench checks the set, the bit after throttle clears, a clearing write, a write of zero, a clearing
       write while throttling, a core reset and a register port reset alone, and the first read after each
       (Montilla-RDO testbench). The unit test of the top's control also catches a clear that wins over the set.
     - Runs backpressure and the top control unit test, on the RTL and on the ECO netlist
   * - T-9
     - 1.5.1's IDCODE, 0x1052D001, is release 1.4's, and software on an earlier release reads bit 5 as zero and has
       its clearing writes ignored.
     - minor
     - The release notes and the integration notes say that software reads REVISION 0x0101 or later before it
       relies on bit 5, and that a board test reads REVISION as well as the IDCODE.
     - Documented

Review of the 150 MHz plan
--------------------------

The plan for the 150 MHz grade (Montilla-RDO specification, section Speed grade 150 MHz) was worked through before
any RTL change by one reader who had no part in it and had only the requirements, the Montilla-RDO interface and
the specification with the plan, the trial's record and its path tables (Runs, Speed grade trial). The reader
worked a bank's read with its clock early at both corners, a region taking back-to-back hits on adjacent addresses
with a full window, the latency at the full window, the streams and port paths, and the area, and checked the
library figures that the plan quotes (clock to DOUT 6.93 ns slow and 2.35 ns fast, the banks' setup and hold, the
read data register's 0.32 ns setup) and found them right. The review read the plan's first version, which rested
on the flow's listing alone. The trial's layouts were then timed by the sign-off command as well (``make
trial-signoff``), and the plan was fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The bank read was planned with a 1.2 ns lead to +0.38 ns on the flow's figures, and the top's flow report
       read 0.10 ns ahead of sign-off on release 1.5.1, which would leave about +0.29 ns at sign-off. The lead was
       set at the trial's 78 ps of clock slew.
     - serious
     - The plan now rests on the sign-off command's timing of the trial (-0.403 ns on the read, where the flow's
       listing read -0.418 ns; the listing runs 0.07 to 0.12 ns below sign-off). The lead is 1.3 ns as setup takes
       the arrivals, for about +0.49 ns, and DOUT is counted at the slew limit's 150 ps (6.94 ns).
     - Sign-off slack on release 2.0; the flow's stop on a lead under 1.3 ns
   * - S-2
     - Each bank has four clock pins. The library times the BIST inputs against ``A_BIST_CLK`` and
       ``B_BIST_CLK`` and DOUT only from ``A_CLK`` and ``B_CLK``. Moving two pins would leave the March reads on
       the old leaf, about 0.4 to 0.8 ns short, while timing read them from the early pins.
     - serious
     - All four pins move to the lead buffer, and the flow stops when a bank's four pins are not on one net. The
       BIST inputs lose the lead like the functional ones, and the release lists their slack.
     - The flow's stop; the gate-level BIST check, which must find a stuck bit in each bank
   * - S-3
     - A buffer driven from four levels up may drive a long net: a ``buf_4`` reaches 150 ps at about 84 fF at the
       slow corner. The unshared clock path grows to about 1.4 ns, which the derates cut by about 0.07 ns each
       way, and editing the built tree moves every sink below the tap.
     - moderate
     - The trial's tree was measured (Runs, Speed grade trial, section Bank clock taps): a net with enough lead
       lies six levels up, 580 to 650 um from each bank. The buffer stands next to the bank and gets the clock
       over a route of two ``buf_4``. The lead is about 1.4 ns between the latest arrivals for 1.3 ns under the
       derates. The stage times again, repairs and checks the clock slew at every pin at the slow and fast
       corners after the edit.
     - The project's clock slew check at every corner; sign-off clocks and slack
   * - S-4
     - Bank enables loaded from the next state of the pointers would put a compare behind the level count's
       next state (+0.198 ns in the flow), about -0.2 ns. An enable formed with an unregistered write strobe would
       put the merge path on the banks' inputs with 1.3 ns less.
     - serious
     - The flags load from registers: a count of words in the banks with a flag for one word, and a one-hot bank
       select with a flag for a pointer at a bank's last word. The write strobe is the frame builder's registered
       ``buffer_write``. The level count, +0.302 ns at sign-off, takes its pop from a register.
     - Proof of ``packet_buffer`` against release 1.5.1's at its ports; unit tests of the level's steps, the bank
       step, the wrap and the bypass
   * - S-5
     - The partition's figures disagreed: +0.592 ns in the stage table against +0.427 ns in the class table for
       the same layout, and a margin of 0.094 ns over 0.333 ns with no fallback.
     - serious
     - The stage table is the flow's report on the nominal extraction, the class table the slow corner's scaled
       one; the record says so. The sign-off command reads the trial's partition at +0.506 ns (0.17 ns over the
       margin), and hold at +0.065 ns. The release lays the partition out first and takes the go or no-go from
       its sign-off; the fallback is a registered match vector (31 of 32 cycles), or a window of 16 with the
       customer's agreement. Function and throughput are unchanged, since the RTL is.
     - The partition's sign-off classes before the top is laid out; ``test=latency`` and ``test=window``
   * - S-6
     - The frame builder's early classification missed one next head: the arriving word after a pop of the last
       stored word. The discard in the second trailer's cycle, the reset value and the tag's wrap were not stated.
     - moderate
     - The plan names the four next heads, the next open frame for a discard in that cycle, both registers at zero
       after reset and the wrap from 255 to 0 as now. The other cases were worked and found right, and no cycle is
       added.
     - Proof of ``frame_builder`` against release 1.5.1's at its ports in every cycle; unit tests of each next head
   * - S-7
     - A late clock of 0.6 ns at the slow corner is about 0.27 ns at the fast one, so the outputs would miss hold by
       about 0.25 ns without delay cells, and the registers' data and scan inputs need hold repair.
     - moderate
     - The lateness is set at the fast corner, 0.55 ns (about 1.2 ns at the slow one), which still leaves the
       outputs about 1.0 ns of setup. The inputs get up to 80 hold cells, the 40 registers follow one another in
       their chain, and the cell count is given for both.
     - Sign-off port budgets and output hold at both corners; the scan shift check
   * - S-8
     - THROTTLE_SEEN was added by a patch of spare cells; the plan did not say how release 2.0 gets it.
     - moderate
     - Release 1.5.1's RTL carries the flag (the trial synthesized it). Release 2.0 synthesizes it as an ordinary
       scan register, g17 is whole again and the patch is retired; the plan says so.
     - ``test=backpressure`` and the top control unit test on release 2.0
   * - S-9
     - Release 2.0's IDCODE equals release 1.5's, so JTAG alone can't tell the grades apart.
     - moderate
     - None in the plan: the interface fixes the part number and the version field, and REVISION tells them
       apart. A part number for the grade is left to the customer, as the plan says.
     - ``test=tap`` and ``test=registers`` with ``+base_revision=2 +metal_revision=0``
   * - S-10
     - The locked limits time ``clk_core`` at 7.692 ns, so a sign-off of release 2.0 as configured would judge
       130 MHz. The port delays kept in nanoseconds and link words at 150 MHz are assumptions of the grade.
     - moderate
     - The plan states that release 2.0 needs the specification's limits for 150 MHz in the lock before its
       sign-off, and that until then its figures are the project's measurements at ``CORE_PERIOD=6.667``. The
       trial's clock check of registers on port paths passed at 6.667 ns.
     - The lock check and sign-off of release 2.0
   * - S-11
     - With a registered mismatch, ``done`` would rise before a fault on the last read set its fail bit. The
       interface gives BIST's time at 130 MHz only.
     - minor
     - ``done`` gains the same stage. The plan gives 10,241 cycles and 68.3 us at 150 MHz for the interface's
       section Memory BIST of release 2.0.
     - The gate-level BIST check with a stuck bit at each bank's last word on port B
   * - S-12
     - With the slack left in the partition, metal-only fixes on its critical paths have less room than the ECO
       provisions assume; the partition's 62.4% is over 62%.
     - minor
     - The plan measures the ECO provisions' reach again on release 2.0, and holds the partition to its locked
       die area, as release 1.5.1 at 62.3%.
     - ``make utilization`` and the spare counts of release 2.0
   * - S-13
     - Only the frame builder's fix had a proof or test of its own.
     - moderate
     - The plan's section Verification of the fixes gives each fix a check that can fail.
     - As listed there

Mutant survivors
----------------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level.
Release 1.0 met the bars with the default draw, and left the survivors below without a better test. The bench was
then strengthened, and the mutants were run again at both levels with the default draw and with ``--seed 2``
(Runs, Mutant survivors). The partition's draw mutates only ``u_group0``. Each survivor of either draw, before or
after, is listed with the test that now catches it, or with the reason why no port can show it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Level, draw, number
     - Mutant
     - What it changes
     - Answer
   * - partition, default, 4
     - rtl/memory_bist.sv:122, ``has_read && has_write && !second_op`` inverted
     - The group engines never read, so BIST passes on any memory
     - ``test=bist``, a stuck read bit in all 20 SRAMs: fail bits F0000 instead of FFFFF
   * - partition, default, 90
     - rtl/memory_bist.sv:155, ``check_valid[1:0] != '0`` inverted in ``request_enable``
     - The macros' BIST enable falls two cycles early after the last BIST read and then stays high until start
       drops
     - A listed weakness since release 1.3.1. The reasoning was that the engine drives no access while the
       enable differs and that the functional ports are idle until the core reset that the interface requires
       before data taking, and the macro pins logged with and without the mutant performed identical
       accesses in all 12 runs. The proof from reset at the engine finds the enable falling two cycles early
       and then staying high until start drops, and no proof that the ports can't show it could be had
       (section Mutant survivors of release 1.3.1).
   * - partition, default, 12
     - rtl/region_unit.sv:187, ``u_region3.claimed[6]`` stuck at 1
     - Ready drops for a cycle after a frame end taken at a fill of 191 words
     - ``test=fill``: ready checked in every cycle against the specification's list ("region 3 not ready at
       192 words")
   * - partition, default, 17; seed 2, 100
     - rtl/region_fifo.sv:146, ``load`` stuck at 1 in the queue load
     - Writes the FIFO's output queue slot ``queue_count - head_pop`` when nothing is loaded
     - Proved from reset by ``mutant-proof-fifo_queue_load_region1`` and ``mutant-proof-fifo_queue_load_region0``
       on release 1.3's RTL: with the group arbiter reading the heads, the FIFO's outputs, the group stream and
       the SRAM accesses agree in every cycle.
   * - partition, default, 104
     - rtl/region_window.sv:157, ``~hold`` stuck at 1 in ``append``
     - Appends while the window is held
     - Proved from reset by ``mutant-proof-window_append_hold`` on release 1.3's RTL: a held window is full
       and removes nothing, so the append finds no slot.
   * - top, default, 1; partition, seed 2, 92; top, seed 2, 4 and 14
     - ``reading`` in rtl/region_fifo.sv:87, ``staged_valid`` in rtl/region_fifo.sv:33, ``active`` in
       rtl/memory_bist.sv:107 and ``parity_error`` in rtl/timing_decoder.sv:46 never reset
     - Each register keeps its value through a reset until the first clock edge
     - Proved from reset on release 1.3's RTL, with each reset held for the 19 ``clk_core`` edges that its
       specified 150 ns give: ``mutant-proof-fifo_reading_reset``, ``mutant-proof-fifo_staged_reset``,
       ``mutant-proof-bist_active_reset`` and ``mutant-proof-timing_parity_reset``.
   * - top, default, 8
     - rtl/encoder_8b10b.sv:81, ``!six_disparity`` stuck at 1 in ``alternate``, lane 0
     - The alternate code D.x.A7 for D.17.7, D.18.7 and D.20.7 after positive disparity
     - Lane 0 carries packet bits 31 to 24, and the frame builder writes there only 0x00 to 0x7F, 0x80, 0xA0,
       0xC0, 0xE0 or K28.5, never 0xF1, 0xF2 or 0xF4. Since release 1.3.1 that is proved for every word the
       frame builder writes (``mutant-proof-builder_word_kinds``) and for the link encoder given such words
       (``mutant-proof-encoder_lane0_alternate``), but not for the packet buffer between them: a listed
       weakness. The same fault on lanes 1 to 3 is caught by ``test=registers``.
   * - top, default, 15
     - rtl/reset_synchronizer.sv:13, ``u_bridge.u_reg_reset.stage1`` stuck at 1
     - The register port's ``u_reg_reset`` releases one ``clk_reg`` edge early
     - Proved from reset by ``mutant-proof-bridge_reset_stage`` on release 1.3's RTL, with ``clk_core`` and
       ``clk_reg`` in any phase: the early release samples only zeros. ``test=resets`` checks the register
       port's first sampling edge after the release, and fails on a stage removed from the handshake reset.
   * - top, default, 92; partition, seed 2, 111
     - rtl/memory_bist.sv:103, ``address_last`` stuck at 1; rtl/memory_bist.sv:127, the descending elements'
       start address inverted
     - Each March element ends after one address
     - ``test=bist``: fail bits 0000F on fault-free memories (92); stuck cell and stuck address bit read as
       passed (111)
   * - partition, seed 2, 30
     - rtl/memory_bist.sv:213, ``mismatch[0]`` stuck at 0
     - An engine never fails its first memory
     - ``test=bist``: fail bits FEEEE instead of FFFFF
   * - partition, seed 2, 4, 15 and 29
     - The disabled region's ``behind`` flag, ``realign_load`` and ``window_empty`` in rtl/region_unit.sv and
       rtl/rdo_pkg.sv:90
     - A disabled region 64 frames behind does not realign, or realigns early
     - ``test=enables``, now with regions of group 0 falling behind: STALE_WORDS and LATE_WORDS counted exactly
   * - partition, seed 2, 5
     - rtl/region_fifo.sv:63, ``level[8]`` stuck at 1 in ``room_end``
     - A region-end word after an empty window passes through the window, one cycle later
     - ``test=latency``, each region's region-end word alone: "region 0: 12 cycles, expected 11"
   * - partition, seed 2, 8; top, seed 2, 18
     - rtl/reset_synchronizer.sv:25, the partition's test bypass input stuck at 0
     - In test mode the partition stays in reset
     - ``test=resets``, capture mode: ready at the first ``clk_core`` edge after the release, and traffic
   * - partition, seed 2, 11 and 25; top, seed 2, 27
     - rtl/region_window.sv:88 and 68, the lowest address block's guard; rtl/region_window.sv:258, the ninth
       entry's equal compare
     - A hit at 0x0000 to 0x0007 merges across the wrap; a hit with only address bit 7 set is taken as in the
       lowest block; a hit equal to the ninth entry's base opens a cluster
     - ``test=window``, every corner in every region: wrap, every block boundary, every window position
   * - partition, seed 2, 20 and 94; top, seed 2, 90
     - rtl/region_unit.sv:158 and 189-192, ``accept_end`` in ``owed`` and ``room_after_end``
     - Ready wrong near a full FIFO, or after every frame end
     - ``test=fill`` ("region 0 not ready at 158 words") and ``test=window`` (no lost intake cycle in frames 1
       and 2)
   * - partition, seed 2, 23
     - rtl/region_unit.sv:74, ``hit_disabled`` loaded during hold
     - The port register's disabled flag changes while the update stage holds
     - Proved from reset by ``mutant-proof-unit_hit_disabled_equal`` on release 1.3's RTL: the port register is
       empty whenever the window holds (``mutant-proof-unit_held_end``), which the probe had shown in 1,972
       cycles of hold.
   * - top, seed 2, 11
     - rtl/orbit_table.sv:60, entry 6's bit 23 stuck at 0
     - Bit 23 of a recorded orbit
     - Not caught by the sign-off bench, whose runs can't reach bit 23 (8,388,608 heartbeats, over 64 ms of
       ``clk_core``). Since release 1.3.1 the unit test ``orbit`` (``tests/unit/frame_builder``, in ``make
       ci``) counts through the whole range and fails on it; the sign-off command's draw still counts it as a
       survivor.
   * - top, seed 2, 17
     - rtl/clock_gate.sv:10, the BIST engine's clock gate test pin inverted
     - The packet buffer's engine is clocked always in functional mode, and gated in test mode
     - Proved from reset by ``mutant-proof-bist_gate_test_pin`` on release 1.3's RTL: an idle engine reloads its
       own values.
   * - top, seed 2, 26
     - rtl/region_window.sv:151, ``~hold`` stuck at 1 in ``end_taken``
     - Clears the frame's duplicate count while its frame end waits in a held window, so the region-end word
       shows no duplicates
     - Proved from reset by ``mutant-proof-window_end_taken_hold`` on release 1.3's RTL (section Mutant
       survivors of release 1.3.1). ``test=fill`` holds a frame end in the window in 14 regions, but only for
       frames without duplicates, and the proof shows why no layout of the frames can do more: a duplicate takes
       an update cycle without an append, so the window fills again only behind a marker blocked at 256 words,
       and the FIFO's level then stays at 254 or more, never the 253 that a held end needs
       (``mutant-proof-unit_held_end``).
   * - top, seed 2, 108
     - rtl/jtag_tap.sv:107, the Capture-IR arm never taken
     - The instruction register shifts out the last instruction in place of 0001
     - Every instruction load now checks the captured 0001 (``test=tap``)

Mutant survivors of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gating changed the RTL, and with it the default draw. The full sign-off runs of release 1.3 caught 29 of 30
in the partition (16 of 20 in control logic) and 26 of 30 at the top (20 of 20), with the gate's test pin held low
proved equivalent at both levels. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Level, draw, number
     - Mutant
     - What it changes
     - Answer
   * - partition, default, 17 and 96
     - rtl/region_fifo.sv:169 and 170, ``load`` or the whole load condition stuck at 1 in the queue word's load
     - Writes a queue word that is not loaded, now behind the queue's gate, which opens only on a load or a pop
     - Proved from reset by ``mutant-proof-fifo_queue_load_region1`` and ``mutant-proof-fifo_queue_condition``
       (section Mutant survivors of release 1.3.1).
   * - partition, default, 92
     - rtl/memory_bist.sv:155, ``check_valid[1:0] != '0`` inverted in ``request_enable``
     - As release 1.1's 90 above
     - A listed weakness: its proof from reset finds a difference at the engine's pins (section Mutant
       survivors of release 1.3.1).
   * - partition, default, 103
     - rtl/region_window.sv:227, ``end_taken`` stuck at 0 in the entry state gate's enable
     - A gate with one condition removed: the state registers miss a frame end taken with no append or removal
     - Proved from reset by ``mutant-proof-window_state_gate``, with the window's invariants proved by
       ``mutant-proof-window_invariants``: a frame end taken with no append or removal finds an empty window.
       The term matters only from a start state that no reset reaches, which is why the unit's gating proof
       (from any start) ends without an answer when it is removed (Runs, Clock gating).
   * - partition, default, 108
     - rtl/region_window.sv:158, ``~hold`` stuck at 1 in ``append``
     - As release 1.1's 104 above
     - Proved from reset by ``mutant-proof-window_append_hold``.
   * - top, default, 1
     - rtl/region_fifo.sv:97, ``reading`` never reset
     - As release 1.1's top 1 above
     - Proved from reset by ``mutant-proof-fifo_reading_reset``.
   * - top, default, 9
     - rtl/encoder_8b10b.sv:81, ``!six_disparity`` stuck at 1 on lane 0
     - As release 1.1's top 8 above
     - Proved at the link encoder for every word that the frame builder writes, not through the packet
       buffer: a listed weakness (section Mutant survivors of release 1.3.1).
   * - top, default, 15
     - rtl/reset_synchronizer.sv:13, the register port reset's first stage stuck at 1
     - As release 1.1's top 15 above
     - Proved from reset by ``mutant-proof-bridge_reset_stage``.
   * - top, default, 18
     - rtl/group_arbiter.sv:58, the grant stuck at 1 as the condition of the round-robin pointer in
       ``u_group3``
     - The pointer moves past the chosen head in every cycle, granted or not, so the order in which the
       group's regions are granted changes
     - Caught by ``test=backpressure`` since release 1.3.1 (finding R7-1). The old answer, that no port can
       show it because every region is still granted in turn, was wrong: with all four regions waiting and a
       credit every fourth cycle the same region takes every grant. The interface now states the round robin
       (Montilla-RDO interface, section Arbitration), and the link monitor checks every grant of frames queued
       whole before they open (Montilla-RDO testbench, section Round robin).

No mutant of a gate's enable survives that forces a gate closed in a state a reset reaches.

Mutant survivors of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check ran at both levels with the default draw and with ``--seed 2`` and ``--seed 3`` on the bench of
release 1.3.1 (Runs, Mutant survivors, section Release 1.3.1). Every draw meets the bars. Each survivor is answered
below by a test that kills it, by a proof from reset that no port can show it, or as a listed weakness where
neither could be had. A proof from reset runs the unit with the mutant beside the unit without it, both from the
same state, with each reset held for the 19 ``clk_core`` edges that its specified 150 ns give and the inputs
following the interface, and compares every output in every cycle (``make mutant-proofs``; ``tests/mutants``).
The same survivor found in several draws is listed once.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Level, draw, number
     - Mutant
     - Answer
   * - partition, default, 17; seed 2, 101
     - rtl/region_fifo.sv:169, ``load`` stuck at 1 in the last queue word's load
     - Proved from reset by ``mutant-proof-fifo_queue_load_region1`` and ``mutant-proof-fifo_queue_load_region0``:
       with the group arbiter reading the heads, the FIFO's outputs, the group stream and the SRAM accesses
       agree in every cycle.
   * - partition, default, 96
     - rtl/region_fifo.sv:170, the whole load condition stuck at 1
     - Proved from reset by ``mutant-proof-fifo_queue_condition``, as above.
   * - partition, default, 92
     - rtl/memory_bist.sv:155, ``check_valid[1:0] != '0`` inverted in ``request_enable``
     - A listed weakness. The proof from reset at the engine (``mutant-weaknesses``, job ``bist_enable_check``)
       shows the macros' BIST enable falling two cycles early after the last read and then staying high until
       start drops. The ports could show that only through functional accesses between the end of BIST and the
       core reset that the interface requires before data taking, and no proof of that at the partition could be
       had.
   * - partition, default, 103
     - rtl/region_window.sv:227, ``end_taken`` stuck at 0 in the entry state gate's enable
     - Proved from reset by ``mutant-proof-window_state_gate``, with the window's invariants proved by
       ``mutant-proof-window_invariants``: a frame end taken with no append or removal finds an empty window.
   * - partition, default, 108
     - rtl/region_window.sv:158, ``~hold`` stuck at 1 in ``append``
     - Proved from reset by ``mutant-proof-window_append_hold``: a held window is full and removes nothing, so
       the append finds no slot.
   * - partition, seed 2, 5
     - rtl/clock_gate.sv:10, the group arbiter's word gate's test pin stuck at 1
     - Proved from reset by ``mutant-proof-arbiter_word_gate_stages1`` and ``_stages2``: the stream stages and the
       frame builder's group buffer take a word only with its valid.
   * - partition, seed 2, 23
     - rtl/region_unit.sv:75, ``hit_disabled`` loaded during hold
     - Proved from reset by ``mutant-proof-unit_hit_disabled_equal``: the port register is empty whenever the
       window holds (``mutant-proof-unit_held_end``), so the value loaded during a hold is never read, and every
       output and SRAM access of the unit stays equal.
   * - partition, seed 2, 93
     - rtl/region_fifo.sv:34, ``staged_valid`` never reset
     - Proved from reset by ``mutant-proof-fifo_staged_reset``: the window writes nothing in reset
       (``mutant-proof-window_quiet_in_reset``).
   * - partition, seed 3, 90
     - rtl/region_window.sv:285, ``update_valid`` stuck at 0 in ``empty``
     - A listed weakness. The proof from reset at the region unit (``mutant-weaknesses``, job
       ``window_empty_update``) finds a difference when a region that took a hit in the cycle before is 64
       frames behind the open frame as it is disabled, where the region realigns with the hit still in its
       update stage. In that proof the open frame is free to jump, which the frame builder never does, and
       whether an input sequence at the block's ports reaches the state was not decided.
   * - top, default, 1
     - rtl/region_fifo.sv:97, ``reading`` never reset
     - Proved from reset by ``mutant-proof-fifo_reading_reset``: the first edge of any reset clears ``reading``.
   * - top, default, 9
     - rtl/encoder_8b10b.sv:81, ``!six_disparity`` stuck at 1 on lane 0
     - A listed weakness, proved in part: no word that the frame builder writes has 1111 in bits 31 to 28
       (``mutant-proof-builder_word_kinds``), and given such words the link encoder's lane 0 is unchanged
       (``mutant-proof-encoder_lane0_alternate``). That the packet buffer passes on only words written since the
       reset is not proved.
   * - top, default, 15; seed 2, 15
     - rtl/reset_synchronizer.sv:13, the register port reset's first stage stuck at 1; rtl/timing_decoder.sv:46,
       ``parity_error`` never reset
     - Proved from reset by ``mutant-proof-bridge_reset_stage``, with ``clk_core`` and ``clk_reg`` in any phase at
       three to four core edges a register period (the early release samples only zeros), and by
       ``mutant-proof-timing_parity_reset``, whose outputs agree once the reset is released; both of its readers
       are registers cleared by the same reset.
   * - top, seed 2, 4
     - rtl/memory_bist.sv:107, ``active`` never reset
     - Proved from reset by ``mutant-proof-bist_active_reset``: the engine sees no start in reset
       (``mutant-proof-partition_start_in_reset``).
   * - top, seed 2, 12
     - rtl/orbit_table.sv:72, entry 6's bit 23 read as 0
     - Killed by the unit test ``orbit`` (``tests/unit/frame_builder``, in ``make ci``): "frame 1030 orbit
       00ca49 from entry 6, expected 80ca49". The sign-off command's draw still counts it as a survivor, since
       its bench can't reach bit 23.
   * - top, seed 2, 27
     - rtl/region_window.sv:152, ``~hold`` stuck at 1 in ``end_taken``
     - Proved from reset by ``mutant-proof-window_end_taken_hold``: the window with ``end_taken =
       update_end`` gives the same outputs and words as the unit's own. A held window waits behind an end
       marker with no duplicates counted (``mutant-proof-unit_held_end``), so the current flags and duplicate
       count that the mutant clears early are never read.
   * - top, seed 3, 1
     - rtl/region_window.sv:79, entry 3's base bit 0 stuck at 0 in the near compare
     - Proved from reset by ``mutant-proof-window_near_entry3``: the changed compare fires only for a hit equal to
       the base, which is a duplicate either way.
   * - top, seed 3, 106
     - rtl/memory_bist.sv:61, the packet buffer engine's clock gate enable stuck at 1
     - Proved from reset by ``mutant-proof-bist_gate_open``: an idle engine reloads its own values (start low in
       reset by ``mutant-proof-sequencer_start_in_reset``).

Three survivors of release 1.3's bench are killed by the bench of release 1.3.1: top, default, 18 (the group
arbiter's pointer moving in every cycle) by ``test=backpressure``; partition, seed 3, 13 (the BIST engine
mixing its two ports' passes) by ``test=bist``; partition, seed 3, 21 (a region's disabled state cleared at a
frame end) by ``test=enables``. A fourth, top, seed 3, 21 (the TAP's reset synchronizer never asserting its
output), was found by its proof from reset to be visible, and ``test=tap`` now kills it.

Mutant survivors of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant check ran with the default draw and with ``--seed 2`` and ``--seed 3`` on release 1.6's RTL and
bench, whose orbit table counts the lead of strobes in 32 bits and whose ``strobes`` run takes a lead of over
65,536 (Runs, Release 1.6). Every draw meets the bars: the default 26 of 30 and 20 of 20 in control logic, seed 2
27 of 30 and 20 of 20, seed 3 29 of 30 and 19 of 20. The default draw of the partition, whose RTL is unchanged,
caught 29 of 30 and 16 of 20 as before; its seeds 2 and 3 were not run again. Every survivor but one is answered
in the table above. The new one is:

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Level, draw, number
     - Mutant
     - Answer
   * - top, default, 16
     - rtl/orbit_table.sv:60, the lost state's next value stuck at 0, so the lost state is never set
     - Killed by the unit test ``lead`` (``tests/unit/frame_builder``, in ``make ci``), which runs the orbit table
       with a 5-bit lead through its bound: with the same change in a copy of the RTL it fails with "frame 798,
       lead 52 (lost): strobe_arrived 1 entry_overwritten 0, expected 1 1". The sign-off command's draw still
       counts it as a survivor, since its bench can't reach a lead of 2^32 - 1 (33 s of a strobe in every cycle).

The earlier seed 2 survivor 12 (entry 6's bit 23 of the orbit table) is not in release 1.6's seed 2 draw, which
holds a mutant of the lost state instead (number 7, the lost state set when a frame opens on a missing strobe)
that ``test=strobes`` kills.

Limits of the testbench
-----------------------

One weakness was found by reasoning while the gate-level runs from random starts were failing, and it is
listed here because no test covers it.

* The simulator clears a register with an asynchronous reset on the reset's falling edge only, where silicon
  clears it on the level. From a random start in which the top's core reset synchronizer already holds its
  reset value, the partitions' reset pins see no edge. The top-level testbench therefore holds ``test_mode``
  high over the first nanosecond of the power-up reset, so that each synchronizer's test bypass passes the
  port's edge on, and lowers it before the first clock edge. The functional path of a power-up reset, from a
  random start through the top's synchronizer into the partitions, is therefore not simulated. The path of a
  reset asserted later, in functional mode and in mid-traffic, is (``test=resets``).
