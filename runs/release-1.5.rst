Release 1.5
===========

Release 1.5 adds the 133 MHz grade ``twite_cce_133``, the metal revision's
function at 7.5 ns in the same outline (runs/closure-1.5.rst), and keeps the
three 120 MHz revisions of release 1.4 as they are. It also answers the
review of release 1.4 (Twite-CCE design review, section Review of release
1.4): the SRAMs' power is counted from the workload beside sign-off's figure,
the grade fixes the overflow and the skew at their causes, and the kit's
extra DRC rules run on the release GDS. The benches are the locked ones.

The attempt took a clean clone of main, with an empty build folder, and ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` from
synthesis on, with no commit between the clone and the verdicts. ``make
signoff`` builds and signs off the grade beside the 120 MHz revisions, and
then counts the SRAMs' power of all four (``make sram-power``).

A rehearsal of ``make signoff`` without ``--record`` ran first on a clean
clone of e3da054, which differs from the release commit only in documents and
in the make rule of the grade's picture. It ran from
16:21 to 18:31 UTC, beside development work, and ended with every
configuration signed off and every project check passing::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    eco checks: 11 passed, 0 failed
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: lock, rebuilt, levels, faults
    meco checks: 12 passed, 0 failed
    SIGNOFF PASS twite_cce_133: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    grade checks: 5 passed, 0 failed
    SRAM POWER PASS (all four configurations, four planted faults caught)

Its clone lay outside the project's parent folder, so sign-off's lock check
had nothing to compare there (the release's clone does). Its layouts have
the release's checksums below.

Attempt 1
---------

Commit 6ca3054, cloned into a folder beside the project's own checkout so
that sign-off's lock check compared the locked files, with an empty build
folder. ``make signoff SIGNOFF_ARGS=--record`` ran from
2026-12-25T17:13:01Z to 2026-12-25T19:31:14Z, beside the rehearsal's last hour
and the extra DRC rules, so it took longer than a run alone. ``make handoff``
followed and ended at 2026-12-25T19:35:04Z. The base is
layout run 49, the ECO revision run E16, the metal revision run M9 and the
grade run G3::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 11 passed, 0 failed
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    meco checks: 12 passed, 0 failed
    SIGNOFF PASS twite_cce_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    grade checks: 5 passed, 0 failed
    all eleven macros  this check 20.107 mW, sign-off 7.578 mW   (base)
    all eleven macros  this check 20.344 mW, sign-off 7.330 mW   (ECO and metal revisions)
    all eleven macros  this check 22.605 mW, sign-off 8.142 mW   (grade)
    signoff exit 0
    handoff: 11 views in build/twite_cce/handoff
    handoff: 11 views in build/twite_cce_eco/handoff
    handoff: 11 views in build/twite_cce_meco/handoff
    handoff: 11 views in build/twite_cce_133/handoff
    handoff exit 0

The ``runs/signoff.csv`` that the run wrote is byte for byte the committed
one. All four configurations end ``SIGNOFF PASS`` with every project check
passing, so all four are signed off in release 1.5. The figures are those of
the README's targets table.

120 MHz layouts against release 1.4
-----------------------------------

Release 1.4's commit f417f95 was rebuilt in a clean clone with an empty build
folder (``make gds meco-gds``), and its six files are the reference. Release
1.5's layouts are byte for byte the same:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, release 1.4 rebuilt
     - sha256, release 1.5
   * - base DEF
     - ``332ae543419c6b13``
     - ``332ae543419c6b13``
   * - base GDS
     - ``c461391cb50a1458``
     - ``c461391cb50a1458``
   * - ECO revision DEF
     - ``7c1f6cf07109ce0c``
     - ``7c1f6cf07109ce0c``
   * - ECO revision GDS
     - ``8f6128d0d9df2e81``
     - ``8f6128d0d9df2e81``
   * - metal revision DEF
     - ``bbd95b6f7b0db1c6``
     - ``bbd95b6f7b0db1c6``
   * - metal revision GDS
     - ``6e76c0f8d6b1ab89``
     - ``6e76c0f8d6b1ab89``

The base's DEF and GDS and the ECO revision's DEF also have release 1.4's
recorded checksums (``332ae543``, ``c461391c`` and ``7c1f6cf0``). The
grade's DEF and GDS have sha256 ``c9c12c75c683fb5b`` and ``1da2c86aec53326b``,
the same as development run G2's and the rehearsal's. Checksums are the first
16 hex digits of sha256.

Extra DRC rules
---------------

The kit's extra rules ran with ``make extra-drc-X`` in the rehearsal's clone,
on its four GDS, whose checksums are those of the release's GDS above, so each
result holds for the release GDS of the same checksum. The base's and the
grade's started at 2026-12-25T17:13:10Z, as soon as the rehearsal had their
verdicts, and the ECO and metal revisions' at 18:00:46Z, to finish within the
session. They ran on one core each beside the sign-off runs.

.. list-table::
   :header-rows: 1

   * - GDS
     - sha256
     - extra rules
   * - base
     - ``c461391cb50a1458``
     - PASS, 3 of 3, 8953 s (ran 862 KLayout rules; GDS read c461391cb50a1458)
   * - ECO revision
     - ``8f6128d0d9df2e81``
     - PASS, 3 of 3, 8172 s (ran 862 KLayout rules; GDS read 8f6128d0d9df2e81)
   * - metal revision
     - ``6e76c0f8d6b1ab89``
     - PASS, 3 of 3, 8328 s (ran 862 KLayout rules; GDS read 6e76c0f8d6b1ab89)
   * - 133 MHz grade
     - ``1da2c86aec53326b``
     - PASS, 3 of 3, 9381 s (ran 862 KLayout rules; GDS read 1da2c86aec53326b)

All four pass, with density left to the chip's fill as in release 1.3.

Timing views by corner
----------------------

Each corner's timing view is written by ``make handoff`` in a session of its
own, with only that corner's libraries loaded, since a view written with
several corners loaded can carry the slow corner's clock-to-output into the
fast view and hide hold misses at the chip's top level. After the release,
the view check (``tests/views/check_views.py``, since added to ``make
handoff``) was run by hand on the twelve views that the release's ``make
handoff`` wrote (2026-12-25T19:32Z, in the release's clone): PASS on all four
configurations, 540 delay tables each falling from slow to typical to fast.
With the slow view given as the fast one it fails on all 1,080 comparisons.

.. list-table::
   :header-rows: 1

   * - configuration
     - view sha256 (slow, typ, fast)
     - ``clk_core`` insertion, smallest (slow, typ, fast)
     - ``hdr_ready`` clock-to-output, smallest (slow, typ, fast)
   * - base
     - ``3e9f0f1262b4e554``, ``848f9b33e0b2d72e``, ``99206824831bc834``
     - 1.987, 1.272, 0.870 ns
     - 2.983, 1.873, 1.247 ns
   * - ECO revision
     - ``0dea24010588585a``, ``dec64a94004a0691``, ``ff4d8eff27f4cae5``
     - 1.987, 1.272, 0.870 ns
     - 2.983, 1.874, 1.247 ns
   * - metal revision
     - ``90a821a1618ebecd``, ``3cb5d8c658a3ac46``, ``2e3a6783300f2fbb``
     - 1.987, 1.272, 0.870 ns
     - 2.983, 1.874, 1.247 ns
   * - 133 MHz grade
     - ``6a749ee7fdf628d2``, ``5ca685b8a9a1e75c``, ``badc291e554914f6``
     - 2.305, 1.486, 1.037 ns
     - 3.473, 2.180, 1.448 ns

SRAM power, tried again
-----------------------

After the release, sign-off's power check ran again on release 1.5's base
(``signoff run signoff/twite_cce.toml --only power`` in the release's clone,
sign-off 1.6d, 2026-12-25T20:36Z, 190 s). It gives the same figures as the
release run: 22.332 mW in all, 7.578 mW for the eleven macros, with the same
instance table, so the row ``sram-power-estimate`` stays open and ``make
sram-power`` still stands in for it.
