Release 1.5
===========

Release 1.5 was built and judged from a clean checkout of commit dedf163 with an empty build folder. It differs
from release 1.4 in the RTL's REVISION register, IDCODE version field and revision ties, the testbench's reads of
both, the spare groups and revision placement of the flow, the inner banks' bands kept for the banks' cells, the
partition's flow-only hold margin on its bottom-edge inputs, the metal-only ECO stage and its checks, the own
checks' handling of spare outputs, the documents and the records (Runs, Spare cells and the metal revision; Runs,
Metal-only ECO). The later commits change documents, records and the rehearsal's sign-off configuration only.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 39 min 48 s, with the rehearsal's sign-off, ``make idle-power`` and a CI run
beside it. The final DEFs of both levels are identical to the working tree's (the layouts of commit 7df564f), and
the record check compared every figure with runs/signoff.csv (20 of 20 at each level):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   ir_drop: PASSED: VDD 0.2165%, VSS 0.2258% of the supply summed over 2 levels at 1.25x, limit 2%
   flat_timing: mode func corner fast_1p32V_m40C setup 2.991 top 2.999 hold 0.082 top 0.099 PASS
   handoff_views: files: PASSED 22 views of commit dedf16357b91 (clean) listed, 22 expected, 22 hashes match (0.3 s)

Every own check passed with the figures of the README.

A first rebuild of commit b847759 was stopped after 7 minutes: its own checks would have failed, since flat
timing and the clock insertion check counted the spare cells' open outputs and tied clock pins, which commit
dedf163 leaves out. Every process of it was ended and the checkout and build folder were made afresh.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), with the CI run beside them:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 639 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 810 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

59 checks passed over the two levels and 9 had nothing to judge (the lock is compared in the working tree,
where ``signoff lock`` passes); none failed. The mutant check's default draw caught 29 of 30 and 16 of 20 in the
partition and 27 of 30 and 20 of 20 at the top, with release 1.3.1's survivors (partition 17, 92, 96, 103, 108;
top 1, 9, 15). Every figure equals the README's: setup +0.788 and +0.577 ns, hold +0.082 and +0.099 ns, die areas
1,334,749 and 7,052,436 um2, peak power 14.9 and 77.6 mW, 21,600 and 9,955 cells after synthesis. The sign-off
pending list holds the top's utilization, 58.4% of its own area with the spare groups, which no check of the
sign-off command judges. The idle figures come from ``make idle-power`` on the same layouts in the working tree
(47.1 mW for the block), and the rehearsal's from the working tree's build (Runs, Metal-only ECO).

CI runs of ``.ci/run`` with no ``HOME`` on clean clones passed: on commit 60e59b7, 28 passed and 0 failed in
40 min 12 s beside the top's sign-off and the first rebuild; on commit 089cc87, which adds to dedf163 documents,
records and the rehearsal's sign-off configuration only, 28 passed and 0 failed in 32 min 42 s beside the release
runs. The steps new in this release took, in the second run: the rehearsal's layout and base-layer compare 83 s, its
equivalence 4 s and its gate-level reads 16 s, the equivalence of a swapped gate 10 s and 7 s, and the
base-layer compare of a moved cell 10 s.

Release 1.4
===========

Release 1.4 was built and judged from a clean checkout of commit c2d8514 with an empty build folder. It differs
from release 1.3.1 in the partition's synthesis (high mapping effort), its floorplan's growth factor, its clock
tree's leaf bound, the top's ECO (timing on sign-off's scaled capacitance, the banks' clock lead as setup takes it,
setup repaired to 0.45 ns, ports buffered again), the area table, the documents and the records (Runs, Partition
area). The RTL, the testbench, the constraints and the specification's limits are release 1.3.1's. The later
commit d8d650c changes records only.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 29 min 51 s, with a CI run beside it. The final DEFs of both levels are
identical to the working tree's (the layouts of commit 1524237), and the record check compared every figure with
runs/signoff.csv (20 of 20 at each level):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   ir_drop: PASSED: VDD 0.2924%, VSS 0.2315% of the supply summed over 2 levels at 1.25x, limit 2%
   flat_timing: mode func corner fast_1p32V_m40C setup 3.030 top 3.025 hold 0.073 top 0.099 PASS
   handoff_views: files: PASSED 22 views of commit c2d85146ba7e (clean) listed, 22 expected, 22 hashes match (0.4 s)

