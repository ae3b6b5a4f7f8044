Clock gating
============

Release 1.2 gated only the BIST engines, and its block drew almost as much with no hits as in the peak burst.
These runs add the functional clock gates of the plan (Montilla-RDO specification, section Clock gating): 89
gates in each partition over 2,534 of its 3,408 registers and 64 at the top over 2,077 of its 3,482, each an
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with ``scan_en`` as its test enable. The bench, the
constraints and the specification's limits are release 1.2's. Every layout was made on 8 threads.

Proofs of the enables
---------------------

``make gating-proofs`` proves each gated unit against its release 1.2 RTL (kept in ``tests/gating/release_1_2``)
at the unit's ports in every cycle, from any start of the gated unit, with the clock gates read as cells. Each
proof takes a few seconds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Verdict
   * - ``region_window``
     - 20
     - equivalent
   * - ``region_fifo``
     - 2
     - equivalent
   * - ``group_arbiter``
     - 1
     - equivalent
   * - ``frame_group_buffer``
     - 8
     - equivalent
   * - ``packet_buffer``
     - 4
     - equivalent
   * - ``orbit_table``
     - 9
     - equivalent
   * - ``register_file``
     - 19
     - equivalent

``make gating-proof-fault`` takes the credit check out of the arbiter's word gate (its enable becomes "a head is
found") and passes only when the proof finds the difference; it does ("Verdict: NOT-EQUIVALENT (exit 1)"). The
same kind of edit was made by hand once in each of the other units and the proof run:

.. list-table::
   :header-rows: 1

   * - Unit, gate
     - Condition removed
     - Verdict
   * - ``region_fifo``, output queue
     - ``head_pop``
     - not equivalent
   * - ``region_window``, entries
     - ``remove``
     - not equivalent, at ``write_word[16]``
   * - ``region_window``, section counters
     - ``duplicate``
     - not equivalent
   * - ``region_window``, entry state
     - ``append``
     - not equivalent
   * - ``region_window``, entry state
     - ``end_taken``
     - no answer (exit 2): a difference from some start states, none after a reset
   * - ``orbit_table``, counts
     - ``count_missing``
     - not equivalent, at ``entry_overwritten``
   * - ``frame_group_buffer``, head word
     - ``head_from_input``
     - not equivalent
   * - ``register_file``, event counters
     - ``orbit_flagged_event``
     - not equivalent
   * - ``packet_buffer``, queue word
     - ``queue_write``
     - no answer (exit 2): a difference found but not certified, because the SRAM boxes were paired by guess

A proof that ends without an answer fails, as the one with ``end_taken`` removed did. The term stays in the
state gate's enable, which the proof needs from an arbitrary start; from reset a frame end is taken either with an
append or into an empty window, where no entry is current, so the same edit survives the mutant run (section
Mutants below).

The top testbench's twelve runs pass unchanged on the gated RTL in both simulators, and so do the unit
benches, whose instances now connect ``scan_en`` and whose file lists take the clock gate and the kit's cell
model. The frame builder's unit tests hold a smoke bench of the whole block, which held its resets low from time zero, so in a two-state simulation a
register behind a closed gate never saw its reset; it now drops them just after time zero, as the top testbench
does. With ``head_pop`` taken out of the FIFO queue's gate, the testbench's runs ``workload`` and ``random``
failed on their watchdog.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Run
     - Change
     - Result
   * - C1
     - Gated partition RTL (the arbiter's word gate alone, then every partition gate) through the flow of
       release 1.2
     - Placement ran out of memory (48 GB) after stitching the scan chains. The scan enable's buffer tree was
       built while its root net held more loads than the chains' scan enables, and with the gates' test enables
       on it that count never fell below the fanout: the loop added buffers without end. The tree now takes
       every load of the scan enable, the gates' test enables after the chains in row order (499 buffers in 3
       levels in the partition).
   * - C2
     - Partition and top, every gate
     - Partition route +0.776 ns, hold +0.069 ns at fast; after the ECO +0.845 / +0.104 ns. Top route
       +0.293 ns, hold +0.094 ns; after the ECO +0.410 / +0.053 ns. No router violation. The floorplan check
       failed on the partition: 9 scan links crossed the upper SRAM pair's row against at most 8.
   * - C3
     - Scan bands cut at each SRAM pair's row
     - Still 9 links. The links that cross come from FIFO staging flops, which stand between a region's window
       above the pair and its FIFO's pins below it, and which the timing-driven placement after stitching moves
       across the row. Not kept. The check now allows four links a chain (nine were measured; bands up and down
       the partition gave 64). The wires across the row count 178 nets, 61% of the passages' tracks.
   * - C4
     - Each clock gate moved to the median of its registers before the clock tree, then legalized
     - Partition after the ECO +0.826 ns, hold +0.025 ns at fast (C2: +0.845 / +0.104). The top's global
       routing failed (GRT-0116): 409 nets had to cross the die's bottom edge beside bank 2 where the router
       counted 248 tracks. Not kept; the flow went back to C2, whose layouts the rebuild reproduced exactly.

Synthesis counts 23,086 standard cells in the partition (release 1.2: 23,042) and 10,207 at the top (14,672):
the top's group buffers, register sums, orbit entries and queue words lost their hold multiplexers. Routed, the
partition holds 62.7% of its core and the top 57.7% of its own area, on release 1.2's outline (Montilla-RDO
floorplan, section Outline).

