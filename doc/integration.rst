Integration notes
=================

Montilla-RDO is delivered as one hard block (``montilla_rdo``), 5,969.76 x 1,181.36 um (6,186.72 x 1,139.78 um in release 1.1), that contains four copies of the hardened partition ``readout_group``. You place it under the pixel matrix, with its top edge against the matrix's region outputs and its bottom edge towards the serializers and the chip's supply pads. Every figure below comes from release 1.6's full sign-off of both levels, recorded in runs/signoff.csv, and the project's own checks on the same layouts (``make checks``), as Runs, Release 1.6 records them, unless it names another run.

Views
-----

``make handoff`` builds the views of the block and of its partition in ``build/handoff/views/``, with a list of
their checksums in ``build/handoff/MANIFEST`` whose first line names the commit they were built from:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``montilla_rdo.gds``, with the partitions' and the SRAMs' layout merged in, and ``readout_group.gds``
   * - Abstract
     - ``montilla_rdo.lef`` and ``readout_group.lef``
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib`` and ``LEVEL_fast.lib`` for both levels, each written in a session of its own, the block's with the partitions timed by their own views. Each holds the early and late clock-to-output arcs of the level's outputs and the setup and hold checks of its inputs, ``scan_en`` and ``scan_in`` included. ``test_mode`` is held low in the layout's constraints and has none
   * - Netlists
     - ``montilla_rdo.v`` and ``readout_group.v``, the final routed netlists
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef`` and ``LEVEL_fast.spef`` for both levels. The kit's extraction rules hold one model, so each corner's file is that extraction with its capacitance scaled by 1.12 at slow and 0.88 at fast, as the sign-off command's corners take it
   * - Constraints
     - ``montilla_rdo_func.sdc``, ``_mbist.sdc``, ``_shift.sdc`` and ``_capture.sdc``, with the port budgets resolved against the built clock tree

Each view is built from the committed sources, and none of them is committed.

The timing views are written from the layout's constraints without input drivers, and without the layout's setup
false paths on ``scan_en``, ``scan_in`` and ``scan_out``. Those false paths keep the layout from buffering the
``scan_en`` tree for the functional period, but a view written with them carries hold checks alone on ``scan_en``
and ``scan_in``, and a shift run on it passes your scan routing and ``scan_en`` tree into the block unchecked. The
views therefore carry the setup of ``scan_en`` and ``scan_in[19:0]`` at the block and of ``scan_en`` and
``scan_in[3:0]`` at the partition, for your shift run at 40 ns. ``scan_out`` has its late clock-to-output arc with
or without the false paths. Note that the block's own ``shift`` constraints hold ``scan_en`` at 1, so its setup is
only timed where your shift run leaves it free.

``make check-handoff-views`` loads the views as you would. It reads every file against the manifest, reads both
levels' Liberty views and every SPEF (whose capacitance must stand between the corners as the factors above),
checks that the GDS has one top cell, unique cell names, the partition four times and the LEF's outline, and times
both levels' slow views in ``func`` and ``shift``:

* The block's LEF and view are linked into a small wrapper (``tests/cases/handoff_wrapper.v``) with registers on
  its link, ready, register-port and TAP pins, and timed against the block's constraints of the mode, with the
  port budgets moved to the clock ports.
* The partition's LEF and view are linked into the block's netlist with its slow SPEF, and timed against the
  block's constraints of the mode.

In ``shift`` the check leaves ``scan_en`` free, as a shift run that times the ``scan_en`` tree does. It fails where
a scan input of either level has no setup check or a scan output no late arc in ``shift``, and in both modes where
a pin of the view has no check, an endpoint is unconstrained or slack is negative. These are its results on release 1.6's layouts
(Runs, Release 1.6):

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Pins timed
     - Setup
     - Hold
   * - ``montilla_rdo_slow.lib``
     - ``func``
     - 439
     - +1.274 ns
     - +0.250 ns
   * - ``montilla_rdo_slow.lib``
     - ``shift``
     - 440
     - +4.730 ns
     - +0.250 ns
   * - ``readout_group_slow.lib``
     - ``func``
     - 560 (four instances)
     - +0.514 ns
     - +0.287 ns
   * - ``readout_group_slow.lib``
     - ``shift``
     - 564 (four instances)
     - +4.013 ns
     - +0.287 ns

