Release notes
=============

Release 1.6
-----------

Release 1.6 is a new layout of the top on base revision 2, metal revision 0, so it reads REVISION 0x0200 and
IDCODE 0x0052D001. The partition is release 1.5's, checked against its recorded layout. Release 1.5.1 stays
buildable from commit 12eb500 (Runs, Release 1.6).

Function:

* The orbit table counts the lead of strobes over the open frame in 32 bits. A lead of 65,536 or more no longer
  wraps, so every header follows the rules for strobes far ahead of the open frame, and beyond a lead of 2^32 - 1
  every header is marked orbit overwritten until a core reset (Montilla-RDO interface, section Timing commands).
  The orbit table's assertion on the lead no longer fires on a legal lead of 32,768.
* THROTTLE_SEEN, STATUS bit 5, is part of the top's logic, an ordinary register in the scan chains. Group g17 is
  a whole spare group again, and scan patterns come from release 1.6's final netlist.
* The interface states several rules that a reader had to guess, and corrects two statements: the count of
  unexplained parity errors stays at 255 until an orbit reset, and the header of a frame whose strobe is missing
  carries the count from before that strobe takes one off. The design behaves as before in each.

Hand-off:

* The timing views of the block and the partition carry setup arcs on ``scan_en`` and ``scan_in``, which the
  views of earlier releases left out, so a chip-level run in shift mode times them. The hand-off check times func
  and shift and fails on views without those arcs (Montilla-RDO integration notes, section Views).
* The integration notes give the rule for changing the reset ports during scan test.

Verification:

* The testbench's ``strobes`` run ends with leads of 33,000 and of 65,536 + 1 to 8 strobes, each header checked
  against its own strobe; it fails on release 1.5.1's orbit table. The unit test ``lead`` runs the orbit table
  with a 5-bit lead through its bound and lost state.
* The top's mutant draws meet the bars with one new survivor, killed by the unit test ``lead`` (Montilla-RDO
  design review, section Mutant survivors of release 1.6).

Figures against release 1.5.1 (full sign-off, ``make checks`` and ``make idle-power`` in the working tree, recorded
in runs/signoff.csv):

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
   * - Top's synthesis, cells
     - 9,972
     - 10,159
   * - Top's own utilization, with the spare groups
     - 58.4%
     - 58.0%
   * - Power at peak, block
     - 77.6 mW
     - 77.0 mW
   * - Power at idle, block
     - 47.1 mW
     - 46.7 mW
   * - IR drop at 1.25 times peak, VDD / VSS
     - 0.217% / 0.226%
     - 0.210% / 0.221%
   * - Current density, top / partition
     - 22.3% / 13.1%
     - 17.5% / 13.1%

Release 1.5.1
-------------

Release 1.5.1 adds THROTTLE_SEEN, STATUS bit 5, in the metal and via layers of release 1.5's top, as the first
metal-only release (Montilla-RDO specification, section ECO provisions). The change was asked for after release
1.5's RTL freeze, so that a system that polls STATUS sees a throttle that set and cleared between two reads. Its
base layers are release 1.5's, and so is the partition. Release 1.5 stays buildable from commit dedf163, and this
checkout rebuilds it as the base (Runs, Release 1.5.1).

Function:

* STATUS bit 5 is set at the end of every ``clk_core`` cycle in which throttle is set and stays set until a core
  reset or a register write to STATUS with bit 5 one; the set wins when both meet, a write with bit 5 zero changes
  nothing and bits 4 to 0 stay read-only. A register port reset leaves it (Montilla-RDO interface, section
  Registers).
* REVISION reads 0x0101 and the IDCODE 0x1052D001. That IDCODE is also release 1.4's, so a board test must read
  REVISION, and software must read REVISION 0x0101 or later before it relies on bit 5, since earlier releases read
  it as zero and ignore the clearing write.
* Scan: the flag is outside the chains, whose ends, lengths and inversions are release 1.5's. Its state after a
  shift is unknown to the patterns and reaches read data bit 5 in capture, so release 1.5's patterns do not apply:
  generate them again from 1.5.1's final netlist (Montilla-RDO integration notes, section Metal-only ECO).

Patch and layout:

* The RTL changed only in the register file and the top's metal revision parameter. A synthesis of it gave the
  cone, written by hand as a patch of eight gates (``flow/montilla_rdo/metal_eco_1_5_1.patch``) that reuses the
  base's STATUS select, the configuration gate's enable as write strobe, write data bit 5, the STATUS throttle
  register and bit 5's read term, and moves metal revision bit 0 to its tie-high.
