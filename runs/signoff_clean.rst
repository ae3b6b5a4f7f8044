Full sign-off from a clean checkout
===================================

Commit 0b92170 was cloned into an empty folder with an empty build folder, and ``make signoff THREADS=8`` ran
there in one go: synthesis, layout and GDS of both levels, the sign-off command on each level, then the
project's own checks. It took 26 minutes. The final DEFs of both levels were byte for byte those of the working
tree's incremental build.

.. code-block:: text

   SIGNOFF PASS readout_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL montilla_rdo (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
           fail setup_slack_ns: 0.10619, recorded as -0.62043 (within 0.154)

The top's one failure was the record check: the committed record still held the RTL freeze's setup figure. The
lock was not compared, since the clone had no lock beside it. The top was then run whole again in the working
tree with ``--record`` (Full sign-off of the closed top, below).

.. list-table::
   :header-rows: 1

   * - Figure
     - readout_group
     - montilla_rdo
   * - Setup slack, slow corner, every mode
     - +0.900 ns
     - +0.106 ns
   * - Hold slack, every corner and mode
     - +0.086 ns
     - +0.096 ns
   * - Clock latency, skew
     - 2.09 ns, 0.115 ns
     - 3.26 ns, 0.632 ns
   * - Power in the peak workload
     - 25.3 mW
     - 131.2 mW, partitions included
   * - Static IR drop (limit)
     - 0.058% (0.6%)
     - 0.215% (1.0%)
   * - Cells after synthesis
     - 23,042
     - 14,672
   * - Utilization, routed
     - 59.8%
     - 85.8% with the partitions
   * - DRC, LVS
     - pass, with the kit's extra rules
     - pass, without the extra rules

The project's own checks, in the same run:

.. code-block:: text

   scan_shift_readout_group: scan_shift: PASSED readout_group: 4 chains, 3406 flops, every bit out after its chain's length
   scan_shift_montilla_rdo: scan_shift: PASSED montilla_rdo: 20 chains, 16998 flops, every bit out after its chain's length
   reset_unknowns_readout_group: reset_unknowns: PASSED readout_group: 5 control outputs known from 150 ns to 2000 ns
   reset_unknowns_montilla_rdo: reset_unknowns: PASSED montilla_rdo: 6 control outputs known from 150 ns to 3000 ns
   ir_drop: ir_drop: PASSED: VDD 0.3076%, VSS 0.3207% of the supply summed over 2 levels at 1.25x, limit 2%
   current_density_readout_group: current_density: PASSED readout_group: worst 11.36% of the LEF limit on Metal1, bar 70%
   current_density_montilla_rdo: current_density: PASSED montilla_rdo: worst 28.66% of the LEF limit on Metal1, bar 70%
   tm2_spacing: tm2_spacing: PASSED: wide TopMetal2 lines keep 5 um wherever they run side by side over 50 um, closest 5.00 um
   flat_timing_func-slow: flat_timing: mode func corner slow_1p08V_125C setup 0.106 top 0.106 hold 0.283 top 0.310 PASS
   flat_timing_func-fast: flat_timing: mode func corner fast_1p32V_m40C setup 3.088 top 3.121 hold 0.087 top 0.096 PASS
   flat_timing_mbist-slow: flat_timing: mode mbist corner slow_1p08V_125C setup 0.106 top 0.106 hold 0.283 top 0.310 PASS
   flat_timing_mbist-fast: flat_timing: mode mbist corner fast_1p32V_m40C setup 3.088 top 3.121 hold 0.087 top 0.096 PASS
   flat_timing_shift-slow: flat_timing: mode shift corner slow_1p08V_125C setup 9.433 top 9.464 hold 0.282 top 0.310 PASS
   flat_timing_shift-fast: flat_timing: mode shift corner fast_1p32V_m40C setup 10.909 top 10.922 hold 0.087 top 0.096 PASS
   flat_timing_capture-slow: flat_timing: mode capture corner slow_1p08V_125C setup 0.106 top 0.106 hold 0.283 top 0.310 PASS
   flat_timing_capture-fast: flat_timing: mode capture corner fast_1p32V_m40C setup 3.088 top 3.121 hold 0.087 top 0.096 PASS

Flat timing now agrees with the top's own setup slack at the slow corner, and its hold is at most 0.027 ns below
the top's own, at the slow corner in every mode.

Full sign-off of the closed top
-------------------------------

The clean run showed that a rebuilt partition's GDS differed from the one that was signed off only by its time
stamps, so the top's LVS in the working tree found no sign-off for it. The GDS merge now writes no time stamps
(commit of the same name), and both levels were run whole in the working tree with ``--record``, partition first,
in 19 minutes. The lock was compared this time. The record in runs/signoff.csv is this run's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS readout_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=14672 ... cell_area_um2=3.9642e+05 wire_length_um=1.9484e+06 power_mw=131.16
            period_ns=7.692 setup_slack_ns=0.10619 hold_slack_ns=0.095695 timed_endpoints=37010 exceptions=11

The top's figures equal those of the clean run.
