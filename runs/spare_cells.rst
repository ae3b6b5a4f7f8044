Spare cells and the metal revision
==================================

Release 1.5 puts the plan's spare groups into both levels at the floorplan (Montilla-RDO specification, section
ECO provisions) and the metal revision pairs beside the top's register file. The RTL changed only in the
register file (REVISION), the TAP (the IDCODE's version field) and the eight ``revision_bit`` wrappers. These
runs laid both levels out with them and decided three changes to the flow.

Spare groups
------------

The floorplan stages measured the bands and placed the plan's count at each level, each group within 2 um of its
grid point: 20 groups in the partition (4 in the bottom band, 4 in the middle channel, 12 in the region band) and
27 at the top. Every stage's log counts them (``final: 27 spare groups, 486 cells, 756 tied inputs; 8 revision
pairs``).

Two of the top's steps took the spare buffers out, since they went by cell name: the placement stage's removal
of synthesis buffers and the clock tree stage's removal of buffers behind tie cells. The stage count stopped the
flow (``place: 0 whole spare groups and 459 spare cells, planned 27 groups of 18``), and both steps now pass over
cells marked dont_touch. The tie repair keeps the spare ties whole, at up to 8 loads each, since their nets are
marked dont_touch.

The landing gate of partly routed nets counted every spare output and the unused tie of each revision pair as a
driver without wires (260 in the partition, 359 at the top). It now leaves out outputs that drive no load. A
copy of the partition with one routed net's wire removed still fails the gates (``unrouted_nets 1 fail``, and
no extraction for the other gate).

Top global routing
------------------

The top's first layout with the new netlist stopped at global routing. The overflow lay along the inner banks'
pin bands, horizontal on Metal3, from x = 600 to 1,500 um and 4,400 to 5,300 um:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Overflow (tracks)
     - Tightest place
     - Result
   * - Release 1.4's layout
     - 6,541
     - 142%
     - routed
   * - Release 1.5 netlist and partition, spare groups
     - 8,600
     - 202%
     - failed (GRT-0116)
   * - The same without the top's spare groups
     - 8,763
     - 208%
     - failed
   * - Release 1.4's partition views, new top netlist
     - 8,686
     - 202%
     - failed
   * - Release 1.4's top netlist, new partition views, spare groups
     - 7,250
     - 156%
     - routed
   * - New netlist, cells that don't serve an inner bank moved out of its band
     - 900
     - 101%
     - routed

So the trigger was the top's new synthesis, which came out 252 cells smaller (272 fewer inverters) for a change
of 16 ties and one read-multiplexer entry, and not the spare groups. The congested nets were inverter chains of
repair on nets from the middle to ``u_group0``, ``u_group3`` and the outer banks, which cross over the inner banks
on Metal5: repair buffers them over the bank, where there are no rows, and legalizing put the buffers into the
nearest rows, the inner bank's pin band, so that their wires ran along the band. The placement and clock tree
stages now move every cell in an inner bank's band that is on none of the bank's nets, and whose connections lie
outside the band, to the band's nearer end, level with the centre of its connections (281 and 221 cells in the
run above). The layout of release 1.5, on the partition of the next section, left 688 tracks of overflow and 98%
at the tightest place, and routed with no violation.

Partition hold
--------------

The partition's first full sign-off with the spare groups read hold +0.040 ns at the fast corner, from the input
port ``open_frame[1]`` to its port register, in every mode, where release 1.4 had +0.073 ns on an SRAM's data
pins. The flow's own timing of the same layout read at least +0.057 ns everywhere and about 0.1 ns on this path.
A second hold repair in the ECO stage with the capture mode's constraints added 8 hold buffers and changed
nothing at sign-off (+0.042 ns). The flow mode now gives the partition's bottom-edge inputs (frame state,
configuration, credit, BIST start) a minimum input delay of -0.1 ns, in the layout flow alone, so that hold is
repaired on them against a clock 0.1 ns later outside: sign-off hold rose to +0.082 ns, for 1,410 um2 more of
hold buffers and setup +0.788 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition, full sign-off
     - Setup (ns)
     - Hold (ns)
     - Utilization
   * - Release 1.4
     - +1.059
     - +0.073
     - 61.9%
   * - Spare groups
     - +0.837
     - +0.040
     - 62.2%
   * - Spare groups, flow margin on the bottom-edge inputs (release 1.5)
     - +0.788
     - +0.082
     - 62.3%

Setup fell by 0.27 ns against release 1.4 with the spare groups fixed before placement and the new hold
buffers; it stays twice the specification's 0.385 ns.
