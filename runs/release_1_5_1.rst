Release 1.5.1
=============

Release 1.5.1 was built and judged from a clean checkout of commit 09b6949 with an empty build folder. It differs
from release 1.5 in the register file's THROTTLE_SEEN and the top's metal revision parameter, the testbench's
checks of both, the base rebuild and the metal-only patch of the top in the makefile, the patch and its scripts,
the scan shift check against the base's chains, the top's frozen check in its sign-off configuration, the
documents and the records (Runs, Patch of release 1.5.1). The later commits change documents and records, and move
the wrong-patch-gate equivalence case from the makefile into the equivalence include unchanged.

Rebuild and full sign-off
-------------------------

``make signoff THREADS=8`` rebuilt release 1.5 in ``build/base_1_5``, the partition in ``build`` and the top as
the patch on the base's routed top, compared the base's layouts and the partition with release 1.5's recorded
checksums, ran the sign-off command on each level and then the project's own checks, in 35 min 12 s. The top's
final DEF, netlist, GDS and database and the partition's DEF are identical to the working tree's, whose figures
are recorded, and the record check compared every figure with runs/signoff.csv:

.. code-block:: text

   base_layers: PASSED 9 base layers equal
   base_layouts: PASSED, build/base_1_5 equals the layouts of base/release_1_5
   base_layouts: PASSED, build/readout_group equals the partition of base/release_1_5
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 134 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 31 passed; not applicable: lock, rebuilt, faults
   scan_shift: PASSED montilla_rdo: 20 chains, 16998 flops, every bit out after its chain's length
   bist_gates: PASSED 10 scenarios: REVISION and IDCODE give metal revision 1, BIST through the TAP finds every
   injected fault in its own memory's fail bit, and data taking resumes
   ir_drop: PASSED: VDD 0.2165%, VSS 0.2258% of the supply summed over 2 levels at 1.25x, limit 2%
   handoff_views: files: PASSED 22 views of commit 09b69493251b (clean) listed, 22 expected, 22 hashes match (0.4 s)

Every own check passed with the figures of the README. The top's sign-off ran the bench on the synthesis of the
changed RTL and on the patch's final netlist (bench 17 of 17, gatesim 24 of 24), found it equivalent to both
(equiv and rtl), its base layers, pins and outline frozen against the base DEF, and its default mutant draw at 27
of 30 and 20 of 20 with release 1.5's survivors.

A first ``make signoff`` of commit 7f0721c stopped after 13 minutes at the top's placement picture, which reads
the partition's LEF from the build folder: with the top laid out as a patch, nothing had asked for the partition's
views there. Commit 09b6949 makes the patch wait for them. Every process of the first run was ended and the
checkout and build folder were made afresh.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` then ran on both levels in the same checkout, the partition first
(output ``build/release/LEVEL``), with a CI run beside them:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 125 s
   PASS  slack        90 of 90 items passed, 335 s
   PASS  lvs          11 of 11 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 614 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS montilla_rdo: 31 passed; not applicable: lock, rebuilt, faults

Both levels pass the release bars: 60 checks passed and 8 had nothing to judge, none failed. The lock check had
nothing to compare in the checkout, which stands outside the folder that holds the lock; it passed in the working
tree's full sign-off of both levels. The release runs leave out the kit's extra DRC rules above 10,000 cells, at
both levels.

Every README figure was compared with these runs and with the working tree's: setup +0.788 and +0.577 ns, hold
+0.082 and +0.0989 ns, the die areas, the cell counts (9,972 at the top) and the peak power (77.6 mW) are the same
in both, as the record check shows, and the own checks' result lines (``build/checks/summary.txt``: flat timing,
IR drop, current density, TopMetal2 spacing, clock insertion, BIST and TAP, hand-off views) are identical to the
working tree's.

CI
--

``.ci/run`` ran on a clean clone of commit 09b6949 with no HOME, beside the release runs, in 42 min 45 s: 26 steps
passed and none failed. The layout flow step (533 s) built release 1.5 in ``build/base_1_5``, the partition and
the top's patch with its base-layer compare; the steps after it ran the top's equivalence with the RTL (pass), the
wrong patch gate (``eco_equiv_fault: PASSED, the patch with a wrong gate is not equivalent``) and the BIST and TAP
check, which reads REVISION 0x0101 and IDCODE 0x1052D001 on the patched netlist. CI does not compare the base with
release 1.5's recorded checksums; ``make signoff`` above does.

.. code-block:: text

   ci: layout flow: pass in 533 s
   ci: equivalence montilla_rdo: pass in 4 s
   ci: equivalence of a wrong patch gate: pass in 15 s
   ci: BIST and TAP on the final netlists: pass in 19 s
   26 passed, 0 failed

The wrong-patch-gate case was run again from the equivalence include after it moved there, and passed. A second
CI run on a clean clone of commit fc35308, which holds the moved rule and the records, alone on the machine, took
40 min 54 s: 26 passed, 0 failed.

Rebuild with the core period as a setting
-----------------------------------------

Commit 2b2fc00 made the constraints take ``clk_core``'s period from ``CORE_PERIOD`` (default 7.692 ns) and passed it
to synthesis, the layout sessions and the digests, so every stage of both levels ran again. In the working tree,
``make all base-layouts-check`` rebuilt release 1.5's base and the partition identical to release 1.5's recorded
layouts and laid out the patch again, in 7 min 52 s.

``make signoff THREADS=8`` then ran in a clean checkout of commit 22b70db, which also holds the testbench for the
150 MHz grade, with an empty build folder, in 32 min 13 s. It exited 0:

.. code-block:: text

   base_layouts: PASSED, build/base_1_5 equals the layouts of base/release_1_5
   base_layouts: PASSED, build/readout_group equals the partition of base/release_1_5
   SIGNOFF PASS readout_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS montilla_rdo: 31 passed; not applicable: lock, rebuilt, faults

The top's and the partition's final DEFs are identical to the working tree's, and every figure is as recorded:
setup +0.788 and +0.577 ns, hold +0.082 and +0.0989 ns, peak power 77.6 mW, and every own check passed with the
same lines (flat timing +0.577/+0.082 ns, IR drop 0.2165%/0.2258%, current density 13.10%/22.25%, TopMetal2 10 um,
clock insertion over 17,014 sinks, BIST and TAP reading metal revision 1, the hand-off views). The sign-off bench
ran the new testbench at its defaults: 17 of 17 items passed, and gatesim 24 of 24.

``.ci/run`` ran on a clean clone of the same commit with no HOME, beside the ``make signoff`` run, in 39 min 14 s:
27 steps passed and none failed, the new step among them (``ci: testbench runs at 6.667 ns: pass in 211 s``).
A second run on a clean clone of commit e4b7d9a, which adds the documents and records, alone on the machine, took
38 min 27 s: 27 passed, 0 failed.
