Mutant survivors
================

Release 1.0 met the sign-off command's mutant bars at both levels with the default draw, but its survivors had
no better test. The mutants were run again with ``--seed 2`` on the same bench, which showed how thin the bench
was outside the regions and features that its cases happened to use. At the partition level the draw mutates only
``u_group0``, while the window corners, the full FIFOs and the disabled regions ran in regions of other groups.
The BIST engines were checked only on fault-free memories, so a run that skipped every read still passed.

The bench was then strengthened (Montilla-RDO design review, section Mutant survivors), without a change to the RTL
or to the draw:

* SRAM models that inject stuck read bits, stuck cells and stuck address bits, and the run ``test=bist``.
* The run ``test=fill``, which fills every region's FIFO to its last word behind a held frame.
* Every clustering corner of ``test=window`` in every region, and disabled regions of group 0 falling behind and
  realigning in ``test=enables``.
* The region-end latency of every region alone in ``test=latency``.
* Every data byte at both running disparities on both links, and the first sampling edges after each reset.

Each survivor was first repeated alone with the mutant benches that the sign-off command builds
(``mutants/runs/N.log.cmd``), until a run failed on it and every run passed without it. The sign-off command then
ran the mutants again at both levels, with the default draw and with ``--seed 2``, on the working tree of commit
772f2b7 (output ``build/mut3``; the runs before the change are in ``build/mut`` and the release folder):

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 25 25

   * - Level, draw
     - All, before
     - All, after
     - Control, before and after
     - Survivors after
   * - ``readout_group``, default
     - 27 of 30
     - 29 of 30
     - 18 of 20, 18 of 20 (one set aside)
     - 17, 90, 104
   * - ``readout_group``, seed 2
     - 20 of 30 (fails the bar)
     - 29 of 30
     - 16 of 20, 18 of 20 (two set aside)
     - 23, 92, 100
   * - ``montilla_rdo``, default
     - 27 of 30 (two proved equivalent)
     - 27 of 30 (two proved equivalent)
     - 19 of 20, 20 of 20
     - 1, 8, 15
   * - ``montilla_rdo``, seed 2
     - 23 of 30 (fails the bar)
     - 25 of 30 (fails the bar)
     - 18 of 20, 20 of 20
     - 4, 11, 14, 17, 26

The default draw is the sign-off command's, and it passes at both levels. Every survivor after the change has a
written reason in the design review except two. Bit 23 of the orbit table (top, seed 2, 11) needs 8,388,608
heartbeats, a long counter that no run of the bench's length reaches. The duplicate count of a frame end that waits
in a held window (top, seed 2, 26) is not reached either: the fill run holds frame ends in 14 regions, but a
duplicate hit in the held frame delays its end until after the region has dropped ready, and seven layouts of the
fill frames did not change that. Both stay as listed weaknesses, and the top's seed-2 draw stays under the bar of
26 of 30 by one.

The bench now has 12 runs, about 10 s together on one core (``make -C tb runs``): ``test=bist`` takes 2.7 s and
``test=window`` 2.5 s. The whole mutant check took 273 s at the partition and 388 s at the top with three cores.

A full sign-off of both levels with ``--record`` then ran on the same working tree, with the new SRAM models in
every simulation (output ``build/signoff_full``): SIGNOFF PASS for ``readout_group`` (29 passed) and for
``montilla_rdo`` (30 passed), with the default draw's survivors above, gate-level runs from random starts passing
on both netlists, and every recorded figure equal to release 1.0's (setup +0.423 and +0.284 ns, hold +0.082 and
+0.093 ns, power 28.3 and 143.6 mW). ``make checks`` passed on the same layouts.

::

   PASS  bench        17 of 17 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  gatesim      24 of 24 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 362 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``--seed 2`` draw was repeated at both levels in the clean checkout of commit d116e70 after the release runs
(Runs, Release 1.0.1): the same survivors, partition 23, 92 and 100 (29 of 30 and 18 of 20), top 4, 11, 14, 17 and
26 (25 of 30 and 20 of 20).
