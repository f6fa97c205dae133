Release 1.6
===========

Release 1.6 adds the 2:1 derivative ``twite_cce_2x1``, the metal revision's
function at 120 MHz in an outline of 2.14:1 at the base's area
(runs/closure-1.6.rst), and keeps the three 120 MHz revisions and the 133 MHz
grade of release 1.5 as they are. It also answers the review of release 1.5
(Twite-CCE design review, section Review of release 1.5). The benches are
the locked ones.

The derivative was closed in development runs first (D1 to D8), with
sign-off run on the layout that looked closed (D7, which D8 repeats byte for
byte). The release clone was cut after that. ``make signoff`` now builds the
three 120 MHz layouts one after the other and then runs their three sign-off
runs side by side with the grade's and the derivative's, each followed by its
project checks, and then counts the SRAMs' power of all five (``make
sram-power``).

Attempt 1
---------

Commit e65f3e1, cloned beside the project's own checkout so that sign-off's
lock check compared the locked files, with an empty build folder. ``make
signoff SIGNOFF_ARGS=--record`` ran from 2026-12-26T01:29:59Z to
02:54:42Z and ``make handoff`` followed until 03:00:23Z, with no commit
between the clone and the verdicts. The base is layout run 50, the ECO
revision run E17, the metal revision run M10, the grade run G4 and the
derivative run D9. Every layout came out with the checksum of its reference:

.. list-table::
   :header-rows: 1

   * - file
     - reference
     - sha256, release 1.6
   * - base DEF, GDS
     - release 1.5
     - ``332ae543419c6b13``, ``c461391cb50a1458``
   * - ECO revision DEF, GDS
     - release 1.5
     - ``7c1f6cf07109ce0c``, ``8f6128d0d9df2e81``
   * - metal revision DEF, GDS
     - release 1.5
     - ``bbd95b6f7b0db1c6``, ``6e76c0f8d6b1ab89``
   * - 133 MHz grade DEF, GDS
     - release 1.5
     - ``c9c12c75c683fb5b``, ``1da2c86aec53326b``
   * - 2:1 derivative DEF, GDS
     - run D8
     - ``e2ed1abcfee3fbcf``, ``a51769563d3d81f0``

Four configurations ended ``SIGNOFF PASS`` with every project check passing.
The metal revision's sign-off run was killed by the kernel's out-of-memory
killer at about 02:28, with 25 of its checks passed and ``drc``, ``lvs``,
``ir`` and the rest still running, so it printed no verdict, and ``make
signoff`` ended with an error::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 11 passed, 0 failed
    /bin/bash: line 3: 23212 Killed    signoff run signoff/twite_cce_meco.toml -D build=build/twite_cce_meco --record
    meco checks: 12 passed, 0 failed
    SIGNOFF PASS twite_cce_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    grade checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_2x1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    derivative checks: 5 passed, 0 failed
    all eleven macros  this check 20.344 mW, sign-off 7.336 mW   (derivative)
    signoff exit 2
    handoff: 11 views in build/twite_cce_2x1/handoff (and in each of the other four folders)
    views: PASS, 540 delay tables fall from slow to typ to fast (each of the five)
    handoff exit 0

The ``runs/signoff.csv`` that the run wrote is byte for byte the committed
one; the metal revision's rows are release 1.5's, since its run wrote none.

Cause and fix
~~~~~~~~~~~~~

``make signoff`` ran the five sign-off runs side by side, each on all 15
cores. The three 120 MHz runs started together once their layouts were
built, so their DRC and LVS steps, about 4 to 5 GB each, met those of the
grade and the derivative; the kit's extra DRC rules on the derivative's GDS,
started beside the release run, took another 6.5 GB until they were stopped
at 02:14. The machine's 47 GB ran out at 02:28. ``make signoff`` now gives
each sign-off run 3 cores (``SIGNOFF_JOBS``) and starts at most four at once
(``SIGNOFF_RUNS``): the metal revision's run waits for another to end. It
also fails unless each configuration's log shows its checks passing. This fix
lands after the release commit, so release 1.6 needs a second attempt from a
new clean clone, which did not fit in this session.

The metal revision alone
~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision's layout is byte for byte release 1.5's, which release
1.5 signed off. Its sign-off was then run alone in the same clone, on the
same build folder, from 03:11:39Z (``signoff run signoff/twite_cce_meco.toml
-D build=build/twite_cce_meco --record``). That run is not part of ``make
signoff``, and release 1.6 is not recorded from one run::

    start 2026-12-26T03:11:39Z
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=21.985 period_ns=8.333 setup_slack_ns=1.0303 hold_slack_ns=0.10912 ...
    exit 0 end 2026-12-26T03:31:07Z

It wrote ``runs/signoff.csv`` byte for byte the committed one, so its figures
are release 1.5's. The metal revision is therefore signed off on its
unchanged layout, but by a run of its own and not by the release's one
``make signoff``, which stays open in ``signoff/pending`` for a second
attempt with the corrected schedule.

Extra DRC rules
---------------

The kit's extra rules on the derivative's GDS (``a51769563d3d81f0``, the
release's) were started in the development build and stopped after 34
minutes to give the release run its memory. They have not run on the
derivative's GDS; the other four GDS are release 1.5's, on which they passed.