In ``shift`` the worst setup at the partitions is at ``u_group0/scan_en``, which the top's ``scan_en`` tree reaches
9.1 ns after the port at slow.

``make check-handoff-views-fault`` writes both levels' timing views again with the setup false paths on the scan
ports (``tests/cases/handoff_scan_false_paths.sdc``), into ``build/handoff_fault`` with the other views of
``build/handoff``, and passes only if the check then fails on the scan inputs of both levels.

Pins and supply
---------------

The partition ``readout_group`` is 1,477.44 x 903.42 um (1,531.68 x 861.84 um in release 1.1). Its region pins lie on its top edge, each region centred over its own quarter 19.20 um apart, and its stream, control, BIST and scan pins on its bottom edge at a 1.44 um pitch from 691.68 to 786.72 um from its left edge, all on Metal4; its supply pins are TopMetal1 straps over its full height, 68.4 um apart for each net. Release 1.2 changed its width, its height and the places of all its pins, and releases 1.3 and 1.4 keep them. Inside the block the partitions stand in a row along the top edge, 20 um apart, over the strip that holds the packet buffer and the top's logic.

Region ports enter on the top edge, each straight above the partition pin that it feeds, from left to right in region order, and within a region in bit order (address bits 0 to 15, valid, frame end, ready). Link, timing and clock ports stand in the middle of the bottom edge, and the register, TAP and test ports just left of them. Signals use Metal1 to Metal5 only.

Supply enters on five ``VDD`` and five ``VSS`` block pins on TopMetal2, 20 x 25 um, along the bottom edge, one of each in every fifth of the width. Connect each to its own supply pad directly below the block, because the grid was sized and its drop measured with the current entering at those pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at peak, the workload's central-collision burst (515 to 15,899 ns)
     - 77.0 mW: 14.9 mW in each partition, 17.3 mW in the top's own cells and the packet buffer (release 1.5.1: 77.6 mW; release 1.2: 144.7 mW)
     - Full sign-off
   * - Power at idle, clocks running, no hits, the links sending idle words (34,200 to 35,600 ns of the workload run)
     - 46.7 mW: 8.5 mW in each partition, 12.7 mW in the top's own cells. Most of it is the clock tree above the gates and the registers on the free-running clock (release 1.5.1: 47.1 mW; release 1.2 on the same window: 134.1 mW)
     - ``make idle-power`` (Runs, Release 1.6)
   * - Static IR drop at peak
     - 0.134% at the top (VSS; VDD 0.123%), 0.044% in each partition
     - Full sign-off
   * - IR drop at 1.25 times peak, both levels added up
     - 0.210% on VDD and 0.221% on VSS, against 2%
     - ``make checks``
   * - Current density at 1.25 times peak
     - worst 17.5% of the technology LEF's limit at the top and 13.1% in a partition, both on Metal1 rails, against 70%
     - ``make checks``

Power comes from activity without cell delays, so glitch power is left out.

Timing at the boundary
----------------------

All ports are registered inside the block. The block was closed with the external delays below, counted from the mean clock arrival at the block's registers, at the slow corner (1.08 V, 125 C) with 0.23 ns setup and 0.05 ns hold uncertainty, in ``func``, ``mbist`` and ``capture`` at the functional periods (7.692 ns ``clk_core``, 25 ns ``clk_reg``, 50 ns ``tck``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``region_*``
     - ``clk_core``
     - 2.7 ns in and out
   * - ``timing_cmd``
     - ``clk_core``
     - 3.8 ns
   * - ``link0_busy``, ``link1_busy``
     - ``clk_core``
     - 3.5 ns
   * - ``link0_word``, ``link1_word``
     - ``clk_core``
     - 3.1 ns, and held 0.5 ns past the block's mean clock arrival
   * - ``reg_*``
     - ``clk_reg``
     - 12.5 ns (half the period)
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns, with ``tdo`` launched on the falling edge
   * - ``scan_in``, ``scan_out``
     - shift clock
     - half the period, checked in ``shift`` only

In ``shift`` every clock runs at 40 ns with ``scan_en`` and ``test_mode`` high, in ``capture`` ``test_mode`` is high and ``scan_en`` low, and in ``func`` and ``mbist`` both are low. The drivers are assumed to be ``sg13g2_buf_4`` and each output drives 10 fF. At sign-off of release 1.6 the block meets setup by +0.612 ns and hold by +0.106 ns in every mode, and flat across the hierarchy by +0.611 ns and +0.082 ns (Runs, Release 1.6).

