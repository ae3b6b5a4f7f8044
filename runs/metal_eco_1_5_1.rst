Patch of release 1.5.1
======================

Release 1.5.1 adds THROTTLE_SEEN, STATUS bit 5, to release 1.5's routed top in the metal and via layers, and sets
metal revision 1 (Montilla-RDO specification, section ECO provisions). The patch is
``flow/montilla_rdo/metal_eco_1_5_1.patch``. A synthesis of the changed RTL gave the cone: the flag's next state
an ``a21o`` of throttle, the flag and a NAND3 of the STATUS select, the write strobe and data bit 5, and the read
multiplexer's bit 5 a NAND2 of the select and the flag. The select, address 0x09, exists in release 1.5's netlist
as the read multiplexer's decode ``_01399_``, and the write strobe as the configuration registers' clock gate
enable ``_00893_``, so only the NAND3 and the merge into bit 5 had to be built from spare gates.

Trials
------

Each trial is ``make metal-eco`` on release 1.5's routed top (about two minutes on 8 threads, the router's part
under ten seconds), judged by the flow's timing and, where the row says so, by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Patch and leaf of the flag
     - Worst hold, fast (ns)
     - Groups, longest new net
     - Result
   * - Nine cells (four NAND2, three inverters, an AOI21, the register), leaf of the STATUS throttle register
     - +0.099
     - g16 and g17, 328 um
     - Sign-off: the leaf buffer ``clkbuf_leaf_79_clk_core`` drives 9 pins, over the fanout limit of 8, in every
       mode and corner. Slack, frozen, routing, clocks, antenna and LVS pass.
   * - Same, leaf 50 (five bridge registers)
     - +0.090
     - g16 and g17, 316 um
     - The request synchronizer's second stage, on the lengthened leaf, loses 9 ps of hold.
   * - Same, leaf 51 (the read data register of bit 5)
     - +0.099
     - g16 and g17, 328 um
     - Sign-off passes apart from the checks not run; the review found the split over two groups 271 um apart
       (Montilla-RDO design review, section Review of the release 1.5.1 patch, T-1).
   * - Eight cells in one group (OAI21, XNOR2 as an inverter), leaf 51
     - +0.040
     - g17, 255 um
     - The flag's hold from the STATUS throttle register: leaf 51, stretched about 220 um to g17, clocks the flag
       0.18 ns after the throttle register.
   * - Same with the group's buffer on throttle
     - +0.092
     - g17, 255 um
     - Short of release 1.5's +0.099 ns.
   * - Eight cells in one group, leaf of the packet buffer's throttle register (leaf 82, next to g17)
     - +0.099
     - g17, 255 um
     - Released. The flag's own hold is +0.17 ns, the buffer stays free.

The released patch's layout, from ``make all`` of the working tree after commit c349a5b, gives in the flow's
timing:

.. code-block:: text

   eco_map: one group holds the patch: g17, 723.8 um from the gates' pins in all (2 groups could)
   metal eco: 27 pins moved, 8 nets created, 21 nets touched
   metal eco: all 62897 cells kept by the netlist change
   metal eco: no antenna violation
   metal eco: all 62897 cells kept by routing
   report: final wns 0.680 ns tns 0.000 ns hold 0.307 ns cells 62889 cell_area 911703 um2 macro_area 5941596 um2
   report: final fast hold 0.099 ns tns 0.000 ns
   base_layers: PASSED 9 base layers equal

The flow's timing of the paths that the patch joins (``report_checks -through`` each net, slow corner setup and
fast corner hold, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup (ns)
     - Hold (ns)
   * - The flag's output, to ``core_read_data[5]`` and into the flag
     - +5.53
     - +0.17
   * - The read mask, to ``core_read_data[5]``
     - +2.72
     - +0.32
   * - The STATUS select ``_01399_``
     - +3.24
     - +0.43
   * - The write strobe ``_00893_``
     - +4.49
     - +0.56
   * - The flag's reset pin (recovery, removal)
     - +4.46
     - +0.96

Checks that must fail
---------------------

- Equivalence of a wrong patch gate (``make eco-equiv-fault``). The first choice, the clear's NAND2 swapped for a
  NOR2, ended INCONCLUSIVE ("no relation between the registers was found"), which the target counts as a failure
  of its own, since it asks for a difference found. The read mask's AOI21 swapped for an OAI21 is found:
  ``eco_equiv_fault: PASSED, the patch with a wrong gate is not equivalent``.
- The scan shift check with the base netlist and no register listed stops before simulating:
  ``scan_shift: FAIL registers outside the chains beyond the base's: spare_g16_dfrbpq_1_1; listed: none`` (on the
  nine-cell trial's layout). With the register listed it passes: 20 chains with the base's ends, lengths and
  inversions, 16,998 flops.
- The base-layout check on a folder holding an ECO layout in place of the base: ``montilla_rdo/final.def:
  FAILED``, and the same for ``final.v`` and ``final.gds``.
- The testbench's new checks on release 1.5's RTL (run ``test=backpressure``): ``THROTTLE_SEEN while
  throttling: register 0x09 reads 0x0000, expected 0x0020``, and four more (Montilla-RDO testbench).

The patch
---------

``runs/metal_eco_1_5_1_table.rst`` is generated by ``make metal-eco-report`` (``scripts/eco_table.py``) from the
release layout: each new gate with the spare it took and its distance, and each changed net's wire by layer
against the base's. ``runs/metal_eco_1_5_1.png`` is the picture of the same run (``scripts/eco_picture.py``): cells
grey, free spare cells blue, the eight spare cells in use red, the new nets orange and the existing nets routed
again green.

.. image:: metal_eco_1_5_1.png