* The mapping keeps a patch that one group holds in the group with the least distance: all eight cells in g17.
  The flag is clocked by the free-running leaf of the packet buffer's throttle register, which has room for a load
  and keeps the flag's clock near its input's; the first trials broke a leaf buffer's fanout limit or lost hold.
* One reviewer with the interface, the ECO provisions and the patch plan found nine points, two serious, in the
  design review (section Review of the release 1.5.1 patch); the patch went from two groups to one and the test
  notes were written.
* ``make all`` rebuilds release 1.5 in ``build/base_1_5`` with release 1.5's copies of the changed RTL files, and
  ``make signoff`` compares its layouts and the partition with release 1.5's recorded checksums. The patch is laid
  out on the base's routed top, and the sign-off command's frozen check compares the base layers, pins and outline
  with the base DEF.
* New checks: ``make eco-equiv-fault`` (a wrong patch gate must fail equivalence), the scan shift check against the
  base's chains with the listed unscanned register, and the testbench's THROTTLE_SEEN checks, which fail on release
  1.5's RTL. CI runs the base rebuild, the patch layout, its base-layer compare, its equivalence and the gate-level
  reads of REVISION and IDCODE; the metal revision rehearsal of release 1.5 is superseded by the patch.

Figures against release 1.5 (full sign-off, ``make checks`` and ``make idle-power`` in the working tree at commit
3c1c3fa, recorded in runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.5.1
   * - Setup, worst mode and corner, partition / top
     - +0.788 / +0.577 ns
     - +0.788 / +0.577 ns
   * - Hold, partition / top
     - +0.082 / +0.0989 ns
     - +0.082 / +0.0989 ns
   * - Flat timing, setup / hold
     - +0.577 / +0.082 ns
     - +0.577 / +0.082 ns
   * - Top's synthesis, cells
     - 9,955
     - 9,972
   * - Power at peak, block
     - 77.6 mW
     - 77.6 mW
   * - Power at idle, block
     - 47.1 mW
     - 47.1 mW
   * - IR drop at 1.25 times peak, VDD / VSS
     - 0.217% / 0.226%
     - 0.217% / 0.226%
   * - Current density, top / partition
     - 22.3% / 13.1%
     - 22.3% / 13.1%

Release 1.5
-----------

Release 1.5 makes the block ready for a functional fix after tape-out in the metal layers alone. Both levels carry
spare cell groups, the top carries a metal-programmable revision, and the flow has a metal-only ECO stage, which
was rehearsed on this release's top. The specification's limits, the ports, the outline and the partition's die
are release 1.4's (Montilla-RDO specification, section ECO provisions; Runs, Spare cells and the metal revision).
Both levels pass ``signoff run --release`` from a clean checkout of commit dedf163 (Runs, Release 1.5), and
release 1.4 stays buildable at commit c2d8514.

Plan and review:

* The specification's new section ECO provisions states the spare group (18 cells chosen from the design's most
  used cells), the coverage rule (every register within 250 um of a group of its band), the count that follows
  (20 groups in the partition, 27 at the top), how spare pins are left and used, the metal revision and the
  metal-only ECO steps. One reader with only the specification, the interface and the plan worked four cases
  through it; the twelve findings and their fixes are in the design review (section ECO provisions review).

RTL and testbench:

* REVISION at 0x0E reads the base-layer revision (1) and the metal revision (0). Each metal revision bit comes
  from a ``revision_bit`` wrapper of a TIEHI and a TIELO with the bit's net on one of them, and the IDCODE's
  version field carries the metal revision's low four bits, so the IDCODE is 0x0052D001 (release 1.4:
  0x1052D001). Synthesis keeps both ties of every pair.
* The testbench reads REVISION in ``test=registers`` (read-only, kept after a core reset) and expects the IDCODE
  from the expected metal revision, which ``+metal_revision=N`` sets; the gate-level BIST and TAP check reads both
  (``BIST_GATES_METAL_REVISION``). The mutant draws and their survivors are release 1.4's.

Layout:

* The floorplan stages insert the spare groups by the coverage rule, fixed before any other cell, with every
  input tied low through four shared ties a group. Every stage marks the spare cells, the revision ties and their
  nets dont_touch and counts them against the plan; the revision pairs stand in one row beside the register file.
* The top's new synthesis (252 cells fewer) made global routing fail along the inner banks' pin bands, where
  repair had legalized the buffers of nets that cross over the banks. The placement and clock tree stages now move
  such cells to the band's ends, and the tightest place asks 98% of what detailed routing can fill (release 1.4:
  142%).
* The partition's layout flow repairs hold on its bottom-edge inputs against a clock 0.1 ns later outside, which
  took sign-off hold from +0.040 ns with the spare groups to +0.082 ns.
