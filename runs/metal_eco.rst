Metal-only ECO
==============

The metal-only ECO stage was developed on release 1.4's routed layouts of both levels, which have no spare
cells and no revision ties. Each level took one change that is metal-only there: a tied SRAM data pin moved
from its tielo to the tiehi 1.92 um away in the same row, as a revision bit moves between the ties of its pair.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Pin
     - Net before and after
   * - ``readout_group``
     - ``u_region0.u_fifo.u_sram.u_macro/B_DIN[8]``
     - ``net3346`` (tielo) to ``net3525`` (tiehi)
   * - ``montilla_rdo``
     - ``u_packet_buffer.g_bank[0].u_sram.u_macro/B_DIN[5]``
     - ``net10236`` (tielo) to ``net7660`` (tiehi)

Netlist update
--------------

The router's netlist update was tried first. It pairs the new netlist with the routed design by function, so it
removed the tielo and placed a new tiehi beside the SRAM (Tools, Behaviour to know). The layout step therefore
moves each changed pin with odb, takes the wires off the nets whose pins changed and routes them again from the
incremental global routes. Every cell then kept its place, orientation and master, the two nets were rerouted on
Metal2 and Metal3, and the tielo's net was left with its driver alone.

Results
-------

Run with ``make metal-eco`` on 4 threads, the sign-off command with ``-j 4``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``readout_group`` (s)
     - ``montilla_rdo`` (s)
   * - Mapping (no new gates)
     - 4
     - 4
   * - Pin changes
     - 3
     - 3
   * - Layout, with extraction and timing
     - 3
     - 3
   * - Layout's netlist against the mapped one
     - 3
     - 3
   * - GDS
     - 4
     - 48
   * - Base-layer compare (of it the XOR)
     - 17 (15)
     - 74 (69)
   * - Sign-off command, slack and frozen
     - 84
     - 87

Both levels kept every base layer and passed the sign-off command's slack and frozen checks with the release's
own slack:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 33 s
   PASS  slack        78 of 78 items passed, 83 s
   figures: period_ns=7.692 setup_slack_ns=1.0587 hold_slack_ns=0.072864      (readout_group)
   figures: period_ns=7.692 setup_slack_ns=0.52765 hold_slack_ns=0.099404     (montilla_rdo)

The base-layer compare read 3.0 million contacts in the partition and 15.9 million at the top. Its XOR over
tiles of 200 um took 68 s at the top on 4 threads in 630 MB, 68 s with tiles of 100 um in 410 MB and 66 s with
tiles of 500 um in 1.1 GB.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - What stopped it
   * - The partition's GDS with one ``sg13g2_dfrbpq_1`` moved by a site (``make base-layer-fault``)
     - ``base_layers: FAILED 5 of 8 base layers differ: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing
       6/0, pSD.drawing 14/0, NWell.drawing 31/0``
   * - A GDS with Metal1 alone as the base
     - ``base_layers: FAILED the base has no shapes on Activ.drawing, GatPoly.drawing, Cont.drawing, so the
       compare would prove nothing``
   * - An XNOR whose only free spare is 455 um away (``make eco-map-test``)
     - ``eco_map: FAIL eco_parity_gate: no free spare sg13g2_xnor2_1 within 250 um of its pins' centre (66.7,
       28.0); the nearest, spare_g01_sg13g2_xnor2_1_0, is 454.9 um away``
   * - A tielo moved by a site inside the layout step, in a copy of the script
     - ``metal eco: cells changed by the netlist change, so the base layers would change``
   * - The partition's ECO DEF with the same tielo moved, to the sign-off command's frozen check
     - ``fail base_layers: 2 changes: u_region0.u_fifo.u_sram.u_macro_3346 (sg13g2_tielo gone from 175.68 283.5
       MY), ...``
   * - The synthesized top of revision 0 against the RTL with ``METAL_REVISION=1``
     - Not equivalent at ``reg_rdata[0]``, and equivalent against ``METAL_REVISION=0``

Rehearsal on release 1.5
------------------------

``make metal-eco-rehearsal`` set metal revision 1 on release 1.5's top in ``build/metal_eco_rehearsal``, with
the layouts of the release's flow (Runs, Release 1.5). The generator moved bit 0's net ``_01439_`` from
``u_top_control.g_metal_revision[0].u_bit.u_low/L_LO`` to ``u_bit.u_high/L_HI``, and the tielo was left with a
net of its own. No gate needed a spare. Run on 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time (s)
     - Result
   * - Mapping
     - 3
     - 62,897 instances in the netlist and the DEF; 0 gates mapped
   * - Pin changes
     - 2
     - 2 pins on 2 nets, none new
   * - Layout
     - 5
     - every one of 62,897 cells kept in place, orientation and master; 1 net rerouted; 0 violations after
       detailed routing; 0 antenna violations; flow timing as the base (setup +0.679 ns, hold at fast +0.099 ns)
   * - Layout's netlist against the mapped one
     - 4
     - 0 pins differ
   * - GDS
     - 48
     - 403 cells under ``montilla_rdo``
   * - Base-layer compare
     - 87
     - every layer below Metal1 equal, 9 layers (below)
   * - Equivalence with the RTL at ``METAL_REVISION=1``
     - 7
     - EQUIVALENT, scan held off
   * - Gate-level reads (``make check-bist-gates`` with ``BIST_GATES_METAL_REVISION=1``)
     - 26
     - 10 of 10 scenarios pass, each reading REVISION 0x0101 and IDCODE 0x1052D001

.. code-block:: text

   base_layers: Activ.drawing 1/0             6766690      6766690            0      0.000
   base_layers: GatPoly.drawing 5/0           5226681      5226681            0      0.000
   base_layers: Cont.drawing 6/0             15949938     15949938            0      0.000
   base_layers: NWell.drawing 31/0             852901       852901            0      0.000
   base_layers: PASSED 9 base layers equal

The rehearsal does not ship: release 1.5 keeps metal revision 0.

Rehearsal sign-off
------------------

``make metal-eco-rehearsal-timing`` ran the sign-off command on the rehearsal's layout with
``signoff/montilla_rdo.metal_eco.toml``, whose frozen check keeps the base layers, ports, pins and outline of
release 1.5's final DEF. Every check it ran passed, with the base's slack:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 54 s
   PASS  electrical   37 of 37 items passed, 98 s
   PASS  slack        90 of 90 items passed, 102 s
   PASS  frozen       4 of 4 items passed, 195 s
   PASS  clocks       44 of 44 items passed, 217 s
   PASS  routing      6 of 6 items passed, 249 s
   PASS  drc          3 of 3 items passed, 426 s
   PASS  lvs          11 of 11 items passed, 428 s
   figures: wire_length_um=2.0728e+06 period_ns=7.692 setup_slack_ns=0.57722 hold_slack_ns=0.098942

The first such run stopped at LVS, since the configuration did not say where the partition's whole run stands
("nothing shows that this macro is clean"); its ``[[macro]]`` now names the base's report. The top's DRC runs
without the kit's extra rules and density, as in the release's own sign-off.

Unchecked
---------

No functional change has been made with the spare cells: the rehearsal moved a revision bit, which takes no
spare. The mapping step was run on its two test cases only. No change so far has needed an antenna bridge or a
spare diode, so that path of the layout step is unexercised, and no DRT-1231 stop was seen.