Clock insertion
---------------

Each clock's insertion delay from its port to the register and SRAM clock pins, flat with the partitions' netlists and both levels' extracted wires, with the sign-off command's input driver on the port and no derate (``make check-clock-insertion-slow`` and ``-fast``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Count
     - Slow, min to max (mean)
     - Fast, min to max (mean)
   * - ``clk_core``
     - top's own
     - 3,367
     - 2.721 to 3.650 ns (2.958)
     - 1.119 to 1.511 ns (1.215)
   * - ``clk_core``
     - partitions
     - 13,664
     - 2.281 to 3.147 ns (2.952)
     - 0.931 to 1.288 ns (1.232)
   * - ``clk_core``
     - all
     - 17,031
     - 2.281 to 3.650 ns (2.953)
     - 0.931 to 1.511 ns (1.229)
   * - ``clk_reg``
     - all
     - 51
     - 0.391 to 0.399 ns (0.396)
     - 0.172 to 0.179 ns (0.175)
   * - ``tck``
     - all
     - 92
     - 0.448 to 0.460 ns (0.453)
     - 0.195 to 0.206 ns (0.199)

The ``clk_core`` sinks are 16,991 registers and 40 SRAM clock pins. Their spread includes the SRAMs' clock pins, which the tree clocks ahead of their output registers, and the packet buffer's DOUT registers, which are clocked after their banks behind lead buffers: at slow the earliest sink, at 2.281 ns, is an SRAM clock pin in a partition, and the latest, at 3.650 ns, a DOUT register of the packet buffer's bank 0. Of the registers, 12,457 are behind the 425 clock gates; at slow they see 2.837 to 3.147 ns in the partitions and 2.757 to 3.045 ns in the top, within the 2.721 to 3.650 ns of the registers on the free-running tree, so no path between a gated and a free register sees more skew than two free registers could (Montilla-RDO floorplan, section Clock tree). The 214 spare registers' clock pins are tied and reach no clock. These figures are release 1.6's: ``make checks`` at slow and fast on its final layouts.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - Everything in the ``clk_core`` domain
     - 150 ns
   * - ``rst_reg_n``
     - The ``clk_reg`` side of the register port
     - 75 ns
   * - ``trst_n``
     - The TAP and its start request
     - 150 ns

Each reset is asserted asynchronously and released synchronously in its own domain, with its clocks running (Montilla-RDO interface, section Resets).

Bring-up
--------

1. Start all three clocks and hold ``scan_en`` and ``test_mode`` low.
2. Assert ``rst_core_n``, ``rst_reg_n`` and ``trst_n`` for at least their minimum lengths.
3. Read ID (0x00) through the register port and expect 0x52D0, and REVISION (0x0E) and expect 0x0200 in release 1.6. Read IDCODE through the TAP and expect 0x0052D001. The low byte of REVISION and bits 31 to 28 of the IDCODE give the metal revision, and the high byte of REVISION the base revision, so release 1.5.1 reads 0x0101 and 0x1052D001.
4. Set THROTTLE_HIGH and THROTTLE_LOW if the defaults (1536 and 1024 words) don't suit the serializers' busy pattern.
5. Send strobe 0 and start the matrix. Frames leave in order from frame 0.

A link receiver aligns on the K28.5 comma, which starts every idle word and precedes every frame.

Scan test
---------

The block's scan chains run through each partition and the top (section Timing at the boundary names their
ports). The clock gates (Montilla-RDO specification, section Clock gating) take ``scan_en`` as their test enable, so you see
them as follows:

* In ``shift`` (``scan_en`` and ``test_mode`` high) every gate is open and every register shifts at 40 ns.
* In ``capture`` (``test_mode`` high, ``scan_en`` low) each gate follows its functional enable, formed from the
  shifted-in state, so a capture pulse loads a gated register only where its enable is set. Your patterns
  must model the gates as the netlist has them (``sg13g2_slgcp_1``: the latch is open while the clock is low).
* The gates latch ``scan_en`` while the clock is low, so ``scan_en`` must fall at least one shift period before
  the first capture edge, and rise one before the first shift edge after it. The constraints time ``scan_en`` in
  neither change.