* The landing gates, flat timing and the clock insertion check leave out outputs that drive no load and tied spare
  clock pins; each still fails on a loaded net without wires or parasitics.
* ``make area-table`` writes a table for each level, the spare groups a class of their own, and
  ``make utilization`` gives both utilization figures with and without them.

Metal-only ECO (Montilla-RDO integration notes, section Metal-only ECO):

* ``make metal-eco`` maps each new gate of an ECO netlist to the nearest free spare of its cell within 250 um,
  rewires the pins on the base release's routed database with every cell kept in place, routes the changed nets
  again on the metal and via layers, writes the GDS and compares every layer below Metal1 with the base's by XOR.
  ``make base-layer-fault`` (the compare must find one moved register) and ``make eco-map-test`` (a gate with no
  spare in reach must stop the mapping) run in CI.
* ``make metal-eco-rehearsal`` set metal revision 1 on this release's top: base layers equal, the netlist
  equivalent to the RTL at metal revision 1, the gate-level check reading REVISION 0x0101 and IDCODE 0x1052D001,
  and the sign-off command's checks on the changed layout (Runs, Metal-only ECO). The rehearsal does not ship.
* The equivalence of each level's final netlist with its RTL must still find one gate swapped for another
  (``make LEVEL-equiv-last-fault``, in CI), with the spare cells present.