Every own check passed with the figures of Runs, Partition area (section Sign-off of the release layout).

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), with the CI run beside them:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 599 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 707 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

59 checks passed over the two levels and 9 had nothing to judge (the lock is compared in the working tree,
where ``signoff lock`` passes); none failed. The mutant check's default draw caught 29 of 30 and 16 of 20 in the
partition and 27 of 30 and 20 of 20 at the top, with release 1.3.1's survivors (partition 17, 92, 96, 103, 108;
top 1, 9, 15). Every figure equals the README's: setup +1.059 and +0.528 ns, hold +0.073 and +0.099 ns, die areas
1,334,749 and 7,052,436 um2, peak power 14.9 and 79.5 mW, 21,600 and 10,207 cells after synthesis. The sign-off
pending list holds the top's utilization, 58.6% of its own area, which no check of the sign-off command judges.
The idle figures come from ``make idle-power`` on the same layouts in the working tree (49.0 mW for the block).

A CI run of ``.ci/run`` with no ``HOME`` on a clean clone of commit c2d8514 passed beside the release runs: 21
passed, 0 failed, in 31 min 24 s.

Release 1.3.1
=============

Release 1.3.1 was built and judged from a clean checkout of commit a80e949 with an empty build folder. It differs
from release 1.3 in the interface's text on arbitration, the testbench and its cases, the unit tests, the planted
faults, the mutant proofs (whose make include file is in a80e949, and whose jobs and the line that includes the file came in commit f7a8d42), the
documents and the records; the RTL, constraints, limits and layout flow are release 1.3's. The later commits
change the mutant proofs, documents and records only.

A first rebuild of commit bfa9404 was stopped: the sign-off processes of an earlier ``make signoff`` that had
been stopped kept writing into the same output folder, and the partition's DRC ended in a file error. Every
process of both was ended, the checkout and build folder were made afresh, and the rebuild below started again.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 32 min 19 s, with the mutant draws of seeds 2 and 3 running beside it. The
final DEFs of both levels are identical to the working tree's, which are release 1.3's, and the record check
compared every figure with runs/signoff.csv (20 of 20 at each level):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat_timing: mode func corner fast_1p32V_m40C setup 3.034 top 2.937 hold 0.035 top 0.100 PASS
   ir_drop: PASSED: VDD 0.2065%, VSS 0.2351% of the supply summed over 2 levels at 1.25x, limit 2%
   handoff_views: files: PASSED 22 views of commit a80e9498b4cd (clean) listed, 22 expected, 22 hashes match (0.4 s)

Every own check passed with the figures of release 1.3. The testbench's new runs passed on the RTL, on the
synthesized netlists and on the final netlists from three random starts and from all ones (gatesim, 24 of 24 at
each level), and coverage is release 1.3's (100% of lines and branches in the partition, 99.6% and 95.7% at the
top).

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), with a CI run beside them:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 590 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 739 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

59 checks passed over the two levels and 9 had nothing to judge; none failed. The mutant check's default draw
caught 29 of 30 and 16 of 20 in the partition and 27 of 30 and 20 of 20 at the top; its survivors (partition 17,
92, 96, 103, 108; top 1, 9, 15) are those that the design review answers (section Mutant survivors of release
1.3.1). The twelve runs took 26.7 s at the partition and 29.2 s at the top in these runs, with the CI run beside
them. Every figure equals the README's and release 1.3's: setup +0.776 and +0.360 ns, hold +0.087 and +0.100 ns,
die areas 1,334,749 and 7,052,436 um2, peak power 15.0 and 78.3 mW, 23,086 and 10,207 cells after synthesis. The
sign-off pending list holds the two utilization figures, 62.7% and 57.7% of the top's own area, which no check
of the sign-off command judges. The idle figures were not measured again, since the layouts are release 1.3's.

A CI run of ``.ci/run`` with no ``HOME`` on a clean clone of commit 2964773 passed beside the release runs: 21
passed, 0 failed, in 31 min 23 s, 7 min of it the planted faults and 4 min the mutant proofs.

Release 1.3
===========