* The BIST engines' gate takes ``test_mode`` as its test enable and is open in both test modes.

Change ``rst_core_n``, ``rst_reg_n`` and ``trst_n`` only while shifting, at least half a shift period before the next
clock edge, and never in the shift period before a capture pulse. The constraints bound every reset port at half the
shift period in shift and capture, with no removal check, on that rule.

After a scan test, drop ``test_mode`` and apply a core reset with the clocks running before you take data: the
registers and the reset synchronizers hold pattern data, and the reset also closes every gate until its first
load.

Memory BIST
-----------

1. Stop data taking, then set CONTROL bit 0 through the register port.
2. Load MBIST_CTRL (1000) into the TAP's instruction register and shift a 1 into its data register.
3. Poll MBIST_STATUS (1001) until bit 0 (done) is set, after about 10,300 ``clk_core`` cycles. Bit 1 is set when all 20 SRAMs passed, and bits 21 to 2 name the SRAMs that failed: SRAMs 0 to 15 are the region FIFOs in region order, 16 to 19 the packet buffer's banks.
4. Shift a 0 into MBIST_CTRL, clear CONTROL bit 0 and apply a core reset before taking data again, because BIST overwrites every FIFO and the packet buffer.

``make check-bist-gates`` runs this procedure on the final netlists without delays: BIST passes on fault-free memories in 10,290 cycles from the start request to the first poll that reads done, and with one read data bit of a region FIFO in ``u_group0``, one in ``u_group2`` or packet buffer bank 0 stuck at 0 or at 1, with a read data bit stuck in all 20 memories at once, or with one BIST address pin stuck in a region FIFO of ``u_group3`` or in bank 2, it ends done, not passed, with exactly the faulty memories' fail bits, and data taking resumes after a core reset (Runs, Memory BIST and TAP on the final netlists). The top-level testbench runs the same procedure on the RTL with stuck read bits, stuck cells and stuck address bits in its SRAM models (run ``test=bist``), where done comes between 10,221 and 10,265 cycles after the start request.

Metal-only ECO
--------------

A fix after tape-out is made in the metal layers of a released layout, with the spare cells of each level and, at
the top, the metal revision ties (Montilla-RDO specification, section ECO provisions). You write the fix as a patch
of the base release's final netlist, and ``make metal-eco`` lays it out on the base's routed database. Release
1.5.1 was the first such release (section Release 1.5.1 below). Release 1.6 is a new base layer with metal
revision 0, and a metal-only fix of it takes its final netlist and routed database as the base.

The partition holds 20 spare groups and the top 27, each of two reset registers, NAND2, NOR2 and inverter pairs,
a multiplexer, an XNOR2, an AOI21 and OAI21, a buffer and an antenna diode, with every input tied low through
four shared ties, named ``spare_gNN_CELL_K`` (Montilla-RDO floorplan, section Spare cells). Every register of
either level lies within 250 um of a group of its band. REVISION (0x0E) reads the base-layer revision in its
high byte and the metal revision in its low byte, and the IDCODE's version field carries the metal revision's
low four bits; only the metal field changes in a metal-only release (Montilla-RDO interface, section Registers).

A patch file holds three kinds of statement, and ``#`` starts a comment:

.. code-block:: text

   revision 1
   cell eco_hold_n sg13g2_o21ai_1 A1=eco_clear_select_n A2=eco_write_n B1=eco_throttle_seen Y=eco_hold_n
   pin _08121_ A2 eco_read_mask

``revision N`` sets the metal revision. ``cell`` adds a gate named ``eco_*`` of the kit cell of its function,
and ``pin`` moves a pin of an existing cell to another net. A net is either new, named ``eco_*``, or
``@INSTANCE/PIN``, the base net on that pin, so that the patch names the base's synthesized cells and registers
rather than the names that repair gave its nets. ``scripts/eco_patch.py`` writes the ECO netlist from the patch
and ``ECO_BASE/LEVEL/final.v``, and stops on a name that the base lacks and on a new net without a driver or a
load:

.. code-block:: text

   python3 scripts/eco_patch.py --netlist build/montilla_rdo/final.v --patch fix.patch --out build/fix.v
   make metal-eco ECO_LEVEL=montilla_rdo ECO_BASE=build ECO_NETLIST=build/fix.v ECO_OUT=build/metal_eco/montilla_rdo