Figures against release 1.4 (full sign-off and ``make checks`` on the layouts of commit 7df564f, recorded in
runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup, worst mode and corner, partition / top
     - +1.059 / +0.528 ns
     - +0.788 / +0.577 ns
   * - Hold, partition / top
     - +0.073 / +0.099 ns
     - +0.082 / +0.099 ns
   * - Flat timing, setup / hold
     - +0.527 / +0.073 ns
     - +0.577 / +0.082 ns
   * - Utilization, partition / top's own area (without the spare cells)
     - 61.9% / 58.6%
     - 62.3% (61.9%) / 58.4% (58.1%)
   * - Spare cells, partition / top
     - none
     - 360 cells, 4,645 um2 / 486 cells, 6,271 um2
   * - Routed standard cells, partition / top
     - 430,769 / 377,515 um2
     - 435,779 / 374,581 um2
   * - Peak power, block (a partition)
     - 79.5 mW (14.9)
     - 77.6 mW (14.9)
   * - Idle power, block (a partition), ``make idle-power``
     - 49.0 mW (8.6)
     - 47.1 mW (8.5)
   * - Static IR drop at peak, partition / top
     - 0.047% / 0.187%
     - 0.044% / 0.137%
   * - IR drop at 1.25 times peak, VDD / VSS
     - 0.292% / 0.232%
     - 0.217% / 0.226%
   * - Current density, partition / top
     - 12.6% / 22.5%
     - 13.1% / 22.3%

Figures that moved the wrong way, with their reasons (Runs, Spare cells and the metal revision): the partition's
setup, still twice the 0.385 ns bar, and its current density, under the bar of 70%, with the spare groups fixed
before placement and the new hold buffers on its bottom-edge inputs. The top's hold is 0.0005 ns under release
1.4's (+0.0989 against +0.0994 ns), on a synchronizer's second stage in the TAP's status path, which the flow's
hold repair pads to its margin of 0.05 ns over the 0.05 ns uncertainty.

Release 1.4
-----------

Release 1.4 recovers area in the partition, so that it routes at the specification's 62% inside its die. The RTL,
the testbench, the constraints, the specification's limits, the ports and the outline are release 1.3.1's; the
partition's pins and die are unchanged (Runs, Partition area).

Partition:

* Synthesis maps the partition at high effort (the top stays at medium). The synthesized area falls from
  355,338 um2 (23,086 cells) to 344,431 um2 (21,600 cells), most of it in the region windows' logic, and the
  routed standard cells from 442,122 um2 to 430,769 um2. The partition routes at 61.9% of its core of 237 rows
  (release 1.3.1: 62.7%), and its row in the sign-off pending list is gone. The floorplan's growth factor from
  synthesized to routed area is 1.254 (1.23 before), which keeps the 237 rows and the die of 1,334,749 um2.
* The clock tree's leaves hold registers within 100 um of each other, since a leaf across an SRAM broke the
  clock slew limit at the typical corner on the new placement.
* ``make area-table`` breaks the partition's area down by the cells' job at every stage (``scripts/area_table.py``;
  release 1.3.1's and 1.4's tables are in runs/).
* Tried and not taken, with their figures in Runs, Partition area: tie cells shared by neighbouring pins (the
  clock tree step gives each tied SRAM pin its own again; shared only at standard cells they saved 2,299 um2 for
  0.077 ns of hold margin), slack spent for area at placement (a hold miss), area recovery after the clock tree
  (2,651 um2 for 0.060 ns of hold margin), synthesis's area goal (no change), and the ECO on sign-off's scaled
  extraction (hold as release 1.3.1's, but the top on its views failed global routing).

Top:

* Laid out again on the partition's new views with the same strip. The ECO now extracts with each corner's
  capacitance scaled as sign-off scales it, measures each packet buffer bank's clock lead from its DOUT registers'
  arrival as setup takes it under the 5% derates (the ECO adds 215 lead buffers, release 1.3.1's 53), repairs setup to 0.45 ns, and
  buffers any port that repair left meeting logic. Setup at the top rises from +0.360 ns to +0.528 ns.

Figures against release 1.3.1 (full sign-off and ``make checks``, recorded in runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.4
   * - Setup, worst mode and corner, partition / top
     - +0.776 / +0.360 ns
     - +1.059 / +0.528 ns
   * - Hold, partition / top
     - +0.087 / +0.100 ns
     - +0.073 / +0.099 ns
   * - Flat timing, setup / hold
     - +0.358 / +0.035 ns
     - +0.527 / +0.073 ns
   * - Utilization, partition / top's own area
     - 62.7% / 57.7%
     - 61.9% / 58.6%
   * - Routed standard cells, partition / top
     - 442,122 / 363,034 um2
     - 430,769 / 377,515 um2
   * - Peak power, block (a partition)
     - 78.3 mW (15.0)
     - 79.5 mW (14.9)
   * - Idle power, block (a partition), ``make idle-power``
     - 47.6 mW (8.5)
     - 49.0 mW (8.6)
   * - Static IR drop at peak, partition / top
     - 0.042% / 0.146%
     - 0.047% / 0.187%
   * - IR drop at 1.25 times peak, VDD / VSS
     - 0.207% / 0.235%
     - 0.292% / 0.232%
   * - Current density, partition / top
     - 15.4% / 24.9%
     - 12.6% / 22.5%

Figures that moved the wrong way, with their reasons (Runs, Partition area): the partition's hold, on an SRAM's
data pins at the fast corner, is 0.014 ns lower with the new placement, since the one change that restored it
(the ECO on the scaled extraction) made the top fail global routing at its bank bands; the top's peak and idle power and
IR drop rose with 75 more clock lead buffers at its banks (347 against 272), which switch every cycle: the top's own clock
power at peak is 7.34 mW against 6.12 mW.

Release 1.3.1
-------------

Release 1.3.1 strengthens the testbench and answers every mutant survivor with a test, a proof from reset or a
listed weakness. The RTL, the constraints, the specification's limits, the outline and the layout flow are
release 1.3's, and so are the layouts and their figures. No test of this release found a fault in the RTL.

Interface:

* Section Arbitration states the round robin of the group arbiters and the frame builder so that it can be
  checked: a pointer that a core reset sets to the first requester, the first waiting requester from the pointer
  on, one word a grant, and the pointer moved past the granted one and only on a grant. Section Frames no longer
  leaves the interleaving of sections open beyond round robin. No expected file changed with it.

Testbench (Montilla-RDO testbench):

* ``test=backpressure`` ends with ten frames queued whole before they open (case ``arbitration``), merged under
  busy patterns of period 2, 3, 4 and 5 and a random one, with every requester loaded and with some empty, and
  the link monitor checks every grant of those frames at both arbiters. The busy model has a periodic mode.
* ``test=enables`` ends with the case ``enable_burst``, in which four regions are enabled inside a burst of 72
  back-to-back frame ends; the monitor checks in every run that the first section after disabled ones, and only
  that one, is marked resynchronized. The model and the monitor have a section mode for the burst's sections.
* ``test=bist`` also runs with read bits stuck on one port alone; the SRAM models can stick a read bit on port A
  or port B.
* ``test=tap`` walks TMS toward Shift-DR while ``trst_n`` is low and reads IDCODE after the release.
* New cases: ``tests/cases/arbitration`` and ``enable_burst``. No run, check, assertion or expected word was
  removed or relaxed, and no existing case file changed.
* ``make -C tb plants`` plants ten faults in copies of the RTL and passes only if each is caught by its
  invariant's check (``tests/cases/plants.txt``).
* The twelve runs took 25.1 s together on the sign-off command's build on a quiet machine, and 35.1 s and 29.5 s
  in the release's sign-off runs of the partition and the top, with other runs beside them (release 1.3's: 27.8 s
  and 26.8 s), under the bench's 40 s. Coverage is release 1.3's: lines and branches 100% in the partition, 99.6%
  and 95.7% at the top.

Tests and proofs beside the bench, all in ``make ci``:

* Unit test ``orbit`` (``tests/unit/frame_builder``): the orbit count through its whole 24-bit range.
* ``make mutant-proofs``: 25 proofs from reset of mutant survivors (``tests/mutants``), and ``make
  mutant-proof-fault``, which must find two mutants that the bench kills.

Mutants, all draws meeting the bars (Runs, Mutant survivors, section Release 1.3.1):

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.3 partition / top
     - 1.3.1 partition / top
   * - Default
     - 29 of 30, 16 of 20 / 26 of 30, 20 of 20
     - 29 of 30, 16 of 20 / 27 of 30, 20 of 20
   * - ``--seed 2``
     - 28 of 30, 18 of 20 / 26 of 30, 20 of 20
     - 28 of 30, 18 of 20 / 26 of 30, 20 of 20
   * - ``--seed 3``
     - 28 of 30, 19 of 20 / 28 of 30, 19 of 20
     - 30 of 30, 19 of 20 / 29 of 30, 19 of 20

Release 1.3's seed 2 and seed 3 figures were run on its bench at the start of this release. Of the survivors,
15 are proved from reset, one (the orbit table's bit 23) is killed by the unit test, and three stay listed
weaknesses: the BIST engine's enable falling early after its last read, a realignment with a hit in the update
stage, and the link encoder's lane 0 behind the packet buffer (Montilla-RDO design review, section Mutant
survivors of release 1.3.1).

Documents: the Montilla-RDO testbench is new; the floorplan's derivation of the outline's proportion uses release
1.3's content (finding R7-2).

Release 1.3
-----------

Release 1.3 adds functional clock gating, for the power finding of the design review (R3-3). The testbench, the
constraints, the specification's limits, the block's ports and the outline are those of release 1.2; the RTL
changed for the gates alone (commit 7af0ce5 and the partition's before it).

Changes against 1.2:

* Clock gates. 89 gates in each partition (the window's entries, entry state and section counters, the FIFOs'
  staging words and output queues, the arbiter's word path) and 64 at the top (the frame builder's group buffer
  entries and heads, the packet buffer's queue words, the orbit table's entries and counts, the register file's
  sums, counters, configuration and end capture), each an ``sg13g2_slgcp_1`` behind ``clock_gate`` with
  ``scan_en`` as its test enable. Registers behind a gate lost the hold multiplexer that the gate replaces. Every
  unit with a gate gained a ``scan_en`` input (Montilla-RDO specification, section Clock gating).
* Proofs. Each gated unit is proved equivalent to its release 1.2 RTL by ``make gating-proofs``, and ``make
  gating-proof-fault`` must find a gate with an enable condition removed; CI runs both.
* Review. The plan was reviewed before the RTL by one reader with no part in it; its findings and the mutant
  survivors of the new draw are in the design review (sections Review of release 1.2, Clock gating review and
  Mutant survivors of release 1.3).
* Layout flow. The scan enable's buffer tree takes the gates' test enables among its loads (the old loop never
  ended with them and placement ran out of memory). The floorplan check counts the nets across the upper SRAM
  pair's row on the routed partition and allows four scan links a chain across it.
* Checks. The clock check reports gated, free and port registers, every gate's enable slack and the slew at every
  pin of each tree; ``make idle-power`` runs the committed idle configurations of both levels.
* Idle power is taken over 34,200 to 35,600 ns of the workload run. Release 1.2's 160 to 510 ns held the core
  reset and frame 0's data, so its idle figures (136.4 mW) were not idle; on the new window release 1.2 draws
  134.1 mW.
* Both utilization figures are open again and stand in the sign-off pending list: the partition routes at 62.7%
  within its die area, and the top's own area at 57.7% with the lighter top (Montilla-RDO floorplan, section
  Outline).
* The unit benches connect ``scan_en`` and compile the kit's clock gate model; the interface now says that
  ``WINDOW_DEPTH`` is built with 18.

Figures against release 1.2 (full sign-off of both levels, recorded; ``make checks``; ``make idle-power``; Runs,
Clock gating):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 partition / top
     - 1.3 partition / top
   * - Sign-off verdict
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS
   * - Setup at slow
     - +0.724 / +0.336 ns
     - +0.776 / +0.360 ns
   * - Hold
     - +0.060 / +0.078 ns
     - +0.087 / +0.100 ns
   * - Flat timing, setup and hold
     - +0.336 and +0.060 ns
     - +0.358 and +0.035 ns
   * - Cells after synthesis
     - 23,042 / 14,672
     - 23,086 / 10,207
   * - Utilization, routed
     - 62.3% / 59.8% of its own area
     - 62.7% / 57.7% of its own area
   * - Power at peak
     - 28.4 / 144.7 mW
     - 15.0 / 78.3 mW
   * - Power at idle (34,200 to 35,600 ns)
     - 26.5 / 134.1 mW
     - 8.5 / 47.6 mW
   * - Static IR drop at peak
     - 0.042% / 0.234%
     - 0.042% / 0.146%
   * - IR drop at 1.25 times peak, summed
     - 0.324% / 0.345% (VDD / VSS)
     - 0.207% / 0.235%
   * - Current density at 1.25 times peak
     - 15.5% / 29.6%
     - 15.4% / 24.9%
   * - Mutants, default draw
     - 29 of 30 / 27 of 30
     - 29 of 30 / 26 of 30

Flat hold is lower than release 1.2's: the worst flat hold path is ``scan_in[19]`` into the top's first flop of
that chain, whose input budget is set at the block's mean clock arrival, and flat that mean includes the
partitions' registers behind their gates (the top alone reads +0.100 ns). The top's mutant draw changed with the
RTL; its survivors are answered in the design review.

Release 1.2
-----------

Release 1.2 narrows the partition so that both utilization figures meet the specification. The RTL (frozen at
commit 53e7f8f), the testbench, the constraints, the specification's limits and the block's ports are those of
release 1.1; the partition's outline and pins, the block's outline and the layout flow changed.

Changes against 1.1:

* Partition outline. The gap between the SRAMs of each pair and the margins at their sides are 22 um instead of
  40 um, sized from the nets that cross the upper pair's row (at least 17.6 um) and from the top's own area. The
  partition is 1,477.44 x 903.42 um (1,334,749 um2, 237 rows) instead of 1,531.68 x 861.84 um, at 62.3% instead
  of 63.0%. The passages hold no rows. Its bottom pins stand at a 1.44 um pitch instead of 2.4 um, from 691.68 to
  786.72 um from its left edge, and its region pins 19.20 um apart; every pin moved (Montilla-RDO floorplan,
  sections Outline and Readout group).
* Block outline. 5,969.76 x 1,181.36 um (7,052,436 um2) instead of 6,186.72 x 1,139.78 um, 5.05 times as wide as
  tall instead of 5.43. The strip is unchanged, 71 rows with the packet buffer's banks at its ends; the top's own
  area is at 59.8% instead of 57.8%.
* Scan chains in the partition run in bands along the rows, so that each chain crosses each SRAM row once: 8 scan
  links cross the upper pair's row instead of 64. At 20 um passages the old order left 260 nets for 122 tracks.
* Layout flow. The partition's ECO round holds slews under 0.6 ns and repairs setup to a margin of 0.8 ns; the
  top's ECO round repairs setup again in capture mode; the packet buffer's clock lead buffers are buf_4. The top's
  grid joins partition supply pieces at either die edge and stops where joins of the two nets would meet.
* Checks. The floorplan check measures the partition's passages and the scan links across its SRAM row, and looks
  for TopMetal2 supply shorts at the top; ``make outline`` tabulates the outline over a few widths.
* Both utilization rows left the sign-off pending list.

Figures against release 1.1 (full sign-off of both levels, recorded; ``make checks``; Runs, Outline width):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 partition / top
     - 1.2 partition / top
   * - Sign-off verdict
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS
   * - Setup at slow
     - +1.114 / +0.527 ns
     - +0.724 / +0.336 ns
   * - Hold
     - +0.075 / +0.054 ns
     - +0.060 / +0.078 ns
   * - Flat timing, setup and hold
     - +0.526 and +0.088 ns
     - +0.336 and +0.060 ns
   * - Die area
     - 1,320,063 / 7,051,500 um2
     - 1,334,749 / 7,052,436 um2
   * - Utilization, routed
     - 63.0% / 57.8% of its own area
     - 62.3% / 59.8% of its own area
   * - Power at peak
     - 28.1 / 142.9 mW
     - 28.4 / 144.7 mW
   * - Static IR drop at peak
     - 0.045% / 0.228%
     - 0.042% / 0.234%
   * - IR drop at 1.25 times peak, summed, VDD and VSS
     - 0.317% and 0.332%
     - 0.324% and 0.345%
   * - Current density at 1.25 times peak, worst
     - 15.4% / 28.3%
     - 15.5% / 29.6%
   * - Closest wide TopMetal2 lines (TM2.bR, 5 um)
     - 5.00 um
     - 10.00 um

Lower margins against 1.1, each with its reason (Runs, Outline width):

* Partition setup, +0.724 ns: the worst path is ``region_valid[1]`` into the region's hit address register, as in
  1.1 (+1.114 ns), now through two delay cells (1.24 ns) that hold repair put on it for the matrix's clock up to
  0.2 ns off; the region inputs have half a period outside. A higher ECO setup margin (1.2 ns) gave the same figure.
* Partition hold, +0.060 ns: a FIFO's staged word into its SRAM's data pin in capture mode, which the ECO round
  repairs to 0.05 ns in the flow; flat hold across the hierarchy is the same path.
* Top setup, +0.336 ns: the packet buffer BIST's compare path in capture mode, from its check register to a fail
  bit, from the banks at the strip's ends to the engine in its middle (+0.091 ns on an earlier layout of this
  outline, before the ECO round also repaired capture mode).
* IR drop and current density rise with the 1.3% more peak power; the worst current density is a Metal1 rail in
  the band under the inner bank ``g_bank[1]``, as in 1.1.

Both levels passed ``signoff run --release`` from a clean checkout of commit f8c6bdf, after ``make signoff`` had
rebuilt every result there with the same final layouts and figures and every own check had passed (Runs, Release
1.2).

Release 1.1
-----------

Release 1.1 recovers area on the specification's outline. The RTL (frozen at commit 53e7f8f), the testbench, the
specification's limits and the ports are those of release 1.0.1; the floorplan of both levels, the top's layout
flow and one of the top's constraints changed.

Changes against 1.0.1:

* Strip. The packet buffer's four banks stand at the strip's ends, one on each side of each outer partition's
  stream: the outer banks on the bottom row with their pins up, the inner banks at the strip's top with their pins
  down over a band of their own. The logic fills the middle, 3,085 um wide, at the strip's full height. The strip is
  71 rows (268.38 um) instead of 78 (294.84 um), with bands of 7 rows along the banks' pins instead of 14
  (Montilla-RDO floorplan, section Strip).
* Partition. 226 rows instead of 219: 1,531.68 x 861.84 um (1,320,063 um2) instead of 835.38 um tall. Its width and
  the places of its pins along both edges are unchanged.
* Utilization. The partition at 63.0% instead of 64.9%, and the top's own area at 57.8% instead of 52.6%: the
  partition's still above the specification's 62% and the top's below its 60%, both listed open in the sign-off
  pending list. The block's outline, 6,186.72 x 1,139.78 um, is unchanged.
* Top flow. The packet buffer BIST's write data, one bit on 256 bank pins, gets a buffer tree along the banks; the
  DOUT registers are pulled to their pins through chains of up to 40 cells; the ECO stage gives the banks a clock
  lead of 0.4 ns and repairs setup to a margin of 0.3 ns.
* Constraints. The link words hold 0.5 ns past the top's mean clock arrival instead of 0.4 ns, which keeps flat hold
  across the hierarchy positive with the new clock tree.
* Checks. The floorplan check holds the new arrangement of the banks.

Figures against release 1.0.1 (full sign-off of both levels, recorded; ``make checks``; Runs, Area recovery):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 partition / top
     - 1.1 partition / top
   * - Sign-off verdict
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS
   * - Setup at slow
     - +0.423 / +0.284 ns
     - +1.114 / +0.527 ns
   * - Hold
     - +0.082 / +0.093 ns
     - +0.075 / +0.054 ns
   * - Flat timing, setup and hold
     - +0.284 and +0.082 ns
     - +0.526 and +0.088 ns
   * - Die area
     - 1,279,535 / 7,051,500 um2
     - 1,320,063 / 7,051,500 um2
   * - Utilization, routed
     - 64.9% / 52.6% of its own area
     - 63.0% / 57.8% of its own area
   * - Power at peak
     - 28.3 / 143.6 mW
     - 28.1 / 142.9 mW
   * - Static IR drop at peak
     - 0.054% / 0.230%
     - 0.045% / 0.228%
   * - IR drop at 1.25 times peak, summed, VDD and VSS
     - 0.325% and 0.339%
     - 0.317% and 0.332%
   * - Current density at 1.25 times peak, worst
     - 13.3% / 26.8%
     - 15.4% / 28.3%

The lower hold margins and the higher current density at the top have their reasons in Runs, Area recovery, section
Full sign-off and the own checks. Three attempts of different cause at the specification's 60% and 62% were made
and recorded there: TopMetal1 for the top's signals, which the specification's routing limit does not allow; fewer
BIST wires, which as a diagnostic did not close a band of 4 rows; and the new arrangement, which is built. Runs,
Release 1.1, records the release run from a clean checkout.

Release 1.0.1
-------------

Release 1.0.1 strengthens the verification of release 1.0 and changes nothing else: the RTL (frozen at commit
53e7f8f), the constraints, the layout flow, the layouts and every sign-off figure are those of release 1.0.

Changes against 1.0:

* Testbench. SRAM models that inject stuck read bits, stuck cells and stuck address bits, and two new runs:
  ``test=bist`` (BIST on the RTL, its length and its result with faults in every memory) and ``test=fill`` (every
  region's FIFO filled to its last word, with ready checked in every cycle). Every clustering corner now runs in
  every region, disabled regions of every group fall behind and realign, each region's region-end latency is
  checked alone, the links must carry every data byte at both running disparities, and the first sampling edge
  after each reset is checked, in functional and in capture mode. Each mutant survivor of the default draw and of
  a second draw is answered in the design review (section Mutant survivors).
* Checks. ``make check-bist-gates`` also injects a stuck read bit in all 20 memories at once and stuck address pins
  in a region FIFO and a packet buffer bank.
* Documents. The interface specification states the first sampling edge after each reset; the specification's
  latency budget gives 10 cycles for the groups whose streams have one pipeline stage. The partition's
  utilization of 64.9% against the specification's 62% is listed open in the sign-off pending list.

Both levels passed ``signoff run --release`` from a clean checkout of commit d116e70, after ``make signoff`` had
rebuilt every result there with final layouts identical to release 1.0's and the same figures, and every own check
had passed (Runs, Release 1.0.1). The mutant check passes its bars with the default draw at both levels. With a
second draw the top catches 25 of 30, one under the bar: two survivors have no catching test and are listed in the
design review as weaknesses (bit 23 of the orbit table, and the duplicate count of a frame end that waits in a
held window).

Release 1.0
-----------

Release 1.0 is the first hand-off of Montilla-RDO: the triggerless readout periphery of a 1,024 x 512 pixel sensor, at 130 MHz in IHP SG13G2, as one hard block ``montilla_rdo`` of 6,186.72 x 1,139.78 um with four copies of the hardened partition ``readout_group`` and 20 SRAMs. Its RTL is that of the freeze (commit 53e7f8f), and its layout is built by the flow of commit a1825b9.

It contains:

* The RTL, the top-level testbench with its procedural bus-functional models, the unit tests, the reference model and the protocol models.
* The constraints of each mode (``func``, ``mbist``, ``shift``, ``capture``) and the layout flow of both levels, from synthesis through an ECO round on the routed database to GDS.
* The sign-off configuration of both levels, with the specification's locked limits.
* The hand-off views that ``make handoff`` builds (Montilla-RDO integration notes, section Views), and the project's own checks of them.
* The specification, the interface, the floorplan, the design review, these notes and the integration notes, and the records of the runs.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``readout_group``
     - ``montilla_rdo``
   * - Sign-off verdict, lock compared
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at slow, every mode
     - +0.423 ns
     - +0.284 ns
   * - Hold, every corner and mode
     - +0.082 ns
     - +0.093 ns
   * - Die area
     - 1,279,535 um2
     - 7,051,500 um2
   * - Utilization, routed
     - 64.9%
     - 52.6% of its own area, 87.2% with the partitions
   * - Power at peak
     - 28.3 mW
     - 143.6 mW
   * - Static IR drop at peak
     - 0.054%
     - 0.230%

Across both levels, flat timing meets setup by +0.284 ns and hold by +0.082 ns in every mode at slow and fast, the IR drop at 1.25 times peak adds up to 0.325% on VDD and 0.339% on VSS, and the worst current density at 1.25 times peak is 26.8% of the technology LEF's limit. Memory BIST and the TAP work on the final netlists, and each injected stuck read data bit is found in its own memory's fail bit. Both levels passed ``signoff run --release`` from a clean checkout of commit 52deb80, after ``make signoff`` had rebuilt every result there with the same figures (Runs, Release 1.0).

Limits
------

* The top's own utilization is 52.6%, against the specification's 60% (listed open in the sign-off pending list). The block stays within the specification's die area, with the partition at 64.9% instead of 62%.
* The top's DRC runs without the kit's extra rules, as a release does above 10,000 cells.
* Power comes from activity without cell delays, so glitch power is left out.
* The BIST check runs without delays, and injects only stuck read data bits in three of the 20 memories.
* The testbench's power-up reset passes through the reset synchronizers' test bypass, so the functional power-up path from a random start is not simulated.