Release 1.3 was built and judged from a clean checkout of commit 08ccc0c with an empty build folder. It differs
from release 1.2 in the RTL (functional clock gates), the unit benches, the scan enable's buffer tree, the
floorplan and clock checks, the idle power configurations, the documents and the records (Runs, Clock gating).
The later commits change documents, records, the tool notes, and the clock check, which now also writes every
gate's enable slack to a file of its own.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 32 min 33 s, while a CI run went on beside it. The final DEFs of both levels are
identical to the working tree's (the layouts built from commit 7af0ce5), and the record check compared every
figure with runs/signoff.csv (20 of 20 at each level):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   ir_drop: PASSED: VDD 0.2065%, VSS 0.2351% of the supply summed over 2 levels at 1.25x, limit 2%
   clock_insertion: PASSED corner fast_1p32V_m40C: ... 425 clock gates over 12441 registers, enable setup slack 4.901 ns, hold 0.307 ns
   handoff_views: files: PASSED 22 views of commit 08ccc0c7264e (clean) listed, 22 expected, 22 hashes match (0.4 s)

Every own check passed with the release's figures.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), and ``make idle-power`` after them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 374 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 480 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   block idle (4 x readout_group)          47.61          21.35          25.84           0.42           0.00   34200-35600
   power_table: PASSED

59 checks passed over the two levels and 9 had nothing to judge; none failed. The mutant survivors of the default
draw are those the design review answers (partition 17, 92, 96, 103, 108; top 1, 9, 15, 18). Every figure equals
the README's: setup +0.776 and +0.360 ns, hold +0.087 and +0.100 ns, die areas 1,334,749 and 7,052,436 um2, peak
power 15.0 and 78.3 mW, idle power 8.52 and 47.61 mW, 23,086 and 10,207 cells after synthesis. The sign-off pending
list holds the two utilization figures, 62.7% and 57.7% of the top's own area (``make utilization``), which no
check of the sign-off command judges.

Release 1.2
===========

Release 1.2 was built and judged from a clean checkout of commit f8c6bdf with an empty build folder. It differs
from release 1.1 in the partition's outline and pins, the block's outline, the layout flow, the floorplan check,
the documents and the records (Runs, Outline width). The later commits change documents and records only.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 27 min 56 s. The final DEFs of both levels are identical to the working tree's
(commit 8f6cfb0's layouts), and the record check compared every figure with runs/signoff.csv (20 of 20 at each
level):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat_timing: mode func corner fast_1p32V_m40C setup 3.019 top 3.073 hold 0.060 top 0.078 PASS
   ir_drop: PASSED: VDD 0.3236%, VSS 0.3445% of the supply summed over 2 levels at 1.25x, limit 2%
   tm2_spacing: PASSED: wide TopMetal2 lines keep 5 um wherever they run side by side over 50 um, closest 10.00 um
   handoff_views: files: PASSED 22 views of commit f8c6bdf1b758 (clean) listed, 22 expected, 22 hashes match (0.3 s)

Every own check passed with the release's figures.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), from 07:55 to 08:06:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 239 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 359 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

59 checks passed over the two levels and 9 had nothing to judge; none failed. The mutant survivors of the default
draw are those the design review answers (partition 17, 90, 104; top 1, 8, 15). Every figure equals the README's:
setup +0.724 and +0.336 ns, hold +0.060 and +0.078 ns, die areas 1,334,749 and 7,052,436 um2, power 28.4 and
144.7 mW, 23,042 and 14,672 cells after synthesis. The sign-off pending list is empty: both utilization figures,
62.3% and 59.8% of the top's own area (``make utilization``), are within half a point of the specification.

Release 1.1
===========

Release 1.1 was built and judged from a clean checkout of commit 4df179e with an empty build folder. It differs
from release 1.0.1 in the floorplan of both levels, the top's layout flow, one of the top's constraints, the
floorplan check, the documents and the records (Runs, Area recovery). The later commits change records only.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 28 min 15 s. The final DEFs of both levels are identical to the working tree's,
and the record check compared every figure with runs/signoff.csv (20 of 20 at the top):

.. code-block:: text

   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat_timing: mode func corner fast_1p32V_m40C setup 2.888 top 3.013 hold 0.088 top 0.054 PASS
   ir_drop: PASSED: VDD 0.3166%, VSS 0.3318% of the supply summed over 2 levels at 1.25x, limit 2%
   bist_gates: PASSED 10 scenarios: BIST through the TAP finds every injected fault in its own memory's fail bit, and data taking resumes

Every own check passed with the release's figures, and the hand-off's manifest names commit 4df179e with a clean
tree.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), from 04:14 to 04:27:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 269 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 437 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

