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

Release 1.3.1
-------------

The bench gained the round-robin frames (``test=backpressure``), the enable burst (``test=enables``), BIST
faults on one port (``test=bist``) and TMS moving under ``trst_n`` (``test=tap``); the RTL is release 1.3's. The
mutant check ran at both levels with ``--seed 2`` and ``--seed 3`` on the bench of commit bfa9404, the release's
(output ``build/mutfinal2``, one core each), and with the default draw in the release's full sign-off (Runs,
Release 1.3.1):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Level, draw
     - All
     - Control
     - Survivors
   * - ``readout_group``, default
     - 29 of 30 (one proved equivalent)
     - 16 of 20 (one set aside)
     - 17; 92, 96, 103, 108
   * - ``readout_group``, seed 2
     - 28 of 30 (one set aside)
     - 18 of 20 (two set aside)
     - 5, 23; 93, 101
   * - ``readout_group``, seed 3
     - 30 of 30 (two proved equivalent)
     - 19 of 20 (one proved equivalent)
     - 90
   * - ``montilla_rdo``, default
     - 27 of 30 (two proved equivalent, one set aside)
     - 20 of 20 (one proved equivalent)
     - 1, 9, 15
   * - ``montilla_rdo``, seed 2
     - 26 of 30
     - 20 of 20 (one proved equivalent)
     - 4, 12, 15, 27
   * - ``montilla_rdo``, seed 3
     - 29 of 30 (two proved equivalent)
     - 19 of 20
     - 1; 106

Every draw meets the bars (26 of 30 and 14 of 20). The seed 2 and 3 draws were first run on release 1.3's
bench (output ``build/mut24``), and the default draws come from release 1.3's sign-off. Against those, the new
checks caught the top's default 18 (26 to 27 of 30: the group arbiter's pointer moving in every cycle), the
partition's seed-3 13 and 21 (28 to 30 of 30: the BIST engine mixing its two ports' passes, and a region's
disabled state cleared at a frame end) and the top's seed-3 21 (28 to 29 of 30: the TAP's reset synchronizer
never asserting its output). That last one survived a run on the bench of commit b28408a (output
``build/mutfinal``), whose proof from reset then showed it visible, and ``test=tap`` was extended for it. The
other draws are unchanged. The 25 of 30 recorded above for the top's seed-2
draw is the draw on release 1.0's RTL. Clock gating changed the RTL, and with it the draw, which gives 26 of 30 on
either bench. Each survivor's answer, a test or a proof from reset, is in the design review (section
Mutant survivors of release 1.3.1).

Release 1.5
-----------

Release 1.5 changed the RTL in the top's register file (REVISION), the TAP (the IDCODE's version field) and the
new ``revision_bit`` wrappers, and the bench reads both. The top's three draws were run again on release 1.5's
bench, the partition's default draw in its full sign-off; every draw caught what release 1.3.1's caught, with the
same survivors, each answered in the design review (section Mutant survivors of release 1.3.1):

.. list-table::
   :header-rows: 1

   * - Draw
     - Partition
     - Top
   * - default
     - 29/30, 16/20 (17; 92, 96, 103, 108)
     - 27/30, 20/20 (1, 9, 15)
   * - seed 2
     - not run again (RTL unchanged)
     - 26/30, 20/20 (4, 12, 15, 27)
   * - seed 3
     - not run again (RTL unchanged)
     - 29/30, 19/20 (1; 106)

The top's draws ran as ``signoff run signoff/montilla_rdo.toml --only mutants --seed N`` in the working tree on
commit 7df564f's RTL, which is release 1.5's.

Release 1.5.1
-------------

Release 1.5.1 changed the RTL in the top's register file (THROTTLE_SEEN) and the top's metal revision parameter,
and the bench checks the new bit in ``test=backpressure``. The top's three draws were run again on the bench of
commit 5e88a6c, and the default draws in both levels' full sign-off of the working tree after it. The draws did not land on the new lines, and
every draw caught what release 1.5's caught, with the same survivors, each answered in the design review (section
Mutant survivors of release 1.3.1):

.. list-table::
   :header-rows: 1

   * - Draw
     - Partition
     - Top
   * - default
     - 29/30, 16/20 (17; 92, 96, 103, 108)
     - 27/30, 20/20 (1, 9, 15)
   * - seed 2
     - not run again (RTL unchanged)
     - 26/30, 20/20 (4, 12, 15, 27)
   * - seed 3
     - not run again (RTL unchanged)
     - 29/30, 19/20 (1; 106)

The top's seed draws ran as ``signoff run signoff/montilla_rdo.toml --only mutants --seed N -j 3`` in the working
tree (output ``build/signoff_mut/top_seedN``, 630 and 603 s); the default draw took 670 s in the top's full sign-off. Since no draw mutated the new flag, the bench's
THROTTLE_SEEN checks were judged on faults planted by hand in scratch copies of the register file: a clear on
every write to STATUS, a clear that never acts and a core reset that keeps the bit each fail ``test=backpressure``
with their own message; a clear that wins over the set passes it, because throttle sets the bit again in the next
cycle, and fails the top control unit test (Montilla-RDO testbench).
