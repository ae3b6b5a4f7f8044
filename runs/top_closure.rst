Closing the top after the RTL freeze
====================================

The RTL stayed as frozen at commit 53e7f8f. Each run below rebuilt the top from the stage that changed, at 8
threads, and was judged by the sign-off command's slack, electrical and clock checks alone (``make timing``,
output ``build/signoff_runs/montilla_rdo_timing``). Slack is setup at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Change
     - Flow, routed
     - Sign-off
     - Worst path at sign-off
   * - Start: the RTL freeze's layout
     - -0.362 ns
     - -0.620 ns
     - frame builder, group-0 head to head
   * - Setup margin 0.4 ns after the tree; setup repair at global route with 0.1 ns, few-cell steps
     - +0.174 ns
     - -0.078 ns
     - register bridge, address to read data
   * - The same with 0.35 ns at global route
     - +0.172 ns
     - -0.007 ns
     - packet buffer BIST data, a chain of repair buffers
   * - Whole repair at global route, 0.3 ns
     - -0.153 ns
     - -0.410 ns
     - frame builder, group-3 head to group-0 head
   * - Frame builder's registers in an inclusive region between the inner banks
     - -4.503 ns at placement
     - not run
     - the frame builder's gates, left outside the region
   * - The same with the gates that feed the registers in the region
     - -11.957 ns at placement
     - not run
     - the core reset's buffers, kept out of the region
   * - Back to the placement without a region; slews under 0.6 ns after the tree and at global route, 0.4 and 0.35 ns margins
     - +0.158 ns
     - +0.125 ns
     - passes, 90 of 90 items
   * - Link and scan outputs held 0.4 ns past the top's mean clock arrival (constraints, so every level was rebuilt)
     - +0.136 ns
     - -0.001 ns
     - frame builder, group-0 head valid to head
   * - Setup repair at global route with 0.3 ns, sizing no cell down and taking no buffer out
     - +0.134 ns
     - +0.106 ns
     - passes, 90 of 90 items; hold +0.096 ns

The last row is the flow at commit c3f3c23. On it, the project's flat timing (partition from the RTL freeze's
full sign-off, top from the run above) read setup +0.106 ns and hold +0.283 ns at the slow corner in func, and
+0.282 ns hold in shift, against -0.052 ns at the RTL freeze; at the fast corner hold +0.087 ns.

What decided it:

- The frame builder's group buffers sit where their streams enter the strip, 2.8 mm from end to end, and the
  grant path runs from one group's head to another's. Weak gates drove the long wires with slews up to 2 ns,
  where the flow's extraction and sign-off's differ most: the flow's extraction counts about a quarter of the
  signal resistance that sign-off's does (1.2 against 4.4 MOhm summed over the top's nets, mostly in vias). A
  slew limit of the flow's own and the margins moved the repair ahead of that difference.
- A region for the frame builder is no cure with this placer: every cell outside the group is kept out of the
  region, repair buffers join no group, and the nets into the region grew by millimetres.
- The whole setup repair also sizes cells down for area; on the global routes that cost 0.5 ns at sign-off.
  Without size-down and buffer removal the repair stops at the packet buffer's read registers, which are bound by
  the SRAM's clock to output, and the frame builder's path ends at +0.156 ns.
- Flat hold: the top's link words are launched by registers about 0.4 ns before the mean clock arrival over the
  whole block, which the partitions' registers dominate. The top alone times them against its own mean, so the
  constraints now hold these outputs 0.4 ns past it, tighter than the specification's 0.0.

Gate-level runs from random starts
----------------------------------

With the bench holding ``test_mode`` high over the first nanosecond of the power-up reset, sign-off's gate-level
check passed on the top (output ``build/signoff_runs/top_gatesim``, 20 of 21 items, the one failure being the
pending row that no longer applied), and the bench check passed its 15 items.