59 checks passed over the two levels and 9 had nothing to judge; none failed. The mutant survivors of the default
draw are those the design review answers (partition 17, 90, 104; top 1, 8, 15). Every figure equals the README's:
setup +1.114 and +0.527 ns, hold +0.075 and +0.054 ns, die areas 1,320,063 and 7,051,500 um2, power 28.1 and
142.9 mW, 23,042 and 14,672 cells after synthesis. The sign-off pending list holds the two rows of the project's
own, the top's utilization (57.8%) and the partition's (63.0%), which no check of the sign-off command judges.

A dry run of the continuous integration (``.ci/run`` with no HOME) on another clean clone of commit 4df179e, at the
same time, passed: 16 passed, 0 failed, in 15 min 32 s.

Release 1.0.1
=============

Release 1.0.1 was built and judged from a clean checkout of commit d116e70 with an empty build folder. It
differs from release 1.0 in the testbench, the BIST check on the final netlists, the documents and the records
(Runs, Mutant survivors). The later commits change documents and records only.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 29 min 37 s. The final DEFs of both levels are identical to the working tree's,
and so to release 1.0's, and the record check compared every figure with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults
   bist_gates: every_sram_data: PASS cycles 10290 done 1 passed 0 fail fffff resume yes, 50 checks, 0 errors, 2 s
   bist_gates: sram13_address_low: PASS cycles 10290 done 1 passed 0 fail 02000 resume yes, 50 checks, 0 errors, 3 s
   bist_gates: sram18_address_high: PASS cycles 10290 done 1 passed 0 fail 40000 resume yes, 50 checks, 0 errors, 2 s

Every own check passed with the release's figures, the ten BIST scenarios among them, and the hand-off's
manifest names commit d116e70 with a clean tree.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), from 00:48 to 01:03:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 396 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 504 s
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

59 checks passed over the two levels and 9 had nothing to judge; none failed. The mutant survivors of the default
draw are those the design review answers (partition 17, 90, 104; top 1, 8, 15). Every figure equals release
1.0's and the README's: setup +0.423 and +0.284 ns, hold +0.082 and +0.093 ns, die areas 1,279,535 and
7,051,500 um2, power 28.32 and 143.58 mW, 23,042 and 14,672 cells after synthesis. The sign-off pending list
holds the two rows of the project's own, the top's and the partition's utilization, which no check of the
sign-off command judges.

Release 1.0
===========

The release was built and judged from a clean checkout of commit 52deb80 with an empty build folder. The later
commits change documents and records only. A first release run on a clean checkout of commit 4917579, before
the partition's views and the corners' SPEF joined the hand-off, gave the same verdicts and figures.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL to GDS, ran the sign-off command on each level and
then the project's own checks, in 25 min 4 s. The final DEFs of both levels are identical to those of the
working tree whose full sign-off is recorded in runs/signoff.csv, and the sign-off command's record check
compared every figure with that record:

.. code-block:: text

   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every own check passed, with the same figures as in the working tree, and the hand-off's manifest names commit
52deb80 with a clean tree (Runs, First run of the project's own
checks, section On the specification's outline). The sign-off command finds no lock to compare in a checkout
of its own, so the lock reads not applicable there; in the working tree's full sign-off both levels compared the
lock and passed it.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), from 20:32:19 to 20:41:38:

.. code-block:: text

   signoff 1.6d: readout_group (block, ihp-sg13g2)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff 1.6d: montilla_rdo (block, ihp-sg13g2)
           note: black boxes, not checked inside: readout_group (passed in build/release/readout_group/report.json)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS montilla_rdo: 30 passed; not applicable: lock, frozen, rebuilt, faults

59 checks passed over the two levels and 9 had nothing to judge; none failed. The partition's DRC ran without
the kit's extra rules in the release, as the command does above 10,000 cells; its full sign-off runs them and
passed.

The release's figures equal the README's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``readout_group``
     - ``montilla_rdo``
   * - Setup slack at slow
     - +0.423 ns
     - +0.284 ns
   * - Hold slack
     - +0.082 ns
     - +0.093 ns
   * - Die area
     - 1,279,535 um2
     - 7,051,500 um2
   * - Utilization, as the sign-off command counts it
     - 64.9%
     - 87.2%
   * - Power over the peak burst
     - 28.32 mW
     - 143.58 mW
   * - Static IR drop
     - 0.054%
     - 0.230%
   * - Cells after synthesis
     - 23,042
     - 14,672

The sign-off pending list holds one row of the project's own, the top's own utilization against the
specification's 60%, which no check of the sign-off command judges.
