Release 1.4
===========

Release 1.4 recovers power and area on all three revisions at release 1.3's
targets and margins (runs/closure-1.4.rst). Sixteen register banks sit behind
clock gates (RTL frozen again at 8606f18), the clock trees take no drive-1
buffers, a stage after the tree orders the scan chains by clock leaf, the fix
stage turns chains of hold buffers into delay cells, and each revision's
sign-off configuration holds the power goal. The bench is the locked one.

Each attempt took a clean clone of main, with an empty build folder, and ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` from
synthesis on, with no commit between the clone and the verdicts.

Attempt 1
---------

Commit 504a209, from 09:48 UTC. The base ended ``SIGNOFF PASS twite_cce: 29
passed`` with the project's checks passing 5 of 5 (run 46, byte for byte the
DEF of development run 45, sha256 ``332ae543``). The ECO revision (E13) failed
its frozen placement::

    fail placement: 1 changes: _27149_ (was 2089.44 340.2 MX, is 2088.96 340.2 MX)

A hold buffer that the ECO's fix stage inserted beside ``_27149_`` shifted it
by one site, and the stage's last legalization left it there. The run was
stopped at 10:38 before the metal revision. The fix stage now puts back every
cell that it found and holds them while its new cells are legalized
(e27c16b).

Attempt 2
---------

Commit e27c16b, from 10:38 UTC (runs 47, E14 and M7)::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL: 4 of 30 endpoints missing from the flow or outside 20.0 ps
    eco checks: 10 passed, 1 failed
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    meco checks: 12 passed, 0 failed
    signoff exit 2

The ECO revision's correlation check found four ``u_ram_desc3`` address
endpoints that the flow read about 25 ps slower than sign-off. We followed
``A_ADDR[2]`` stage by stage in both timers on the same layout. Every stage
agreed within 2 ps except ``_15195_`` (``sg13g2_nand3_1``), with the same
input slew (0.081 ns), load (18.9 fF) and net resistance (153 ohm) in both::

    flow      0.0189    0.2985    0.3309    4.4315 v _15195_/Y (sg13g2_nand3_1)
    sign-off  0.0189    0.2901    0.3103    4.4090 v _15195_/Y (sg13g2_nand3_1)

The flow's delay calculation of that arc adds a term for inputs that switch
together (``delay 0.0196, slew 0.0124``), and sign-off's does not. The four
endpoints are named with this cause in ``flow/correlation_explained.tsv``
(78986f1). The ECO revision was therefore not signed off in attempt 2.

Attempt 3
---------

Commit b66812f, from 2026-12-25T11:51:16Z (verdicts by 2026-12-25T13:36:07Z, views by 2026-12-25T13:38:51Z). The base is
layout run 48, the ECO revision run E15 and the metal revision run M8. The
base's DEF and GDS are byte for byte those of attempts 1 and 2 (sha256
``332ae543`` and ``c461391c``), the DEF also that of development run 45, and
the ECO revision's DEF that of attempt 2 (``7c1f6cf0``). runs/signoff.csv holds
the release's figures::

    SIGNOFF PASS twite_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    checks: 5 passed, 0 failed
    SIGNOFF PASS twite_cce_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco checks: 11 passed, 0 failed
    SIGNOFF PASS twite_cce_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    meco checks: 12 passed, 0 failed
    signoff exit 0
    handoff: 11 views in build/twite_cce/handoff
    handoff: 11 views in build/twite_cce_eco/handoff
    handoff: 11 views in build/twite_cce_meco/handoff
    handoff exit 0

All three revisions end ``SIGNOFF PASS`` with every project check passing,
so all three are signed off in release 1.4.