``ECO_BASE`` is the build folder of the base release, and ``ECO_LEVEL`` is ``readout_group`` or
``montilla_rdo`` (the default). At the top, the partition's views and GDS are taken from the same base folder.
When you write the patch:

* Use only the cells that a spare group holds. A patch of up to two registers and about ten gates fits one group,
  and the mapping then keeps it in the group that gives the least distance in all. An input that the patch
  leaves out stays on the group's tie, so an XNOR2 with one open input is an inverter and a NOR2 another.
* A new register needs ``CLK`` on a leaf net chosen by function: a free-running leaf of its unit's clock, or the
  leaf of a clock gate whose enable is exactly its load condition. The leaf buffer must stay within the fanout
  limit of 8, and a leaf stretched far to the group clocks the register late, which costs hold on short paths
  into it. ``RESET_B`` goes on the reset net of the registers it joins. It stays outside scan, so list it as an
  unscanned register of the change (``METAL_ECO_UNSCANNED_LEVEL`` in the makefile). Hold that falls short is met
  with a spare buffer or inverter pair in the data path.
* Where a long new net needs a diode, connect an ``eco_*`` instance of ``sg13g2_antennanp`` to it. It is mapped
  to the diode of a spare group like any other gate.

The target then runs these steps, each with its log in ``ECO_OUT/logs``, and stops at the first that fails:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Step
     - Script
     - Stops when
   * - Mapping
     - ``scripts/eco_map.py``
     - A new gate has no free spare of its cell within 250 um, along x plus y, of the centre of the pins that it
       joins. A spare is free when its outputs drive nothing and its inputs are on its group's ties.
   * - Pin changes
     - ``scripts/eco_changes.py``
     - The mapped netlist adds or removes an instance, gives one another master, or ties a pin to a constant
   * - Layout
     - ``flow/lib/metal_eco.tcl``
     - A cell is added, removed, moved, turned or given another master, detailed routing leaves a violation, a
       changed net stays open, or an antenna violation is left after bridging to another layer
   * - Netlist
     - ``scripts/eco_changes.py``
     - The layout's ``final.v`` connects a pin otherwise than the mapped netlist
   * - GDS
     - ``scripts/merge_gds.py``
     - A cell has no layout
   * - Base layers
     - ``scripts/compare_base_layers.py``
     - Any layer below Metal1, contacts included, differs from the base GDS by XOR, or the base has no shapes on
       Activ, GatPoly or Cont

The layout step reconnects the changed pins on the base's database, takes the wires off every net whose pins
changed, and routes those nets again on Metal2 to Metal5. The router may also move the wires of neighbouring
nets. ``ECO_OUT`` then holds ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``, with
``mapped.txt``, which names the spare that each gate took and its distance.

Judge the result with the sign-off command: slack in every mode and corner, electrical limits, clocks,
routing, antennas, DRC and LVS of the changed layout, and its ``[frozen]`` check of the base layers against the
base DEF. The configurations ``signoff/LEVEL.metal_eco.toml`` take the base folder and the ECO's folder as
``-D base=...`` and ``-D eco=...``:

.. code-block:: text

   signoff run signoff/readout_group.metal_eco.toml -D base=build -D eco=build/metal_eco \
     --only slack,electrical,clocks,routing,antenna,drc,lvs,frozen

A change inside the partition changes all four copies: after its ECO, write the partition's views again from the
changed layout and time the top on them, and compare both levels' base layers with the base release.

