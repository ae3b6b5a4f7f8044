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