Sign-off
--------

Full sign-off with ``--record`` on the layouts built from commit 7af0ce5, whose RTL and flow later commits of this
release do not change:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``readout_group``
     - ``montilla_rdo``
     - Release 1.2, partition / top
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS / SIGNOFF PASS
   * - Setup, slow
     - +0.776 ns, ``region_valid[0]`` to ``hit_addr[11]``
     - +0.360 ns, ``frame_number[5]`` to a group buffer's head word
     - +0.724 / +0.336 ns
   * - Hold, fast
     - +0.087 ns
     - +0.100 ns
     - +0.060 / +0.078 ns
   * - Static IR drop at peak
     - 0.042%
     - 0.146%
     - 0.042% / 0.234%
   * - Power at peak
     - 15.0 mW
     - 78.3 mW, each partition counted with its own run
     - 28.4 / 144.7 mW
   * - Clock slew at the clock pins, typical
     - 54 ps
     - 80 ps
     - 
   * - Port registers' clock spread, slow
     - 0.171 ns
     - 0.131 ns (``clk_core``)
     - 
   * - Mutants, default draw
     - 29 of 30; control 16 of 20
     - 26 of 30; control 20 of 20
     - 29 of 30 and 18 of 20 / 27 of 30 and 20 of 20

``make checks`` on the same layouts passed every own check: scan shift through every chain (4 chains of 3,406
flops in the partition, 20 chains of 16,998 in the block), control outputs known after reset, IR drop summed at
1.25 times peak 0.207% on VDD and 0.235% on VSS, current density 15.4% in the partition and 24.9% at the top,
TopMetal2 spacing 10.00 um at the closest, flat timing +0.358 ns setup and +0.035 ns hold in every mode, the ten
BIST scenarios on the final netlists and the hand-off views (setup +0.911 ns, hold +0.146 ns at the block's pins).
Flat hold is lower than release 1.2's +0.060 ns: its worst path is ``scan_in[19]`` into the top's first flop of
that chain, whose input budget is set at the block's mean clock arrival, and flat that mean includes the
partitions' gated registers (the top alone reads +0.100 ns).

The clock check lists every gate's enable slack in ``build/checks/clock_insertion_CORNER_gates.txt``. The worst
at slow are the frame builder's group buffer entries, whose enables wait for the merge's pop, and at fast the
register file's end capture and the window entries:

.. code-block:: text

   gate                                                          setup ns   hold ns registers
   u_frame_builder.g_group[1].u_buffer.g_entry[4].u_entry_gate.u_cell     0.836     1.127        34
   u_frame_builder.g_group[1].u_buffer.g_entry[5].u_entry_gate.u_cell     0.857     1.425        34
   u_group0/u_region1.u_window.u_section_gate.u_cell                1.646     1.464        29
   (fast) u_top_control.u_registers.u_end_capture_gate.u_cell       7.029     0.307        20
   (fast) u_group0/u_region0.u_window.g_entry[2].u_entry_gate.u_cell 5.248    0.355        23

Idle power
----------

Release 1.2's idle figures were taken over 160 to 510 ns of the workload run, from a configuration outside the
repository. A run of the unchanged bench showed the core reset held until 177.9 ns, frame 0's hits and frame ends
from 442 to 488 ns and its packet words on the links from 496 to 511 ns, so that window was not idle. The idle
configurations in signoff/ count 34,200 to 35,600 ns: every reset is released, no hit or command is offered, both
links send idle words, the last packet word left at 34,049 ns and the bench's register reads start at
35,612.5 ns. ``make idle-power`` runs both levels over that window and prints the table below. The sign-off
command counts a partition's power at the top only from a full run of the partition, so the table adds four
partitions to the top's own figure.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Total
     - Clock tree
     - Registers
     - Logic
     - Macros
   * - Partition, idle, release 1.2
     - 26.54
     - 7.71
     - 18.83
     - 0.00
     - 0.00
   * - Partition, idle
     - 8.52
     - 3.87
     - 4.65
     - 0.00
     - 0.00
   * - Top's own cells, idle, release 1.2
     - 27.94
     - 8.68
     - 18.93
     - 0.34
     - 0.00
   * - Top's own cells, idle
     - 13.52
     - 5.88
     - 7.23
     - 0.40
     - 0.00
   * - Block, idle, release 1.2
     - 134.11
     - 39.50
     - 94.26
     - 0.35
     - 0.00
   * - Block, idle
     - 47.61
     - 21.35
     - 25.84
     - 0.42
     - 0.00

The release 1.2 rows come from the same configurations on release 1.2's layouts. Idle power is 32% of release
1.2's in the partition and 36% in the block, under the half that was aimed at (13.3 mW and 67.1 mW on this
window; 13.5 and 68 mW on the old one).

What draws the rest at idle, from the power check's instance table: in the partition the clock tree above the
gates and its leaf buffers (3.81 mW in cells outside any module), then the SRAM wrappers' output registers, 0.36
mW in each region, which capture the macros' outputs in every cycle. At the top the clock tree (6.92 mW), the
frame builder's own state (0.89 mW), the link encoders (0.64 mW), which send idle words in every cycle, and the
stream stages (0.40 mW each). A gate on the SRAM capture registers, opened by a read or by BIST, would take about
0.35 mW a region more; its proof would have to allow their value to differ between reads, which the unit proofs
here do not.