Prove the ECO's ``final.v`` against the changed RTL with ``make LEVEL-equiv-scan EQUIV_NETLIST=...``, adding
``EQUIV_PARAMETERS`` where the change is a parameter of the top. ``make metal-eco-report`` writes the patch's
table (each new gate with its spare and distance, each changed net's wire by layer) and a picture of its area.

Metal revision
~~~~~~~~~~~~~~

The patch's ``revision`` statement, like ``scripts/revision_eco.py``, moves each changed bit's net from the pair's
``sg13g2_tielo`` to its ``sg13g2_tiehi`` (``u_bit.u_low`` and ``u_bit.u_high``), or back. It adds no cell, and
stops if a pair is incomplete.

Release 1.5.1
~~~~~~~~~~~~~

Release 1.5.1 added THROTTLE_SEEN, STATUS bit 5 (Montilla-RDO interface, section Registers), in the metal layers of
release 1.5's top, and set metal revision 1, so it reads REVISION 0x0101 and IDCODE 0x1052D001. Its partition is
release 1.5's. At commit 12eb500, ``make all`` rebuilds release 1.5 in ``build/base_1_5`` from the checkout, with
release 1.5's copies of the two RTL files that had changed (``base/release_1_5/rtl``), and lays out the top as the
patch ``flow/montilla_rdo/metal_eco_1_5_1.patch`` on the base's routed top, and ``make signoff`` compares the
base's layouts with the checksums of release 1.5's recorded layouts (``base/release_1_5/layouts.sha256``). The
patch and the base's files stay in the tree as the worked example of a metal-only release. Release 1.6 carries
THROTTLE_SEEN in its base layers as an ordinary scan register, and its group g17 is whole again, so nothing below
on test applies to it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Gate of the patch
     - Spare cell
     - Function
   * - ``eco_throttle_seen_reg``
     - ``spare_g17_dfrbpq_1_0``
     - THROTTLE_SEEN, on the core reset and the free-running leaf ``clknet_leaf_82_clk_core``
   * - ``eco_clear_select_n``
     - ``spare_g17_nand2_1_0``
     - STATUS select (address 0x09) and write data bit 5
   * - ``eco_write_n``
     - ``spare_g17_inv_1_1``
     - Inverted write strobe, the configuration registers' clock gate enable
   * - ``eco_hold_n``
     - ``spare_g17_o21ai_1_0``
     - The flag, unless a write of one clears it
   * - ``eco_throttle_n``
     - ``spare_g17_inv_1_0``
     - Inverted STATUS throttle
   * - ``eco_next``
     - ``spare_g17_nand2_1_1``
     - Next state: throttle, or the flag held
   * - ``eco_read_term_n``
     - ``spare_g17_xnor2_1_0``
     - Inverted low term of read data bit 5 (second input on the group's tie)
   * - ``eco_read_mask``
     - ``spare_g17_a21oi_1_0``
     - The term masked while STATUS is read with the flag set

The clear reads the enable of the configuration registers' clock gate as its write strobe. A later change to that
gate's enable changes the clear, so run the testbench's THROTTLE_SEEN checks again after any change to it.

For test, the change means:

* ``spare_g17_dfrbpq_1_0``, which holds THROTTLE_SEEN, is the one register of 1.5.1 outside the scan chains
  beyond release 1.5's. The 20 chains keep release 1.5's ends, lengths and inversions, which the scan shift check
  compares with the base netlist.
* The register loads in shift and capture from registers that are shifting, so its state after a shift is not
  known to the patterns, and in capture it reaches the read data register's bit 5 whenever the shifted state
  reads STATUS. Release 1.5's patterns therefore do not apply to 1.5.1: generate the patterns again from 1.5.1's
  final netlist with this register as a non-scan register. Scan does not observe the flag itself, so test
  THROTTLE_SEEN functionally through the register port, as the testbench does.
* A board test reads REVISION as well as the IDCODE: 1.5.1's IDCODE, 0x1052D001, is also release 1.4's.
  Software must read REVISION 0x0101 or later before it relies on STATUS bit 5, since earlier releases read the
  bit as zero and ignore the clearing write.

Known limits
------------

* The block is 5.05 times as wide as it is tall, against the specification's strip of about six, with the outline of release 1.2 (Montilla-RDO floorplan, section Outline). The partition routes at 62.3% of its core with its spare cells, against the specification's 62%, and the top's own area at 58.0% (57.7% without its spare cells), against 60%: its content fell below what its strip holds at 60% with clock gating, and it stands in the sign-off pending list.
* The top's DRC runs without the kit's extra rules, as a release does above 10,000 cells; the partition's runs with them.
* The BIST check runs without delays and injects stuck read data bits (in all 20 memories) and stuck address pins (in two); coupling and write-path faults and faults in the BIST engines were not injected.
* The testbench's power-up reset passes through the reset synchronizers' test bypass, so the functional power-up path from a random start is not simulated (Montilla-RDO design review, section Limits of the testbench).
* The spare cells serve a fix of about two registers and ten gates a group within 250 um. A change to every
  region window entry, a new signal across a partition's edge or a change on the window's compare path needs a
  base-layer release (Montilla-RDO specification, section ECO provisions). Release 1.5.1 was the first functional
  metal-only change.
