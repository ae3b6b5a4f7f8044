Integration notes
=================

Montilla-RDO is delivered as one hard block (``montilla_rdo``) that contains four copies of the hardened partition ``readout_group``. You place it under the pixel matrix, with its top edge against the matrix's region outputs and its bottom edge towards the serializers and the chip's supply pads.

Views
-----

``make handoff`` builds the views in ``build/handoff/views/``, with a list of their checksums in ``build/handoff/MANIFEST``: the block's GDS (the partitions' layout merged in), its LEF abstract, Liberty timing views for the slow, typical and fast corners (each written in a session of its own, the partitions timed by their own views), the final netlists of the block and of the readout group partition, their extracted wires as SPEF, and the constraints of each mode (func, mbist, shift, capture) with the port budgets resolved against the built clock tree. The kit's extraction rules hold one model, so the one SPEF of each level serves every corner; the sign-off command scales capacitance by corner itself. Each view is built from the committed sources, and none of them is committed.

Placement and supply
--------------------

Region ports enter on the top edge from left to right in region order, and within a region in bit order (address bits 0 to 15, valid, frame end, ready). Link, timing, register, TAP and test ports use the bottom edge. Signals use Metal1 to Metal5 only.

Supply enters on five ``VDD`` and five ``VSS`` block pins on TopMetal2 along the bottom edge. Connect each to its own supply pad directly below the block, because the grid's drop budget assumes current enters at those pins. The block draws its peak current in a central-collision burst, with every region taking a hit per cycle.

Timing at the boundary
----------------------

All ports are registered inside the block. The block was closed with the external delays below, counted from the mean clock arrival at the block's registers, at the slow corner (1.08 V, 125 C) with 0.23 ns setup and 0.05 ns hold uncertainty.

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
     - 3.1 ns
   * - ``reg_*``
     - ``clk_reg``
     - 12.5 ns (half the period)
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns, with ``tdo`` launched on the falling edge
   * - ``scan_in``, ``scan_out``
     - shift clock
     - half the period

The drivers are assumed to be ``sg13g2_buf_4`` and each output drives 10 fF.

Bring-up
--------

1. Start all three clocks and hold ``scan_en`` and ``test_mode`` low.
2. Assert ``rst_core_n``, ``rst_reg_n`` and ``trst_n`` for at least their minimum lengths (150 ns, 75 ns and 150 ns).
3. Read ID (0x00) through the register port and expect 0x52D0, and read IDCODE through the TAP and expect 0x1052D001.
4. Set THROTTLE_HIGH and THROTTLE_LOW if the defaults (1536 and 1024 words) don't suit the serializers' busy pattern.
5. Send strobe 0 and start the matrix. Frames leave in order from frame 0.

A link receiver aligns on the K28.5 comma, which starts every idle word and precedes every frame.

Memory BIST
-----------

1. Stop data taking, then set CONTROL bit 0 through the register port.
2. Load MBIST_CTRL (1000) into the TAP's instruction register and shift a 1 into its data register.
3. Poll MBIST_STATUS (1001) until bit 0 (done) is set. Bit 1 is set when all 20 SRAMs passed, and bits 21 to 2 name the SRAMs that failed.
4. Shift a 0 into MBIST_CTRL, clear CONTROL bit 0 and apply a core reset before taking data again, because BIST overwrites every FIFO and the packet buffer.
